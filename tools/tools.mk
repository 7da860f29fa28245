# SYNTHESIS: gatesyn
SYNTH_COMMAND = gatesyn tools/synth.tcl

# PLACE AND ROUTE: laypnr, which takes OpenROAD's commands
PNR_COMMAND = laypnr -threads $(NUM_CORES) -no_splash -exit

# EQUIVALENCE: eqcheck, with the reference written by gatesyn
EQUIV_COMMAND = tools/eqcheck.sh
