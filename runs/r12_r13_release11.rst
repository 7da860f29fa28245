R12 and R13: sign-off and release of 1.1
========================================

R12
---

R12 is the whole sign-off of the ECO layout of run R11 G, with ``make
signoff-eco1 RECORD=1`` on commit 5f2fef7's files (configuration
``signoff/sablefish_eco1.toml``, bench and design from the patched copy in
``build/eco1/src``). It read SIGNOFF PASS with 29 checks passed, and wrote the
rows of ``sablefish_eco1`` in ``runs/signoff.csv``. The project's own checks
passed on the same layout. The verdict lines are in
``excerpts/r12_signoff_eco1.txt`` and the own checks in
``excerpts/r12_own_checks_eco1.txt``.

The frozen check against the release 1.0 final DEF::

    ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
    cells_added 98, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 338

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0 (R09)
     - 1.1 (R12)
     - Limit or goal
   * - Setup at SS, func / shift (ps)
     - +35.5 / +553
     - +34.5 / +552
     - >= 0
   * - Hold at FF / SS (ps)
     - +7.6 / +23.4
     - +7.5 / +23.3
     - >= 0, 6 kept for the chip
   * - Setup at FF, func (ps)
     - \-
     - +239.7
     - >= 0
   * - Power in the workload (mW, estimate)
     - 53.8
     - 53.9
     - \-
   * - Static drop VDD / VSS (estimate)
     - 1.77% / 1.16%
     - 1.77% / 1.16%
     - at most 3%
   * - Placed cells
     - 65,154
     - 65,252
     - \-
   * - Utilization after the ECOs (own check)
     - 59.6%
     - 59.6%
     - \-
   * - SLVT share (own check)
     - 4.5%
     - 4.5%
     - at most 32%
   * - Clock slew, port-register skew at SS (ps)
     - 30.0, 15.3
     - 39.6, 21.1
     - 60, 30
   * - Cycles per token
     - 33,189
     - 33,189
     - at most 33,500
   * - Coverage, lines / branches
     - 99.75% / 99.71%
     - 99.76% / 99.72%
     - at least 90%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 85% / 70%
   * - RTL check, points left to random runs
     - 673 of 51,028
     - 673 of 51,043
     - \-
   * - ECO: added / removed / moved cells, nets routed again
     - \-
     - 98 / 0 / 0, 338
     - 400 / 50 / 0, 1,000

The clock slew and the port-register skew rose because the token's flag
register joins the gated clock leaf of the token registers, and that leaf was
routed again: the worst slew is now at ``tok_saturated_q``, and the latest
port register is ``tok_index_q[12]``. Both stay within their limits.

R13
---

R13 is the release run of 1.1. A clean checkout of commit 5f2fef7, with an
empty ``build/``, ran ``make signoff RELEASE=1``. It rebuilt release 1.0 from
synthesis to GDS, signed it off with ``signoff/sablefish.toml`` and the
release bars, ran the project's own checks, then built the ECO from that
database and signed it off with ``signoff/sablefish_eco1.toml``, the release
bars and the own checks on the ECO layout.

Both configurations read SIGNOFF PASS under the release bars, and the run
ended with exit code 0 after 78 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed on both layouts. The rebuilt 1.0 final DEF
was byte for byte that of R09 (SHA-256 443ace343b9a8561...), and the ECO's
final DEF that of R12 (91afb9fe07d8a03e...), so the figures of R09 and R12
hold for the release. ``make handoff`` then wrote and checked every view of
the 1.1 layout in the same checkout. The verdict lines of both
configurations are in ``excerpts/r13_release11.txt``.

The DRC check then ran alone on the 1.1 layout of the release checkout with
three further draws of 76 windows each (``signoff run
signoff/sablefish_eco1.toml --only drc --seed N``, each with its own
``--out``):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Draw
     - Judged markers
     - Markers in the 14 rules that stock blocks break too (not judged)
   * - seed 1
     - 0 (PASS, 3 of 3 items)
     - 36,365
   * - seed 2
     - 0 (PASS, 3 of 3 items)
     - 36,060
   * - seed 3
     - 0 (PASS, 3 of 3 items)
     - 38,086

With the sign-off's own draw, four draws of 76 windows ran on the 1.1
layout. The draws may overlap, and we did not count the distinct windows, so
at most 304 of the 380 windows were checked, and the rest were not.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of commit
ce262a5, whose files differ from 5f2fef7 in documents only: 13 steps passed
and none failed, in 19.5 minutes with four jobs beside the release run.
