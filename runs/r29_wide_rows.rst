R29: release 3.0 in the release 1.0 rows
=========================================

R27 and R28 left one item open: the frozen check reads the outline as the
die and the core, and the core as the box of the rows. The R27 floorplan put
``u_half0_sram`` at the die's west edge with rows from 38.664 um, and the
clock row of ``u_extra_sram`` reached 337.716 um, so the check read a changed
core (release 1.0: x 64.206 to 307.854 um). R27 took this for a limit that
misstated the requirement. It is not: the box holds if the rows keep release
1.0's ends and no row leaves them, whatever the macros' places.

Floorplan
---------

``flow/wide_floorplan.tcl`` now cuts every row to ``ROW_BOX`` (64.206 to
307.854 um) before the macros are placed, puts ``u_half0_sram`` against the
rows' west end with its 4.32 um halo (x 26.64 to 59.89 um), and ends the clock
row of ``u_extra_sram`` at 307.854 um above ``u_half1_sram``. The script
fails unless the rows' box is ``ROW_BOX`` exactly, and ``check-wide-outline``,
which stood in for the item, is gone with it.

The first clock row, 30 sites at the rows' east end, failed the floorplan's
supply check::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 2 cell and 0 block pins. The largest: (306.234, 88.281) - (307.854, 88.560) um, 2 cell and 0 block pins.
  [ERROR PSM-0069] Check connectivity failed on VDD.

