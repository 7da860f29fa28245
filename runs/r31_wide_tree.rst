R31: release 3.0 tree at an 8 ps skew bound
============================================

R29 left the register branches of release 3.0 short of one insertion delay:
on its routed layout 106 of 219 branches (register gates and the ungated
registers) lay more than 5 ps from the mean clock arrival of all registers at
FF, the worst 12.2 ps (``make branch-latency``). The branch balance step of
``flow/wide_cts.tcl`` had delayed 98 early branches with a ``BUFx2`` of about
12 ps, which is too coarse for a branch 5 to 6 ps early.

Cause
-----

The tree builder balances the branches behind the register gates against the
rest of the tree only within its bound on all skew, ``-max_skew``, which the
grade sets to 15 ps (``tools/g1100.mk``, run R16). The tree of R29 reported a
skew of 12.3 ps within that bound (message CTS-0912), and the branch means on
the final layout ran from -12.2 to +8.9 ps about the mean of all registers:
the three large branches of the sorter and the sampler (4,146 registers) late
by 8 to 9 ps, many small branches of 8 to 45 registers early by 9 to 12 ps.
The branch step's reference is the mean of all registers, weighted by their
number, so it sits near the large branches, and the step cannot bring a large
late branch earlier: a move one level up is refused or undone when it leaves
the branch further off.

Trials
------

