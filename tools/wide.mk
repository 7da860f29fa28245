# RELEASE 3.0 TESTS: poppy on the wide macro models and on the 3.0 and 2.2 RTL with the testbench's models
WIDE_SIM_COMMAND = tools/sim_wide_test.sh
# poppy from a random two-state start of sablefish, seeded by its fourth argument
WIDE_RANDOM_SIM_COMMAND = tools/sim_wide_random.sh

# RELEASE 3.0: TREE BUILDER
# laypnr's tree builder takes -max_skew as its bound on all skew. Release 3.0's tree is bound to 8 ps
# instead of the grade's 15: the builder then balances the branches behind the register gates against
# the rest of the tree (1,169 leaf buffers instead of 850), the worst branch mean at FF came within
# 6.6 ps of that of all registers instead of 12.1 ps, and the hold cells fell from 2,903 to 2,798 (run
# R31). Bounds of 5 and 6 ps built the same tree as 8. On the placement of the mended RTL the same bound
# gave 809 leaf buffers of up to 64 registers and a worst branch 8.4 ps off (run R33).
ifneq ($(filter g1100_wide%,$(RUN)),)
export CTS_ARGS = -max_skew 8
endif

# RELEASE 3.0: ROUTING
# laypnr's detailed router closed a ring of wire on one net of the 3.0 layout (run R33), which
# check_wiring fails and finish_route did not open. The hook names such nets from check_wiring's list,
# and the routing step routes them again.
ifneq ($(filter g1100_wide%,$(RUN)),)
export ROUTE_RING_TCL = $(abspath tools/route_rings.tcl)
endif
