include flow/config.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR   := flow
FLOW_BUILD := build/flow
OPENROAD   ?= openroad
YOSYS      ?= yosys
PYTHON     ?= python3
PYTHON_EXE ?= $(PYTHON)

RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# The flow reads the constraints with scan_en and test_mode free. Until they
# exist, a private SDC under the build folder stands in for them.
SDC ?= $(firstword $(wildcard constraints/saltbush_fcm.sdc) $(FLOW_BUILD)/private.sdc)
FUNC_SDC ?= $(firstword $(wildcard constraints/func.sdc) $(SDC))

export FLOW_HOME FLOW_DIR FLOW_BUILD PLATFORM_DIR TOP HDR_SLOTS CLOCK_PERIOD_PS THREADS ROUTE_THREADS
export WITHDRAWN_MACROS DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF SYNTH_SLACK_MARGIN_PS RTL_FILES SDC FUNC_SDC
export CORE_UTILIZATION CORE_ASPECT SCAN_FLOP_GROWTH CORE_MARGIN MIN_CHANNEL_WIDTH MACRO_HALO
export NORTH_PIN_LAYERS WEST_PIN_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export TAP_CELL TAP_DISTANCE SCAN_CHAINS PLACE_DENSITY PLACE_ROUTABILITY SLVT_LIMIT_PCT
export CLOCK_MIN_LAYER CTS_ROOT_BUFFER CTS_BUFFERS MACRO_CLOCK_REACH SETUP_REPAIR_PASSES SETUP_REPAIR_TNS_PCT
export MAX_UTILIZATION HOLD_MARGIN_PS HOLD_REPAIR ROUTING_ADJUSTMENT CONGESTION_ITERATIONS ROUTE_ITERATIONS FILL_CELLS
export GLOBAL_ROUTE_OVERFLOW

# Pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

STAGE    := $(FLOW_DIR)/stage.sh
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
COMMON   := $(FLOW_DIR)/common.tcl

.PHONY: synth synth_report floorplan pdn scan_replace global_place scan_stitch place cts global_route \
        detail_route final ci-flow ci-checks check-floorplan clean-flow

# SYNTHESIS
synth:
	@test -n "$(RTL_FILES)" || { echo "no file list in $(DESIGN_JSON)"; exit 1; }
	@$(STAGE) synth $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/clock_gate_map.v \
	    =HDR_SLOTS=$(HDR_SLOTS) =CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) =WITHDRAWN_MACROS=$(WITHDRAWN_MACROS) \
	    "=DONT_USE_CELLS=$(DONT_USE_CELLS)" =ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) =ABC_LOAD_FF=$(ABC_LOAD_FF) \
	    -- $(YOSYS) -c $(FLOW_DIR)/synth.tcl

# Timing of the synthesised netlist, ideal clocks and no wires
synth_report: synth
	@$(STAGE) synth_report $(FLOW_BUILD)/synth.stamp $(COMMON) $(FLOW_DIR)/synth_report.tcl \
	    $(FLOW_DIR)/unit_paths.tcl $(FUNC_SDC) $(SDC) =SYNTH_SLACK_MARGIN_PS=$(SYNTH_SLACK_MARGIN_PS) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/synth_report.tcl
	@cat $(FLOW_BUILD)/reports/synth_wns.txt $(FLOW_BUILD)/reports/synth_paths_by_unit.txt

# ONE UNIT ALONE
# Synthesis of one unit as its own top, for its cell and flop budget:
# make unit UNIT=fcm_alloc
UNIT ?= fcm_alloc
.PHONY: unit
unit:
	@$(MAKE) --no-print-directory synth TOP=$(UNIT) FLOW_BUILD=build/unit/$(UNIT)
	@awk '/Number of cells|cells$$/ {cells = $$1} /DFF|SDF/ {flops += $$1} \
	    END {printf "$(UNIT): %d cells, %d flops\n", cells, flops}' build/unit/$(UNIT)/reports/synth_stat.txt

