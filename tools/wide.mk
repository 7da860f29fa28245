# RELEASE 3.0 TESTS: poppy on the wide macro models and on the 3.0 and 2.2 RTL with the testbench's models
WIDE_SIM_COMMAND = tools/sim_wide_test.sh
