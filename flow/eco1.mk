# ECO 1 (RELEASE 1.1)
# The release 1.0 sources with the patches of eco/eco1 are built in a copy, and the patch logic is
# put into the release 1.0 final database by flow/eco1.tcl. With RUN=eco1 the final stage, the GDS
# and the project's checks of the Makefile take that database.
ECO1_SRC := build/eco1/src
ECO1_DIR := $(CURDIR)/build/flow/eco1
ECO1_START := $(CURDIR)/build/flow/current
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_ECO_DIR := $(ECO1_DIR)/eco
ECO1_PATCH_LIBS = $(foreach lib,$(LIB_FILES),$(if $(findstring _RVT_,$(lib))$(findstring fakeram,$(lib)),,$(lib)))
ECO1_SOURCES = $(wildcard rtl/*.sv tb/* model/*.py tests/*.py tests/crossing/* eco/eco1/*.patch) eco/eco1/apply.sh
export ECO_FLOP = SDFHx1_ASAP7_75t_L

.PHONY: eco1-src eco1-synth eco1-patch eco1-start eco1-layout eco1 signoff-eco1 own-checks-eco1

eco1-src:
	$(STAGE) --name eco1-src --stamp $(ECO1_DIR)/.stamp-src --log $(ECO1_DIR)/src.log \
	  --inputs $(ECO1_SOURCES) \
	  --outputs $(ECO1_SRC)/rtl/sablefish.sv $(ECO1_SRC)/tests/cases/workload.cfg.hex \
	  -- eco/eco1/apply.sh $(ECO1_SRC)

eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth RUN=eco1 VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))"

eco1-patch:
	@mkdir -p $(ECO1_PATCH_DIR)
	$(STAGE) --name eco1-patch --stamp $(ECO1_PATCH_DIR)/.stamp --log $(ECO1_PATCH_DIR)/patch.log \
	  --inputs eco/eco1/patch_logic.sv eco/eco1/patch_logic.sdc tools/eco_patch.tcl scripts/eco_patch_cells.py \
	  --settings DONT_USE_CELLS \
	  --outputs $(ECO1_PATCH_DIR)/patch.v $(ECO1_PATCH_DIR)/patch_cells.tcl \
	  -- sh -c 'env LIB_FILES="$(ECO1_PATCH_LIBS)" PATCH_FILES=$(abspath eco/eco1/patch_logic.sv) PATCH_SDC=$(abspath eco/eco1/patch_logic.sdc) \
	       PATCH_TOP=sf_eco1_patch PATCH_NETLIST=$(ECO1_PATCH_DIR)/patch.v $(PATCH_SYNTH_COMMAND) && \
	     python3 scripts/eco_patch_cells.py $(ECO1_PATCH_DIR)/patch.v $(ECO1_PATCH_DIR)/patch_cells.tcl'

# The release 1.0 final database, as make rebuilds it.
eco1-start:
	$(MAKE) --no-print-directory final-db RUN=current

eco1-layout: eco1-start eco1-patch
	@mkdir -p $(ECO1_ECO_DIR)
	$(STAGE) --name eco1-layout --stamp $(ECO1_ECO_DIR)/.stamp --log $(ECO1_ECO_DIR)/eco1.log \
	  --inputs $(ECO1_START)/final/$(DESIGN_NAME).odb $(ECO1_START)/cts/scan_chains.tsv \
	    $(ECO1_START)/cts/scan_order.txt $(ECO1_PATCH_DIR)/patch_cells.tcl $(SDC_FILE) flow/eco1.tcl \
	    flow/corners.tcl flow/supply_check.tcl $(ROUTE_CHECK_TCL) \
	  --settings $(ROUTE_SETTINGS) ECO_FLOP ECO_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_CELLS HOLD_CELLS \
	  --outputs $(ECO1_ECO_DIR)/$(DESIGN_NAME).odb $(ECO1_ECO_DIR)/$(DESIGN_NAME).def \
	    $(ECO1_ECO_DIR)/scan_chains.tsv $(ECO1_ECO_DIR)/scan_order.txt \
	  --fail-on 'WARNING STA-[0-9]+\] .* not found' \
	  -- env START_DB=$(ECO1_START)/final/$(DESIGN_NAME).odb START_CHAINS=$(ECO1_START)/cts/scan_chains.tsv \
	       START_ORDER=$(ECO1_START)/cts/scan_order.txt PATCH_CELLS_TCL=$(ECO1_PATCH_DIR)/patch_cells.tcl \
	       RESULTS_DIR=$(ECO1_ECO_DIR) REPORTS_DIR=$(ECO1_ECO_DIR) $(PNR_COMMAND) flow/eco1.tcl
	@cat $(ECO1_ECO_DIR)/eco1.txt

# Sources, resynthesized netlist, final database and GDS of the ECO.
eco1: eco1-synth
	$(MAKE) --no-print-directory gds RUN=eco1

own-checks-eco1:
	$(MAKE) --no-print-directory project-checks RUN=eco1 SCAN_CHAINS=$(ECO1_ECO_DIR)/scan_chains.tsv

# The ECO's own sign-off and the project's checks on its layout; both must pass.
ECO1_STATUS := $(ECO1_DIR)/signoff.status
signoff-eco1: eco1
	@rm -f $(ECO1_STATUS)
	signoff run signoff/sablefish_eco1.toml $(SIGNOFF_FLAGS) || echo $$? > $(ECO1_STATUS)
	$(MAKE) --no-print-directory own-checks-eco1 || echo own > $(ECO1_STATUS)
	@if [ -e $(ECO1_STATUS) ]; then echo "ECO 1 sign-off failed: $$(cat $(ECO1_STATUS))" >&2; exit 1; fi
