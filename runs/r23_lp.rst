R23: release 2.2 with the port hold buffer, and 2.1 power by group
==================================================================

R22 left +4.5 ps of hold at FF on the ``wr_addr[6]`` path into
``u_writer.pin[75]``, under the 6 ps kept for flat chip timing. The ECO stage
of R23 gives that D pin a buffer of its own (``eco_pin_1``, ``BUFx2``,
``ECO_HOLD_PINS`` in ``flow/lp.mk``); every other stage is R22's, up to date
by content. The ECO log reads as R22's, with 8 nets routed again instead of 6
for the buffer's two nets. The whole sign-off with ``--record`` followed on the layout of
commit afd67e2 (``runs/excerpts/r23_lp.txt``), and wrote the rows of
``sablefish_g1100_lp`` in ``runs/signoff.csv`` again.

The power of release 2.1 by group and by macro was not in R19's record, so
the power check alone ran on the 2.1 layout as make rebuilds it, beside R23
(``signoff run signoff/sablefish_g1100_eco2.toml --only power --out
build/signoff_eco2_power``). It read 59.948 mW, as R19.

Power by group
--------------

Both from the sign-off's power check on the same workload (two tokens, 67,261
cycles at 1.1 GHz), in mW. The macro group holds each macro's Liberty power
and the 3.3 mW access allowance of the limits, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 2.1
     - 2.2
     - Change
   * - Total
     - 59.95
     - 54.83
     - -5.12
   * - Internal
     - 31.30
     - 25.47
     - -5.83
   * - Switching
     - 7.97
     - 8.67
     - +0.70
   * - Leakage
     - 0.88
     - 0.89
     - +0.01
   * - Clock
     - 5.60
     - 6.71
     - +1.11
   * - Sequential
     - 10.12
     - 10.14
     - +0.02
   * - Combinational
     - 5.58
     - 5.50
     - -0.08
   * - Macro
     - 38.65
     - 32.48
     - -6.17

Macro power by instance, from the per-instance report (mW, Liberty part
only, without the allowance):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Instance
     - 2.1
     - 2.2
   * - ``u_factor_sram0``
     - 3.146
     - 3.063
   * - ``u_factor_sram1``
     - 3.145
     - 3.063
   * - ``u_factor_sram2``
     - 3.196
     - 3.116
   * - ``u_factor_sram3``
     - 3.195
     - 3.112
   * - ``u_extra_sram0``
     - 3.086
     - 0.164
   * - ``u_extra_sram1``
     - 3.086
     - 0.164

The two extra macros give 5.84 mW and the factor macros 0.33 mW, close to the
plan's 5.85 and 0.3 mW. The clock group rose by 1.11 mW: the 103 gate copies
and their branches, and the six gates and their buffers. It was not traced
further, because the total is within the limit.

Hold
----

The worst hold path at FF is now inside the block, +7.4 ps (``u_lane0.s7_key[2]`` into ``u_fifo2.g_entry[2].key_q[10]``), the same as the worst internal path of R22. Setup at SS is +35.8 ps, and power 54.83 mW. The buffer is not a delay cell and
is not counted among the hold cells (3,947, ``make hold-cell-target``).

Own checks
----------

``make own-checks-lp`` on the R23 layout passed everything except
``chain-length`` (46,033 um, +29.4%), as in R22.

CI
--

CI on a clean checkout of c5c630e (``.ci/run`` with an empty HOME, six jobs)
passed 10 steps in 10 min 43 s (``runs/excerpts/r23_ci.txt``).

