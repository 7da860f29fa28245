# ECO 2 (RELEASE 2.1)
# The release 1.1 copy with the patches of eco/eco2 is built in a copy of its own, and the change goes
# into the release 2.0 final database in metal only, on the grade's spare cells. RUN=g1100_eco2 takes
# the grade's settings (flow/g1100.mk) with the 2.1 sources, and its final stage takes the ECO's database.
ECO2_SRC := build/eco2/src
ECO2_RUN := g1100_eco2
ECO2_DIR := $(CURDIR)/build/flow/$(ECO2_RUN)
ECO2_START := $(CURDIR)/build/flow/g1100
ECO2_SOURCES = $(ECO1_SOURCES) $(wildcard eco/eco2/*.patch) eco/eco2/apply.sh

.PHONY: eco2-src eco2-synth eco2-start eco2-layout eco2 signoff-eco2 own-checks-eco2

eco2-src: eco1-src
	@mkdir -p $(ECO2_DIR)
	$(STAGE) --name eco2-src --stamp $(ECO2_DIR)/.stamp-src --log $(ECO2_DIR)/src.log \
	  --inputs $(ECO2_SOURCES) $(ECO1_SRC)/rtl/sablefish.sv $(ECO1_SRC)/tests/cases/workload.cfg.hex \
	  --outputs $(ECO2_SRC)/rtl/sablefish.sv $(ECO2_SRC)/tests/cases/workload.cfg.hex \
	  -- eco/eco2/apply.sh $(ECO1_SRC) $(ECO2_SRC)

ifeq ($(RUN),$(ECO2_RUN))
export VERILOG_FILES := $(addprefix $(CURDIR)/$(ECO2_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
SIGNOFF_CONFIG := signoff/sablefish_g1100_eco2.toml
synth: eco2-src
endif

# The 2.1 RTL synthesized as the grade is, for the equivalence check of the ECO layout.
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth RUN=$(ECO2_RUN)

# The release 2.0 final database, as make rebuilds it.
eco2-start:
	$(MAKE) --no-print-directory final-db RUN=g1100

ECO2_ECO_DIR := $(ECO2_DIR)/eco
ECO2_PATCH_TCL := $(ECO2_ECO_DIR)/patch_cells.tcl

$(ECO2_PATCH_TCL): eco/eco2/patch_cells.v scripts/eco_patch_cells.py
	@mkdir -p $(ECO2_ECO_DIR)
	python3 scripts/eco_patch_cells.py $< $@

# Spares wired on the 2.0 database: a DEF with the changed nets unrouted.
eco2-wire: eco2-start $(ECO2_PATCH_TCL)
	$(STAGE) --name eco2-wire --stamp $(ECO2_ECO_DIR)/.stamp-wire --log $(ECO2_ECO_DIR)/wire.log \
	  --inputs $(ECO2_START)/final/$(DESIGN_NAME).odb $(ECO2_START)/final/$(DESIGN_NAME)_slow.spef \
	    $(ECO2_START)/final/$(DESIGN_NAME)_fast.spef $(ECO2_PATCH_TCL) constraints/g1100_func.sdc \
	    flow/eco2.tcl flow/corners.tcl \
	  --outputs $(ECO2_ECO_DIR)/patched.def $(ECO2_ECO_DIR)/touched_nets.txt \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env START_DB=$(ECO2_START)/final/$(DESIGN_NAME).odb START_SPEF_STEM=$(ECO2_START)/final/$(DESIGN_NAME) \
	       SDC_FILE=$(abspath constraints/g1100_func.sdc) PATCH_CELLS_TCL=$(ECO2_PATCH_TCL) \
	       RESULTS_DIR=$(ECO2_ECO_DIR) REPORTS_DIR=$(ECO2_ECO_DIR) $(PNR_COMMAND) flow/eco2.tcl
	@cat $(ECO2_ECO_DIR)/eco2.txt

# The changed nets routed alone, on M2 to M5, with every other wire held.
export ECO2_MIN_LAYER = M2
export ECO2_MAX_LAYER = M5
eco2-route: eco2-wire
	$(STAGE) --name eco2-route --stamp $(ECO2_ECO_DIR)/.stamp-route --log $(ECO2_ECO_DIR)/route.log \
	  --inputs $(ECO2_ECO_DIR)/patched.def $(ECO2_ECO_DIR)/touched_nets.txt flow/eco2_route.tcl \
	  --settings TECH_LEF SC_LEF ADDITIONAL_LEFS ECO2_MIN_LAYER ECO2_MAX_LAYER \
	  --outputs $(ECO2_ECO_DIR)/routed_nets.def \
	  -- env PATCHED_DEF=$(ECO2_ECO_DIR)/patched.def TOUCHED_NETS=$(ECO2_ECO_DIR)/touched_nets.txt \
	       ROUTED_NETS_DEF=$(ECO2_ECO_DIR)/routed_nets.def REPORTS_DIR=$(ECO2_ECO_DIR) \
	       $(PNR_COMMAND) flow/eco2_route.tcl

# The routed nets spliced into the patched DEF: the ECO's database, checked and timed.
eco2-layout: eco2-route
	$(STAGE) --name eco2-layout --stamp $(ECO2_ECO_DIR)/.stamp --log $(ECO2_ECO_DIR)/layout.log \
	  --inputs $(ECO2_ECO_DIR)/patched.def $(ECO2_ECO_DIR)/routed_nets.def $(ECO2_ECO_DIR)/touched_nets.txt \
	    scripts/eco2_splice.py flow/eco2_load.tcl flow/eco2_slack.tcl flow/corners.tcl flow/supply_check.tcl \
	    constraints/g1100_func.sdc $(ROUTE_CHECK_TCL) \
	  --settings TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES RCX_RULES M8_RESISTANCE M9_RESISTANCE \
	  --outputs $(ECO2_ECO_DIR)/$(DESIGN_NAME).odb $(ECO2_ECO_DIR)/$(DESIGN_NAME).def \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- sh -c 'python3 scripts/eco2_splice.py $(ECO2_ECO_DIR)/patched.def $(ECO2_ECO_DIR)/routed_nets.def \
	      $(ECO2_ECO_DIR)/touched_nets.txt $(ECO2_ECO_DIR)/spliced.def && \
	    env SPLICED_DEF=$(ECO2_ECO_DIR)/spliced.def TOUCHED_NETS=$(ECO2_ECO_DIR)/touched_nets.txt \
	      SDC_FILE=$(abspath constraints/g1100_func.sdc) RESULTS_DIR=$(ECO2_ECO_DIR) REPORTS_DIR=$(ECO2_ECO_DIR) \
	      $(PNR_COMMAND) flow/eco2_load.tcl'
	@cat $(ECO2_ECO_DIR)/eco2_routed.txt

# Sources, resynthesized netlist, final database and GDS of the ECO.
eco2: eco2-synth
	$(MAKE) --no-print-directory gds RUN=$(ECO2_RUN)

# The scan chains are those of release 2.0, which the change leaves alone. The ECO has no placement of
# its own, so the spare check's failing case runs on the 2.0 placed DEF with the ECO's final DEF.
ECO2_PROJECT_CHECKS := scan-shift vt-util clock-report stall-broadcast hold-cells check-spares
own-checks-eco2:
	$(MAKE) --no-print-directory project-checks RUN=$(ECO2_RUN) SCAN_CHAINS=$(ECO2_START)/cts/scan_chains.tsv \
	  PROJECT_CHECKS="$(ECO2_PROJECT_CHECKS)"
	$(MAKE) --no-print-directory test-check-floorplan RUN=g1100 SPARE_CHECK_DEF=$(ECO2_DIR)/final/$(DESIGN_NAME).def
	$(MAKE) --no-print-directory test-eco2-checks

ECO2_STATUS := $(ECO2_DIR)/signoff.status
signoff-eco2: eco2
	@rm -f $(ECO2_STATUS)
	signoff run signoff/sablefish_g1100_eco2.toml $(SIGNOFF_FLAGS) || echo "sign-off, exit $$?" >> $(ECO2_STATUS)
	$(MAKE) --no-print-directory own-checks-eco2 || echo own >> $(ECO2_STATUS)
	@if [ -e $(ECO2_STATUS) ]; then echo "ECO 2 sign-off failed: $$(cat $(ECO2_STATUS))" >&2; exit 1; fi

# The ECO stages' failing cases, on copies of their inputs.
.PHONY: test-eco2-checks
test-eco2-checks: eco2-layout
	env PNR_COMMAND='$(PNR_COMMAND)' tests/eco2/test_eco2_checks.sh
