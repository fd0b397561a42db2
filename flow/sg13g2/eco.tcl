# the final stage writes each corner's SPEF as sign-off takes it, maximum RC
# at the slow corner and minimum at the fast one
set ::eco_spef {slow 6_final_slow.spef fast 6_final_fast.spef}
# the flow counts antenna diodes into the fanout limit of 8 and sign-off
# does not; repair_design split five such nets behind sg13g2_buf_1 cells,
# whose new wires the SPEF did not cover, and one then drove 0.22 pF
# (-1.14 ns), so the ECO repairs timing only
set ::eco_split_slew 0
set ::eco_setup_margin 0.2
set ::eco_hold_margin 0.05
set ::eco_antennas 1
source flow/eco.tcl
