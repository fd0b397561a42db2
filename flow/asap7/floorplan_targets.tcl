# outline: the die is 1.5:1 (width over height), within the limits' window
# of 1.49 to 1.51
set aspect_ratio 1.5
set aspect_min 1.49
set aspect_max 1.51

# utilization
# the core starts at 54% and is near 58% after placement, scan and repair,
# and the clock tree and hold repair still add cells before routing on M2 to
# M7
set utilization_ceiling 70
# a band may run a few points over the core, as the select rows that hold the
# lane delays do
set region_ceiling 75
set region_names {south west east select_0 select_1 select_2 select_3 select_4 select_5 select_6 select_7
    lane_0 lane_1 lane_2 lane_3}
# detailed placement runs without the band fences and moves cells a few
# sites across the band edges
set east_band_margin 2.0

# pin sides
set west_ports {s_ref_* s_res_*}
set east_ports {tap_i* tap_q*}
set south_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr clk pclk rst_n presetn scan_*}
set middle_ports {clk pclk}

# layers
set max_routing_layer M7
set power_top_layer M9

# scan
set chains 8
set chain_balance 2
set gate_cells ICG*
set gate_test_pin SE
set scan_data_pin SI
set scan_output_pin QN
