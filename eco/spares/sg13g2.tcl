# one cluster: kind, count, cell and its inputs tied low or high
set ::sp_cluster {
    nand2 4 sg13g2_nand2_1 {A B} {}
    nor2 4 sg13g2_nor2_1 {A B} {}
    inv 2 sg13g2_inv_1 {A} {}
    buf 2 sg13g2_buf_1 {A} {}
    aoi21 2 sg13g2_a21oi_1 {A1 A2 B1} {}
    oai21 2 sg13g2_o21ai_1 {A1 A2 B1} {}
    aoi22 2 sg13g2_a22oi_1 {A1 A2 B1 B2} {}
    xor2 2 sg13g2_xor2_1 {A B} {}
    mux2 2 sg13g2_mux2_1 {A0 A1 S} {}
    flop 2 sg13g2_sdfrbpq_1 {D SCD SCE CLK} {RESET_B}
    gate 1 sg13g2_slgcp_1 {GATE SCE CLK} {}
}
set ::sp_tie_low {sg13g2_tielo L_LO}
set ::sp_tie_high {sg13g2_tiehi L_HI}
set ::sp_tie_loads 8

# 5 x 4 grid and search windows of 80 x 80 um. A cluster's cells, with a
# guard band, are kept clear of the cells and Metal1 to Metal3 wires of nets
# on paths with under 0.2 ns of setup slack; where no window within the reach
# is clear, the least critical one is taken
set ::sp_grid {5 4}
set ::sp_window 80.0
set ::sp_setup_margin 0.200
set ::sp_guard 5.0
set ::sp_guard_layers {Metal1 Metal2 Metal3}
set ::sp_time_unit ns
set ::sp_search_step 5.0
set ::sp_search_reach 60.0
# one more cluster beside the update unit, the register file and the sequencer
set ::sp_units {u_update u_apb u_sequencer}
set ::sp_spef {slow 6_final_slow.spef fast 6_final_fast.spef}
set ::sp_antennas 1
set ::sp_free_pins {}
source eco/spares/eco.tcl