# FLOORPLAN
floorplan: synth
	@$(STAGE) floorplan $(FLOW_BUILD)/synth.stamp $(COMMON) $(FLOW_DIR)/floorplan.tcl \
	    $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pin_place.tcl \
	    =CORE_UTILIZATION=$(CORE_UTILIZATION) =CORE_ASPECT=$(CORE_ASPECT) =SCAN_FLOP_GROWTH=$(SCAN_FLOP_GROWTH) \
	    =CORE_MARGIN=$(CORE_MARGIN) =MIN_CHANNEL_WIDTH=$(MIN_CHANNEL_WIDTH) =MACRO_HALO=$(MACRO_HALO) \
	    "=NORTH_PIN_LAYERS=$(NORTH_PIN_LAYERS)" "=WEST_PIN_LAYERS=$(WEST_PIN_LAYERS)" \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/floorplan.tcl

# POWER GRID AND TAPS
pdn: floorplan
	@$(STAGE) pdn $(FLOW_BUILD)/floorplan.stamp $(COMMON) $(FLOW_DIR)/pdn.tcl \
	    =TAP_CELL=$(TAP_CELL) =TAP_DISTANCE=$(TAP_DISTANCE) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/pdn.tcl

# SCAN FLOPS
scan_replace: pdn
	@$(STAGE) scan_replace $(FLOW_BUILD)/pdn.stamp $(COMMON) $(FLOW_DIR)/scan_replace.tcl \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/scan_replace.tcl

# GLOBAL PLACEMENT
global_place: scan_replace
	@$(STAGE) global_place $(FLOW_BUILD)/scan_replace.stamp $(COMMON) $(FLOW_DIR)/global_place.tcl $(SDC) \
	    =PLACE_DENSITY=$(PLACE_DENSITY) =PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) =MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) =MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/global_place.tcl

# SCAN CHAINS
scan_stitch: global_place
	@$(STAGE) scan_stitch $(FLOW_BUILD)/global_place.stamp $(COMMON) $(FLOW_DIR)/scan_stitch.tcl \
	    =SCAN_CHAINS=$(SCAN_CHAINS) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/scan_stitch.tcl

# REPAIR, DETAILED PLACEMENT AND REPORTS
place: scan_stitch
	@$(STAGE) place $(FLOW_BUILD)/scan_stitch.stamp $(COMMON) $(FLOW_DIR)/place.tcl $(SDC) \
	    =SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/place.tcl
	@$(STAGE) place_report $(FLOW_BUILD)/place.stamp $(COMMON) $(FLOW_DIR)/place_report.tcl $(FLOW_DIR)/unit_paths.tcl $(FUNC_SDC) $(SDC) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/place_report.tcl

# CLOCK TREE, SETUP AND HOLD REPAIR
cts: place
	@$(STAGE) cts $(FLOW_BUILD)/place.stamp $(COMMON) $(FLOW_DIR)/cts.tcl $(SDC) \
	    =CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) =CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) "=CTS_BUFFERS=$(CTS_BUFFERS)" \
	    =SCAN_CHAINS=$(SCAN_CHAINS) =MACRO_CLOCK_REACH=$(MACRO_CLOCK_REACH) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/cts.tcl
	@$(STAGE) cts_repair $(FLOW_BUILD)/cts.stamp $(COMMON) $(FLOW_DIR)/cts_repair.tcl $(SDC) \
	    =SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) =SETUP_REPAIR_TNS_PCT=$(SETUP_REPAIR_TNS_PCT) \
	    =MAX_UTILIZATION=$(MAX_UTILIZATION) =HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) =HOLD_REPAIR=$(HOLD_REPAIR) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/cts_repair.tcl

# ROUTING
global_route: cts
	@$(STAGE) global_route $(FLOW_BUILD)/cts_repair.stamp $(COMMON) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/unit_paths.tcl $(SDC) \
	    "=ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT)" =CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
	    =GLOBAL_ROUTE_OVERFLOW=$(GLOBAL_ROUTE_OVERFLOW) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/global_route.tcl

detail_route: global_route
	@$(STAGE) detail_route $(FLOW_BUILD)/global_route.stamp $(COMMON) $(FLOW_DIR)/detail_route.tcl \
	    =ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    -- env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/detail_route.tcl

