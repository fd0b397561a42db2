# the flops drive only QN
set ::cr_inverted 1
set ::cr_spef {slow 6_final.spef fast 6_final.spef}
set ::cr_tap_buffer BUFx2_ASAP7_75t_R
array set ::cr_tap_pins {in A out Y}
set ::cr_inverter INVx1_ASAP7_75t_SL
array set ::cr_inverter_pins {in A out Y}
set ::cr_merge {OR2x2_ASAP7_75t_SL A B Y}

# bit 0 has 15 ps at the slow corner on its worst register, and the merge
# gate takes about 25 ps there, so a register under 45 ps gets its last gate
# rebuilt with the detector as one more input (new pins per old pin)
set ::cr_replace_below 45
set ::cr_replace {
    NOR2 {OAI21x1_ASAP7_75t_SL {A A1 B A2} B low Y}
    OA21 {AO221x2_ASAP7_75t_SL {A1 A1 A2 B1 B {A2 B2}} C high Y}
    AND2 {AO21x2_ASAP7_75t_SL {A A1 B A2} B high Y}
}
set ::cr_max_fanout 0
set ::cr_buffer_pattern {^BUFx[0-9]+f?_ASAP7_75t_[RLS]+$}
set ::cr_antennas 0
source eco/code_range/eco.tcl
