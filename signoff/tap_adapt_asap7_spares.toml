include = ["signoff/tap_adapt_asap7.limits.toml", "signoff/tap_adapt_asap7.sources.toml"]
design = "designs/tap_adapt_asap7_code_range.json"

[files]
synth = "build/tap_adapt_asap7/code_range/synth/1_2_yosys.v"
odb = "build/tap_adapt_asap7/spares/results/6_final.odb"
gds = "build/tap_adapt_asap7/spares/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tap_adapt_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tap_adapt_asap7_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[coverage.exclude]]
module = "tap_adapt_update"
text = ["end else if (code_load[BANK]) begin"]
reason = "the bank's clock gate opens only for the reset, a load of that bank, or its test enable (scan_en), so the hold arm runs only in scan shift, where the scan multiplexer and not this arm gives the flop its next value; the bench holds scan_en at 0, as [[inserted]] does"

[power]
workload = "test=workload,pclk_ns=5"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[allow]]
what = "unread_input"
names = ["s_res_tdata[10]", "s_res_tdata[11]", "s_res_tdata[12]", "s_res_tdata[13]", "s_res_tdata[14]", "s_res_tdata[15]",
         "s_res_tdata[26]", "s_res_tdata[27]", "s_res_tdata[28]", "s_res_tdata[29]", "s_res_tdata[30]", "s_res_tdata[31]"]
reason = "the sign extension of the ADC back end's 16-bit residual containers, which the interface leaves unread"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_apb.read_req", "u_apb.freeze", "u_commit_handshake.ack", "u_read_handshake.ack",
        "u_config.config_valid", "u_sequencer.frozen", "u_sequencer.mismatch"]
reason = "handshake requests and acknowledges, FREEZE and the three compute-domain status bits, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stage_window", "u_apb.stage_holdoff", "u_apb.stage_step", "u_apb.stage_deadband", "u_apb.stage_dither_shift",
        "u_apb.stage_dither_en", "u_apb.stage_delay", "u_apb.read_addr"]
reason = "held while the request is high; the compute side loads them on the take strobe that follows from the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_gradient.read_data"]
reason = "held while the acknowledge is high; the APB side loads the holding register when the acknowledge's synchroniser is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each into its reset synchronisers (rst_n into the clk one and the pclk one that the APB side reads)"

[frozen]
start = "build/tap_adapt_asap7/code_range/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_flop_*", "spare_c*_gate_*"]
reason = "the spare flops and clock gates of eco/spares are added cells with their clock pins tied low; they join no clock tree, and the clock-tree item counts every added flop and clock gate"

# 19 clusters of 33 cells, ties included, and no start cell moved, resized or
# removed; the rerouted bound is the figure of the first run on the release
# 1.2 database (runs/spares.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 627

[[goal]]
figure = "nets_rerouted"
max = 359
