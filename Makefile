include flow/config.mk
include tools/tools.mk
include flow/g1100.mk
include tools/g1100.mk
include tools/lp.mk

RUN ?= current
RUN_DIR := $(CURDIR)/build/flow/$(RUN)
# The ECO runs (flow/eco1.mk, flow/eco2.mk) have their final stage take the ECO's database.
FINAL_DEPENDS := $(if $(filter eco1,$(RUN)),eco1-layout,$(if $(filter g1100_eco2,$(RUN)),eco2-layout,eco))
STAGE := python3 scripts/stage.py
export QT_QPA_PLATFORM = offscreen

SYNTH_DIR := $(RUN_DIR)/synth
FLOORPLAN_DIR := $(RUN_DIR)/floorplan
PLACE_DIR := $(RUN_DIR)/place
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PLACED_DEF := $(PLACE_DIR)/$(DESIGN_NAME).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN_NAME).v

.PHONY: synth floorplan place image trial-route equivalence early check-floorplan test-check-floorplan test-flow-checks \
        cts global-route route eco finish gds image-routed signoff own-checks

# SYNTHESIS
synth:
	@mkdir -p $(SYNTH_DIR)
	$(STAGE) --name synth --stamp $(SYNTH_DIR)/.stamp --log $(SYNTH_DIR)/synth.log \
	  --inputs $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl \
	  --settings DESIGN_NAME SORT_DEPTH LIB_FILES DONT_USE_CELLS \
	  --outputs $(SYNTH_NETLIST) \
	  -- env SYNTH_STAGES_DIR=$(SYNTH_DIR)/stages SYNTH_REPORTS_DIR=$(SYNTH_DIR) $(SYNTH_COMMAND)
	python3 scripts/cell_summary.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cell_summary.txt
	@cat $(SYNTH_DIR)/cell_summary.txt

# FLOORPLAN
FLOORPLAN_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES DIE_AREA CORE_AREA CORE_MARGIN \
  MACRO_MASTER MACROS_WEST MACROS_EAST MACRO_MARGIN MACRO_CHANNEL MACRO_HALO PLACE_SITE \
  TAP_CELL_NAME TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V

FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=

floorplan: synth
	@mkdir -p $(FLOORPLAN_DIR)
	$(STAGE) --name floorplan --stamp $(FLOORPLAN_DIR)/.stamp --log $(FLOORPLAN_DIR)/floorplan.log \
	  --inputs $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPT) flow/load.tcl flow/pdn.tcl flow/pins.tcl \
	    flow/scan_swap.tcl flow/supply_check.tcl $(FLOORPLAN_INPUTS) \
	  --settings $(FLOORPLAN_SETTINGS) $(FLOORPLAN_EXTRA_SETTINGS) \
	  --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env RESULTS_DIR=$(FLOORPLAN_DIR) $(PNR_COMMAND) $(FLOORPLAN_SCRIPT)

# PLACEMENT
PLACE_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES DONT_USE_CELLS PLACE_DENSITY \
  SCAN_CHAINS_CLK SCAN_EN_FANOUT SCAN_EN_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL_NAME

PLACE_SCRIPT ?= flow/place.tcl
PLACE_INPUTS ?=

place: floorplan
	@mkdir -p $(PLACE_DIR)
	$(STAGE) --name place --stamp $(PLACE_DIR)/.stamp --log $(PLACE_DIR)/place.log \
	  --inputs $(FLOORPLAN_DB) $(SDC_FILE) $(PLACE_SCRIPT) flow/load.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
	    flow/report.tcl flow/supply_check.tcl $(PLACE_INPUTS) \
	  --settings $(PLACE_SETTINGS) $(PLACE_EXTRA_SETTINGS) \
	  --outputs $(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACED_DEF) $(PLACED_NETLIST) \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR) $(PNR_COMMAND) $(PLACE_SCRIPT)
	@cat $(PLACE_DIR)/summary.txt

