R27: release 3.0 sign-off, power, clocks and hand-off views
============================================================

The main run of release 3.0 (``make gds RUN=g1100_wide``, eight threads,
the settings that R26 chose) was signed off whole twice on the same final
layout, and the project's own checks and the hand-off views ran on it. The
layout's stages have not changed since commit 81efd1d; the configuration and
the checks as signed off are those of commit df871e4.

Sign-off
--------

The first whole run (36 minutes) passed 28 checks and stopped on two:

* ``frozen`` could not run: the start layout, release 1.0's final DEF, holds
  ``fakeram_256x128`` instances, whose views the check loads only for a
  macro that the configuration names. The configuration now names both
  macros, with the reason.
* ``record`` had no row of this configuration yet.

The second, with ``--record`` (36 min 23 s, ``runs/excerpts/r27_wide.txt``),
reads::

  OPEN  frozen       3 of 4 items passed, 234 s
          fail outline: 1 changes: core (was 64.206 1.08 307.854 89.64, is 38.664 1.08 337.716 89.64) [open: ...]
  SIGNOFF OPEN sablefish_g1100_wide (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check reads the outline as the die and the core, and the core as
the box of the rows. The die is unchanged; the rows moved with the macros
(plan, Floorplan), so the item is open in ``signoff/pending``, and ``make
check-wide-outline`` compares the die and the core of rows and macros with
release 1.0's in its place (both equal, and it fails on a wider die and on a
macro moved off the core's edge). Ports, pins and pin order pass the frozen
check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.2 (R24)
     - 3.0 (R27)
   * - Power on the workload (mW)
     - 54.80
     - 49.81
   * - Setup at SS, func (ps)
     - +27.4
     - +51.9
   * - Hold at FF / SS (ps)
     - +6.3 / +26.9
     - +6.8 / +24.2
   * - Cells synthesized / placed
     - 56,294 / 65,469
     - 56,574 / 64,916
   * - Cell area (um2)
     - 11,181.5
     - 11,114
   * - IR drop VDD / VSS
     - 2.22%
     - 1.97% / 1.38%
   * - Clock slew at TT, port-register skew at SS (ps)
     - 30.2, 10.1
     - 30.6, 6.5
   * - Coverage, lines / branches
     - 99.76% / 99.72%
     - 99.76% / 99.72%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 (29 without the extra bench) / 19 of 20
   * - Cycles per token
     - 33,189
     - 33,189

The 12 bench runs pass on the 3.0 RTL with every token of 2.2. Mutant 8 of
the 3.0 draw (``sf_factor_buffer.sv`` line 74, ``read_source == 2'd1`` stuck
at 1) enables ``u_half1_sram`` on every read and changes no lane word, so the
testbench passes it; the extra bench ``wide_enable_tb`` catches it in its
``stalls`` run. Survivor 90 of the control group is that of every release.
DRC ran 258 rules with no judged marker; LVS, routing, the gate simulations
(24 of 24), equivalence, the RTL check and the crossings passed.

Power
-----

From the sign-off's power check on the workload (67,261 cycles at 1.1 GHz),
in mW. The macro group adds the limits' access allowance (3.3 mW a
256 x 128, 6.6 mW a 256 x 256) to the Liberty figures, and all macro figures
are estimates on a typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 2.2 (R24)
     - 3.0 (R27)
     - Change
   * - Total
     - 54.80
     - 49.81
     - -4.99
   * - Internal
     - 25.48
     - 19.38
     - -6.10
   * - Switching
     - 8.63
     - 10.12
     - +1.49
   * - Leakage
     - 0.89
     - 0.52
     - -0.37
   * - Clock
     - 6.70
     - 5.36
     - -1.34
   * - Sequential
     - 10.14
     - 10.22
     - +0.08
   * - Combinational
     - 5.48
     - 6.82
     - +1.34
   * - Macro
     - 32.48
     - 27.42
     - -5.06

Macro power by instance, Liberty part only (mW, per-instance report):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - 3.0 instance
     - 2.2 pair
     - 3.0
     - Internal / switching / leakage (3.0)
   * - ``u_half0_sram``
     - 3.063 + 3.060
     - 4.427
     - 2.863 / 1.435 / 0.129
   * - ``u_half1_sram``
     - 3.117 + 3.111
     - 3.027
     - 2.863 / 0.035 / 0.129
   * - ``u_extra_sram``
     - 0.164 + 0.164
     - 0.164
     - 0.034 / 0.002 / 0.129

