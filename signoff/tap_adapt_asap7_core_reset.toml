include = ["signoff/tap_adapt_asap7.limits.toml", "signoff/tap_adapt_asap7.sources.toml"]
design = "designs/tap_adapt_asap7_core_reset.json"

[files]
synth = "build/tap_adapt_asap7/core_reset/synth/1_2_yosys.v"
odb = "build/tap_adapt_asap7/core_reset/results/6_final.odb"
gds = "build/tap_adapt_asap7/core_reset/results/6_final.gds"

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
reason = "handshake requests and acknowledges, FREEZE and the three compute-domain status bits, each through a sync_2ff; the two requests are registers of their own, cleared by the pclk synchroniser of rst_n and read by nothing else in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.stage_window", "u_apb.stage_holdoff", "u_apb.stage_step", "u_apb.stage_deadband", "u_apb.stage_dither_shift",
        "u_apb.stage_dither_en", "u_apb.stage_delay", "u_apb.read_addr"]
reason = "held while the request is high, and after an APB reset drops the request for two more pclk edges before the staging registers reset; the compute side loads them on the take strobe, at the third clk edge after its synchroniser first sees the request, which is up to two clk edges after it last sampled the request high. That is inside the hold only while twice the pclk period exceeds twice the clk period plus the crossing bound (1.0 ns), which the pclk limit of the integration notes (pclk period at least twice the clk period) ensures"

[[crossing]]
scheme = "qualified"
from = ["u_gradient.read_data"]
reason = "the compute side loads the read register one clk cycle after it raises the acknowledge and holds it until the next request; the APB side loads the holding register when the acknowledge's synchroniser is high, two or three pclk edges after the acknowledge rises. The load comes first only while twice the pclk period exceeds the clk period plus the crossing bound (1.0 ns), which the pclk limit of the integration notes (pclk period at least twice the clk period) ensures"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each into its reset synchronisers: presetn into the pclk one, and rst_n into the clk one, the pclk one that clears the two requests, and the pclk view whose second stage has no clear, from which the APB decisions take the compute reset"

[frozen]
start = "build/tap_adapt_asap7/code_range/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb.commit_req$*", "u_apb.read_req$*", "u_apb.commit_pending$*", "u_apb.read_pending$*",
          "u_apb.core_reset_delayed$*", "u_pclk_core_view.*", "u_apb._2795_"]
reason = "eco/core_reset/eco.tcl renames the old request and view registers in place to the resynthesized names (commit_pending, read_pending, u_pclk_core_view.reset_seen), which the check counts as a removed and an added cell, adds on the pclk tree the view's first stage and the two request registers with an asynchronous clear, and removes the inverter u_apb._2795_, which drove only the old view register's D (runs/core_reset.rst)"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the figures of the first ECO run on the release 1.2 database: 7 new cells,
# 3 renamed ones, which the check counts as removed and added, 1 removed
# inverter, and 102 nets whose shapes differ, 17 of them with new or changed
# pins
[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 102
