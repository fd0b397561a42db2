# one cluster: kind, count, cell and its inputs tied low or high
set ::sp_cluster {
    nand2 4 NAND2x1_ASAP7_75t_R {A B} {}
    nor2 4 NOR2x1_ASAP7_75t_R {A B} {}
    inv 2 INVx1_ASAP7_75t_R {A} {}
    buf 2 BUFx2_ASAP7_75t_R {A} {}
    aoi21 2 AOI21x1_ASAP7_75t_R {A1 A2 B} {}
    oai21 2 OAI21x1_ASAP7_75t_R {A1 A2 B} {}
    aoi22 2 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2} {}
    xor2 2 XOR2x1_ASAP7_75t_R {A B} {}
    ao22 2 AO22x1_ASAP7_75t_R {A1 A2 B1 B2} {}
    flop 2 SDFHx1_ASAP7_75t_R {D SE SI CLK} {}
    gate 1 ICGx1_ASAP7_75t_R {ENA SE CLK} {}
}
set ::sp_tie_low {TIELOx1_ASAP7_75t_R L}
set ::sp_tie_high {TIEHIx1_ASAP7_75t_R H}
set ::sp_tie_loads 8

# 4 x 4 grid and search windows of 8 x 8 um. A cluster's cells, with a guard
# band, are kept clear of the cells and M1 to M3 wires of nets on paths with
# under 20 ps of setup slack (the kit's time unit is the picosecond); where
# no window within the reach is clear, the least critical one is taken
set ::sp_grid {4 4}
set ::sp_window 8.0
set ::sp_setup_margin 20
set ::sp_guard 0.5
set ::sp_guard_layers {M1 M2 M3}
set ::sp_time_unit ps
set ::sp_search_step 0.5
set ::sp_search_reach 6.0
# one more cluster beside the update unit, the register file and the sequencer
set ::sp_units {u_update u_apb u_sequencer}
set ::sp_spef {slow 6_final.spef fast 6_final.spef}
set ::sp_antennas 0

# the router lost every access point of this pin in the first run, once the
# fill beside it had changed (runs/spares.rst)
set ::sp_free_pins {{u_gradient/gradient_i\[138\]$_DFFE_PP_/D}}
source eco/spares/eco.tcl
