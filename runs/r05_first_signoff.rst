R05: first whole sign-off and RTL freeze
========================================

The whole sign-off (``signoff run signoff/sablefish.toml``) ran on the routed
layout of commit 8892c6b in 34 minutes at 10 cores. It read SIGNOFF FAIL with
23 checks passed. The verdict lines are in ``excerpts/r05_signoff_whole.txt``.

::

    FAIL  structure    fail constant_output: 14 constant outputs not listed ... tok_data[18] ...
                       fail unread_input: 2 unread inputs not listed ...: paddr[0], paddr[1]
    FAIL  crossings    fail unlisted/func: 105 crossings with no [[crossing]] entry
    FAIL  equiv        fail outputs: 16 of 86 outputs differ from the synthesised netlist: scan_out[0] ...
    FAIL  rtl          fail outputs: 16 of 86 outputs differ from the RTL: scan_out[0] ...
    FAIL  ir           fail drop/VDD: 11.738 % (at most 3), 82.2 mV at u_buffer.u_extra_sram0.u_macro
                       fail drop/VSS: 11.504 % (at most 3), 80.5 mV at u_buffer.u_extra_sram0.u_macro
    ERROR record       runs/signoff.csv has no row for sablefish

Four of the failures were gaps in the sign-off configuration, not in the
design. The upper token bits are zero and the low ``paddr`` bits are ignored by
the interface, so they are listed under ``[[allow]]``; the handshake bits,
holding registers and reset pins are listed as crossings by scheme; scan is
listed as inserted logic with ``scan_en`` held at 0. The partial run fix1 on
the same layout then passed structure, equivalence and crossings
(``excerpts/r05_fix1_partial.txt``).

The IR drop was a real fault of the grid; R06 has the cause and the fix. The
record check needs a whole run with ``--record``, which R06 makes.

Passed in R05: timing in both modes at SS, TT and FF (setup +50.5 ps at SS,
hold +1.1 ps at FF), clocks, electrical, sdc, constrained, exceptions,
placement, grid, macros, routing, power (54.2 mW), DRC (76 of 380 windows,
0 judged markers) and LVS, the bench on RTL, gate simulation of both netlists
from four starts, coverage (99.75% of lines, 99.71% of branches), mutants
(30 of 30 and 19 of 20) and the throughput goal (33,195 cycles per token).

The stall and key-broadcast report on the same layout met at every endpoint
with no exception on those paths: 137 stall endpoints with worst setup +298.5 ps at SS and worst
hold +17.8 ps at FF, and 4,173 broadcast endpoints with +62.7 ps and +16.2 ps.
The project's own checks also passed: every chain shifts (16 chains, lengths
224 to 1,098), SLVT is 3.2% of cells, and clk's insertion at SS is 358 to
391 ps at the registers with the macros clocked 310 ps on average.

No report called for an RTL change, so the RTL is frozen as of this run, at
``SORT_DEPTH`` = 96 with the die 372.06 x 90.72 um (33,753 um2, aspect
4.10). From here an RTL change needs a reason from a report, a review or a
failing test.