image: place
	$(STAGE) --name image --stamp $(PLACE_DIR)/.stamp-image --log $(PLACE_DIR)/image.log \
	  --inputs $(PLACED_DEF) flow/image.tcl \
	  --outputs $(PLACE_DIR)/$(DESIGN_NAME).png \
	  -- env IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(PLACE_DIR)/$(DESIGN_NAME).png \
	       openroad -no_init -no_splash -exit flow/image.tcl
	cp $(PLACE_DIR)/$(DESIGN_NAME).png doc/$(DESIGN_NAME)_placed.png

# TRIAL ROUTE
TRIAL_DIR := $(RUN_DIR)/trial_route
trial-route: place
	@mkdir -p $(TRIAL_DIR)
	$(STAGE) --name trial-route --stamp $(TRIAL_DIR)/.stamp --log $(TRIAL_DIR)/trial_route.log \
	  --inputs $(PLACE_DIR)/$(DESIGN_NAME).odb $(SDC_FILE) flow/trial_route.tcl flow/load.tcl \
	  --settings MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	  --outputs $(TRIAL_DIR)/$(DESIGN_NAME).odb \
	  -- env PLACED_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb RESULTS_DIR=$(TRIAL_DIR) REPORTS_DIR=$(TRIAL_DIR) \
	       $(PNR_COMMAND) flow/trial_route.tcl

# CHECKS
export EQUIV_BUDGET_S ?= 3600
equivalence: place
	$(EQUIV_COMMAND) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(RUN_DIR)/equivalence

SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

CHECK_FLOORPLAN_ARGS ?=
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(if $(SPARE_FLOPS),--spares '$(SPARE_FLOPS)') $(CHECK_FLOORPLAN_ARGS)

test-check-floorplan: place
	python3 tests/floorplan/test_check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --work $(RUN_DIR)/tests \
	  $(if $(SPARE_FLOPS),--spares '$(SPARE_FLOPS)' --spare-def $(or $(SPARE_CHECK_DEF),$(PLACED_DEF))) $(CHECK_FLOORPLAN_ARGS)

test-flow-checks:
	tests/flow/test_flow_checks.sh

# CLOCK TREE
CTS_DIR := $(RUN_DIR)/cts
CTS_DB := $(CTS_DIR)/$(DESIGN_NAME).odb
CTS_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_WIRE_LAYER CTS_TRUNK_BUFFER CTS_TRUNK_STAGES CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_MACRO_LEVELS CTS_MACRO_LEAD CTS_ARGS \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CELLS HOLD_BUFFER_PERCENT TAP_CELL_NAME

# A run may take a tree step of its own (CTS_SCRIPT), with its further inputs and settings.
CTS_SCRIPT ?= flow/cts.tcl
CTS_INPUTS ?=
CTS_EXTRA_SETTINGS ?=

