# outline: a window that the 1.5:1 die misses
set aspect_ratio 1.6
set aspect_min 1.55
set aspect_max 1.65

# ceilings below the placed utilization
set utilization_ceiling 50
set region_ceiling 55
lappend region_names north

# tap_q on the west edge and scan ports on no edge
set west_ports {s_ref_* s_res_* tap_q*}
set east_ports {tap_i*}
set south_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr clk pclk rst_n presetn}

# power straps no higher than the signals
set power_top_layer $max_routing_layer

# chains of exactly equal length
set chain_balance 0
