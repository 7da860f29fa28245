R17 and R18: sign-off of the grade and release 2.0
==================================================

R17
---

R17 is the whole sign-off of the grade's final layout with ``--record``
(commit c147cf2 built by ``make g1100`` on eight threads; commit 0105ef9
records it and changes no build input). It took 22 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed, 225 s
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sablefish_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R15 (first layout)
     - R17 (final layout)
   * - Setup at SS, func (ps)
     - +34.2
     - +34.9
   * - Hold at FF (ps)
     - +7.5
     - +7.7
   * - Power on the workload (mW)
     - 59.5
     - 59.9
   * - IR drop, VDD and VSS (%)
     - 2.11, 1.27
     - 2.20, 1.27
   * - Clock slew at TT (ps)
     - 29.3
     - 24.4
   * - Port-register skew (ps)
     - 7.3
     - 8.7
   * - Placed cells
     - 67,361
     - 66,974
   * - Hold cells
     - 6,837
     - 5,936
   * - SLVT share (own check)
     - 4.2%
     - 2.9%
   * - DRC judged markers (76 of 380 windows)
     - 0
     - 0
   * - RTL compare points left to random runs
     - 380 of 51,043
     - 373 of 51,043

The project's checks passed on the same layout: scan shift of all 16
chains, SLVT 2.9% of 66,974 cells, clock report (``scan_en`` settles in
1,349 ps of the 10 ns shift period, 48 spare SE pins counted apart), stall
and broadcast report (broadcast +31.9 ps setup at SS and +14.5 ps hold at FF
over 4,173 endpoints, stall +298.4 ps and +16.1 ps over 137), hold cells by
class, the spare check (48 spare flops off the chains, tied low, clocked from
``clk``) and its failing case. ``make handoff`` then built and checked every
view of the layout. The verdict lines are in ``excerpts/r17_signoff_g1100.txt``.

CI (``.ci/run`` with ``CI=true`` and no HOME) on a clean clone of 0105ef9
passed its 9 steps in 824 s, with the release run R18 and a DRC draw running
beside it: the release 1.1 sources' self-test, lock, design, bench, coverage
and mutants on the grade's configuration, the status copy check, and the
grade's placement, equivalence, early sign-off, floorplan check and the
check's failing cases (review row G4).

DRC draws
---------

The drc check ran alone three more times on the layout of R17, each with its
own draw of windows and output folder
(``signoff run signoff/sablefish_g1100.toml --only drc --seed N --out
build/signoff/g1100_drc_seedN``):

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Seed
     - Judged markers
     - Markers of rules that stock blocks break too (not judged)
   * - 1
     - 0
     - 34,953
   * - 2
     - 0
     - 35,999
   * - 3
     - 0
     - 36,080

With the sign-off's own draw, four draws of 76 of the 380 windows ran on the
grade; their overlap was not counted. The lines are in
``excerpts/r18_drc_seeds_g1100.txt``.

R18: release 2.0
----------------

R18 is ``make signoff RELEASE=1`` on a clean clone of commit 0105ef9 with an
empty ``build/``, beside the project's checkout and the locked files. It ran
88 minutes, with CI and the three DRC draws beside it for part of that time.

.. code-block:: text

   SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project checks passed on build/flow/current/final
   SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/eco1/final
   build/flow/current/final/sablefish.def: OK
   build/flow/eco1/final/sablefish.def: OK
   SIGNOFF PASS sablefish_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100/final

Each configuration's record check passed (17 of 17 items), so the figures of
R09, R12 and R17 hold for the release. The 1.0 and 1.1 final DEFs matched
their SHA-256 in ``runs/release_defs.sha256`` (those of R09 and R12), the pin
table matched the rebuilt 1.0 DEF, and the grade's final DEF was that of R17
(SHA-256 7255a0bccb5f...). The lines are in ``excerpts/r18_release20.txt``.
