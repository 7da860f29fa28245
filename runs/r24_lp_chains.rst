R24: release 2.2 with the chains ordered by location, priced by hold
======================================================================

R22 and R23 left the chain wire of release 2.2 at 46,033 um, 29.4% over
release 2.1's 35,582 um against a bound of 10%, after three orders (R21).
R24 reads where that wire lies, tries a fourth order, and builds and signs
off the layout with it. The synthesis, floorplan and placement of R22 stay up
to date by content; the tree step and every stage after it ran again with
eight threads.

Where the wire lies
-------------------

From the final DEF of R23 and its chain order (``scripts/chain_length.py``
measure: Manhattan distance between neighbouring flops' origins), with the
leaf of each flop from the DEF's clock nets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Within leaves (um)
     - Between leaves (um)
     - Leaf bounding box, mean half perimeter (um)
   * - 2.1 (R19), 965 leaves
     - 32,185
     - 3,397
     - 15.5
   * - 2.2 (R23), 945 leaves
     - 36,113
     - 9,920
     - 18.8

Most of the wire lies within leaves. Their flops are spread wider than in
2.1, and the walk nearest first from the leaf's middle leaves long returns.
Between leaves, taking a parent's leaves together and entering a group at an
early leaf adds jumps. On the same positions, offline orders by location
alone gave 41,070 um entering each leaf at its middle (R21's t6 order),
39,180 um entering each at its nearest flop, and 36,039 um with the walk in
each leaf also shortened by 2-opt. Those studies ran on the DEF outside the
flow and decided the fourth order; they are not part of the build.

The fourth order
----------------

``flow/lp_scan_restitch.tcl`` now writes the clk flops with their leaf,
position and leaf arrival at FF, and the tree nets with their parent and the
arrival at their driver, and ``scripts/scan_order.py`` orders them: leaf by
leaf, the next leaf among those whose nearest flop is within 20 um of the
nearest one (``SCAN_SLACK_UM``), priced at distance plus 3 um
(``SCAN_WEIGHT``) for each ps by which the step from the last leaf would lack
hold beyond 2 ps (``SCAN_NEED_PS``). The need is the capture leaf's arrival
less the launch leaf's, plus 5% (``SCAN_DERATE``, the SDC's derate) of the
clock path that the two leaves do not share. Each leaf is entered at its
nearest flop, and its walk is shortened by 2-opt.

Trials q0 and q1 stopped the tree step after the restitch, on one tree (the
R22 placement, eight threads, the tree step up to the chains as in the flow),
and read the hold need before repair by class (``lp_hold_causes.tcl``, run
without the setup repair that the flow runs first). The cut copies of
``flow/lp_cts.tcl`` that ran them are not in the project; q0 sourced R23's
``lp_scan_restitch.tcl`` and q1 R24's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Trial
     - Scan endpoints short of hold
     - Need (ps)
     - clk chain wire at the tree step (um)
   * - q0, parent groups (R22's order)
     - 166
     - 961
     - 45,409
   * - q1, priced by hold (R24's order)
     - 178
     - 605
     - 37,277

The flow run itself read 174 scan endpoints and 576 ps before repair (R22:
164 and 910 ps), and the tree step's repair inserted 2,176 hold cells; global
route had no overflow.

Results
-------

Own checks on the final layout (``make own-checks-lp``), all passed:

* Chain wire 37,915.5 um, +6.6% on 2.1's 35,581.8 um (bound 10%).
* Hold cells 3,718 (at most 4,500; R23 3,947; 2.1 5,936), by class with
  endpoints: scan inputs 368 (323), SRAM pins 57 (57), ports 891 (428),
  register to register 2,401 (1,934), reset synchronizer 1 (1).
* SLVT 5.1% of 65,469 cells, utilization 60.0%; scan shift through all 16
  chains; clock report, stall and broadcast report, spare checks and their
  failing case; source comparison and its failing case; macro gate test
  (workload and stalls, and a late gate failing with 240 clock and 66,492
  lane mismatches).
* Macro leads after the last move, FF: 13.1 to 39.9 ps (``sram_clocks.txt``).

The whole sign-off with ``--record`` on the layout of commit 514d8bd read
SIGNOFF PASS, 29 passed, in 29 minutes (``runs/excerpts/r24_lp.txt``), and
wrote the rows of ``sablefish_g1100_lp`` in ``runs/signoff.csv`` (commit
96eec8f).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R23
     - R24
   * - Setup, SS (ps)
     - +35.8
     - +27.4
   * - Hold, FF / SS (ps)
     - +7.4 / +21.0
     - +6.3 / +26.9
   * - Power (mW)
     - 54.83
     - 54.80
   * - Placed cells
     - 65,226
     - 65,469
   * - Standard-cell area (um2)
     - 11,177.8
     - 11,181.5
   * - Wire (um)
     - 580,922
     - 572,495
   * - Clock slew (ps), port-register skew (ps)
     - 30.4, 13.8
     - 30.2, 10.1
   * - IR drop
     - 2.21%
     - 2.22%
   * - Chain wire (um)
     - 46,033
     - 37,916
   * - Hold cells
     - 3,947
     - 3,718

The worst hold path at FF is now a shift step, ``u_lane0.s1_beat[15]`` QN
direct into the SI pin of ``u_lane0.s1_beat[14]``, +6.3 ps, 0.3 ps above the 6 ps kept for flat chip
timing. The ECO stage read +4.0 ps of hold before its round and +8.0 ps after
it (8 hold cells, 18 nets routed again) with its own timing; the sign-off
reads the same layout at +6.3 ps.

Power by group
--------------

From the sign-off's power check on the workload (two tokens, 67,261 cycles
at 1.1 GHz), in mW; 2.1 from R23's power run on the 2.1 layout. The macro
group is an estimate (typical-only Liberty and the 3.3 mW access allowance of
the limits).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 2.1
     - 2.2 (R24)
     - Change
   * - Total
     - 59.95
     - 54.80
     - -5.15
   * - Internal
     - 31.30
     - 25.48
     - -5.82
   * - Switching
     - 7.97
     - 8.63
     - +0.66
   * - Leakage
     - 0.88
     - 0.89
     - +0.01
   * - Clock
     - 5.60
     - 6.70
     - +1.10
   * - Sequential
     - 10.12
     - 10.14
     - +0.02
   * - Combinational
     - 5.58
     - 5.48
     - -0.10
   * - Macro
     - 38.65
     - 32.48
     - -6.17

Macro power by instance (mW, Liberty part only, per-instance report):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Instance
     - 2.1
     - 2.2 (R24)
   * - ``u_factor_sram0``
     - 3.146
     - 3.063
   * - ``u_factor_sram1``
     - 3.145
     - 3.060
   * - ``u_factor_sram2``
     - 3.196
     - 3.117
   * - ``u_factor_sram3``
     - 3.195
     - 3.111
   * - ``u_extra_sram0``
     - 3.086
     - 0.164
   * - ``u_extra_sram1``
     - 3.086
     - 0.164

Macro clocks
------------

``make macro-clocks RUN=g1100_lp`` (``scripts/macro_clock_report.tcl``, added
after the sign-off and part of the 2.2 own checks from commit 111522d) on the
R24 layout, with the routed parasitics: rising slew at each macro clock pin
at TT, SS and FF, the macro's lead at FF over the registers that launch into
it, the setup (SS) and hold (FF) slack of its gate's enable, and the worst
setup (SS) and hold (FF) slack at its input pins, in ps. TT reads the SS
parasitics (one set of extraction rules). The report fails on a slew over
60 ps at TT, the corner at which the sign-off judges clock-pin slew, a lead
under 10 ps or a negative slack; ``make test-macro-clocks`` shows it failing
with a 20 ps slew limit and a 100 ps lead limit (6 findings each).

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 10 10 11 11

   * - Macro
     - Slew TT
     - Slew SS
     - Slew FF
     - Lead FF
     - Enable setup
     - Enable hold
     - Input setup
     - Input hold
   * - ``u_extra_sram0``
     - 52.1
     - 66.7
     - 45.1
     - 37.8
     - +575.6
     - +118.2
     - +503.1
     - +21.9
   * - ``u_extra_sram1``
     - 51.1
     - 65.7
     - 44.1
     - 32.3
     - +579.1
     - +113.4
     - +473.8
     - +23.2
   * - ``u_factor_sram0``
     - 30.8
     - 45.1
     - 23.3
     - 40.5
     - +528.8
     - +139.9
     - +578.0
     - +13.1
   * - ``u_factor_sram1``
     - 30.1
     - 44.4
     - 22.6
     - 40.3
     - +502.1
     - +147.6
     - +485.1
     - +15.1
   * - ``u_factor_sram2``
     - 41.7
     - 57.2
     - 34.0
     - 30.6
     - +534.5
     - +137.0
     - +554.4
     - +13.8
   * - ``u_factor_sram3``
     - 40.7
     - 55.5
     - 33.2
     - 31.8
     - +550.6
     - +125.4
     - +524.7
     - +16.8

The two extra macros' clocks are the slowest: their ``BUFx6f`` drives about
31 fF of pin and wire, 52.1 ps at TT against the 60 ps limit and 66.7 ps at
SS, where no limit applies. The leads on the routed parasitics (30.6 to
40.5 ps) are larger than the tree step's own figures on placement estimates
(13.1 to 39.9 ps), which the stage checks against 10 ps.

Hand-off views and the top-level check
--------------------------------------

``make handoff`` built the 2.2 views from this layout (32 views and reports,
every one written and checked). ``make handoff-top`` read them into the top
session at SS and FF: 565 data ports, 1,096 checks with a figure in both
views at SS. Every input check except the two reset inputs' setup agrees
within 3.3 ps at SS and 2.4 ps at FF. Differences over
5 ps, all listed with their causes in ``tests/handoff/allowed_g1100_lp.tsv``
(33 at SS, 11 at FF):

* ``rst_n`` and ``presetn`` setup, +303.2 and +103.4 ps at SS (+193.0 and
  +65.4 at FF): the model's setup arc includes the clock latency to the first
  synchronizer stage, which the block's ``set_max_delay
  -ignore_clock_latency`` bound leaves out.
* Output arcs on ``clk``, -12.0 to +10.2 ps at SS: the model's clock-to-output
  delay carries no derate (the top's arrival is 28 to 30 ps earlier), and the
  block takes a CRPR credit of 12 to 40 ps that the top cannot.

These are the two view faults found on the 2.1 views; they are listed, not
mended.

DRC draws
---------

The drc check alone ran three times on the R24 layout, each with its own
``--seed`` and ``--out`` (``signoff run signoff/sablefish_g1100_lp.toml
--only drc --seed N --out build/signoff/lp_drc_seedN``,
``runs/excerpts/r24_drc_seeds_lp.txt``). Each drew 76 of the die's 380
windows and read PASS with 0 judged markers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Seed
     - Judged markers
     - Stock-rule markers, not judged
   * - 1
     - 0
     - 35,891 in 13 rules
   * - 2
     - 0
     - 38,152 in 12 rules
   * - 3
     - 0
     - 36,669 in 12 rules

Overlaps between the draws were not counted, and the windows that no draw
took were not checked.
