export DESIGN_NAME = tap_adapt
export DESIGN_NICKNAME = tap_adapt
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv)) rtl/asap7/clock_gate.sv
export SDC_FILE = constraints/tap_adapt_asap7_func.sdc

export LAYER_PARASITICS_FILE = flow/asap7/rc.tcl

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# LVT first, so flops and clock buffers are LVT for timing, and leakage
# recovery after closure brings the mix to its RVT and SLVT shares
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = flow/asap7/synth.tcl
export POST_SYNTH_TCL = flow/asap7/test_enable.tcl

# floorplan
export CORE_UTILIZATION = 54
# the core's height over width is chosen so that the die, the core plus
# CORE_MARGIN on each side, is 1.5:1 (width over height); the core's area is
# still the synthesised area over CORE_UTILIZATION (die about 115.48 x 76.99 um,
# 8,890 um2)
export CORE_ASPECT_RATIO = 0.6547
export CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = flow/asap7/scan_insert.tcl
export POST_TAPCELL_TCL = flow/asap7/floorplan.tcl
export PDN_TCL = flow/asap7/pdn.tcl
export POST_PDN_TCL = flow/asap7/bumps.tcl

# placement
# the bands start at about 61%, and a lower target left global placement no
# room for timing-driven sizing in them, so it diverged
export PLACE_DENSITY = 0.68
# buffers that timing-driven placement keeps join no region and crowded the
# edge strips until it diverged, so its repair stays virtual
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = flow/asap7/global_place.tcl
export POST_RESIZE_TCL = flow/asap7/resize.tcl

# clock tree
export PRE_CTS_TCL = flow/asap7/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/asap7/clock_repair.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = flow/asap7/route_global.tcl
export PRE_DETAIL_ROUTE_TCL = flow/asap7/route_detail.tcl

# finishing
export PRE_FINAL_REPORT_TCL = flow/asap7/final_vt.tcl
export POST_FINAL_REPORT_TCL = flow/asap7/final_report.tcl
# the stock drop analysis feeds the grid over every M9 strap, so it gives
# way to the one over the bump pads in final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
