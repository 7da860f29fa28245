# SPEED GRADE 1,100 MHZ (RELEASE 2.0)
# The release 1.1 sources, in the copy that eco/eco1/apply.sh builds, synthesized and laid out anew
# at 0.909 ns in the release 1.0 outline. With RUN=g1100 the settings below replace those of
# flow/config.mk, and every stage of the Makefile runs in build/flow/g1100.
G1100_SRC := build/eco1/src
G1100_DIR := $(CURDIR)/build/flow/g1100
G1100_PIN_FILE := flow/g1100_pins.tsv

# A run named g1100_NAME takes the same settings in a folder of its own, for a trial beside the main run.
ifneq ($(filter g1100%,$(RUN)),)

# DESIGN
export VERILOG_FILES := $(addprefix $(CURDIR)/$(G1100_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))
export SDC_FILE := $(abspath constraints/g1100_func.sdc)
FUNC_MODE_SDC := constraints/g1100_func.sdc
SHIFT_MODE_SDC := constraints/g1100_shift.sdc
synth: eco1-src

# FLOORPLAN
# The release 1.0 floorplan with the pins of the release 1.0 final layout (flow/g1100_pins.tsv).
FLOORPLAN_SCRIPT := flow/g1100_floorplan.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl $(G1100_PIN_FILE)
export PIN_FILE := $(abspath $(G1100_PIN_FILE))

# PLACEMENT
# Spare cells go in after the timing-driven placement (flow/g1100_spares.tcl). 48 groups of seven
# gates, a tie cell and a scan flop make 432 cells, about 0.65% of the block. The kit has no mux
# cell: AO22 with the group's inverter forms one.
PLACE_SCRIPT := flow/g1100_place.tcl
PLACE_INPUTS := flow/g1100_spares.tcl
PLACE_EXTRA_SETTINGS := SPARE_COLUMNS SPARE_ROWS SPARE_GATES SPARE_FLOP SPARE_TIE
# The sampler's key buffer and draw tree fill the band's centre. At the 1.0 density of 0.62 the
# layout with spares left one horizontal gcell edge there a track over capacity at global route.
export PLACE_DENSITY = 0.60
export SPARE_COLUMNS = 12
export SPARE_ROWS = 4
export SPARE_GATES = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                     AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
export SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_FLOPS := spare_*_flop
PROJECT_CHECKS := scan-shift vt-util clock-report stall-broadcast hold-cells check-spares test-check-spares

SIGNOFF_CONFIG := signoff/sablefish_g1100.toml

# CLOCK TREE
# The ungated leaves nearest to the macros' clock pins lie 60 to 100 um away, and from two levels
# above them the east macros still lagged their registers by up to 72 ps at FF after the first move,
# so each SRAM clock is taken four levels above its leaf (flow/cts.tcl). The SRAM pins then took
# 375 delay cells instead of 820 at global route (run R16).
export CTS_MACRO_LEVELS = 4

# ROUTING
# Every overflow left at global route lay in the band's centre row, where the sampler's key buffer
# crosses under the M8 strap pair and its via stacks, on horizontal edges. Keeping more of M4's or
# M6's tracks did not clear it; M2, the horizontal layer with the most tracks there, keeps 0.15
# instead of 0.25 (run R16).
export ROUTING_LAYER_ADJUSTMENTS = M1 0.25 M2 0.15 M3 0.25 M4 0.10 M5 0.25 M6 0.05 M7 0.25

# HAND-OFF
HANDOFF_SDC_PREFIX := g1100_

endif

# PINS
# flow/g1100_pins.tsv is written from the release 1.0 final DEF as make rebuilds it; the check
# fails when the two differ.
.PHONY: g1100-pins check-g1100-pins
g1100-pins:
	$(MAKE) --no-print-directory final-db RUN=current
	python3 scripts/pins_from_def.py build/flow/current/final/$(DESIGN_NAME).def --write $(G1100_PIN_FILE)

check-g1100-pins:
	$(MAKE) --no-print-directory final-db RUN=current
	@mkdir -p $(G1100_DIR)
	python3 scripts/pins_from_def.py build/flow/current/final/$(DESIGN_NAME).def --write $(G1100_DIR)/pins.tsv
	diff $(G1100_PIN_FILE) $(G1100_DIR)/pins.tsv

# BUILD AND SIGN-OFF
# The grade's final database and GDS, its sign-off and the project's checks on its layout; both
# must pass. The pin table is checked against the release 1.0 final layout first.
.PHONY: g1100 signoff-g1100 own-checks-g1100
g1100:
	$(MAKE) --no-print-directory gds RUN=g1100

own-checks-g1100:
	$(MAKE) --no-print-directory project-checks RUN=g1100

G1100_STATUS := $(G1100_DIR)/signoff.status
signoff-g1100:
	@mkdir -p $(G1100_DIR) && rm -f $(G1100_STATUS)
	$(MAKE) --no-print-directory check-g1100-pins || echo pins >> $(G1100_STATUS)
	$(MAKE) --no-print-directory g1100
	signoff run signoff/sablefish_g1100.toml $(SIGNOFF_FLAGS) || echo "sign-off, exit $$?" >> $(G1100_STATUS)
	$(MAKE) --no-print-directory own-checks-g1100 || echo own >> $(G1100_STATUS)
	@if [ -e $(G1100_STATUS) ]; then echo "grade 1,100 MHz sign-off failed: $$(cat $(G1100_STATUS))" >&2; exit 1; fi

# RELEASED LAYOUTS
# The final DEFs of releases 1.0 (run R09) and 1.1 (run R12), as make rebuilds them.
.PHONY: check-release-defs
check-release-defs:
	sha256sum -c runs/release_defs.sha256