cts: place
	@mkdir -p $(CTS_DIR)
	$(STAGE) --name cts --stamp $(CTS_DIR)/.stamp --log $(CTS_DIR)/cts.log \
	  --inputs $(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACE_DIR)/scan_chains.tsv $(PLACE_DIR)/scan_order.txt $(SDC_FILE) $(CTS_SCRIPT) flow/corners.tcl \
	    flow/scan_restitch.tcl flow/report.tcl flow/report_clocks.tcl flow/supply_check.tcl $(CTS_INPUTS) \
	  --settings $(CTS_SETTINGS) $(CTS_EXTRA_SETTINGS) \
	  --outputs $(CTS_DB) $(CTS_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env PLACED_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb PLACED_CHAINS=$(PLACE_DIR)/scan_chains.tsv \
	       PLACED_ORDER=$(PLACE_DIR)/scan_order.txt RESULTS_DIR=$(CTS_DIR) REPORTS_DIR=$(CTS_DIR) $(PNR_COMMAND) $(CTS_SCRIPT)
	@cat $(CTS_DIR)/summary.txt

# GLOBAL ROUTE
GLOBAL_ROUTE_DIR := $(RUN_DIR)/global_route
GLOBAL_ROUTE_DB := $(GLOBAL_ROUTE_DIR)/$(DESIGN_NAME).odb
ROUTE_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLOCK_LAYER TAP_CELL_NAME FILL_CELLS RCX_RULES ROUTE_CHECK_TCL

global-route: cts
	@mkdir -p $(GLOBAL_ROUTE_DIR)
	$(STAGE) --name global-route --stamp $(GLOBAL_ROUTE_DIR)/.stamp --log $(GLOBAL_ROUTE_DIR)/global_route.log \
	  --inputs $(CTS_DB) $(SDC_FILE) flow/global_route.tcl flow/corners.tcl flow/report.tcl flow/report_clocks.tcl \
	    flow/supply_check.tcl \
	  --settings $(ROUTE_SETTINGS) ROUTING_LAYER_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CELLS \
	    HOLD_BUFFER_PERCENT \
	  --outputs $(GLOBAL_ROUTE_DB) $(GLOBAL_ROUTE_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env CTS_DB=$(CTS_DB) RESULTS_DIR=$(GLOBAL_ROUTE_DIR) REPORTS_DIR=$(GLOBAL_ROUTE_DIR) \
	       $(PNR_COMMAND) flow/global_route.tcl
	@cat $(GLOBAL_ROUTE_DIR)/summary.txt

# DETAILED ROUTE
ROUTE_DIR := $(RUN_DIR)/route
ROUTED_DB := $(ROUTE_DIR)/$(DESIGN_NAME).odb

# A run may take a routing step of its own (ROUTE_SCRIPT), with its further inputs.
ROUTE_SCRIPT ?= flow/route.tcl
ROUTE_INPUTS ?=

route: global-route
	@mkdir -p $(ROUTE_DIR)
	$(STAGE) --name route --stamp $(ROUTE_DIR)/.stamp --log $(ROUTE_DIR)/route.log \
	  --inputs $(GLOBAL_ROUTE_DB) $(GLOBAL_ROUTE_DIR)/route.guide $(SDC_FILE) $(ROUTE_SCRIPT) flow/corners.tcl \
	    flow/report.tcl flow/supply_check.tcl $(ROUTE_CHECK_TCL) $(ROUTE_INPUTS) \
	  --settings $(ROUTE_SETTINGS) \
	  --outputs $(ROUTED_DB) $(ROUTE_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_DB) ROUTE_GUIDES=$(GLOBAL_ROUTE_DIR)/route.guide \
	       RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_DIR) $(PNR_COMMAND) $(ROUTE_SCRIPT)
	@cat $(ROUTE_DIR)/summary.txt

# ECO
ECO_DIR := $(RUN_DIR)/eco
ECO_DB := $(ECO_DIR)/$(DESIGN_NAME).odb

eco: route
	@mkdir -p $(ECO_DIR)
	$(STAGE) --name eco --stamp $(ECO_DIR)/.stamp --log $(ECO_DIR)/eco.log \
	  --inputs $(ROUTED_DB) $(SDC_FILE) flow/eco.tcl flow/corners.tcl flow/report.tcl flow/supply_check.tcl \
	    $(ROUTE_CHECK_TCL) \
	  --settings $(ROUTE_SETTINGS) ECO_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_CELLS ECO_HOLD_PINS ECO_HOLD_BUFFER \
	    HOLD_CELLS \
	  --outputs $(ECO_DB) $(ECO_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env ROUTED_DB=$(ROUTED_DB) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR) $(PNR_COMMAND) flow/eco.tcl
	@cat $(ECO_DIR)/eco.txt

# FINAL DATABASE, NETLIST, PARASITICS AND REPORTS
FINAL_DIR := $(RUN_DIR)/final
FINAL_DB := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds
FUNC_MODE_SDC ?= constraints/func.sdc
SHIFT_MODE_SDC ?= constraints/shift.sdc
FINAL_ENV := env FINAL_DB=$(FINAL_DB) FINAL_SPEF_STEM=$(FINAL_DIR)/$(DESIGN_NAME) REPORTS_DIR=$(FINAL_DIR)

finish: gds
	@cat $(FINAL_DIR)/timing_func.txt $(FINAL_DIR)/timing_shift.txt

final-db: $(FINAL_DEPENDS)
	@mkdir -p $(FINAL_DIR)
	$(STAGE) --name final --stamp $(FINAL_DIR)/.stamp --log $(FINAL_DIR)/final.log \
	  --inputs $(ECO_DB) $(SDC_FILE) $(FUNC_MODE_SDC) $(SHIFT_MODE_SDC) flow/finish.tcl flow/report_final.tcl \
	    flow/corners.tcl \
	  --settings $(ROUTE_SETTINGS) M8_RESISTANCE M9_RESISTANCE \
	  --outputs $(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/timing_func.txt \
	    $(FINAL_DIR)/timing_shift.txt \
	  -- env ECO_DB=$(ECO_DB) RESULTS_DIR=$(FINAL_DIR) sh -c '$(PNR_COMMAND) flow/finish.tcl && \
	    $(FINAL_ENV) MODE=func MODE_SDC=$(abspath $(FUNC_MODE_SDC)) $(PNR_COMMAND) flow/report_final.tcl && \
	    $(FINAL_ENV) MODE=shift MODE_SDC=$(abspath $(SHIFT_MODE_SDC)) $(PNR_COMMAND) flow/report_final.tcl'

# GDS
# The stream merge is the platform's own script, run where it lies, with a layer map whose LEF paths
# count from the DEF's folder. The SRAM has no layout and stays an empty cell.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = $(MACRO_MASTER)

gds: final-db
	$(STAGE) --name gds --stamp $(FINAL_DIR)/.stamp-gds --log $(FINAL_DIR)/gds.log \
	  --inputs $(FINAL_DEF) $(KLAYOUT_TECH) $(GDS_CELL_FILES) \
	  --settings TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_ALLOW_EMPTY \
	  --outputs $(FINAL_GDS) \
	  --fail-on 'ERROR' \
	  -- sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	      --output $(FINAL_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	      --reference-dir $(FINAL_DIR) && \
	    klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL_DEF) -rd in_files="$(GDS_CELL_FILES)" \
	      -rd seal_file= -rd out_file=$(FINAL_GDS) -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= \
	      -r $(FLOW_HOME)/util/def2stream.py'

ROUTED_PICTURE ?= doc/$(DESIGN_NAME)_routed.png
image-routed: gds
	$(STAGE) --name image-routed --stamp $(FINAL_DIR)/.stamp-image --log $(FINAL_DIR)/image.log \
	  --inputs $(FINAL_DEF) flow/image.tcl \
	  --outputs $(FINAL_DIR)/$(DESIGN_NAME).png \
	  -- env IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(FINAL_DIR)/$(DESIGN_NAME).png \
	       openroad -no_init -no_splash -exit flow/image.tcl
	convert $(FINAL_DIR)/$(DESIGN_NAME).png -resize 1200x -colors 48 PNG8:$(ROUTED_PICTURE)

# SIGN-OFF
# Every stage is brought up to date first. The project's own checks (make targets named in
# OWN_CHECKS) run after the sign-off whatever its verdict, and the target fails if either fails.
# The sign-off stays on a line of its own without $(MAKE), which make -n would run.
# RELEASE=1 adds the release bars, under which any open row in signoff/pending or tb/pending fails,
# and RECORD=1 writes the main figures to runs/signoff.csv.
OWN_CHECKS ?=
SIGNOFF_STATUS := $(RUN_DIR)/signoff.status
RELEASE ?=
RECORD ?=
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# Release 1.0 is signed off first, then the ECO of release 1.1 is built from its database and
# signed off with its own configuration (flow/eco1.mk), then the 1,100 MHz grade (flow/g1100.mk),
# then the metal-only ECO of release 2.1 on the grade's database (flow/eco2.mk), the power recovery
# of release 2.2 (flow/lp.mk) and the memory derivative of release 3.0 (flow/wide.mk); all six must
# pass, and the 1.0, 1.1, 2.0, 2.1 and 2.2 final DEFs must be those of their releases. They are
# compared once, after the 2.2 DEF is built.
signoff: gds
	@rm -f $(SIGNOFF_STATUS)
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS) || echo "release 1.0 sign-off, exit $$?" >> $(SIGNOFF_STATUS)
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory $(OWN_CHECKS) || echo "release 1.0 own checks" >> $(SIGNOFF_STATUS))
	$(MAKE) --no-print-directory signoff-eco1 || echo "release 1.1 (ECO 1)" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-g1100 || echo "grade 1,100 MHz (release 2.0)" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-eco2 || echo "release 2.1 (ECO 2)" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-lp || echo "release 2.2 (power recovery)" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory check-release-defs || echo "release 1.0, 1.1, 2.0, 2.1 and 2.2 final DEFs" >> $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory signoff-wide || echo "release 3.0 (memory derivative)" >> $(SIGNOFF_STATUS)
	@if [ -e $(SIGNOFF_STATUS) ]; then echo "signoff failed:" >&2; cat $(SIGNOFF_STATUS) >&2; exit 1; fi

