LEVEL ?= tap_adapt_asap7
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

# levels
ifeq ($(LEVEL),tap_adapt_asap7)
KIT := asap7
# the platform overwrites DONT_USE_CELLS, so it is given on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
else ifeq ($(LEVEL),tap_adapt_sg13g2)
KIT := sg13g2
else
$(error LEVEL must be tap_adapt_asap7 or tap_adapt_sg13g2)
endif

BUILD := build/$(LEVEL)
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
KIT_DIR := flow/$(KIT)

export LEVEL
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(NUM_CORES)
export QT_QPA_PLATFORM := offscreen

ORFS_SETTINGS := DESIGN_CONFIG=$(KIT_DIR)/config.mk WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(REPORTS) \
	OBJECTS_DIR=$(BUILD)/objects $(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)')
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS) NUM_CORES=$(NUM_CORES)
RUN := $(ORFS) run RUN_SCRIPT

LIB_TCL := $(wildcard flow/lib/*.tcl $(KIT_DIR)/rc.tcl)
CONSTRAINTS := $(wildcard constraints/$(LEVEL)_*.sdc)

# stage inputs, the kit's scripts found by the stage they serve
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv rtl/$(KIT)/*.sv)) $(CONSTRAINTS) $(KIT_DIR)/config.mk \
	$(wildcard $(KIT_DIR)/synth*.tcl $(KIT_DIR)/test_enable*.tcl) $(LIB_TCL) scripts/unit_report.tcl
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	$(wildcard $(addprefix $(KIT_DIR)/,floorplan*.tcl bands*.tcl pins*.tcl guides*.tcl scan_insert*.tcl \
	tracks*.tcl fastroute*.tcl pdn*.tcl bumps*.tcl))
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	$(CONSTRAINTS) $(wildcard $(addprefix $(KIT_DIR)/,global_place*.tcl scan_stitch*.tcl resize*.tcl)) \
	$(wildcard scripts/placement_*.tcl)
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	$(CONSTRAINTS) $(wildcard $(KIT_DIR)/clock*.tcl)
ROUTE_INPUTS := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	$(wildcard $(addprefix $(KIT_DIR)/,route*.tcl fastroute*.tcl))
FINAL_INPUTS := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	$(wildcard $(KIT_DIR)/final*.tcl)
ECO_INPUTS := $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(KIT_DIR)/config.mk $(LIB_TCL) \
	flow/eco.tcl $(KIT_DIR)/eco.tcl $(wildcard $(KIT_DIR)/final*.tcl)

# the ECO's results folder, beside the flow's
ECO := $(BUILD)/eco
ECO_RESULTS := $(ECO)/results
ECO_FOLDERS := ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO)/reports
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO)/logs REPORTS_DIR=$(ECO)/reports \
	OBJECTS_DIR=$(BUILD)/objects $(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)

# the database that sign-off, the own checks and the views read: the ECO
# stage's, which repairs what the final stage leaves
HANDOFF := $(ECO_RESULTS)
HANDOFF_RUN := $(ECO_ORFS) run RUN_SCRIPT

# a stage is redone only when the names or content of its input files or the
# flow settings change, never for a file date
define stage
	@mkdir -p $(BUILD)
	@hash=$$( (sha256sum $(2); echo "$(ORFS_SETTINGS)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) $(1): up to date"; \
	else \
		rm -f $(BUILD)/$(1).hash && \
		$(ORFS) $(4) && $(5) \
		echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

.PHONY: signoff-chain code-range-copy code-range-synth code-range-function code-range-cells code-range-eco code-range-checks code-range-signoff-level code-range-timing code-range-picture synth floorplan place cts route final eco clean function early check-floorplan check-lanes release \
	check-reset check-scan check-power check-vt ci views signoff signoff-level power-corners integration-figures

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,\
		$(RUN)=scripts/unit_report.tcl RUN_LOG_NAME_STEM=1_units &&)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan,)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-place,\
		$(RUN)=scripts/placement_report.tcl RUN_LOG_NAME_STEM=3_report &&\
		$(RUN)=scripts/placement_checks.tcl RUN_LOG_NAME_STEM=3_checks &&)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-cts,)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,do-route,)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,do-finish do-gds,)

# repairs on the routed database (flow/eco.tcl), then the final report and
# GDS of its result in build/LEVEL/eco
eco: final
	$(call stage,eco,$(ECO_INPUTS),$(ECO_RESULTS)/6_final.gds,\
		run RUN_SCRIPT=$(KIT_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco $(ECO_FOLDERS),\
		$(ECO_ORFS) VT_RECOVERY=done do-6_report do-gds &&)

clean:
	rm -rf $(BUILD)

function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/$(LEVEL).function

early: place
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES)

check-floorplan: place
	$(RUN)=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_floorplan_check

check-lanes:
	scripts/check_lanes.sh

# the own checks read the database after the ECO stage once there is one,
# else the placed one
CHECK_DB = $(firstword $(wildcard $(HANDOFF)/6_final.odb) $(RESULTS)/3_place.odb)

check-reset: place
	scripts/check_reset.sh $(LEVEL) rtl $(CHECK_DB)

check-scan: place
	scripts/check_scan_shift.sh $(LEVEL) $(CHECK_DB)

check-power: place
	scripts/check_idle_power.sh $(LEVEL) $(CHECK_DB)

check-vt: place
	scripts/check_vt_mix.sh $(CHECK_DB)

ci:
	scripts/ci.sh

# power at the slow, typical and fast corners of the handed-off database,
# from the same netlist simulation and windows as check-power
power-corners: eco
	@mkdir -p build/power
	scripts/power_corners.sh $(LEVEL) $(HANDOFF)/6_final.odb >build/power/$(LEVEL).txt; \
		status=$$?; cat build/power/$(LEVEL).txt; exit $$status

# the run figures of the integration notes, from both levels' sign-off reports
integration-figures:
	python3 scripts/integration_figures.py --output doc/integration_figures.rst \
		$(foreach level,$(ALL_LEVELS),--level $(level) build/signoff/$(level)/report.json \
		build/power/$(level).txt $(shell git describe --always --dirty --abbrev=7))

# hand-off views of the routed level, each corner and mode in an openroad
# session of its own (scripts/views.tcl says why): of release 1.3, the
# compute-reset ECO's database, by default;
# with VIEWS_OF=1.2 of the code-range ECO's, with VIEWS_OF=1.1 of the
# released ECO stage's, and with VIEWS_OF=spares of the spare-cell ECO's,
# with its spare list
VIEWS_OF ?= 1.3
ifeq ($(VIEWS_OF),1.3)
VIEWS := $(BUILD)/views
VIEWS_DB = $(RS_RESULTS)
VIEWS_RUN = $(RS_FINAL) run RUN_SCRIPT
VIEWS_FROM := core-reset-eco
else ifeq ($(VIEWS_OF),spares)
VIEWS := $(BUILD)/views-spares
VIEWS_DB = $(SP_RESULTS)
VIEWS_RUN = $(SP_FINAL) run RUN_SCRIPT
VIEWS_FROM := spares-eco
else ifeq ($(VIEWS_OF),1.2)
VIEWS := $(BUILD)/views-1.2
VIEWS_DB = $(CR_RESULTS)
VIEWS_RUN = $(CR_FINAL) run RUN_SCRIPT
VIEWS_FROM := code-range-eco
else ifeq ($(VIEWS_OF),1.1)
VIEWS := $(BUILD)/views-1.1
VIEWS_DB := $(HANDOFF)
VIEWS_RUN = $(HANDOFF_RUN)
VIEWS_FROM := eco
else
$(error VIEWS_OF must be 1.3, 1.2, 1.1 or spares)
endif
views: $(VIEWS_FROM)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_MODE=func VIEW_DIR=$(abspath $(VIEWS)) \
			$(VIEWS_RUN)=scripts/views.tcl RUN_LOG_NAME_STEM=8_views_func_$$corner || exit 1; \
	done
	VIEW_CORNER=typ VIEW_MODE=shift VIEW_DIR=$(abspath $(VIEWS)) \
		$(VIEWS_RUN)=scripts/views.tcl RUN_LOG_NAME_STEM=8_views_shift_typ
	cp $(VIEWS_DB)/6_final.gds $(VIEWS)/tap_adapt.gds
	cp $(VIEWS_DB)/6_final.spef $(VIEWS)/tap_adapt.spef
	if [ $(VIEWS_OF) = spares ]; then cp $(SP)/reports/spares.csv $(VIEWS)/spares.csv; fi
	@for view in tap_adapt.gds tap_adapt.lef tap_adapt.v tap_adapt_pg.v tap_adapt.spef tap_adapt_func.sdc \
		tap_adapt_shift.sdc tap_adapt_slow.lib tap_adapt_typ.lib tap_adapt_fast.lib; do \
		test -s $(VIEWS)/$$view || { echo "views: $$view missing"; exit 1; }; done
	scripts/read_views.sh $(LEVEL) $(VIEWS)
	@echo "views: $(VIEWS)"

# one level to GDS, the full sign-off run and the own checks on its routed
# database; each step runs even when one before it fails, and the target
# fails if any did
signoff-level: eco
	@failed=0; \
	if ! tail -n +2 signoff/$(LEVEL).sources.toml | cmp -s - $(REPORTS)/power_sources.toml; then \
		echo "FAIL power sources: signoff/$(LEVEL).sources.toml is not $(REPORTS)/power_sources.toml"; failed=1; \
	fi; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(LEVEL) || failed=1; \
	for check in check-reset check-scan check-power check-vt power-corners; do \
		if [ $$check = check-vt ] && [ $(KIT) != asap7 ]; then continue; fi; \
		$(MAKE) --no-print-directory $$check LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) || failed=1; \
	done; \
	exit $$failed

# every level from the checkout to GDS, its code-range ECO (release 1.2) and
# its compute-reset ECO (release 1.3), each layout at the thread count of its
# recorded runs, since detailed routing does not repeat exactly at another
# count. A level's sign-off run goes side by side with the next ECO, at four
# jobs, and a sign-off step that passed on the same inputs is not run again,
# so the target resumes after a stop
SIGNOFF_THREADS_tap_adapt_asap7 := 8
SIGNOFF_THREADS_tap_adapt_sg13g2 := 6
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_LEVELS := tap_adapt_asap7 tap_adapt_sg13g2
CR_LEVELS := $(addsuffix _code_range,$(SIGNOFF_LEVELS))
RS_LEVELS := $(addsuffix _core_reset,$(SIGNOFF_LEVELS))
ALL_LEVELS := $(SIGNOFF_LEVELS) $(CR_LEVELS) $(RS_LEVELS)

# the sign-off step of one configuration, skipped when it passed on the same
# database and sources
STEP = scripts/resume.sh build/signoff/$(1).passed build/signoff/$(1).log $(2) -- $(MAKE) --no-print-directory $(3) \
	LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) SIGNOFF_JOBS=4

signoff-chain:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory eco LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) >build/signoff/$(LEVEL).build.log 2>&1 || \
		{ echo "$(LEVEL): build failed, see build/signoff/$(LEVEL).build.log"; exit 1; }
	@failed=0; \
	( $(call STEP,$(LEVEL),$(HANDOFF)/6_final.odb $(HANDOFF)/6_final.gds,signoff-level) ) & base=$$!; \
	( $(MAKE) --no-print-directory code-range-eco LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) \
		>build/signoff/$(CR_LEVEL).build.log 2>&1 || exit 1; \
	  ( $(call STEP,$(CR_LEVEL),$(CR_DB) $(CR_RESULTS)/6_final.gds $(CR)/synth/1_2_yosys.v,code-range-signoff-level) ) & range=$$!; \
	  status=0; \
	  $(MAKE) --no-print-directory core-reset-eco LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) \
		>build/signoff/$(RS_LEVEL).build.log 2>&1 && \
	  $(call STEP,$(RS_LEVEL),$(RS_DB) $(RS_RESULTS)/6_final.gds $(RS_SYNTH),core-reset-signoff-level) || status=1; \
	  wait $$range || status=1; exit $$status ) & eco=$$!; \
	wait $$base || failed=1; wait $$eco || failed=1; \
	exit $$failed

signoff:
	@mkdir -p build/signoff
	@failed=0; pids=; \
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) --no-print-directory signoff-chain LEVEL=$(level) \
		NUM_CORES=$(SIGNOFF_THREADS_$(level)) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(MAKE) --no-print-directory integration-figures || failed=1; \
	for level in $(ALL_LEVELS); do \
		echo "== $$level"; grep -E "^(resume|SIGNOFF|PASS|FAIL|check_|power_corners)" build/signoff/$$level.log || \
			{ echo "no sign-off log"; failed=1; }; \
	done; \
	exit $$failed

# the release bars on the levels that make signoff built and recorded:
# nothing may be open, and the figures are compared with runs/signoff.csv
release:
	@mkdir -p build/signoff
	@failed=0; pids=; \
	$(foreach level,$(SIGNOFF_LEVELS),( status=0; for config in $(level) $(level)_code_range $(level)_core_reset; do \
		signoff run signoff/$$config.toml --release -j $(SIGNOFF_THREADS_$(level)) --out build/signoff/$$config.release \
		>build/signoff/$$config.release.log 2>&1 || status=1; done; exit $$status ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(ALL_LEVELS); do echo "== $$level"; tail -n 1 build/signoff/$$level.release.log; done; \
	exit $$failed

# release 1.2: tap codes clamped to -63..63, an ECO on the released databases
# (eco/code_range); the patches apply to a copy of the RTL, model and bench
CODE_RANGE := build/code_range
CODE_RANGE_PATCHES := $(sort $(wildcard eco/code_range/*.patch))

# built in a fresh folder and moved in place, so that levels made side by side
# never read a half-patched copy
code-range-copy:
	@hash=$$(sha256sum $$(find rtl model tb -type f | sort) $(CODE_RANGE_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(CODE_RANGE)/copy.hash 2>/dev/null)" ]; then \
		echo "code-range copy: up to date"; \
	else \
		fresh=$$(mktemp -d build/code_range.XXXXXX) && cp -r rtl model tb $$fresh/ && \
		for patch in $(CODE_RANGE_PATCHES); do patch -s -p1 -d $$fresh <$$patch || exit 1; done && \
		echo $$hash >$$fresh/copy.hash && rm -rf $(CODE_RANGE) && mv $$fresh $(CODE_RANGE) && \
		echo "code-range copy: $(CODE_RANGE)"; \
	fi

# the patched copy synthesised with the released settings, for equivalence
CR := $(BUILD)/code_range
CR_VERILOG := $(sort $(wildcard rtl/*.sv)) rtl/$(KIT)/clock_gate.sv
CR_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(CR)/synth RESULTS_DIR=$(CR)/synth LOG_DIR=$(CR)/synth/logs REPORTS_DIR=$(CR)/synth/reports \
	OBJECTS_DIR=$(CR)/synth/objects $(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES='$(addprefix $(CODE_RANGE)/,$(CR_VERILOG))'

code-range-synth: code-range-copy
	@mkdir -p $(CR)/synth
	@hash=$$( ( (cd $(CODE_RANGE) && sha256sum $(CR_VERILOG)); sha256sum $(filter-out rtl/%,$(SYNTH_INPUTS))) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(CR)/synth/1_2_yosys.v ] && [ "$$hash" = "$$(cat $(CR)/synth.hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) code-range synth: up to date"; \
	else \
		rm -f $(CR)/synth.hash && $(CR_ORFS) do-yosys-canonicalize do-yosys && echo $$hash >$(CR)/synth.hash; \
	fi

code-range-function: code-range-copy
	signoff run signoff/$(LEVEL)_code_range.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/$(LEVEL)_code_range.function

# the detector modules mapped to the kit's cells: ASAP7 at RVT, the released
# synthesis's first flavour for logic, with its dont-use list
CR_CELLS := $(CR)/cells.v
ifeq ($(KIT),asap7)
CR_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
	SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
	INVBUF_RVT_SS_nldm_220122.lib.gz))
CR_DONT_USE := $(DONT_USE_CELLS)
CR_INVERTED := 1
else
CR_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CR_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
CR_INVERTED := 0
endif

# written aside and moved in place only when it changed, since steps that
# run side by side hash it
code-range-cells:
	@mkdir -p $(CR)
	@fresh=$$(mktemp $(CR)/cells.XXXXXX) && \
	CR_LIBERTY='$(CR_LIBERTY)' CR_DONT_USE='$(CR_DONT_USE)' CR_INVERTED=$(CR_INVERTED) CR_CELLS=$$fresh.v \
		yosys -q -l $$fresh.log -c eco/code_range/map.tcl && \
	if cmp -s $$fresh.v $(CR_CELLS); then rm -f $$fresh $$fresh.v $$fresh.log; echo "$(LEVEL) code-range cells: up to date"; \
	else mv $$fresh.log $(CR)/cells.log && mv $$fresh.v $(CR_CELLS) && rm -f $$fresh; fi

# the ECO on the released ECO stage's database, then the final report (its
# own session, which extracts) and GDS of the result
CR_RESULTS := $(CR)/results
CR_DIRS := LOG_DIR=$(CR)/logs REPORTS_DIR=$(CR)/reports OBJECTS_DIR=$(BUILD)/objects
CR_EDIT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(ECO_RESULTS) $(CR_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
CR_FINAL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(CR_RESULTS) $(CR_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
CR_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(CR_CELLS) \
	eco/code_range/eco.tcl eco/code_range/$(KIT).tcl $(KIT_DIR)/config.mk $(LIB_TCL) $(wildcard $(KIT_DIR)/final*.tcl)

code-range-eco: eco code-range-synth code-range-cells
	@hash=$$( (sha256sum $(CR_INPUTS); echo "$(ORFS_SETTINGS)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(CR_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(CR)/eco.hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) code-range eco: up to date"; \
	else \
		rm -f $(CR)/eco.hash && mkdir -p $(CR_RESULTS) && \
		CR_RESULTS_DIR=$(CR_RESULTS) CR_REPORTS_DIR=$(CR)/reports CR_CELLS=$(CR_CELLS) \
			$(CR_EDIT) run RUN_SCRIPT=eco/code_range/$(KIT).tcl RUN_LOG_NAME_STEM=9_code_range && \
		$(CR_FINAL) VT_RECOVERY=done do-6_report do-gds && \
		echo $$hash >$(CR)/eco.hash; \
	fi

# the sign-off run of the ECO configuration and the own checks on its
# database; each step runs even when one before it fails
CR_LEVEL := $(LEVEL)_code_range
CR_DB := $(CR_RESULTS)/6_final.odb

code-range-checks: code-range-eco
	@failed=0; mkdir -p build/power; \
	scripts/check_reset.sh $(CR_LEVEL) $(CODE_RANGE)/rtl $(CR_DB) || failed=1; \
	scripts/check_scan_shift.sh $(CR_LEVEL) $(CR_DB) || failed=1; \
	scripts/check_idle_power.sh $(CR_LEVEL) $(CR_DB) || failed=1; \
	if [ $(KIT) = asap7 ]; then scripts/check_vt_mix.sh $(CR_DB) || failed=1; fi; \
	scripts/power_corners.sh $(CR_LEVEL) $(CR_DB) >build/power/$(CR_LEVEL).txt || failed=1; \
	cat build/power/$(CR_LEVEL).txt; \
	exit $$failed

code-range-signoff-level: code-range-eco
	@failed=0; \
	signoff run signoff/$(CR_LEVEL).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(CR_LEVEL) || failed=1; \
	$(MAKE) --no-print-directory code-range-checks LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) || failed=1; \
	exit $$failed

# extracted slack of the code registers' inputs and of every endpoint, per
# mode, at the slow and fast corners, on the start and on the ECO's result
ifeq ($(KIT),asap7)
CR_SPEF_FILES := slow 6_final.spef fast 6_final.spef
else
CR_SPEF_FILES := slow 6_final_slow.spef fast 6_final_fast.spef
endif
CR_TIMING := $(CR)/timing

# reads the databases that code-range-eco left, and fails without them
code-range-timing:
	@mkdir -p $(CR_TIMING)
	@for file in $(ECO_RESULTS)/6_final.odb $(CR_RESULTS)/6_final.odb; do \
		test -s $$file || { echo "code-range timing: $$file missing"; exit 1; }; done
	@for stage in start result; do \
		folder=$(ECO_RESULTS); [ $$stage = result ] && folder=$(CR_RESULTS); \
		spef=$$(set -- $(CR_SPEF_FILES); echo "$$1 $$folder/$$2 $$3 $$folder/$$4"); \
		for mode in func shift; do \
			C7_DB=$$folder/6_final.odb C7_MODE=$$mode C7_SPEF="$$spef" C7_OUT=$(CR_TIMING)/$${stage}_$$mode.txt \
				$(CR_FINAL) run RUN_SCRIPT=eco/code_range/c7_timing.tcl RUN_LOG_NAME_STEM=9_timing_$${stage}_$$mode \
				>/dev/null || { echo "code-range timing: $$stage $$mode failed, see $(CR)/logs"; exit 1; }; \
			echo "== $$stage $$mode"; sed -n '1,/^bit 0 D/p' $(CR_TIMING)/$${stage}_$$mode.txt; \
		done; \
	done

# the east band of the ECO's result with its new cells highlighted, for the
# run record
code-range-picture:
	@test -s $(CR_RESULTS)/6_final.odb && test -s $(CR)/reports/code_range_cells.txt || \
		{ echo "code-range picture: run make code-range-eco first"; exit 1; }
	PICTURE_DB=$(CR_RESULTS)/6_final.odb PICTURE_CELLS=$(CR)/reports/code_range_cells.txt \
		PICTURE_PNG=runs/$(CR_LEVEL)_east.png openroad -no_splash -exit eco/code_range/picture.tcl

# release 1.3: the compute-reset view that changes only at pclk edges and the
# requests that clear with rst_n, an ECO on the release 1.2 databases
# (eco/core_reset); its patches apply on top of release 1.2's
CORE_RESET := build/core_reset
CORE_RESET_PATCHES := $(CODE_RANGE_PATCHES) $(sort $(wildcard eco/core_reset/*.patch))

core-reset-copy:
	@hash=$$(sha256sum $$(find rtl model tb -type f | sort) $(CORE_RESET_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(CORE_RESET)/copy.hash 2>/dev/null)" ]; then \
		echo "core-reset copy: up to date"; \
	else \
		mkdir -p build && fresh=$$(mktemp -d build/core_reset.XXXXXX) && cp -r rtl model tb $$fresh/ && \
		for patch in $(CORE_RESET_PATCHES); do patch -s -p1 -d $$fresh <$$patch || exit 1; done && \
		echo $$hash >$$fresh/copy.hash && rm -rf $(CORE_RESET) && mv $$fresh $(CORE_RESET) && \
		echo "core-reset copy: $(CORE_RESET)"; \
	fi

# the patched copy synthesised with the released settings, for equivalence
# and for the names of the new registers
RS := $(BUILD)/core_reset
RS_VERILOG := $(sort $(wildcard rtl/*.sv) rtl/reset_view_sync.sv) rtl/$(KIT)/clock_gate.sv
RS_SYNTH := $(RS)/synth/1_2_yosys.v
RS_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(RS)/synth RESULTS_DIR=$(RS)/synth LOG_DIR=$(RS)/synth/logs REPORTS_DIR=$(RS)/synth/reports \
	OBJECTS_DIR=$(RS)/synth/objects $(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES='$(addprefix $(CORE_RESET)/,$(RS_VERILOG))'

core-reset-synth: core-reset-copy
	@mkdir -p $(RS)/synth
	@hash=$$( ( (cd $(CORE_RESET) && sha256sum $(RS_VERILOG)); sha256sum $(filter-out rtl/%,$(SYNTH_INPUTS))) | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RS_SYNTH) ] && [ "$$hash" = "$$(cat $(RS)/synth.hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) core-reset synth: up to date"; \
	else \
		rm -f $(RS)/synth.hash && $(RS_ORFS) do-yosys-canonicalize do-yosys && echo $$hash >$(RS)/synth.hash; \
	fi

RS_LEVEL := $(LEVEL)_core_reset

core-reset-function: core-reset-copy
	signoff run signoff/$(RS_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/$(RS_LEVEL).function

# the ECO on release 1.2's database, then the final report (its own session,
# which extracts) and GDS of the result
RS_RESULTS := $(RS)/results
RS_DB := $(RS_RESULTS)/6_final.odb
RS_DIRS := LOG_DIR=$(RS)/logs REPORTS_DIR=$(RS)/reports OBJECTS_DIR=$(BUILD)/objects
RS_EDIT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(CR_RESULTS) $(RS_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
RS_FINAL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(RS_RESULTS) $(RS_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
RS_INPUTS = $(CR_RESULTS)/6_final.odb $(CR_RESULTS)/6_1_fill.sdc \
	$(addprefix $(CR_RESULTS)/,$(sort $(filter %.spef,$(CR_SPEF_FILES)))) $(RS_SYNTH) \
	eco/core_reset/eco.tcl eco/core_reset/$(KIT).tcl $(KIT_DIR)/config.mk $(LIB_TCL) $(wildcard $(KIT_DIR)/final*.tcl)

core-reset-eco: code-range-eco core-reset-synth
	@hash=$$( (sha256sum $(RS_INPUTS); echo "$(ORFS_SETTINGS)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(RS_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(RS)/eco.hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) core-reset eco: up to date"; \
	else \
		rm -f $(RS)/eco.hash && mkdir -p $(RS_RESULTS) && \
		RS_RESULTS_DIR=$(RS_RESULTS) RS_REPORTS_DIR=$(RS)/reports RS_SYNTH=$(RS_SYNTH) \
			$(RS_EDIT) run RUN_SCRIPT=eco/core_reset/$(KIT).tcl RUN_LOG_NAME_STEM=11_core_reset && \
		$(RS_FINAL) VT_RECOVERY=done do-6_report do-gds && \
		echo $$hash >$(RS)/eco.hash; \
	fi

# the own checks on the ECO's database; the new request registers and the
# view's first stage have an asynchronous clear and stand outside the chains
RS_ASYNC_FLOPS := u_pclk_core_view/first_stage* u_apb/commit_req* u_apb/read_req*

core-reset-checks: core-reset-eco
	@failed=0; mkdir -p build/power; \
	scripts/check_reset.sh $(RS_LEVEL) $(CORE_RESET)/rtl $(RS_DB) || failed=1; \
	ASYNC_FLOPS='$(RS_ASYNC_FLOPS)' scripts/check_scan_shift.sh $(RS_LEVEL) $(RS_DB) || failed=1; \
	scripts/check_idle_power.sh $(RS_LEVEL) $(RS_DB) || failed=1; \
	if [ $(KIT) = asap7 ]; then scripts/check_vt_mix.sh $(RS_DB) || failed=1; fi; \
	scripts/power_corners.sh $(RS_LEVEL) $(RS_DB) >build/power/$(RS_LEVEL).txt || failed=1; \
	cat build/power/$(RS_LEVEL).txt; \
	exit $$failed

core-reset-signoff-level: core-reset-eco
	@failed=0; \
	signoff run signoff/$(RS_LEVEL).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(RS_LEVEL) || failed=1; \
	$(MAKE) --no-print-directory core-reset-checks LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) || failed=1; \
	exit $$failed

# extracted slack per mode and corner on the start and on the ECO's result,
# and the turn-around of scan_en on the result, with scan_en free in the
# shift mode (eco/core_reset/LEVEL_scan_enable.sdc), which sign-off does not
# time
RS_TIMING := $(RS)/timing
core-reset-timing:
	@mkdir -p $(RS_TIMING)
	@for file in $(CR_DB) $(RS_DB); do \
		test -s $$file || { echo "core-reset timing: $$file missing"; exit 1; }; done
	@for stage in start result; do \
		folder=$(CR_RESULTS); [ $$stage = result ] && folder=$(RS_RESULTS); \
		spef=$$(set -- $(CR_SPEF_FILES); echo "$$1 $$folder/$$2 $$3 $$folder/$$4"); \
		for mode in func shift; do \
			SP_DB=$$folder/6_final.odb SP_MODE=$$mode SP_SPEF="$$spef" SP_OUT=$(RS_TIMING)/$${stage}_$$mode.txt \
				$(RS_FINAL) run RUN_SCRIPT=eco/spares/timing.tcl RUN_LOG_NAME_STEM=11_timing_$${stage}_$$mode \
				>/dev/null || { echo "core-reset timing: $$stage $$mode failed, see $(RS)/logs"; exit 1; }; \
		done; \
	done
	python3 eco/spares/timing_compare.py $(RS_TIMING) $(SP_TIME_UNIT)
	@spef=$$(set -- $(CR_SPEF_FILES); echo "$$1 $(RS_RESULTS)/$$2 $$3 $(RS_RESULTS)/$$4"); \
	SP_DB=$(RS_DB) SP_MODE=shift SP_SDC=eco/core_reset/$(LEVEL)_scan_enable.sdc SP_SPEF="$$spef" \
		SP_OUT=$(RS_TIMING)/result_scan_enable.txt \
		$(RS_FINAL) run RUN_SCRIPT=eco/spares/timing.tcl RUN_LOG_NAME_STEM=11_timing_scan_enable \
		>/dev/null || { echo "core-reset timing: scan_en turn-around failed, see $(RS)/logs"; exit 1; }
	@echo "== scan_en turn-around: worst setup slack at the scan-enable pins ($(SP_TIME_UNIT))"; \
	grep -E '/(SE|SCE)$$' $(RS_TIMING)/result_scan_enable.txt | awk '$$3 == "max"' | sort -k4 -g | head -n 3 | \
		grep . || { echo "core-reset timing: no scan-enable pin timed"; exit 1; }

# the ECO's cells highlighted on the layout, for the run record
core-reset-picture:
	@test -s $(RS_DB) && test -s $(RS)/reports/core_reset_cells.txt || \
		{ echo "core-reset picture: run make core-reset-eco first"; exit 1; }
	PICTURE_DB=$(RS_DB) PICTURE_CELLS=$(RS)/reports/core_reset_cells.txt \
		PICTURE_PNG=runs/$(RS_LEVEL).png openroad -no_splash -exit eco/code_range/picture.tcl

# the spare-cell ECO, set aside before a release: clusters of spare cells
# with tied inputs, an ECO on the release 1.2 databases (eco/spares)
SP := $(BUILD)/spares
SP_RESULTS := $(SP)/results
SP_LEVEL := $(LEVEL)_spares
SP_DB := $(SP_RESULTS)/6_final.odb
SP_DIRS := LOG_DIR=$(SP)/logs REPORTS_DIR=$(SP)/reports OBJECTS_DIR=$(BUILD)/objects
SP_EDIT := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(CR_RESULTS) $(SP_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
SP_FINAL := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(KIT_DIR)/config.mk \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(SP_RESULTS) $(SP_DIRS) \
	$(if $(DONT_USE_CELLS),DONT_USE_CELLS='$(DONT_USE_CELLS)') NUM_CORES=$(NUM_CORES)
SP_INPUTS = $(CR_RESULTS)/6_final.odb $(CR_RESULTS)/6_1_fill.sdc \
	$(addprefix $(CR_RESULTS)/,$(sort $(filter %.spef,$(CR_SPEF_FILES)))) \
	eco/spares/eco.tcl eco/spares/$(KIT).tcl $(KIT_DIR)/config.mk $(LIB_TCL) $(wildcard $(KIT_DIR)/final*.tcl)

# the distance from every start cell to a spare of every kind: the grid's
# half-pitches plus the window's
ifeq ($(KIT),asap7)
SP_BOUND_UM := 31
SP_TIME_UNIT := ps
SP_KINDS := nand2,nor2,inv,buf,aoi21,oai21,aoi22,xor2,ao22,flop,gate
else
SP_BOUND_UM := 300
SP_TIME_UNIT := ns
SP_KINDS := nand2,nor2,inv,buf,aoi21,oai21,aoi22,xor2,mux2,flop,gate
endif

.PHONY: core-reset-copy core-reset-synth core-reset-function core-reset-eco core-reset-checks \
	core-reset-signoff-level core-reset-timing core-reset-picture
.PHONY: spares-map spares-eco spares-checks spares-signoff-level spares-function spares-timing spares-picture

spares-eco: code-range-eco
	@hash=$$( (sha256sum $(SP_INPUTS); echo "$(ORFS_SETTINGS)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SP_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(SP)/eco.hash 2>/dev/null)" ]; then \
		echo "$(LEVEL) spares eco: up to date"; \
	else \
		rm -f $(SP)/eco.hash && mkdir -p $(SP_RESULTS) && \
		SP_RESULTS_DIR=$(SP_RESULTS) SP_REPORTS_DIR=$(SP)/reports \
			$(SP_EDIT) run RUN_SCRIPT=eco/spares/$(KIT).tcl RUN_LOG_NAME_STEM=10_spares && \
		$(SP_FINAL) VT_RECOVERY=done do-6_report do-gds && \
		echo $$hash >$(SP)/eco.hash; \
	fi

# the windows that the ECO would choose, without the edit
spares-map:
	@test -s $(CR_DB) || { echo "spares map: run make code-range-eco first"; exit 1; }
	@mkdir -p $(SP)/reports
	SP_MAP_ONLY=1 SP_RESULTS_DIR=$(SP_RESULTS) SP_REPORTS_DIR=$(SP)/reports \
		$(SP_EDIT) run RUN_SCRIPT=eco/spares/$(KIT).tcl RUN_LOG_NAME_STEM=10_spares_map

spares-function: code-range-copy
	signoff run signoff/$(SP_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/$(SP_LEVEL).function

# the own checks on the spare database; the design settings are release
# 1.2's, and the spare flops stand outside the chains by name
spares-checks: spares-eco
	@failed=0; mkdir -p build/power; \
	scripts/check_reset.sh $(CR_LEVEL) $(CODE_RANGE)/rtl $(SP_DB) || failed=1; \
	SPARE_FLOPS='spare_c*_flop_*' scripts/check_scan_shift.sh $(CR_LEVEL) $(SP_DB) || failed=1; \
	SPARE_FLOPS='spare_c*_flop_*' scripts/check_idle_power.sh $(CR_LEVEL) $(SP_DB) || failed=1; \
	if [ $(KIT) = asap7 ]; then scripts/check_vt_mix.sh $(SP_DB) || failed=1; fi; \
	scripts/check_spare_distance.sh $(SP_BOUND_UM) $(SP_KINDS) $(SP_DB) || failed=1; \
	scripts/power_corners.sh $(CR_LEVEL) $(SP_DB) >build/power/$(SP_LEVEL).txt || failed=1; \
	cat build/power/$(SP_LEVEL).txt; \
	exit $$failed

spares-signoff-level: spares-eco
	@failed=0; \
	signoff run signoff/$(SP_LEVEL).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(SP_LEVEL) || failed=1; \
	$(MAKE) --no-print-directory spares-checks LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) || failed=1; \
	exit $$failed

# extracted slack per mode and corner on the start and on the ECO's result
SP_TIMING := $(SP)/timing
spares-timing:
	@mkdir -p $(SP_TIMING)
	@for file in $(CR_RESULTS)/6_final.odb $(SP_DB); do \
		test -s $$file || { echo "spares timing: $$file missing"; exit 1; }; done
	@for stage in start result; do \
		folder=$(CR_RESULTS); [ $$stage = result ] && folder=$(SP_RESULTS); \
		spef=$$(set -- $(CR_SPEF_FILES); echo "$$1 $$folder/$$2 $$3 $$folder/$$4"); \
		for mode in func shift; do \
			SP_DB=$$folder/6_final.odb SP_MODE=$$mode SP_SPEF="$$spef" SP_OUT=$(SP_TIMING)/$${stage}_$$mode.txt \
				$(SP_FINAL) run RUN_SCRIPT=eco/spares/timing.tcl RUN_LOG_NAME_STEM=10_timing_$${stage}_$$mode \
				>/dev/null || { echo "spares timing: $$stage $$mode failed, see $(SP)/logs"; exit 1; }; \
		done; \
	done
	python3 eco/spares/timing_compare.py $(SP_TIMING) $(SP_TIME_UNIT)

# the layout with the spares highlighted, for the run record
spares-picture:
	@test -s $(SP_DB) && test -s $(SP)/reports/spares.csv || \
		{ echo "spares picture: run make spares-eco first"; exit 1; }
	PICTURE_DB=$(SP_DB) PICTURE_SPARES=$(SP)/reports/spares.csv \
		PICTURE_PNG=runs/$(SP_LEVEL).png openroad -no_splash -exit eco/spares/picture.tcl