The plan expected about 50.8 mW (review row W1). The clock-pin energy of the
factor halves fell as planned (2.86 mW a macro where a pair took about
5.7), and the leakage of three macros went. ``u_half0_sram``'s switching,
1.4 mW, is the charge on its ``rd_out`` pins, whose 256 read bits run to
the capture registers beside the lanes, which placement put east of the
middle (R26). The combinational and switching groups rose by about 2.8 mW
together; they hold the buses that now cross the band, which the plan put at
2.2 mW, but their share was not separated.

Clocks and hold
---------------

``make macro-clocks`` on the routed parasitics (ps):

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
     - 30.0
     - 44.2
     - 122.5
     - 383.0 / 221.4
     - 297.8
     - 92.4
   * - ``u_half1_sram``
     - 31.6
     - 45.9
     - 78.2
     - 424.2 / 171.1
     - 485.4
     - 46.7
   * - ``u_extra_sram``
     - 28.8
     - 42.9
     - 81.8
     - 343.7 / 207.7
     - 439.9
     - 50.3

``u_extra_sram``'s gate and buffer stand in the clock row 1.3 um from its
pin. Each gate took its tap four levels above the nearest ungated leaf, which
in this tree is the trunk, and the tree step's reports show every lead above
the 45 ps aim, so no gate moved.

Hold cells by class (``make hold-cells``): scan inputs 291 on 261
endpoints, SRAM pins 0, ports 1,103 on 456, register to register 2,107 on
1,767, reset 1 on 1; 3,502 in all against 2.2's 3,718 and the target of
4,000. Branch latency (``make branch-latency``): all registers at 256.2 ps at
FF, the ungated ones 1.5 ps earlier, the worst branch mean 6.5 ps from the
mean of all; on 2.2's final layout 11.7 ps and 1.7 ps. The chains run
34,744.2 um, 8.4% under 2.2's 37,915.5 um.

Drop near the macros
--------------------

``make ir-near-macros`` on the sign-off's voltage maps, cells within 20 um of
each macro:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Macro
     - VDD worst
     - VSS worst
     - Worst instance on VDD, distance from the macro
   * - ``u_half0_sram``
     - 1.41%
     - 0.92%
     - ``FILLER_316_984``, 19.9 um
   * - ``u_half1_sram``
     - 1.97%
     - 1.04%
     - ``input5712``, 4.6 um
   * - ``u_extra_sram``
     - 0.54%
     - 0.62%
     - the macro's own pins

The block's worst VDD drop is the one beside ``u_half1_sram``, at an input
buffer in the band's north-east corner; its cause was not traced.

Hand-off views
--------------

``make handoff`` built the 3.0 views with the mended generator, and ``make
handoff HANDOFF_RUN=g1100_lp`` the 2.2 views again from the unchanged 2.2
database. ``make handoff-top`` read each into the top session at SS and FF
(``runs/excerpts/r27_handoff_top.txt``): 565 data ports, 1,096 checks with a
figure in both views, and every difference between -4.3 and -0.5 ps (the top
reads less slack than the block), with none optimistic and none over 5 ps.
The lists of allowed differences hold only the untimed ports. ``make
test-handoff-top`` passed its 12 cases on the 3.0 views, among them an input
made 3 ps optimistic, which fails even when listed.

Own checks
----------

``make own-checks-wide`` passed on the layout in 3 min 36 s
(``runs/excerpts/r27_own_checks.txt``): the five release 3.0 tests with their
failing copies, the outline and drop checks with their failing cases, the
scan shift through all 16 chains with the wide scan model, the Vt mix (7.3%
SLVT), the clock report, the stall and broadcast report (stall 147 endpoints,
+295.6 ps setup at SS, +14.1 ps hold at FF; broadcast 4,176 endpoints,
+60.9 ps and +15.3 ps), the hold-cell target, the spare and chain checks with
their failing cases, the chain wire, the macro clock report with its two
failing cases, and the branch latency report.

DRC draws
---------

The drc check alone on the R27 layout with ``--seed`` 1, 2 and 3, each with
its own ``--out`` (``runs/excerpts/r27_drc_seeds_wide.txt``): 0 judged
markers each, with 40,327, 39,550 and 40,303 markers of the 13 rules that
stock blocks break too. Each draw covers 76 of the die's 380 windows; their
overlaps were not counted, and the windows that no draw took were not
checked.
