# POWER RECOVERY (RELEASE 2.2)
# The release 2.1 copy with the RTL patches of eco/lp is built in a copy of its own and laid out anew
# at the grade's settings in the release 1.0 slot. RUN=g1100_lp takes the grade's settings
# (flow/g1100.mk) with the 2.2 sources, its own tree step and the changes below.
LP_SRC := build/lp/src
LP_RUN := g1100_lp
LP_DIR := $(CURDIR)/build/flow/$(LP_RUN)
LP_SOURCES = $(wildcard eco/lp/*.patch) eco/lp/apply.sh
LP_SHARED := tb model tests

.PHONY: lp-src check-lp-sources test-check-lp-sources

lp-src: eco2-src
	@mkdir -p $(LP_DIR)
	$(STAGE) --name lp-src --stamp $(LP_DIR)/.stamp-src --log $(LP_DIR)/src.log \
	  --inputs $(LP_SOURCES) $(addprefix $(ECO2_SRC)/,rtl $(LP_SHARED)) \
	  --outputs $(LP_SRC)/rtl/sf_factor_buffer.sv \
	  -- eco/lp/apply.sh $(ECO2_SRC) $(LP_SRC)

# The testbench, model and cases of the 2.2 copy must be those of the 2.1 copy, byte for byte.
check-lp-sources: lp-src
	scripts/compare_sources.sh $(ECO2_SRC) $(LP_SRC) $(LP_SHARED)

test-check-lp-sources: lp-src
	tests/lp/test_compare_sources.sh $(ECO2_SRC) $(LP_SRC) $(LP_DIR)/tests

ifneq ($(filter $(LP_RUN)%,$(RUN)),)
export VERILOG_FILES := $(addprefix $(CURDIR)/$(LP_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
SIGNOFF_CONFIG := signoff/sablefish_g1100_lp.toml
synth: lp-src
endif

ifneq ($(filter $(LP_RUN)%,$(RUN)),)
# CLOCK TREE
# The tree step of the release (flow/lp_cts.tcl) taps the macro gates, places the register gates
# among their sinks and orders the chains by location, priced by the hold of each step between leaves.
CTS_SCRIPT := flow/lp_cts.tcl
CTS_INPUTS := flow/lp_gates.tcl flow/lp_scan_restitch.tcl scripts/scan_order.py flow/lp_hold_causes.tcl
CTS_EXTRA_SETTINGS := MACRO_HALO CTS_MACRO_LEAD_AIM CTS_MACRO_ROUNDS CTS_GATE_SPAN CTS_GATE_MIN_SINKS SCAN_SLACK_UM SCAN_WEIGHT SCAN_NEED_PS SCAN_DERATE \
  HOLD_CAUSE_SAMPLE
export CTS_MACRO_LEVELS = 4
export CTS_MACRO_LEAD = 10
export CTS_MACRO_LEAD_AIM = 45
export CTS_MACRO_ROUNDS = 4
export CTS_GATE_SPAN = 60
export CTS_GATE_MIN_SINKS = 16
export SCAN_SLACK_UM = 20
export SCAN_WEIGHT = 3
export SCAN_NEED_PS = 2
export SCAN_DERATE = 0.05
export HOLD_CAUSE_SAMPLE = 600

# ROUTING
export ROUTING_LAYER_ADJUSTMENTS = M1 0.25 M2 0.10 M3 0.25 M4 0.10 M5 0.25 M6 0.00 M7 0.25

# ECO
# The sign-off times each input port against a reference register of its own choosing and read the
# wr_addr[6] path into this flop at +4.5 ps at FF, where the ECO's reference gave +8.1 (run R22). The
# pin gets a buffer of its own, so that the 6 ps kept for flat chip timing holds there too.
export ECO_HOLD_PINS = u_writer.pin[75]$$_DFF_P_/D
endif

# MACRO CLOCK GATES
# Each macro's clock pin must see an edge in exactly the cycles with its ce high, over the workload and
# the stall case, the lanes must get the words of release 2.1, and a gate enabled one cycle late must fail.
.PHONY: test-macro-gates
test-macro-gates: lp-src
	GATE_SIM_COMMAND='$(GATE_SIM_COMMAND)' tests/lp/run_macro_gate_test.sh $(LP_SRC) $(ECO2_SRC) build/lp_gate_test

# SCAN CHAIN WIRE
# Release 2.1 chains (run R19 layout), 35,581.8 um in all, from scripts/chain_length.py on the 2.0 order.
LP_CHAIN_REFERENCE_UM := 35581.8
.PHONY: chain-length
chain-length:
	python3 scripts/chain_length.py --def $(VT_DEF) --order $(CTS_DIR)/scan_order.txt --reference $(LP_CHAIN_REFERENCE_UM)

# HOLD CELL TARGET
# At most 4,500 hold delay cells, a quarter fewer than release 2.1's 5,936, read from the class report
# of the same stage.
LP_HOLD_CELLS_MAX ?= 4500
.PHONY: hold-cell-target
hold-cell-target: hold-cells
	@cells=$$(sed -n 's/^hold cells *\([0-9][0-9]*\),.*/\1/p' $(OWN_REPORTS)/hold_cells.txt); \
	if [ -z "$$cells" ]; then echo "hold-cell-target: no count in $(OWN_REPORTS)/hold_cells.txt" >&2; exit 1; fi; \
	echo "hold cells $$cells against at most $(LP_HOLD_CELLS_MAX)"; [ $$cells -le $(LP_HOLD_CELLS_MAX) ]

ifneq ($(filter $(LP_RUN)%,$(RUN)),)
PROJECT_CHECKS := scan-shift vt-util clock-report stall-broadcast hold-cell-target check-spares test-check-spares \
  chain-length macro-clocks test-macro-clocks
endif

# BUILD AND SIGN-OFF
# The release's final database and GDS, its sign-off and the project's checks on its layout, with the
# source comparison and the macro gate test; all must pass.
.PHONY: lp signoff-lp own-checks-lp
lp:
	$(MAKE) --no-print-directory gds RUN=$(LP_RUN)

own-checks-lp:
	@failed=; for check in check-lp-sources test-check-lp-sources test-macro-gates; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory project-checks RUN=$(LP_RUN) || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "release 2.2 own checks failed:$$failed" >&2; exit 1; fi

LP_STATUS := $(LP_DIR)/signoff.status
signoff-lp: lp
	@rm -f $(LP_STATUS)
	signoff run signoff/sablefish_g1100_lp.toml $(SIGNOFF_FLAGS) || echo "sign-off, exit $$?" >> $(LP_STATUS)
	$(MAKE) --no-print-directory own-checks-lp || echo own >> $(LP_STATUS)
	@if [ -e $(LP_STATUS) ]; then echo "release 2.2 sign-off failed: $$(cat $(LP_STATUS))" >&2; exit 1; fi

# MACRO CLOCK REPORT
# For each macro: clock slew at its clock pin at TT and SS, its lead at FF over the registers that
# launch into it, the setup and hold slack at its gate's enable, and the slack at its input pins
# (scripts/macro_clock_report.tcl). test-macro-clocks shows it failing on a slew limit of 20 ps and
# on a lead limit of 100 ps, each of which the release's layout misses.
MACRO_SLEW_LIMIT_PS ?= 60
MACRO_LEAD_LIMIT_PS ?= 10
MACRO_CLOCK_OUT ?= $(OWN_REPORTS)/macro_clocks
.PHONY: macro-clocks test-macro-clocks
macro-clocks:
	@mkdir -p $(OWN_REPORTS) && rm -f $(MACRO_CLOCK_OUT).txt
	$(TIMING_ENV) TYP_LIB_FILES='$(subst _SS_,_TT_,$(LIB_FILES))' MACRO_CLOCK_REPORT=$(MACRO_CLOCK_OUT).txt \
	  MACRO_SLEW_LIMIT_PS=$(MACRO_SLEW_LIMIT_PS) MACRO_LEAD_LIMIT_PS=$(MACRO_LEAD_LIMIT_PS) \
	  $(PNR_COMMAND) scripts/macro_clock_report.tcl > $(MACRO_CLOCK_OUT).log 2>&1; status=$$?; \
	if [ -e $(MACRO_CLOCK_OUT).txt ]; then cat $(MACRO_CLOCK_OUT).txt; fi; \
	if [ $$status -ne 0 ]; then tail -3 $(MACRO_CLOCK_OUT).log; fi; exit $$status

test-macro-clocks:
	@for case in "MACRO_SLEW_LIMIT_PS=20:clock slew .* at TT over 20 ps" "MACRO_LEAD_LIMIT_PS=100:lead .* at FF under 100 ps"; do \
	  setting=$${case%%:*}; finding=$${case#*:}; \
	  if $(MAKE) --no-print-directory macro-clocks $$setting MACRO_CLOCK_OUT=$(OWN_REPORTS)/macro_clocks_test > /dev/null 2>&1; then \
	    echo "test-macro-clocks: $$setting passed, but must fail" >&2; exit 1; fi; \
	  grep -q "^FAIL .*$$finding" $(OWN_REPORTS)/macro_clocks_test.txt || \
	    { echo "test-macro-clocks: $$setting failed without the finding '$$finding'" >&2; exit 1; }; \
	  echo "test-macro-clocks: $$setting fails as it must ($$(grep -c '^FAIL' $(OWN_REPORTS)/macro_clocks_test.txt) findings)"; \
	done
