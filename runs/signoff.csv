name,figure,value
tap_adapt_asap7,bench_idle_from_ns,4728
tap_adapt_asap7,bench_idle_to_ns,7228
tap_adapt_asap7,bench_lanes,4
tap_adapt_asap7,bench_power_from_ns,4675
tap_adapt_asap7,bench_power_to_ns,17731
tap_adapt_asap7,bench_sweep_cycles,4352
tap_adapt_asap7,bench_update_latency,7
tap_adapt_asap7,cell_area_um2,4997.89
tap_adapt_asap7,core_area_um2,8091.13
tap_adapt_asap7,die_area_um2,8890.15
tap_adapt_asap7,die_aspect,1.50002
tap_adapt_asap7,excepted_endpoints,940
tap_adapt_asap7,exceptions,14
tap_adapt_asap7,hold_slack_ns,0.002475
tap_adapt_asap7,max_delays_ns,1
tap_adapt_asap7,period_ns,1
tap_adapt_asap7,power_mw,14.1914
tap_adapt_asap7,setup_slack_ns,0.01507
tap_adapt_asap7,sweep_cycles_at_8_lanes,2176
tap_adapt_asap7,synth_cells,35124
tap_adapt_asap7,timed_endpoints,18222
tap_adapt_asap7,wire_length_um,168325
tap_adapt_asap7_code_range,bench_idle_from_ns,4728
tap_adapt_asap7_code_range,bench_idle_to_ns,7228
tap_adapt_asap7_code_range,bench_lanes,4
tap_adapt_asap7_code_range,bench_power_from_ns,4675
tap_adapt_asap7_code_range,bench_power_to_ns,17731
tap_adapt_asap7_code_range,bench_sweep_cycles,4352
tap_adapt_asap7_code_range,bench_update_latency,7
tap_adapt_asap7_code_range,cell_area_um2,5024.89
tap_adapt_asap7_code_range,core_area_um2,8091.13
tap_adapt_asap7_code_range,die_area_um2,8890.15
tap_adapt_asap7_code_range,die_aspect,1.50002
tap_adapt_asap7_code_range,excepted_endpoints,940
tap_adapt_asap7_code_range,exceptions,14
tap_adapt_asap7_code_range,hold_slack_ns,0.002781
tap_adapt_asap7_code_range,max_delays_ns,1
tap_adapt_asap7_code_range,period_ns,1
tap_adapt_asap7_code_range,power_mw,14.1917
tap_adapt_asap7_code_range,setup_slack_ns,0.007009
tap_adapt_asap7_code_range,sweep_cycles_at_8_lanes,2176
tap_adapt_asap7_code_range,synth_cells,35408
tap_adapt_asap7_code_range,timed_endpoints,18222
tap_adapt_asap7_code_range,wire_length_um,170033
tap_adapt_asap7_core_reset,bench_idle_from_ns,4728
tap_adapt_asap7_core_reset,bench_idle_to_ns,7228
tap_adapt_asap7_core_reset,bench_lanes,4
tap_adapt_asap7_core_reset,bench_power_from_ns,4675
tap_adapt_asap7_core_reset,bench_power_to_ns,17731
tap_adapt_asap7_core_reset,bench_sweep_cycles,4352
tap_adapt_asap7_core_reset,bench_update_latency,7
tap_adapt_asap7_core_reset,cell_area_um2,5026.16
tap_adapt_asap7_core_reset,core_area_um2,8091.13
tap_adapt_asap7_core_reset,die_area_um2,8890.15
tap_adapt_asap7_core_reset,die_aspect,1.50002
tap_adapt_asap7_core_reset,excepted_endpoints,944
tap_adapt_asap7_core_reset,exceptions,14
tap_adapt_asap7_core_reset,hold_slack_ns,0.002523
tap_adapt_asap7_core_reset,max_delays_ns,1
tap_adapt_asap7_core_reset,period_ns,1
tap_adapt_asap7_core_reset,power_mw,14.1929
tap_adapt_asap7_core_reset,setup_slack_ns,0.006783
tap_adapt_asap7_core_reset,sweep_cycles_at_8_lanes,2176
tap_adapt_asap7_core_reset,synth_cells,35313
tap_adapt_asap7_core_reset,timed_endpoints,18232
tap_adapt_asap7_core_reset,wire_length_um,170079
tap_adapt_asap7_spares,bench_idle_from_ns,4728
tap_adapt_asap7_spares,bench_idle_to_ns,7228
tap_adapt_asap7_spares,bench_lanes,4
tap_adapt_asap7_spares,bench_power_from_ns,4675
tap_adapt_asap7_spares,bench_power_to_ns,17731
tap_adapt_asap7_spares,bench_sweep_cycles,4352
tap_adapt_asap7_spares,bench_update_latency,7
tap_adapt_asap7_spares,cell_area_um2,5094.15
tap_adapt_asap7_spares,core_area_um2,8091.13
tap_adapt_asap7_spares,die_area_um2,8890.15
tap_adapt_asap7_spares,die_aspect,1.50002
tap_adapt_asap7_spares,excepted_endpoints,940
tap_adapt_asap7_spares,exceptions,14
tap_adapt_asap7_spares,hold_slack_ns,0.002523
tap_adapt_asap7_spares,max_delays_ns,1
tap_adapt_asap7_spares,period_ns,1
tap_adapt_asap7_spares,power_mw,14.1929
tap_adapt_asap7_spares,setup_slack_ns,0.006801
tap_adapt_asap7_spares,sweep_cycles_at_8_lanes,2176
tap_adapt_asap7_spares,synth_cells,35408
tap_adapt_asap7_spares,timed_endpoints,18222
tap_adapt_asap7_spares,wire_length_um,170577
tap_adapt_sg13g2,bench_idle_from_ns,27750
tap_adapt_sg13g2,bench_idle_to_ns,42810
tap_adapt_sg13g2,bench_lanes,4
tap_adapt_sg13g2,bench_power_from_ns,27527
tap_adapt_sg13g2,bench_power_to_ns,106176
tap_adapt_sg13g2,bench_sweep_cycles,4352
tap_adapt_sg13g2,bench_update_latency,7
tap_adapt_sg13g2,cell_area_um2,700797
tap_adapt_sg13g2,core_area_um2,957125
tap_adapt_sg13g2,die_area_um2,1.04453e+06
tap_adapt_sg13g2,die_aspect,1.49992
tap_adapt_sg13g2,excepted_endpoints,940
tap_adapt_sg13g2,exceptions,14
tap_adapt_sg13g2,hold_slack_ns,0.041972
tap_adapt_sg13g2,max_delays_ns,6
tap_adapt_sg13g2,period_ns,6.024
tap_adapt_sg13g2,power_mw,59.925
tap_adapt_sg13g2,setup_slack_ns,0.173473
tap_adapt_sg13g2,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2,synth_cells,38355
tap_adapt_sg13g2,timed_endpoints,18222
tap_adapt_sg13g2,wire_length_um,1.89533e+06
tap_adapt_sg13g2_code_range,bench_idle_from_ns,27750
tap_adapt_sg13g2_code_range,bench_idle_to_ns,42810
tap_adapt_sg13g2_code_range,bench_lanes,4
tap_adapt_sg13g2_code_range,bench_power_from_ns,27527
tap_adapt_sg13g2_code_range,bench_power_to_ns,106176
tap_adapt_sg13g2_code_range,bench_sweep_cycles,4352
tap_adapt_sg13g2_code_range,bench_update_latency,7
tap_adapt_sg13g2_code_range,cell_area_um2,704441
tap_adapt_sg13g2_code_range,core_area_um2,957125
tap_adapt_sg13g2_code_range,die_area_um2,1.04453e+06
tap_adapt_sg13g2_code_range,die_aspect,1.49992
tap_adapt_sg13g2_code_range,excepted_endpoints,940
tap_adapt_sg13g2_code_range,exceptions,14
tap_adapt_sg13g2_code_range,hold_slack_ns,0.042127
tap_adapt_sg13g2_code_range,max_delays_ns,6
tap_adapt_sg13g2_code_range,period_ns,6.024
tap_adapt_sg13g2_code_range,power_mw,59.9256
tap_adapt_sg13g2_code_range,setup_slack_ns,0.173086
tap_adapt_sg13g2_code_range,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2_code_range,synth_cells,38491
tap_adapt_sg13g2_code_range,timed_endpoints,18222
tap_adapt_sg13g2_code_range,wire_length_um,1.91842e+06
tap_adapt_sg13g2_core_reset,bench_idle_from_ns,27750
tap_adapt_sg13g2_core_reset,bench_idle_to_ns,42810
tap_adapt_sg13g2_core_reset,bench_lanes,4
tap_adapt_sg13g2_core_reset,bench_power_from_ns,27527
tap_adapt_sg13g2_core_reset,bench_power_to_ns,106176
tap_adapt_sg13g2_core_reset,bench_sweep_cycles,4352
tap_adapt_sg13g2_core_reset,bench_update_latency,7
tap_adapt_sg13g2_core_reset,cell_area_um2,704595
tap_adapt_sg13g2_core_reset,core_area_um2,957125
tap_adapt_sg13g2_core_reset,die_area_um2,1.04453e+06
tap_adapt_sg13g2_core_reset,die_aspect,1.49992
tap_adapt_sg13g2_core_reset,excepted_endpoints,944
tap_adapt_sg13g2_core_reset,exceptions,14
tap_adapt_sg13g2_core_reset,hold_slack_ns,0.04208
tap_adapt_sg13g2_core_reset,max_delays_ns,6
tap_adapt_sg13g2_core_reset,period_ns,6.024
tap_adapt_sg13g2_core_reset,power_mw,59.9339
tap_adapt_sg13g2_core_reset,setup_slack_ns,0.173023
tap_adapt_sg13g2_core_reset,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2_core_reset,synth_cells,38440
tap_adapt_sg13g2_core_reset,timed_endpoints,18232
tap_adapt_sg13g2_core_reset,wire_length_um,1.91873e+06
tap_adapt_sg13g2_spares,bench_idle_from_ns,27750
tap_adapt_sg13g2_spares,bench_idle_to_ns,42810
tap_adapt_sg13g2_spares,bench_lanes,4
tap_adapt_sg13g2_spares,bench_power_from_ns,27527
tap_adapt_sg13g2_spares,bench_power_to_ns,106176
tap_adapt_sg13g2_spares,bench_sweep_cycles,4352
tap_adapt_sg13g2_spares,bench_update_latency,7
tap_adapt_sg13g2_spares,cell_area_um2,714331
tap_adapt_sg13g2_spares,core_area_um2,957125
tap_adapt_sg13g2_spares,die_area_um2,1.04453e+06
tap_adapt_sg13g2_spares,die_aspect,1.49992
tap_adapt_sg13g2_spares,excepted_endpoints,940
tap_adapt_sg13g2_spares,exceptions,14
tap_adapt_sg13g2_spares,hold_slack_ns,0.042079
tap_adapt_sg13g2_spares,max_delays_ns,6
tap_adapt_sg13g2_spares,period_ns,6.024
tap_adapt_sg13g2_spares,power_mw,59.9356
tap_adapt_sg13g2_spares,setup_slack_ns,0.172759
tap_adapt_sg13g2_spares,sweep_cycles_at_8_lanes,2176
tap_adapt_sg13g2_spares,synth_cells,38491
tap_adapt_sg13g2_spares,timed_endpoints,18222
tap_adapt_sg13g2_spares,wire_length_um,1.92872e+06
