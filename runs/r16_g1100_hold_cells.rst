R16: hold cells by class, spare flops and the centre row
========================================================

R16 covers the layouts between the first sign-off of the grade (R15) and its
final layout. Each changed the tree, the spare flops or the routing
settings, and was judged at global route by ``make hold-cells`` on the
global-route database (wires estimated from the placement) and by the
overflow of the congestion report. Trial folders ``build/flow/g1100_NAME``
ran on four threads, the main run on eight.

Causes
------

The first grade layout had 6,837 hold cells against 5,408 in release 1.1. By
class (``make hold-cells``, each cell in the class of the worst hold path
through it at FF):

* SRAM pins, 820 against 309. The spare flops, clocked from ``clk`` ahead of
  the tree, got 16 leaves of their own, and the leaf carrying
  ``spare_46_flop`` and ``spare_47_flop`` was the ungated leaf nearest to the
  three east macros, which the SRAM clock step taps two levels above. The
  east macros then lagged their registers by up to 54 ps at FF before the
  step's moves (review row G7). The real ungated leaves lie 60 to 100 um
  from the east pins, because most flops sit behind the clock gates.
* Register to register, 4,194 against 3,402. The example path of the class,
  ``u_writer.mac[330]`` to ``u_buffer.g_port[3].wdata_q[116]``, launches
  behind a clock gate hung near the trunk (189.2 ps at FF) and captures
  behind one 42 ps later (231.7 ps). Skew between gated branches, not the
  derates alone, sets the need. The tree was bound to 30 ps of skew.
* Port inputs, 1,069 against 859. The budgets' minimum delay of 0 counts from
  the mean arrival, and faster cells shorten the input paths.
* Scan inputs, 753 against 838, from the SI hold time of flops on one leaf.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 8 8 8 8 16

   * - Run
     - Change from the R15 layout
     - SI
     - SRAM
     - Port
     - Reg.
     - All
     - Outcome
   * - R15
     - (spare flops on ``clk`` ahead of the tree, skew bound 30 ps, SRAM
       taps two levels up)
     - 752
     - 820
     - 1,066
     - 4,191
     - 6,830
     - reference, at global route
   * - h1
     - SRAM taps four levels up
     - 755
     - 375
     - 1,058
     - 4,524
     - 6,713
     - SRAM class at its cause
   * - h2
     - h1 with the tree built of large buffers only (``-buf_list``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - stopped after the tree: hold repair reached its limit (RSZ-0060)
   * - G
     - spare flops made after the tree on the ungated leaf nearest to their
       group
     - 793
     - 548
     - 1,153
     - 3,663
     - 6,157
     - 1 overflowing gcell edge
   * - h3
     - G with the tree bound to 15 ps of skew
     - 1,078
     - 359
     - 878
     - 3,233
     - 5,548
     - 1 overflowing gcell edge
   * - final
     - spare flops on ``clk`` ahead of the tree, skew bound 15 ps, SRAM
       taps four levels up, M2 adjustment 0.15
     - 1,048
     - 483
     - 845
     - 3,560
     - 5,936
     - 0 overflow, routed with 0 markers; final figures below

Trial G's leaf test counted nets that drive only clock gates, so 39 of its
spare flops hung high in the tree, 100 to 180 ps ahead of the registers. With
flop leaves only, the ungated leaves were too few: 13 spare flops shared one
leaf, some 150 um from its buffer, with 131 ps of clock slew at SS, over the
sign-off's 60 ps. The spare flops therefore went back on ``clk`` ahead of the
tree, and the SRAM taps four levels up keep a spare leaf from delaying the
macros. A 30 um margin between the spare grid and the band's ends did not keep
the spare leaf from being the east macros' nearest leaf, and was dropped.

A tree bound to 15 ps instead of 30 ps cut the register-to-register class
from 3,663 to 3,233 cells and the hold repair after the tree from 4,062 to
3,453 cells (runs G and h3, which differ only in the bound), and raised the
scan-input class from 793 to 1,078: the tighter tree has more leaves, and the chains, which
run leaf by leaf, cross from one leaf to the next more often. A placement
density of 0.58 stopped after the tree, as h2 did (the hold repair's limit of
8% reached at 4,999 cells).

Centre row
----------

With the spare flops and the tighter tree, global route overflowed by one
track on one horizontal edge of the band's centre row, under the M8 strap
pair (y 46.2 to 46.7 um), in runs G and h3. Re-running global route alone on
h3 with other layer adjustments (20 s each):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Adjustments
     - Overflow
     - Setup at GR (ps)
   * - 1.0 (M2 0.25, M4 0.10, M6 0.05)
     - 1
     - +20.9
   * - M6 0.00
     - 1
     - +21.5
   * - M2 0.20, M4 0.05, M6 0.00
     - 1
     - +19.8
   * - M2 0.15
     - 0
     - +30.8

A partial placement blockage over the rows under the strap pair (at most 40%
or 30% of cells) stopped the placement: the row's tap and end cells are fixed
under it (DPL-0033). The grade keeps M2 at 0.15. Detailed routing of every
layout after that ended with 0 markers.

Final layout
------------

The final layout (commit c147cf2, ``make g1100``, eight threads) read, from
the flow's own reports: setup +25.7 ps at SS, hold +8.0 ps at FF after the ECO
(three delay cells), 66,970 cells at global route, SLVT 2.9% at global route
and 3.6% after the tree. Its hold cells by class, against release 1.1 and the
first grade layout:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - 1.1 (R12)
     - Grade, R15
     - Grade, final
   * - Scan inputs
     - 838
     - 753
     - 1,048
   * - SRAM pins
     - 309
     - 820
     - 483
   * - Port inputs
     - 859
     - 1,069
     - 845
   * - Register to register
     - 3,402
     - 4,194
     - 3,560
   * - Reset synchronizer
     - 0
     - 1
     - 0
   * - All
     - 5,408
     - 6,837
     - 5,936

The port and SRAM classes were mended at their cause as far as the settings
of the grade reach. The register-to-register class remains above release
1.1's: its cause is skew between gated branches, which the tree builder
balances only to its bound, and the 15 ps bound was the one tried. The
scan-input class rose with it. Neither was traced further. The SRAM
clock step's own script (``flow/cts.tcl``) belongs to the locked 1.0 build,
so the grade could change only its settings.
