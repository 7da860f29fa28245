# SPEED GRADE 1,100 MHZ (RELEASE 2.0)
# The release 1.1 sources, in the copy that eco/eco1/apply.sh builds, synthesized and laid out anew
# at 0.909 ns in the release 1.0 outline. With RUN=g1100 the settings below replace those of
# flow/config.mk, and every stage of the Makefile runs in build/flow/g1100.
G1100_SRC := build/eco1/src
G1100_DIR := $(CURDIR)/build/flow/g1100
G1100_PIN_FILE := flow/g1100_pins.tsv

ifeq ($(RUN),g1100)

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