own-checks:
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory $(OWN_CHECKS),@echo "no own checks are named in OWN_CHECKS")

# PROJECT CHECKS
# Each check takes the latest stage of the run that has a database: the scan shift its netlist, the
# Vt mix and utilization its DEF, the clock and the stall and broadcast reports its database.
OWN_DIR = $(CURDIR)/build/own/$(RUN)
OWN_THREADS = 3
OWN_STAGES = final eco route global_route cts place
OWN_STAGE_DIR = $(patsubst %/,%,$(dir $(firstword $(foreach stage,$(OWN_STAGES),$(wildcard $(RUN_DIR)/$(stage)/$(DESIGN_NAME).odb)))))
OWN_STAGE = $(notdir $(OWN_STAGE_DIR))
OWN_REPORTS = $(OWN_DIR)/$(OWN_STAGE)
FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))

SCAN_NETLIST = $(OWN_REPORTS)/$(DESIGN_NAME).v
SCAN_CHAINS = $(firstword $(wildcard $(CTS_DIR)/scan_chains.tsv) $(PLACE_DIR)/scan_chains.tsv)
VT_DEF = $(OWN_STAGE_DIR)/$(DESIGN_NAME).def
VT_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
SLVT_LIMIT_PCT = 32
TIMING_DB = $(OWN_STAGE_DIR)/$(DESIGN_NAME).odb
TREE_BUILT = $(if $(filter place,$(OWN_STAGE)),0,1)
SPEF_SLOW = $(wildcard $(OWN_STAGE_DIR)/$(DESIGN_NAME)_slow.spef)
SPEF_FAST = $(wildcard $(OWN_STAGE_DIR)/$(DESIGN_NAME)_fast.spef)
FUNC_SDC = $(abspath $(FUNC_MODE_SDC))
TIMING_ENV = env TIMING_DB=$(TIMING_DB) TREE_BUILT=$(TREE_BUILT) SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
  SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(abspath $(SHIFT_MODE_SDC)) FAST_LIB_FILES='$(FAST_LIB_FILES)'

