kind = "block"
kit = "ihp-sg13g2"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.024
uncertainty_ns = [0.050, 0.150]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.150]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.150]

[[timing.port]]
name = ["s_ref_*"]
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["s_res_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "sweep_cycles_at_8_lanes"
value = "bench_sweep_cycles * bench_lanes / 8"
max = 2176

[[goal]]
figure = "bench_update_latency"
max = 9

[[goal]]
figure = "die_area_um2"
max = 1045000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
