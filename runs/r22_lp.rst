R22: release 2.2 layout and whole sign-off
==========================================

R22 builds release 2.2 with ``make lp`` (eight threads) from the 2.2 sources:
synthesis at 0.909 ns, the grade's floorplan and placement, the release's
tree step (``flow/lp_cts.tcl``) with the settings chosen in R21, global and
detailed routing, the hold ECO and the final database. The layout files are
those of commit 200c816 (later commits before 1ee39a7 moved the gate test's
hook and changed no stage input). The whole sign-off with ``--record`` then
read SIGNOFF PASS with 29 checks passed (``runs/excerpts/r22_lp.txt``) and
wrote the rows of ``sablefish_g1100_lp`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 909 s
   PASS  frozen       4 of 4 items passed, 305 s
   PASS  clocks       16 of 16 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1361 s
   SIGNOFF PASS sablefish_g1100_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

The 2.1 figures are from R19 and the hold-cell report of its layout. The
macro figures are estimates: the macro's Liberty is typical only, and each
macro also carries the 3.3 mW access allowance of the limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1 (R19)
     - 2.2 (R22)
   * - Power on the workload (limit 55.0 mW)
     - 59.9 mW
     - 54.83 mW
   * - Internal, switching, leakage
     - see R23 (not in R19's record)
     - 25.47, 8.67, 0.89 mW
   * - Clock, sequential, combinational, macro
     - see R23
     - 6.71, 10.14, 5.50, 32.48 mW
   * - Hold cells (scan, SRAM, port, register, reset)
     - 5,936 (1,048, 483, 845, 3,560, 0)
     - 3,947 (304, 52, 967, 2,623, 1)
   * - Placed cells, standard-cell area
     - 66,974, 11,243.8 um2
     - 65,225, 11,177.7 um2
   * - Synthesized cells
     - 56,174
     - 56,294
   * - Setup at SS (func)
     - +34.9 ps
     - +35.8 ps
   * - Hold at FF, worst and worst inside the block
     - +7.7 ps
     - +4.5 ps at the ``wr_addr[6]`` port path, +7.4 ps inside
   * - Clock slew, port-register skew (clocks check)
     - 24.4 ps, 8.0 ps
     - 30.4 ps, 13.8 ps
   * - IR drop
     - 2.20% VDD, 1.27% VSS
     - 2.21% (worst rail)
   * - SLVT share
     - 2.9%
     - 5.4%
   * - Chain wire (10% bound)
     - 35,582 um
     - 46,033 um, +29.4% (open)

Macro power by instance, from the sign-off's per-instance report (mW, the
macro's own Liberty only, allowance not included):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Instance
     - Internal
     - Switching
     - Total
   * - ``u_factor_sram0``, ``1``
     - 2.863
     - 0.071
     - 3.063
   * - ``u_factor_sram2``, ``3``
     - 2.863
     - 0.120 to 0.124
     - 3.112 to 3.116
   * - ``u_extra_sram0``, ``1``
     - 0.034
     - 0.001
     - 0.164

Each macro's gate takes about 2.0 uW and its clock buffer 17 uW (factor) or
0.23 uW (extra). The extra pair's clocks now toggle in 768 of the 67,261
workload cycles, against every cycle in 2.1.

Hold at FF
----------

The worst hold path at FF is the ``wr_addr[6]`` input into
``u_writer.pin[75]``, +4.5 ps. The sign-off takes the port's minimum input
delay of 0 against the clock of its own reference register
(``u_buffer.g_skid[1].row_q[185]``, 198.1 ps), while the flow's ECO reads the
SDC's reference, and measured +8.1 ps on the same path. Every hold path that
starts and ends inside the block has +7.4 ps or more. The 6 ps kept for flat
chip timing therefore held inside the block but not on this port path. The
ECO stage then gave that D pin a buffer of its own (``ECO_HOLD_PINS`` in
``flow/lp.mk``), and run R23 signed off the result.

Own checks
----------

``make own-checks-lp`` on the final layout: the source comparison and its
failing cases, the macro gate test, the scan shift through all 16 chains, the
Vt mix (SLVT 5.4%), the clock report, the stall and broadcast report, the
hold-cell target (3,947 against at most 4,500) and the spare checks passed.
``make chain-length`` failed, 46,033 um against 35,582 um (+29.4%, bound 10%),
as R21 explains.

The tree step's lead check read 21.8, 13.1, 39.7, 39.1, 23.9 and 23.6 ps at FF
for ``u_extra_sram0``, ``u_extra_sram1`` and ``u_factor_sram0`` to ``3`` after
its last move. No gate reached the 45 ps aim below the trunk, so 52 SRAM pins
keep one hold cell each.

CI
--

CI on a clean checkout of 1ee39a7 (``.ci/run`` with an empty HOME, four jobs,
beside this sign-off) passed 10 steps in 13 min 50 s
(``runs/excerpts/r22_ci.txt``).

Not run
-------

* The release run of all five configurations from a clean checkout, and the
  DRC draws with seeds 1 to 3 on the 2.2 layout.
* The 2.2 hand-off views and their top-level check.
