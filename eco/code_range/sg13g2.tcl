set ::cr_inverted 0
set ::cr_spef {slow 6_final_slow.spef fast 6_final_fast.spef}
set ::cr_tap_buffer sg13g2_buf_1
array set ::cr_tap_pins {in A out X}
set ::cr_inverter sg13g2_inv_1
array set ::cr_inverter_pins {in A out Y}
set ::cr_merge {sg13g2_or2_1 A B X}

# bit 0 has 0.43 ns or more at the slow corner, room for the merge gate
set ::cr_replace_below -1e9
set ::cr_replace {}
set ::cr_max_fanout 8
set ::cr_buffer_pattern {^sg13g2_buf_[0-9]+$}
set ::cr_antennas 1
source eco/code_range/eco.tcl
