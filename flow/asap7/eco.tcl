# the extraction rules hold one corner, taken at both; margins in ps
set ::eco_spef {slow 6_final.spef fast 6_final.spef}
# repair_design splits the nets that miss the slew limit after routing
set ::eco_repair_design 1
set ::eco_setup_margin 5
set ::eco_hold_margin 10
set ::eco_antennas 0
source flow/eco.tcl
