export DESIGN_NAME = tap_adapt
export DESIGN_NICKNAME = tap_adapt
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv)) rtl/sg13g2/clock_gate.sv
export SDC_FILE = constraints/tap_adapt_sg13g2_func.sdc

# corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/sg13g2/rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6024
export SYNTH_SCRIPT = flow/sg13g2/synth.tcl
export POST_SYNTH_TCL = flow/sg13g2/synth_netlist.tcl

# floorplan
export CORE_UTILIZATION = 52
# the core's height over width is chosen so that the die, the core plus
# CORE_MARGIN on each side, is 1.5:1 (width over height); the core's area is
# still the synthesised area over CORE_UTILIZATION (die about 1,251.68 x 834.50 um,
# 1,044,530 um2)
export CORE_ASPECT_RATIO = 0.6557
export CORE_MARGIN = 20
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/sg13g2/tracks.tcl
export FASTROUTE_TCL = flow/sg13g2/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/sg13g2/scan_insert.tcl
export POST_TAPCELL_TCL = flow/sg13g2/floorplan.tcl
export PDN_TCL = flow/sg13g2/pdn.tcl
export POST_PDN_TCL = flow/sg13g2/pdn_sources.tcl
# supply of the slow corner, for the flow's own drop analysis
export VOLTAGE = 1.08

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.62
# Timing-driven placement starts with remove_buffers, which would take out the
# port buffers that the floorplan inserts.
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = flow/sg13g2/global_place.tcl
export POST_RESIZE_TCL = flow/sg13g2/resize.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = flow/sg13g2/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sg13g2/clock.tcl
export FUNC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/sg13g2/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/sg13g2/route_global.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = flow/sg13g2/route_detail.tcl
# the stock repair after detailed routing finds no site for its diodes
# among the fill, so route_antennas.tcl repairs instead
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = flow/sg13g2/route_antennas.tcl

# final
export POST_FINAL_REPORT_TCL = flow/sg13g2/final_report.tcl