# FILL, FINAL VIEWS AND GDS
final: detail_route
	@$(STAGE) final $(FLOW_BUILD)/detail_route.stamp $(COMMON) $(FLOW_DIR)/final.tcl "=FILL_CELLS=$(FILL_CELLS)" \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/final.tcl
	@$(STAGE) gds $(FLOW_BUILD)/final.stamp $(FLOW_DIR)/gds.py \
	    -- $(PYTHON_EXE) $(FLOW_DIR)/gds.py

# HAND-OFF VIEWS
# One session a corner: the slow one also writes the SPEF, SDC, LEF, netlist and GDS
.PHONY: views
views: final
	@mkdir -p $(FLOW_BUILD)/views
	for corner in ss ff; do \
	    VIEW_CORNER=$$corner $(ROUTE_RUN) $(FLOW_DIR)/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(FLOW_BUILD)/views

# CI
# CI judges the stitched database, so that the chains are checked with the rest
ci-flow: scan_stitch
	@$(STAGE) ci_checks $(FLOW_BUILD)/scan_stitch.stamp $(COMMON) $(FLOW_DIR)/ci_checks.tcl $(SDC) \
	    -- $(ROUTE_RUN) $(FLOW_DIR)/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_BUILD)/scan_stitch.odb CHECK_FLAGS=--global

CHECK_DB ?= $(FLOW_BUILD)/place.odb
check-floorplan:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
	    $(FLOW_BUILD)/floorplan.odb $(CHECK_DB) flow/config.mk $(CHECK_FLAGS)

# A global route estimate of any stage's database, for comparing placements
PROBE_DB ?= $(FLOW_BUILD)/scan_stitch.odb
PROBE_OUT ?= $(FLOW_BUILD)/probe
PROBE_ITERATIONS ?= 2
.PHONY: route-probe
route-probe:
	PROBE_DB=$(PROBE_DB) PROBE_OUT=$(PROBE_OUT) PROBE_ITERATIONS=$(PROBE_ITERATIONS) \
	    $(ROUTE_RUN) $(FLOW_DIR)/route_probe.tcl > $(PROBE_OUT).log 2>&1
	grep -A 11 "Final congestion report" $(PROBE_OUT).log
	grep "Total wirelength" $(PROBE_OUT).log

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/synth.v

# VERIFICATION
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/saltbush_fcm.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS   ?= 12
SIGNOFF_FLAGS  ?=

.PHONY: ci bench trace model signoff early

BENCH_JOBS     ?= 6

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(BENCH_JOBS) --out build/signoff/function

trace:
	$(MAKE) -C tb trace

model:
	$(MAKE) -C model model

early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/scan_stitch.odb -j $(THREADS) --out build/signoff/early

# The sign-off checks of the sources, the trace comparison and the flow share
# nothing, so they run side by side: 6 cores for sign-off, THREADS for the flow.
ci:
	scripts/check_size_cast_index.sh $(RTL_FILES)
	$(MAKE) --no-print-directory -j 3 --output-sync=target bench trace early
	scripts/check_no_withdrawn_macro.sh $(FLOW_BUILD)/synth.v

# The whole sign-off and the project's own checks. Every check runs, and the
# target fails if any of them failed.
signoff: final bumps
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# Feed points for the drop analysis, from the routed grid
bumps: final
	$(OPENROAD) -no_init -no_splash -exit -python scripts/bump_sources.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/bumps.toml
	@cmp -s $(FLOW_BUILD)/bumps.toml signoff/bumps.toml || \
	    { echo "signoff/bumps.toml does not match this layout: $(FLOW_BUILD)/bumps.toml has the points"; exit 1; }

# OWN CHECKS
.PHONY: own-checks check-final bumps
own-checks: check-final scan-sim xsim trace .WAIT younger-p

check-final: final
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_BUILD)/final.odb
	scripts/check_no_withdrawn_macro.sh $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds

# Waits for trace in own-checks because both build the same bench binary
.PHONY: younger-p
younger-p:
	$(MAKE) -C tb younger-p

include $(wildcard mk/*.mk)