OWN_CHECKS = project-checks
.PHONY: scan-shift vt-util clock-report stall-broadcast project-checks test-own-checks
scan-shift vt-util clock-report stall-broadcast project-checks test-own-checks: NUM_CORES = $(OWN_THREADS)

# The netlist is written from the stage's database unless SCAN_NETLIST is given.
scan-shift:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/scan/scan_shift.log
	$(if $(filter command line,$(origin SCAN_NETLIST)),,env TIMING_DB=$(TIMING_DB) NETLIST=$(SCAN_NETLIST) \
	  $(PNR_COMMAND) scripts/write_netlist.tcl > $(OWN_REPORTS)/netlist.log 2>&1 || { tail -3 $(OWN_REPORTS)/netlist.log; exit 1; })
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(OWN_REPORTS)/scan \
	  --simulator '$(SCAN_SIM_COMMAND)' $(if $(SCAN_MACRO_MODELS),--macro-models $(SCAN_MACRO_MODELS))

vt-util:
	@mkdir -p $(OWN_REPORTS)
	@python3 scripts/check_vt_util.py --def $(VT_DEF) --lef $(VT_LEFS) --core-margin $(CORE_MARGIN) \
	  --slvt-limit $(SLVT_LIMIT_PCT) > $(OWN_REPORTS)/vt_util.txt; \
	status=$$?; cat $(OWN_REPORTS)/vt_util.txt; exit $$status

clock-report:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/clock_report.txt
	$(TIMING_ENV) CLOCK_REPORT=$(OWN_REPORTS)/clock_report.txt SPARE_FLOPS='$(SPARE_FLOPS)' $(PNR_COMMAND) scripts/clock_report.tcl \
	  > $(OWN_REPORTS)/clock_report.log 2>&1 || { tail -3 $(OWN_REPORTS)/clock_report.log; exit 1; }
	@cat $(OWN_REPORTS)/clock_report.txt

