include flow/config.mk
include tools/tools.mk

RUN ?= current
RUN_DIR := $(CURDIR)/build/flow/$(RUN)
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
        cts route finish gds signoff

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
FLOORPLAN_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES CORE_UTILIZATION CORE_MARGIN \
  MACRO_MASTER MACROS_WEST MACROS_EAST MACRO_MARGIN MACRO_CHANNEL MACRO_HALO PLACE_SITE \
  TAP_CELL_NAME TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V

floorplan: synth
	@mkdir -p $(FLOORPLAN_DIR)
	$(STAGE) --name floorplan --stamp $(FLOORPLAN_DIR)/.stamp --log $(FLOORPLAN_DIR)/floorplan.log \
	  --inputs $(SYNTH_NETLIST) $(SDC_FILE) flow/floorplan.tcl flow/load.tcl flow/pdn.tcl flow/pins.tcl \
	    flow/scan_swap.tcl flow/supply_check.tcl \
	  --settings $(FLOORPLAN_SETTINGS) \
	  --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env RESULTS_DIR=$(FLOORPLAN_DIR) $(PNR_COMMAND) flow/floorplan.tcl

# PLACEMENT
PLACE_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES DONT_USE_CELLS PLACE_DENSITY \
  SCAN_CHAINS_CLK SCAN_EN_FANOUT SCAN_EN_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL_NAME

place: floorplan
	@mkdir -p $(PLACE_DIR)
	$(STAGE) --name place --stamp $(PLACE_DIR)/.stamp --log $(PLACE_DIR)/place.log \
	  --inputs $(FLOORPLAN_DB) $(SDC_FILE) flow/place.tcl flow/load.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
	    flow/report.tcl flow/supply_check.tcl \
	  --settings $(PLACE_SETTINGS) \
	  --outputs $(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACED_DEF) $(PLACED_NETLIST) \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env RESULTS_DIR=$(PLACE_DIR) REPORTS_DIR=$(PLACE_DIR) $(PNR_COMMAND) flow/place.tcl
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

early: place
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED_DEF)

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

test-check-floorplan: place
	python3 tests/floorplan/test_check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --work $(RUN_DIR)/tests

test-flow-checks:
	tests/flow/test_flow_checks.sh

# LATER STAGES
cts route finish gds signoff:
	@echo "$@: not built yet; the flow ends at placement" >&2
	@exit 1
