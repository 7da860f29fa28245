# RELEASE 3.0 TESTS
# The wide macro models, the 3.0 copy's testbench, model and cases, and its macro gates, each held to
# release 2.2 (build/lp/src). Simulation runs through tools/wide.mk.
include tools/wide.mk

WIDE_SRC ?= build/wide/src
WIDE_ADDED := tb/fakeram7_256x256.sv tests/scan/fakeram7_256x256.sv
WIDE_VERIFY_DIR := build/wide_verify

.PHONY: test-wide-models check-wide-sources test-check-wide-sources test-wide-macro-gates test-wide-enable-check test-wide-reset-sim \
  test-wide-power-up wide-verify

# MODEL CHECK
# Each wide model against a pair of 256 x 128 models of its kind, and a copy with a wrong read bit.
test-wide-models: wide-src
	WIDE_SIM_COMMAND='$(WIDE_SIM_COMMAND)' tests/wide/run_model_check.sh $(LP_SRC) $(WIDE_SRC) $(WIDE_VERIFY_DIR)_models

# SOURCE COMPARISON
# The testbench, model and cases of the 3.0 copy must be those of the 2.2 copy, byte for byte, with
# the two wide models added and the testbench changed by eco/wide/bench.patch alone, whose runs the
# comparison names.
WIDE_PATCHED := --patched tb/sablefish_tb.sv eco/wide/bench.patch
check-wide-sources: wide-src
	scripts/compare_sources.sh $(addprefix --added ,$(WIDE_ADDED)) $(WIDE_PATCHED) $(LP_SRC) $(WIDE_SRC) $(LP_SHARED)

test-check-wide-sources: wide-src
	tests/wide/test_compare_sources.sh $(LP_SRC) $(WIDE_SRC) $(WIDE_VERIFY_DIR)_sources

# MACRO CLOCK GATES
test-wide-macro-gates: wide-src
	WIDE_SIM_COMMAND='$(WIDE_SIM_COMMAND)' tests/wide/run_macro_gate_test.sh $(WIDE_SRC) $(LP_SRC) $(WIDE_VERIFY_DIR)_gates

# MACRO ENABLES
# Every macro's ce against the accesses of the cycle before, and a copy that enables factor half 1
# for every read.
test-wide-enable-check: wide-src
	WIDE_SIM_COMMAND='$(WIDE_SIM_COMMAND)' tests/wide/run_enable_check.sh $(WIDE_SRC) $(WIDE_VERIFY_DIR)_enables

# FOUR-STATE RESET
# The testbench's reset cases on the 3.0 RTL in the four-state simulator, and a copy whose owner flags
# have no reset, which must fail.
test-wide-reset-sim: wide-src
	WIDE_SIM_COMMAND='$(WIDE_SIM_COMMAND)' tests/wide/run_reset_sim.sh $(WIDE_SRC) $(WIDE_VERIFY_DIR)_reset

# POWER-UP AND BOTH RESETS
# The testbench's power-up run from random two-state start states, and the run with both pins falling
# together, on the 3.0 RTL and on a copy without the reset mend, which must fail.
test-wide-power-up: wide-src
	WIDE_RANDOM_SIM_COMMAND='$(WIDE_RANDOM_SIM_COMMAND)' \
	  tests/wide/run_power_up.sh $(WIDE_SRC) $(WIDE_VERIFY_DIR)_power_up

# All seven run, and any failure fails the target.
wide-verify:
	@failed=; for check in test-wide-models check-wide-sources test-check-wide-sources test-wide-macro-gates \
	  test-wide-enable-check test-wide-reset-sim test-wide-power-up; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "release 3.0 tests failed:$$failed" >&2; exit 1; fi
