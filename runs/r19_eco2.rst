R19: metal-only ECO 2 on the release 2.0 layout
===============================================

R19 builds release 2.1 with ``make eco2`` (four threads): the 2.1 sources,
their synthesis at 0.909 ns for the equivalence check, the release 2.0 final
database as make rebuilds it (every stage up to date, DEF SHA-256 7255a0bc as
R17), and the ECO stages on it. The stages took 13 s for the wiring, 14 s for
the routing of the changed nets and 19 s for the splice and checks; the ECO
run reached its GDS in 39 s. The whole sign-off of the ECO layout with
``--record`` followed, on the commit that brought the bench patches
(commit 7df04a8, 22 minutes), and wrote the rows of ``sablefish_g1100_eco2`` in
``runs/signoff.csv``.

Before wiring
-------------

The stage read the flag register's clock on the 2.0 database and parasitics,
with the SDC's derates (review row T3):

.. code-block:: text

   clock  slow  flag register at 373.9 ps, mean of 578 port registers 372.5 ps, off by 1.4 (window 45.5)
   clock  fast  flag register at 226.0 ps, mean of 578 port registers 226.9 ps, off by -0.9 (window 45.5)

The 2.0 sign-off R18 read the same register 3.5 ps before the mean at SS and
3.9 ps at FF, without the register among the port registers. Either way no
copy in a spare flop was needed.

It then assigned the spares, the token's inverter first (row T2), and timed
the port path with placement estimates for the changed nets: +247.6 ps setup
at SS and +51.1 ps hold at FF.

.. code-block:: text

   spare  tok_flag_gate    spare_41_invx1           INVx1_ASAP7_75t_L, 14.0 um from the mean of its pins
   spare  applied_5_gate   spare_39_ao22x1          AO22x1_ASAP7_75t_L, 0.5 um from the mean of its pins
   spare  applied_6_gate   spare_40_ao22x1          AO22x1_ASAP7_75t_L, 20.8 um from the mean of its pins
   spare  id_read_gate     spare_40_nor2x1          NOR2x1_ASAP7_75t_L, 15.9 um from the mean of its pins
   spare  prdata_8_gate    spare_38_ao22x1          AO22x1_ASAP7_75t_L, 35.5 um from the mean of its pins
   rewire _084185_/A2 from _035278_ to _017697_
   cells: none added, removed, moved or resized; 21 nets to route

Routing
-------

The routing session held 69,619 nets as special wiring (1,473,167 shapes, no
via off its centre) and routed the 21 changed nets on M2 to M5. The router
ended with 0 violations after three passes. After the splice, the whole
layout had 0 DRC markers, 0 antenna violations and 0 wiring faults.

Paths through the changed nets, worst setup at SS and hold at FF in ps, on
the 2.0 parasitics before and on the extracted ECO layout after:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Net
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``_016711_`` (flag QN)
     - 654.9
     - 246.9
     - 20.7
     - 46.9
   * - ``eco2_tok_flag``
     - \-
     - 246.9
     - \-
     - 52.2
   * - ``_000070_``, ``_000071_`` (``TOPK`` QN 5 and 6)
     - 9,704.2, 9,713.8
     - 9,669.7, 9,705.6
     - 16.7, 17.9
     - 26.9, 19.4
   * - ``_017697_``, ``_017699_``, ``_017700_`` (``TOPK`` 0, 5, 6)
     - 9,763.4, 9,704.2, 9,795.7
     - 9,792.3, 9,669.7, 9,705.6
     - 42.5, 41.3, 40.3
     - 45.2, 60.6, 56.7
   * - ``_035276_`` (``TOPK[4:0]`` = 0)
     - 9,728.6
     - 9,674.3
     - 57.1
     - 69.5
   * - ``eco2_applied_5``, ``eco2_applied_6``
     - \-
     - 9,696.8, 9,674.3
     - \-
     - 48.7, 62.9
   * - ``net1110`` (decode, 50 pins)
     - 4,234.7
     - 4,230.6
     - 83.6
     - 85.7
   * - ``_019408_`` (``PADDR[11:2]`` != 0)
     - 4,466.1
     - 4,447.1
     - 51.6
     - 56.2
   * - ``_044451_`` (``prdata[8]`` D before), ``eco2_prdata_8_next``
     - 4,403.5
     - 4,298.7
     - 42.4
     - 82.0, 77.3
   * - ``eco2_id_read``
     - \-
     - 4,453.3
     - \-
     - 77.3

