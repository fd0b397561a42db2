source /opt/signoff/sdc.tcl

# compute clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable is left free, so that its fall ahead of the capture edge is
# timed. It must reach every scan multiplexer and clock-gate test pin within
# one shift period, like any other input of this mode

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# streams, tap codes and scan chains 0 to 6
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_ref_* s_res_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {tap_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 5000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# apb and scan chain 7
set outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$outside -max 5000 $pclk_inputs
set_input_delay {*}$outside -min 0 $pclk_inputs
set_output_delay {*}$outside -max 5000 $pclk_outputs
set_output_delay {*}$outside -min 0 $pclk_outputs

# resets are asynchronous and reach only the reset synchronisers, so their delay is bounded instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk to pclk paths all end in synchronisers or handshake-qualified registers, bounded for settling time
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk paths likewise end in synchronisers or handshake-qualified registers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan_en turns only between shift and capture. Its paths to the pclk
# registers get one shift period, as those to the clk registers do, in place
# of the bound on paths between the clocks. Their hold check stays off, as on
# every clk to pclk path. This bound exceeds the specification's longest
# set_max_delay, so this file measures the turn-around and is not a sign-off
# mode
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]
