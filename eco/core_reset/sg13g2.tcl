set ::rs_flop_output Q
set ::rs_clear_pin RESET_B
set ::rs_flop_ties {}
set ::rs_tie {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
set ::rs_antennas 1
source eco/core_reset/eco.tcl