stall-broadcast:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/stall_broadcast_*.rpt
	$(TIMING_ENV) STALL_REPORT_DIR=$(OWN_REPORTS) $(PNR_COMMAND) scripts/stall_broadcast_report.tcl \
	  > $(OWN_REPORTS)/stall_broadcast.log 2>&1; status=$$?; \
	sed -n '/^stall and broadcast/,$$p' $(OWN_REPORTS)/stall_broadcast.log; \
	if [ $$status -eq 0 ]; then grep -h 'endpoints, worst' $(OWN_REPORTS)/stall_broadcast_*.rpt; \
	else tail -1 $(OWN_REPORTS)/stall_broadcast.log; fi; exit $$status

# Hold cells of the stage by the path that they serve, with the worst hold slack of each class.
.PHONY: hold-cells
hold-cells: NUM_CORES = $(OWN_THREADS)
hold-cells:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/hold_cells.txt
	$(TIMING_ENV) HOLD_REPORT=$(OWN_REPORTS)/hold_cells.txt $(PNR_COMMAND) scripts/hold_cells.tcl \
	  > $(OWN_REPORTS)/hold_cells.log 2>&1 || { tail -3 $(OWN_REPORTS)/hold_cells.log; exit 1; }
	@cat $(OWN_REPORTS)/hold_cells.txt

# Mean clock latency of each gated register branch against the ungated registers, at FF and SS.
.PHONY: branch-latency
branch-latency: NUM_CORES = $(OWN_THREADS)
branch-latency:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/branch_latency.txt
	$(TIMING_ENV) BRANCH_REPORT=$(OWN_REPORTS)/branch_latency.txt $(PNR_COMMAND) scripts/branch_latency.tcl \
	  > $(OWN_REPORTS)/branch_latency.log 2>&1 || { tail -3 $(OWN_REPORTS)/branch_latency.log; exit 1; }
	@cat $(OWN_REPORTS)/branch_latency.txt

# Endpoints near failing by path class (ports, SRAMs, key broadcast, stall, lanes, register to
# register), setup at SS and hold at FF.
.PHONY: path-classes
PATH_CLASSES ?= path_classes
path-classes: NUM_CORES = $(OWN_THREADS)
path-classes:
	@mkdir -p $(OWN_REPORTS) && rm -f $(OWN_REPORTS)/$(PATH_CLASSES).txt
	$(TIMING_ENV) PATH_CLASS_REPORT=$(OWN_REPORTS)/$(PATH_CLASSES).txt $(PNR_COMMAND) scripts/path_classes.tcl \
	  > $(OWN_REPORTS)/$(PATH_CLASSES).log 2>&1 || { tail -3 $(OWN_REPORTS)/$(PATH_CLASSES).log; exit 1; }
	@cat $(OWN_REPORTS)/$(PATH_CLASSES).txt

# Spare flops and scan chains on the stage's DEF, for a run with spare flops (SPARE_FLOPS), and the
# check's failing case on the same DEF.
.PHONY: check-spares test-check-spares
check-spares:
	python3 scripts/check_floorplan.py --chains-only --def $(VT_DEF) --netlist $(SYNTH_NETLIST) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --spares '$(SPARE_FLOPS)'

test-check-spares:
	$(MAKE) --no-print-directory test-check-floorplan SPARE_CHECK_DEF=$(VT_DEF)

# The stage is chosen once, so that a stage that the flow finishes meanwhile does not split the checks.
PROJECT_CHECKS ?= scan-shift vt-util clock-report stall-broadcast hold-cells
project-checks:
	@failed=; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_STAGE_DIR=$(OWN_STAGE_DIR) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed" >&2; exit 1; fi; \
	echo "project checks passed on $(OWN_STAGE_DIR)"

test-own-checks:
	env PNR_COMMAND='$(PNR_COMMAND)' tests/own/test_own_checks.sh $(RUN) $(OWN_DIR)/tests

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/lp.mk
include flow/wide.mk
include flow/wide_verify.mk
