R08 and R09: sign-off of the closed layout
==========================================

R08 ran the whole sign-off with ``--record`` (``make signoff RECORD=1``) on
the layout built from commit d9d6ce9. Every check but one passed:

::

    FAIL  design       13 of 14 items passed, 90 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/sablefish_checks.sv:39 bind sf_apb
    SIGNOFF FAIL sablefish

The status copy check of review row C6 had been written as a checker bound
into ``sf_apb`` from the bench, and the sign-off's design check admits no
bench that reaches inside the design. The checker moved to a project check of
its own, ``tests/crossing/run_status_check.sh``, which CI runs on the RTL, and
the bench went back to ports only (commit fca697a). The layout did not change,
so R09 ran the whole sign-off again on the same database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R06 (2e5adc3)
     - R08
   * - Setup at SS, func
     - +50.2 ps
     - +35.5 ps (``wr_extra`` to ``u_writer.pin[72]``)
   * - Hold at FF
     - +2.3 ps
     - +7.6 ps
   * - Placed cells, final
     - 71,512
     - 65,154
   * - Synthesized cells
     - 55,870
     - 56,033
   * - Power, workload (estimate)
     - 54.1 mW (narrow-key workload)
     - 53.8 mW (wide-key workload)
   * - IR drop VDD / VSS (estimate)
     - 1.81% / 1.16%
     - 1.77% / 1.16%
   * - Clock slew, port-register skew at SS
     - 24.5 ps, 8.6 ps
     - 30.0 ps, 15.3 ps
   * - Cycles per token
     - 33,195
     - 33,189
   * - Coverage lines / branches
     - 99.75% / 99.71%
     - 99.75% / 99.71%
   * - Mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC judged markers (76 of 380 windows)
     - 0
     - 0
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 27 passed, design failed

Setup at SS fell by 15 ps. The worst path now runs from the ``wr_extra`` input
through four hold delay cells, which the port's minimum delay of 0 asks for,
into ``u_writer.pin``. The setup figure of the slack check and the power and
IR drop rest on the SRAM's typical-only view and 3 mW a macro, so they are
estimates. The sign-off's RTL check proved 50,355 of 51,028 compare points
and covered the other 673 (adder bits of the lanes) with 20,000 random cycles
in each of 64 runs, with no difference.

R09
---

R09 ran ``make signoff RECORD=1`` on commit 2e12722, whose flow rebuilt
nothing: the database was the one of R08. It reads SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not applicable,
and wrote ``runs/signoff.csv``. Every figure of the table above came out the
same, the design check included now (14 of 14 items). The verdict lines are in
``excerpts/r09_signoff_whole.txt``.

The project's own checks, which ``make signoff`` runs after the sign-off,
passed on the same layout: the scan shift simulation of all 16 chains (15 of
1,098 flops on ``clk``, 224 on ``pclk``, none inverting), the Vt mix (4.5%
SLVT) and utilization (59.6%), the clock report (``scan_en`` settles in
1,949 ps against the 10 ns shift period), the stall and key-broadcast report
(137 stall endpoints, worst +381.7 ps setup at SS and +18.5 ps hold at FF;
4,173 broadcast endpoints, +55.8 ps and +13.7 ps, none under an exception) and
the hold-cell report (5,408 cells). Their outputs are in ``excerpts/r09_*``.

``make handoff`` wrote and checked every hand-off view on the same database.
Its SDC check found the hand-off SDC's output slack up to 44.0 ps lower at SS
than the project's (review row C9), and every other figure equal within
0.5 ps.

R09 took 38 minutes. Still not checked: the DRC deck on the 304 windows that
the sign-off did not draw, current density, which the kit does not limit, and
hold in the chip's flat timing.