Through global route, each in a run folder of its own
(``RUN=g1100_wide_bN``), four threads, with the R29 settings except as
stated. Hold cells as ``make hold-cells`` counts them at global route;
branches as ``make branch-latency`` reads them at global route:

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 14 16 10 12

   * - Trial
     - Change
     - Leaves
     - Worst branch (ps)
     - Branches over 5 ps / 3 ps
     - Hold cells
     - WNS, hold (ps)
   * - b0
     - none (R29's tree, 15 ps bound)
     - 850
     - 12.1
     - 103 / 137
     - 2,903
     - +30.0, +7.4
   * - b1
     - bound 8 ps
     - 1,169
     - 6.4
     - 6 / 27
     - 2,794
     - +26.3, +7.6
   * - b2
     - bound 8 ps, branch step off
     - 1,169
     - 7.1
     - 9 / 29
     - 2,651
     - +35.8, +7.3
   * - b3
     - bound 5 ps
     - 1,169
     - 6.4
     - 6 / 27
     - 2,794
     - +26.3, +7.6
   * - b4
     - bound 5 ps, branch step off
     - 1,169
     - 7.1
     - 9 / 29
     - 2,651
     - +35.8, +7.3
   * - b5
     - bound 6 ps
     - 1,169
     - 6.4
     - 6 / 27
     - 2,794
     - +26.3, +7.6

b0 repeats R29's trial t3 exactly. At a bound of 8 ps the builder reported a
tree skew of 11.0 ps (R29 12.3 ps), 357.5 to 368.5 ps of insertion delay
(354.6 to 366.9), 36,220 um of clock wire (34,936) and a largest register
slew of 33.0 ps (39.1). Bounds of 5 and 6 ps built the same tree, byte for
byte in the hold and branch reports: below the tree's own skew the builder
gives the tree that it can reach, and its message CTS-0911 keeps some 43 ps
back for routing in each case. With the tighter tree the branch step delayed
9 branches and moved none (R29: 98 and 13).

b1 and b2 went on to GDS (four threads). On the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Figure
     - R29 (15 ps, step on)
     - b1 (8 ps, step on)
     - b2 (8 ps, step off)
   * - Worst branch mean from all registers' at FF (ps)
     - 12.2
     - 6.6
     - 7.6
   * - Branches over 5 ps / over 3 ps, of 219
     - 106 / 145
     - 8 / 37
     - 14 / 37
   * - Ungated registers from all registers' at FF (ps)
     - -3.2
     - -0.2
     - -1.7
   * - Hold cells
     - 2,910
     - 2,798
     - 2,656

R29's count over 3 ps is read from the own checks of the release run R30,
whose 3.0 DEF is R29's byte for byte; the R29 report itself gave only the
worst branch and the count over 5 ps.

The release takes b1: the branches as the plan asks, the step kept, and 112
hold cells fewer than R29. b2 has 142 hold cells fewer than b1 but twice as
many branches over 5 ps. The bound is set for release 3.0 alone in
``tools/wide.mk`` (``CTS_ARGS = -max_skew 8``); 2.2 and the grade keep 15 ps.
The main run at eight threads gave the DEF of b1 byte for byte (SHA-256
c1387313...).

The eight branches still over 5 ps lie 5.2 to 6.6 ps early or late; at
that size the step's ``BUFx2`` would put them as far off on the other side,
so the step leaves them (its report, ``register_branches.txt``). The worst is
``u_buffer.g_port[2].u_addr_gate.u_icg`` (8 registers, -6.6 ps); the late
one is ``u_sampler.g_stage_gate[4].u_stage_gate.u_icg`` (21 registers,
+6.3 ps), which the step delayed at the tree from -6.1 to +5.4 ps by its
placement estimates.

Sign-off
--------

Whole sign-off with ``--record`` on the final layout of commit 84f149b (23
min 5 s, ``runs/excerpts/r31_wide.txt``)::

  PASS  frozen       4 of 4 items passed
  PASS  slack        36 of 36 items passed, 248 s
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed, 1098 s
  SIGNOFF PASS sablefish_g1100_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.2 (R24)
     - 3.0 R29
     - 3.0 R31
   * - Power on the workload (mW)
     - 54.80
     - 49.46
     - 49.36
   * - Setup at SS, func (ps)
     - +27.4
     - +41.1
     - +38.1
   * - Hold at FF / SS (ps)
     - +6.3 / +26.9
     - +7.5 / +28.1
     - +7.8 / +25.7
   * - Cells placed
     - 65,469
     - 64,550
     - 64,137
   * - Cell area (um2)
     - 11,181.5
     - 11,096
     - 11,080
   * - IR drop VDD / VSS
     - 2.22%
     - 2.29% / 1.34%
     - 2.26% / 1.37%
   * - Port-register skew at SS (ps)
     - 10.1
     - 13.6
     - 14.1
   * - Hold cells
     - 3,718
     - 2,910
     - 2,798
   * - Chain wire (um)
     - 37,916
     - 34,415 (-9.2%)
     - 34,834 (-8.1%)
   * - Worst branch at FF (ps), branches over 5 ps
     - 11.7, not counted
     - 12.2, 106
     - 6.6, 8

The sign-off's largest register clock slew at TT is 23.5 ps. Power by group
(mW), R29 to R31: internal 19.33 to 19.23, switching 9.83 to 9.82, leakage
0.50 to 0.50, clock 5.34 to 5.34, sequential 10.17 to 10.17, combinational
6.63 to 6.53, macro 27.32 to 27.32. The 319 more leaf buffers did not raise
the clock group within 0.01 mW. The macro instances are as in R29:
``u_half0_sram`` 4.331, ``u_half1_sram`` 3.027, ``u_extra_sram`` 0.164 mW
(estimates on a typical-only view).

The worst VDD drop, 2.26%, is again at ``sram_clock_0``, the clock buffer
of ``u_extra_sram`` at the end of its clock row, 1.0 um from
``u_half1_sram``; near ``u_half0_sram`` the worst is 2.18% at
``sram_clock_1``.

Own checks
----------

``make own-checks-wide`` on the same layout passed (2 min 45 s, ``runs/excerpts/r31_own_checks.txt``).
Hold cells by class: scan inputs 291 on 265 endpoints, SRAM pins 0, ports
1,000 on 461, register to register 1,507 on 1,282, reset 0. Against R29 the
register class fell by 218 cells and the port class rose by 92. SLVT 4.6% of
cells. The stall report: 142 endpoints, +253.6 ps setup at SS and +19.3 ps
hold at FF; the broadcast report: 4,176 endpoints, +24.9 ps setup at SS (R29
+45.3) and +13.4 ps hold at FF. Two of the sorter's three branches, which
capture the broadcast, were 6.5 and 7.1 ps late at SS on R29 and now lie
within 2 ps of the mean, so the broadcast paths lost that capture-late
skew; the worst endpoint moved from ``u_sorter.entry_index_q[27][5]`` to
``u_sorter.entry_key_q[79][19]``. The rest of the 20.4 ps was not traced.
Macro clocks (ps):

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
     - 44.1
     - 112.6
     - 423.3 / 200.1
     - 272.0
     - 83.7
   * - ``u_half1_sram``
     - 31.6
     - 45.9
     - 79.3
     - 415.5 / 178.2
     - 502.5
     - 48.0
   * - ``u_extra_sram``
     - 41.7
     - 56.0
     - 73.8
     - 425.5 / 174.8
     - 466.6
     - 48.0

``u_half0_sram`` now leads its first input register by 112.6 ps (R29
52.8): its tap four levels above the nearest leaf sits higher in the deeper
tree. Its input paths keep +272.0 ps of setup at SS.

Views
-----

``make handoff`` rebuilt the 3.0 views from this layout and ``make
handoff-top`` read them at SS and FF (``runs/excerpts/r31_handoff_top.txt``):
1,096 checks at each corner, every difference between -3.6 and -0.8 ps,
none optimistic and none over 5 ps; ``make test-handoff-top`` passed its 12
cases. The 2.2 views were not rebuilt, since the 2.2 layout did not change.
The routed picture ``doc/sablefish_wide_routed.png`` was drawn again from
this layout (``make image-routed RUN=g1100_wide``).

DRC draws
---------

The drc check alone on the R31 layout with ``--seed`` 1, 2 and 3, each with
its own ``--out``, run side by side (``runs/excerpts/r31_drc_seeds_wide.txt``):
0 judged markers each, with 41,570, 40,385 and 40,389 markers of the 13
rules that stock blocks break too. Each draw covers 76 of the die's 380
windows; their overlaps were not counted, and the windows that no draw took
were not checked. The whole sign-off's own draw found 39,965 such markers
and none judged.
