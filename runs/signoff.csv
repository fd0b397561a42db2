name,figure,value
tap_adapt_asap7,bench_idle_from_ns,4728
tap_adapt_asap7,bench_idle_to_ns,7228
tap_adapt_asap7,bench_lanes,4
tap_adapt_asap7,bench_power_from_ns,4675
tap_adapt_asap7,bench_power_to_ns,17731
tap_adapt_asap7,bench_sweep_cycles,4352
tap_adapt_asap7,bench_update_latency,7
tap_adapt_asap7,sweep_cycles_at_8_lanes,2176
tap_adapt_asap7,synth_cells,35124
tap_adapt_asap7_code_range,bench_idle_from_ns,4728
tap_adapt_asap7_code_range,bench_idle_to_ns,7228
tap_adapt_asap7_code_range,bench_lanes,4
tap_adapt_asap7_code_range,bench_power_from_ns,4675
tap_adapt_asap7_code_range,bench_power_to_ns,17731
tap_adapt_asap7_code_range,bench_sweep_cycles,4352
tap_adapt_asap7_code_range,bench_update_latency,7
tap_adapt_asap7_code_range,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2,bench_idle_from_ns,27750
tap_adapt_sg13g2,bench_idle_to_ns,42810
tap_adapt_sg13g2,bench_lanes,4
tap_adapt_sg13g2,bench_power_from_ns,27527
tap_adapt_sg13g2,bench_power_to_ns,106176
tap_adapt_sg13g2,bench_sweep_cycles,4352
tap_adapt_sg13g2,bench_update_latency,7
tap_adapt_sg13g2,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2,synth_cells,38355
tap_adapt_sg13g2_code_range,bench_idle_from_ns,27750
tap_adapt_sg13g2_code_range,bench_idle_to_ns,42810
tap_adapt_sg13g2_code_range,bench_lanes,4
tap_adapt_sg13g2_code_range,bench_power_from_ns,27527
tap_adapt_sg13g2_code_range,bench_power_to_ns,106176
tap_adapt_sg13g2_code_range,bench_sweep_cycles,4352
tap_adapt_sg13g2_code_range,bench_update_latency,7
tap_adapt_sg13g2_code_range,sweep_cycles_at_8_lanes,2176