``_035278_`` lost its only load, and the tie nets ``_058925_`` and
``spare_38_low`` to ``spare_41_low`` have no timed path. The first table
entry for the flag's QN net is the new port path, which is the worst path
through it after the change. Block setup and hold stayed at +25.7 and +8.1 ps
in the stage's own timing, as in the 2.0 flow.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 58 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  slack        36 of 36 items passed, 324 s
   PASS  frozen       15 of 15 items passed, 337 s
   PASS  clocks       16 of 16 items passed, 936 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  power        4 of 4 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1237 s
   PASS  rtl          7 of 7 items passed, 1344 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sablefish_g1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen check figures: 0 cells added, removed, resized and moved, 21 nets
routed again, and 0 changes in ports, pins, pin order, outline, placement,
base layers, clock tree, and in M6 to M9 and V5 to V8. ``tok_data[31]`` left
the constant-output list, and the structure check found no unlisted constant
output; the electrical check found no port without a buffer. The remaining
allowances (``tok_data[30:18]`` constant, ``paddr[1:0]`` unread) still match
findings on the ECO layout, since the structure check's item for names that
match nothing passed. The clocks check
counted 578 port registers on ``clk`` (577 in 2.0: the flag register is new
among them), with 8.0 ps of port-register skew at SS.

The RTL check left 374 of 51,043 compare points to its 64 random runs of
20,000 cycles (373 in R17), and the one surviving mutant is number 90, as in
every release.

The project's own checks passed on the ECO layout (``make own-checks-eco2``):
scan shift through the 16 chains of 2.0, SLVT 2.9% of the cells, clock
report, stall +298.4 / +16.1 ps and broadcast +31.9 / +14.5 ps (worst setup
at SS / hold at FF), 5,936 hold cells as in 2.0, the spare check on the final
DEF with its failing case, and the ECO stages' four failing cases.

Masks
-----

``scripts/gds_layers.py`` compared the 2.0 and 2.1 GDS by XOR of each drawn
layer, flattened (4 minutes 40 s for the first, slower form that stopped on a
layer missing from the kit's table; the second form compares such layers by
number):

.. code-block:: text

   M1         19/0    1818383   1818387        0  same
   V1         21/0    2739308   2739312      108  changed
   M2         20/0     988771    988736      157  changed
   V2         25/0     347131    347120      219  changed
   M3         30/0     706670    706789      164  changed
   V3         35/0     140172    140259      139  changed
   M4         40/0     296654    296999      116  changed
   V4         45/0      92374     92495      137  changed
   M5         50/0     154726    154918       58  changed
   V5         55/0      29319     29319        0  same
   M6         60/0      56169     56169        0  same
   changed masks: V1 M2 V2 M3 V3 M4 V4 M5

Every base layer (well to V0, Vt and boundary) is the same. M1 has four
more shapes in 2.1, all inside shapes that were there before (the XOR is
empty), so its mask is unchanged.

What failed or was not run
--------------------------

* The first wiring run stopped on ODB-0370: the spare gates carry dont_touch
  from the grade's placement, which also bars a new connection. The stage now
  lifts it for the move and sets it again.
* The first run of the checking session timed the layout without reading the
  extracted parasitics back for each corner and reported -48.9 ps of hold.
  That reading was wrong; with the SPEF read per corner the layout times as
  2.0 did.
* The first run of the ECO's own checks started a placement of its own for
  the spare check's failing case and was stopped; the case now runs on the
  2.0 placed DEF.
* While the partial sign-off of the first ECO layout ran, the 2.1 copy was
  rewritten three times with unchanged RTL by the bench work. That run passed
  and is not the record; R19's is.
* The sampling time for ``TOPK`` = 0, 1 and K was not measured by the bench;
  the specification gives estimates.
