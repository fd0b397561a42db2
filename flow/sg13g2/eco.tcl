# the final stage writes each corner's SPEF as sign-off takes it, maximum RC
# at the slow corner and minimum at the fast one
set ::eco_spef {slow 6_final_slow.spef fast 6_final_fast.spef}
set ::eco_setup_margin 0.1
set ::eco_hold_margin 0.05
set ::eco_antennas 1
source flow/eco.tcl
