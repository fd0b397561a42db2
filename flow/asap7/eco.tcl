# the extraction rules hold one corner, taken at both; margins in ps
set ::eco_spef {slow 6_final.spef fast 6_final.spef}
set ::eco_split_slew 1
set ::eco_setup_margin 5
# the route stage held hold to its own 10 ps margin; here a 10 ps margin
# added 87 hold buffers on scan paths, whose routing took 12 minutes a pass,
# so the ECO mends only hold below 0
set ::eco_hold_margin 0
set ::eco_antennas 0
source flow/eco.tcl
