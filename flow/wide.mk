# MEMORY DERIVATIVE (RELEASE 3.0)
# The release 2.2 copy with the RTL patches of eco/wide, three fakeram7_256x256 macros in place of the
# six fakeram_256x128, built in a copy of its own and laid out at the grade's settings in the release
# 1.0 slot. RUN=g1100_wide takes the grade's settings (flow/g1100.mk) with the 3.0 sources, its own
# floorplan and tree step and the changes below.
WIDE_SRC := build/wide/src
WIDE_RUN := g1100_wide
WIDE_DIR := $(CURDIR)/build/flow/$(WIDE_RUN)
WIDE_MODELS := tb/fakeram7_256x256.sv tests/scan/fakeram7_256x256.sv
WIDE_SOURCES = $(wildcard eco/wide/*.patch) eco/wide/apply.sh $(addprefix eco/wide/,$(WIDE_MODELS))
WIDE_MACRO := fakeram7_256x256

.PHONY: wide-src
wide-src: lp-src
	@mkdir -p $(WIDE_DIR)
	$(STAGE) --name wide-src --stamp $(WIDE_DIR)/.stamp-src --log $(WIDE_DIR)/src.log \
	  --inputs $(WIDE_SOURCES) $(addprefix $(LP_SRC)/,rtl $(LP_SHARED)) \
	  --outputs $(WIDE_SRC)/rtl/sf_factor_buffer.sv $(WIDE_SRC)/rtl/sf_sram_wide.sv $(WIDE_SRC)/rtl/sf_config.sv \
	  -- eco/wide/apply.sh $(LP_SRC) $(WIDE_SRC)

ifneq ($(filter $(WIDE_RUN)%,$(RUN)),)

# DESIGN
# The 256 x 128 wrapper stays in the copy beside the wide one, unused.
export VERILOG_FILES := $(addprefix $(CURDIR)/$(WIDE_SRC)/rtl/,$(filter-out sf_sram.sv,$(notdir $(sort $(wildcard rtl/*.sv)))) sf_sram_wide.sv)
export LIB_FILES := $(subst fakeram_256x128,$(WIDE_MACRO),$(LIB_FILES))
export ADDITIONAL_LEFS := $(subst fakeram_256x128,$(WIDE_MACRO),$(ADDITIONAL_LEFS))
export MACRO_MASTER := $(WIDE_MACRO)
# The grade's constraints with the derate of the macro's typical-only view on the wide macro.
export SDC_FILE := $(abspath constraints/g1100_wide_func.sdc)
FUNC_MODE_SDC := constraints/g1100_wide_func.sdc
SHIFT_MODE_SDC := constraints/g1100_wide_shift.sdc
HANDOFF_SDC_PREFIX := g1100_wide_
SIGNOFF_CONFIG := signoff/sablefish_g1100_wide.toml
ROUTED_PICTURE := doc/sablefish_wide_routed.png
synth: wide-src

endif

ifneq ($(filter $(WIDE_RUN)%,$(RUN)),)

# FLOORPLAN
# u_half0_sram at the west end with its pins facing east, u_half1_sram at the east end facing west,
# and u_extra_sram outside it, its pins facing the back of u_half1_sram across a channel.
FLOORPLAN_SCRIPT := flow/wide_floorplan.tcl
FLOORPLAN_INPUTS := $(G1100_PIN_FILE)
FLOORPLAN_EXTRA_SETTINGS := CTS_MACRO_BUFFER ROW_BOX
export MACROS_WEST := *u_half0_sram*
export MACROS_EAST := *u_half1_sram* *u_extra_sram*
# The x extent of the rows in the release 1.0 final layout, which the frozen outline keeps (um).
export ROW_BOX := 64.206 307.854

endif

ifneq ($(filter $(WIDE_RUN)%,$(RUN)),)

# CLOCK TREE
# The tree step of release 2.2 (flow/wide_cts.tcl) with three gated macros. The outer east macro's
# gate and clock buffer stand in the rows above it, next to its pin.
CTS_SCRIPT := flow/wide_cts.tcl
CTS_INPUTS := flow/lp_gates.tcl flow/lp_scan_restitch.tcl scripts/scan_order.py flow/lp_hold_causes.tcl
CTS_EXTRA_SETTINGS := MACRO_HALO CTS_MACRO_LEAD_AIM CTS_MACRO_ROUNDS CTS_GATE_SPAN CTS_GATE_MIN_SINKS SCAN_SLACK_UM SCAN_WEIGHT SCAN_NEED_PS SCAN_DERATE \
  HOLD_CAUSE_SAMPLE CTS_BRANCH_TOLERANCE CTS_BRANCH_SAMPLE CTS_BRANCH_DELAY_CELL CTS_CLUSTER_DIAMETER
export CTS_MACRO_LEVELS = 4
export CTS_MACRO_LEAD = 10
export CTS_MACRO_LEAD_AIM = 45
export CTS_MACRO_ROUNDS = 4
export CTS_GATE_SPAN = 60
export CTS_GATE_MIN_SINKS = 16
# Chain order: leaves within 40 um of the nearest are candidates, and each ps of estimated hold need
# beyond 2 ps costs 20 um. The tree of this placement has few, large leaves, so 2.2's 20 um and 3 um
# left the chains 12.6% under 2.2's wire and outside the 10% band (run R33); these settings spend that
# wire on the scan steps' hold need (run R34).
export SCAN_SLACK_UM = 40
export SCAN_WEIGHT = 20
export SCAN_NEED_PS = 2
export SCAN_DERATE = 0.05
export HOLD_CAUSE_SAMPLE = 600
# Register clusters up to 60 um across. In the release 1.0 rows the tree builder's own bound gave 1,133
# small leaf clusters and 30 ps more insertion delay, and the 5% derate on the longer unshared clock
# paths cost some 1,300 hold cells more than this bound (run R29).
export CTS_CLUSTER_DIAMETER = 60
# Register branches: the difference allowed between a branch's mean clock arrival and that of all
# registers at FF (ps), the registers sampled for each mean, and the buffer that delays an early one.
export CTS_BRANCH_TOLERANCE ?= 5
export CTS_BRANCH_SAMPLE = 24
export CTS_BRANCH_DELAY_CELL = BUFx2_ASAP7_75t_L

# ROUTING
export ROUTING_LAYER_ADJUSTMENTS = M1 0.25 M2 0.10 M3 0.25 M4 0.10 M5 0.25 M6 0.00 M7 0.25
# The release's routing step routes again each net on which the router closed a ring of wire, as the
# tools' hook (ROUTE_RING_TCL) names them, before the wiring check (run R33).
ROUTE_SCRIPT := flow/wide_route.tcl
ROUTE_INPUTS = $(ROUTE_RING_TCL)

# The shift-mode timing models are handed off beside the func ones: in the layout of R33 the slow shift
# model's setup checks at wr_extra lay 0.52 ps from the func model's, over the 0.5 ps within which the
# func model alone stands for both.
HANDOFF_HANDED_MODES := shift

SCAN_MACRO_MODELS := $(CURDIR)/$(WIDE_SRC)/tests/scan/fakeram7_256x256.sv
# At most 4,000 hold delay cells, and the chains within 10% of release 2.2's 37,915.5 um (run R24).
LP_HOLD_CELLS_MAX := 4000
LP_CHAIN_REFERENCE_UM := 37915.5
MACRO_SLEW_LIMIT_PS := 45
PROJECT_CHECKS := scan-shift vt-util clock-report stall-broadcast hold-cell-target check-spares test-check-spares \
  chain-length macro-clocks test-macro-clocks branch-latency

# The floorplan check with the three wide macros and the clock row of u_extra_sram, which ends 28.9 um
# short of that macro's column. The west macro no longer sits at the core's end, so utilization is
# taken on the floorplan's core.
CHECK_FLOORPLAN_ARGS := --macro-master $(WIDE_MACRO) --macro-count 3 --west-group '*u_half0_sram*' \
  --east-group '*u_half1_sram*' '*u_extra_sram*' --clock-rows 'clock_row_*' --clock-row-reach 30 \
  --clock-row-cells 'clock_row_*_tap' 'u_buffer.g_port[2].u_macro_gate.u_icg' 'sram_clock_*' --utilization 53.05 \
  --core $(CORE_AREA)

endif

ifneq ($(filter $(WIDE_RUN)%,$(RUN)),)

# PLACEMENT
# The grade's placement with the spare cells, and rows of their own for the buses that cross the
# band's middle (BUS_SPAN in um, BUS_ROWS rows at each edge). The plan's floorplan with the lanes at
# both ends (first) met timing with fewer overflows than the one with the lanes at the centre, but
# the lanes where placement puts them (free) routed with less wire, fewer hold cells and 1.2 mW less
# power than either (run R26).
PLACE_SCRIPT := flow/wide_place.tcl
PLACE_INPUTS := flow/g1100_spares.tcl
PLACE_EXTRA_SETTINGS := SPARE_COLUMNS SPARE_ROWS SPARE_GATES SPARE_FLOP SPARE_TIE BUS_SPAN BUS_ROWS LANE_PLACEMENT LANE_DENSITY
export BUS_SPAN = 90 250
export BUS_ROWS = 24
export LANE_PLACEMENT ?= free
export LANE_DENSITY ?= 0.6

endif

# BUILD AND SIGN-OFF
# The release's final database and GDS, its sign-off and the project's checks on its layout, with the
# release 3.0 tests; all must pass.
.PHONY: wide signoff-wide own-checks-wide
wide:
	$(MAKE) --no-print-directory gds RUN=$(WIDE_RUN)

own-checks-wide:
	@failed=; for check in wide-verify ir-near-macros test-ir-near-macros; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory project-checks RUN=$(WIDE_RUN) || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "release 3.0 own checks failed:$$failed" >&2; exit 1; fi

WIDE_STATUS := $(WIDE_DIR)/signoff.status
signoff-wide: wide
	@rm -f $(WIDE_STATUS)
	signoff run signoff/sablefish_g1100_wide.toml $(SIGNOFF_FLAGS) || echo "sign-off, exit $$?" >> $(WIDE_STATUS)
	$(MAKE) --no-print-directory own-checks-wide || echo own >> $(WIDE_STATUS)
	@if [ -e $(WIDE_STATUS) ]; then echo "release 3.0 sign-off failed: $$(cat $(WIDE_STATUS))" >&2; exit 1; fi

# STATUS COPY CHECK
# The crossing check of the status copy on the 3.0 copy, whose RTL leaves out the 256 x 128 wrapper and
# whose testbench takes the wide macro's model.
.PHONY: wide-status-copy
wide-status-copy: wide-src
	env STATUS_CHECK_OUT=$(CURDIR)/build/status_check_wide \
	  STATUS_CHECK_RTL="$(addprefix rtl/,$(filter-out sf_sram.sv,$(notdir $(sort $(wildcard rtl/*.sv)))) sf_sram_wide.sv)" \
	  STATUS_CHECK_BENCH="tb/sablefish_tb.sv tb/ICGx1_ASAP7_75t_L.sv tb/fakeram7_256x256.sv" \
	  $(WIDE_SRC)/tests/crossing/run_status_check.sh

# DROP NEAR THE MACROS
# The static drop of the sign-off's last run of this configuration, within 20 um of each macro, with the
# worst instance and its distance from the macro; test-ir-near-macros shows it failing at a limit of 1%.
WIDE_IR_DIR := build/signoff/sablefish_g1100_wide/ir
WIDE_IR_LIMIT_PCT ?= 3
.PHONY: ir-near-macros test-ir-near-macros
ir-near-macros:
	python3 scripts/ir_near_macros.py --def $(WIDE_DIR)/final/$(DESIGN_NAME).def \
	  --lef $(SC_LEF) $(filter-out %fakeram_256x128.lef,$(ADDITIONAL_LEFS)) $(PLATFORM_DIR)/lef/$(WIDE_MACRO).lef \
	  --map VDD=$(WIDE_IR_DIR)/VDD.voltage.csv VSS=$(WIDE_IR_DIR)/VSS.voltage.csv --supply 0.7 --limit-pct $(WIDE_IR_LIMIT_PCT)

test-ir-near-macros:
	@if $(MAKE) --no-print-directory ir-near-macros WIDE_IR_LIMIT_PCT=1 > build/ir_near_macros_test.txt 2>&1; then \
	  echo "test-ir-near-macros: a limit of 1% passed, but must fail" >&2; exit 1; fi; \
	grep -q '^ir near macros: FAIL' build/ir_near_macros_test.txt || \
	  { echo "test-ir-near-macros: no FAIL verdict at a limit of 1%" >&2; exit 1; }; \
	echo "test-ir-near-macros: a limit of 1% fails as it must"