Over ``u_half1_sram`` no core strap reaches it. The row now continues the
band's top row from 295.812 um, whose rails feed it, and holds the tap, gate
and buffer at its east end, 31.2 um from the pin; the rest of it stays under
the keep-out. The floorplan check takes the floorplan's core for the
utilization (the west macro no longer sits at the core's end) and allows a
clock row within 30 um of its macro's column, and its cases fail on a row
moved 5 um beyond that reach and on a dropped blockage piece next to the row.

``signoff run ... --only frozen`` on the first layout: 4 of 4 items passed
(ports, pins, pin_order, outline), and the pending row was removed.

Hold cells
----------

That layout (default tree) met timing at global route (+32.9 ps setup, no
overflow) but ended with 4,629 hold cells against the target of 4,000 (R27
3,502): scan inputs 312 on 265 endpoints, ports 1,036 on 436, register to
register 3,279 on 2,534, reset 2. The tree step's sample of the worst 600
hold endpoints gives the cause. Register pairs that miss hold part high in
the tree, and the 5% derate on their unshared clock paths is most of their
need::

  R27  functional 409 endpoints, slack +3.3 ps, skew 2.3, unshared launch 109.1 / capture 111.5 ps, 5.5 levels
  R29a functional 516 endpoints, slack -1.0 ps, skew 6.3, unshared launch 123.6 / capture 129.9 ps, 6.9 levels

In the release 1.0 rows the tree builder made 1,133 leaf clusters (R27 884)
and 386 to 396 ps of insertion delay (R27 355 to 370 ps). Trials through
global route, each in a run folder of its own (``RUN=g1100_wide_tN``), four
threads unless stated, hold cells summed over the tree step and global
route, which came within 8 cells of the final count on R27:

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 22 14

   * - Trial
     - Change to the tree
     - Leaves
     - Insertion delay (ps)
     - Hold cells, WNS
   * - R29a
     - none (eight threads)
     - 1,133
     - 386 to 396
     - 4,626, +32.9
   * - t1
     - branch balance off
     - 1,133
     - 386 to 396
     - 4,270, +19.2
   * - t2
     - clusters of at most 24 sinks
     - 1,182
     - 379 to 389
     - 3,284, +28.7
   * - t3
     - clusters at most 60 um across
     - 850
     - 355 to 367
     - 2,903, +30.0
   * - t4
     - two trunk stages in place of three
     - 1,133
     - 369 to 379
     - 4,596, +26.6
   * - t5
     - clusters at most 80 um across
     - 1,140
     - 376 to 387
     - 3,104, +21.1
   * - t6
     - at most 60 um and 24 sinks
     - 1,136
     - 367 to 382
     - 3,691, +25.9
   * - t7
     - clusters at most 45 um across
     - 855
     - 343 to 359
     - 3,650, +24.8

The builder does not answer these bounds smoothly (t5 gave more leaves than
t3), so the choice rests on t3's figures, which the main run repeated
exactly at eight threads: ``CTS_CLUSTER_DIAMETER = 60`` in ``flow/wide.mk``.
The branch balance stays on, as the release asks; t1 shows that it costs
about 360 hold cells on this tree.

Sign-off
--------

Whole sign-off with ``--record`` on the final layout of commit 2bec6f9
(24 min 17 s, ``runs/excerpts/r29_wide.txt``)::

  PASS  frozen       4 of 4 items passed, 262 s
  PASS  slack        36 of 36 items passed, 297 s
  PASS  power        4 of 4 items passed, 1218 s
  PASS  ir           2 of 2 items passed, 1335 s
  SIGNOFF PASS sablefish_g1100_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.2 (R24)
     - 3.0 R27
     - 3.0 R29
   * - Power on the workload (mW)
     - 54.80
     - 49.81
     - 49.46
   * - Setup at SS, func (ps)
     - +27.4
     - +51.9
     - +41.1
   * - Hold at FF / SS (ps)
     - +6.3 / +26.9
     - +6.8 / +24.2
     - +7.5 / +28.1
   * - Cells placed
     - 65,469
     - 64,916
     - 64,550
   * - Cell area (um2)
     - 11,181.5
     - 11,114
     - 11,096
   * - IR drop VDD / VSS
     - 2.22%
     - 1.97% / 1.38%
     - 2.29% / 1.34%
   * - Clock slew at TT, port-register skew at SS (ps)
     - 30.2, 10.1
     - 30.6, 6.5
     - 30.8, 13.6
   * - Hold cells
     - 3,718
     - 3,502
     - 2,910
   * - Chain wire (um)
     - 37,916
     - 34,744
     - 34,415 (-9.2%)
   * - Frozen outline
     - pass
     - open
     - pass

Coverage (99.76% / 99.72%), mutants (30 of 30 with the extra bench, 19 of
20 control), the 12 bench runs with every token and 33,189 cycles per token,
the gate simulations (24 of 24), equivalence, LVS and DRC (no judged marker, 38,941 markers in the 13 rules
that stock blocks break too) passed as on R27.

Power by group (mW), R27 to R29: internal 19.38 to 19.33, switching 10.12 to
9.83, leakage 0.52 to 0.50, clock 5.36 to 5.34, sequential 10.22 to 10.17,
combinational 6.82 to 6.63, macro 27.42 to 27.32. Macro instances, Liberty
part (internal / switching / leakage): ``u_half0_sram`` 4.331 (2.863 / 1.340
/ 0.129), ``u_half1_sram`` 3.027 (2.863 / 0.035 / 0.129), ``u_extra_sram``
0.164 (0.034 / 0.002 / 0.129). All macro figures are estimates on a
typical-only view.

The worst VDD drop, 2.29%, is at ``sram_clock_0``, the clock buffer of
``u_extra_sram`` at the end of the clock row, which only the band row's
rails feed; the next is ``sram_clock_1`` beside ``u_half0_sram`` (2.02%).
Both are within the 3% limit.

Own checks and views
--------------------

``make own-checks-wide`` passed (2 min 21 s, ``runs/excerpts/r29_own_checks.txt``).
Hold cells by class: scan inputs 276 on 249 endpoints, SRAM pins 0, ports
908 on 444, register to register 1,725 on 1,464, reset 1. Macro clocks (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Macro
     - Slew TT
     - Slew SS
     - Lead FF
     - Enable setup / hold
     - Input setup
     - Input hold
   * - ``u_half0_sram``
     - 30.1
     - 44.3
     - 52.8
     - 499.3 / 148.9
     - 322.1
     - 26.4
   * - ``u_half1_sram``
     - 31.5
     - 45.8
     - 83.0
     - 437.1 / 172.8
     - 497.7
     - 47.7
   * - ``u_extra_sram``
     - 41.8
     - 56.0
     - 78.7
     - 442.1 / 170.0
     - 473.2
     - 49.8

``u_extra_sram``'s buffer (``BUFx6f``) now drives 31 um to the pin, so its
slew rose from 28.8 to 41.8 ps at TT, 3.2 ps inside the 45 ps target; a
larger buffer was not tried. The stall report: 142 endpoints, +254.1 ps
setup at SS and +19.1 ps hold at FF; the broadcast report: 4,176 endpoints,
+45.3 ps and +13.6 ps. Branch latency: the balance step delayed 98 branches
at the tree, and on the routed layout the worst branch mean lies 12.2 ps
from that of all registers at FF (R27 6.5 ps, where the step changed
nothing); 106 of 219 branches lie more than 5 ps off. The step's ``BUFx2``
adds about 12 ps, so a branch 5 to 6 ps early stays as it is, and routing
moved branches by up to 6 ps against the step's placement estimates: the
copy of ``u_flight2_gate`` read -6.7 ps at the tree and -12.2 ps routed.

``make handoff`` rebuilt the 3.0 views from this layout and ``make
handoff-top`` read them at SS and FF (``runs/excerpts/r29_handoff_top.txt``):
1,096 checks, every difference between -3.8 and -0.7 ps, none optimistic and
none over 5 ps; ``make test-handoff-top`` passed its 12 cases. The 2.2 views
were not rebuilt, since the 2.2 layout did not change.

DRC draws
---------

The drc check alone on the R29 layout with ``--seed`` 1, 2 and 3, each with
its own ``--out``, run side by side (``runs/excerpts/r29_drc_seeds_wide.txt``):
0 judged markers each, with 40,598, 39,909 and 39,693 markers of the rules
that stock blocks break too. Each draw covers 76 of the die's 380 windows;
their overlaps were not counted, and the windows that no draw took were not
checked.
