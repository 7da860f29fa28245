# MACRO GATE SIMULATION: poppy on the 2.2 and 2.1 RTL with the testbench's models
GATE_SIM_COMMAND = tools/sim_gate_test.sh
