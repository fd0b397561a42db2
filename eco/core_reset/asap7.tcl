# every flop of the kit drives only QN
set ::rs_flop_output QN
set ::rs_clear_pin RESETN
set ::rs_flop_ties {SETN high}
set ::rs_tie {low {TIELOx1_ASAP7_75t_R L} high {TIEHIx1_ASAP7_75t_R H}}
set ::rs_antennas 0
source eco/core_reset/eco.tcl
