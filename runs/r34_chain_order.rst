R34: release 3.0 with the chain order priced for its tree, signed off again
==========================================================================

The layout of R33 met every target of release 3.0 but one: its scan chains
held 33,142 um, 12.6% under release 2.2's 37,915.5 um, outside the band of
10% that ``make chain-length`` keeps on both sides. The placement of the RTL
with the reset mend gives a tree of 809 leaves of up to 64 registers (R31:
1,169), and the chains, which run leaf by leaf, change leaf 739 times. With
2.2's settings the order took the nearest leaf nearly every time: candidates
within 20 um of the nearest (``SCAN_SLACK_UM``) and 3 um of distance for
each ps of a step's estimated hold need beyond 2 ps (``SCAN_WEIGHT``).

Study
-----

``scripts/scan_order.py`` ran outside the flow on the flop and tree tables
that the R33 tree step wrote (``build/flow/g1100_wide/cts/scan_flops.tsv``
and ``scan_tree.tsv``). It gave back R33's uncut length exactly at 20 um and
3 um. The other settings, on the same tables:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Candidates, price
     - Uncut length (um)
     - Steps over 2 ps of need
     - Estimated need (ps)
   * - 20 um, 3 um a ps (R33)
     - 32,490
     - 553
     - 1,353
   * - 20 um, 10 um a ps
     - 33,357
     - 576
     - 1,251
   * - 40 um, 10 um a ps
     - 34,429
     - 580
     - 1,076
   * - 20 um, 20 um a ps
     - 34,406
     - 589
     - 1,212
   * - 40 um, 20 um a ps
     - 35,810
     - 596
     - 1,012

The cut into chains adds about 650 um (R33: 32,490 um uncut, 33,142 um cut).
Only 40 um and 20 um a ps left a margin to the band's lower edge of 34,124
um, and it also gave the least estimated need, which is what the band's wire
can buy. ``flow/wide.mk`` now sets ``SCAN_SLACK_UM = 40`` and ``SCAN_WEIGHT =
20`` for release 3.0; 2.2 keeps its own settings in ``flow/lp.mk``.

Runs
----

Trial ``g1100_wide_s1`` (the same flow with the two settings on the command
line, eight threads) kept R33's placement and tree, since the order is taken
after the tree, and reached global route with no overflow, +22.2 ps setup and
+8.0 ps hold (R33: +24.5 and +8.0). It routed with 0 markers and 0 wiring
faults. ``make wide`` with the settings in ``flow/wide.mk`` (commit 678ccf9)
then rebuilt the run from the tree step, and its final DEF is that of
``g1100_wide_s1`` byte for byte (sha256 5b2709cc...).

``make signoff-wide RECORD=1`` on that layout: SIGNOFF PASS, 29 checks, with
the rows of ``sablefish_g1100_wide`` written to ``runs/signoff.csv``
(``runs/excerpts/r34_wide.txt``), and ``make own-checks-wide`` passed, the
chain wire among them (``runs/excerpts/r34_own_checks.txt``). The whole
target took 44 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R34
     - R33
   * - Setup at SS, hold at FF, hold at SS (ps)
     - +31.1, +7.5, +16.0
     - +38.0, +7.8, +18.3
   * - Power on the workload (mW)
     - 49.15
     - 49.11
   * - Placed cells, cell area (um2)
     - 64,611, 11,065
     - 64,775, 11,088
   * - IR drop VDD, VSS
     - 2.15%, 1.40%
     - 2.18%, 1.41%
   * - Mutants (own bench, extra bench), control
     - 29 and 30 of 30, 19 of 20
     - the same
   * - Hold cells: scan, SRAM, ports, register, reset
     - 129, 372, 874, 2,292, 1 (3,668)
     - 235, 362, 880, 2,294, 1 (3,772)
   * - Macro clock slew at TT (ps), lead at FF (ps)
     - 30.0 to 41.7, 27.1 to 88.9
     - 30.0 to 41.7, 27.3 to 87.9
   * - Worst branch at FF, branches over 5 ps of 219
     - 7.7 ps, 35
     - 8.4 ps, 44
   * - Broadcast setup at SS, hold at FF (ps)
     - +48.6, +16.0
     - +44.6, +15.9
   * - Port-register skew at SS, clock slew at TT (ps)
     - 6.9, 31.5 (sign-off clocks check)
     - 6.7, 31.8
   * - Chain wire
     - 36,449 um, -3.9%
     - 33,142 um, -12.6%
   * - SLVT share of placed cells
     - 4.6%
     - 3.9%

The setup slack fell by 6.9 ps. The worst path at SS was not compared with
R33's. The tree is R33's: the tree step reports the same 809 leaves, 346.7
to 359.6 ps of latency and 12.8 ps of skew, and macro leads after the last
move of 16.6, 87.7 and 30.5 ps at FF (R33: 30.9 ps for ``u_half1_sram``).
The branch figures moved after the tree, with the chain buffers and the hold
repair that the new order changed; that was not traced further. The worst
branch is still the write-data gate of ``u_extra_sram``'s port, now 7.7 ps
late, inside the tree's 8 ps.

Views
-----

``make handoff`` rebuilt the 3.0 views from this layout and its view check
passed. ``make handoff-top`` then failed on ``scan_out[0]``: 6.3 ps (max) and
5.9 ps (min) more pessimistic in the top than in the block at SS, and 5.3 ps
(max) at FF. The new last flop of chain 0 (``u_sampler.buffer_index_q[18][6]``)
shares 40.4 ps of the ``clk`` tree with the pin that the block times the port
against at SS (23.8 ps at FF), and the model arc keeps about 34 ps of that
credit (18.5 ps at FF). The rows of ``prdata[2]``, ``[3]`` and ``[14]`` no
longer differ by over 5 ps (1.6 ps at most). With ``scan_out[0]`` listed and
the ``prdata`` rows taken out of ``tests/handoff/allowed_g1100_wide.tsv``,
the check passes at SS and FF with no port optimistic, and ``make
test-handoff-top`` passes 12 of 12 (``runs/excerpts/r34_handoff_top.txt``).

DRC draws and earlier builds
----------------------------

The drc check alone with ``--seed`` 1, 2 and 3 on the R34 layout, side by
side at four cores each (``runs/excerpts/r34_drc_seeds_wide.txt``): 0 judged
markers each, with 40,278, 38,106 and 38,797 markers of the 12 to 13 rules
that stock blocks break too (the whole sign-off's own draw: 38,496). Each
draw covers 76 of the die's 380 windows; their overlaps were not counted, and
the windows that no draw took were not checked.

The routed picture ``doc/sablefish_wide_routed.png`` was drawn again from
this layout. The builds of releases 1.0 to 2.2 read neither ``flow/wide.mk``
nor the hand-off list, and ``make check-release-defs`` found their five final
DEFs those of their releases.

CI (``.ci/run``) passed on a clean checkout of 2a85815 with an empty HOME and
``CI_JOBS=6``, beside the release run: 15 steps in 15 min 41 s
(``runs/excerpts/r34_ci.txt``).

What was not run or measured
----------------------------

* The study priced only the order. Other ways to lengthen or shorten the
  chains (smaller leaves, another cut) were not tried on this tree, and the
  trial with leaves of 25 registers (R33) also missed the band.
* The estimated need is the order's own estimate before repair; the hold
  cells by class on the final layout are the measured effect.
