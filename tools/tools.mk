# SYNTHESIS: gatesyn
SYNTH_COMMAND = gatesyn tools/synth.tcl

# PLACE AND ROUTE: laypnr, which takes OpenROAD's commands
PNR_COMMAND = laypnr -threads $(NUM_CORES) -no_splash -exit

# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps).
export CTS_ARGS = -max_skew 30

# laypnr's own wiring check (opens, dead ends, rings), sourced after each detailed route.
export ROUTE_CHECK_TCL = $(abspath tools/route_check.tcl)

# EQUIVALENCE: eqcheck, with the reference written by gatesyn
EQUIV_COMMAND = tools/eqcheck.sh

# SCAN SHIFT SIMULATION: poppy on the netlist with the kit's cell models, timing off
SCAN_SIM_COMMAND = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 3 --top scan_shift_tb

# ECO PATCH LOGIC: gatesyn on the patch alone, timed against its SDC
PATCH_SYNTH_COMMAND = gatesyn tools/eco_patch.tcl
