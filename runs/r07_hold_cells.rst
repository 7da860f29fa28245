R07: hold cells at their cause
==============================

The layout of R06 added 13,000 cells after placement, 11,709 of them delay
cells and buffers from hold repair and the ECO, about 18% of the block's
cells. ``make hold-cells`` now puts each of them in the class of the worst
hold path through it at FF, read with ``scan_en`` free so that SI pins time as
in shift. On the R06 layout (rebuilt from commit 4531a74, the same database):

::

    class        mode    cells   ends   hold_SS   hold_FF
    scan_si      shift    8448   8026      21.7       4.1
    sram_pin     func      708    493      92.7      23.3
    port_input   func      851    421      35.0      12.2
    functional   func     1702   1589      31.3       6.9

Three quarters served SI pins. The chains were stitched by location after the
first global placement, so neighbours often sat on different branches of the
tree. A typical SI path launched at 194 ps and captured at 228 ps at FF, with
only 15 ps of that skew given back as common path, against a clock-to-QN of
33 ps, 10 ps of uncertainty and 7 ps of hold time.

What we changed, each judged at global route (runs e1 to e3) before the full
runs:

* e1: the chains are stitched again after the tree, ``clk`` flops grouped by
  the leaf net on their clock pin (972 leaves), groups and flops taken nearest
  first, and the sequence cut into 15 chains of 1,097 or 1,098. SI cells fell
  from 8,448 to 825 at global route.
* e2: the tree built with ``-max_skew 15`` in place of 30. Every class grew
  (5,134 to 6,505 hold cells) and setup lost 8 ps, so we kept 30.
* e3: the SRAM clocks taken from two buffers above the nearest leaf instead of
  one. At one level three macros were clocked level with or after their port
  registers at FF (``u_extra_sram0`` at 235 ps against 217 to 228 ps), and
  their 50 ps hold time took about 850 cells. At two levels every macro is 15
  to 45 ps ahead, and the class fell to 252.
* e4: hold repair with a margin of 8 ps for flat timing in the chip. The ECO
  then reported hold at -33.7 ps where the final reports read +8.2 ps. Its
  extraction, annotated in the session, left the fast corner's clock about
  75 ps short (120 ps where the final SPEF gives 195 ps). The ECO now writes
  the extraction out and reads it back per corner, and then agrees with the
  final reports to 0.1 ps. R06's 376 ECO cells had been aimed at that wrong
  view.
* e5: repair margin 7 ps, ECO margin 6 ps, repair budget 8% a call.
* current: the RTL change of the status crossing (review row C6) gave a new
  netlist and placement. At two levels the outer macro of each group, 80 um
  from its leaf, was clocked level with its registers again, and the SRAM
  class rose from 258 to 884. The clock tree stage now measures each macro
  against the registers that launch into it and moves its buffer up the tree
  until it leads by 10 ps at FF (four moves in this layout), which brought the
  class to 309. The ECO aims at 8 ps, since the sign-off read hold about 1 ps
  below the flow on e5, and added 7 cells. This is the layout of the sign-off
  run R08.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R06 layout
     - e5
     - current
   * - Hold cells: SI / SRAM / port input / functional
     - 8,448 / 708 / 851 / 1,702
     - 993 / 258 / 1,066 / 2,931
     - 838 / 309 / 859 / 3,402
   * - Hold cells in all
     - 11,709
     - 5,249
     - 5,408
   * - Cells placed / after the tree / final
     - 58,467 / 69,084 / 71,512
     - 58,467 / 63,242 / 65,241
     - 58,645 / 63,127 / 65,154
   * - Utilization after the ECO
     - 60.9%
     - 59.5%
     - 59.6%
   * - ECO cells
     - 376
     - 0
     - 7
   * - Setup at SS, flow / sign-off
     - +43.1 / +50.2 ps
     - +44.1 / +52.3 ps
     - +30.5 ps / see R08
   * - Hold at FF, flow / sign-off
     - +2.6 / +2.3 ps
     - +8.0 / +7.1 ps
     - +8.3 ps / see R08
   * - Power, workload of R06
     - 54.08 mW
     - 54.05 mW
     - see R08 (new workload)
   * - IR drop VDD / VSS
     - 1.81% / 1.16%
     - 1.83% / 1.16%
     - see R08

The e5 sign-off figures come from a partial run (slack, clocks, electrical,
power, ir) on that database, all passed. The current layout's worst setup
path runs from the ``wr_extra`` input to ``u_writer.pin``, whose hold cells
for the port's minimum delay also lie on its longest path. The power is an estimate, since the
SRAMs' share rests on 3 mW a macro and a typical-only view, and it still uses
the workload stimulus of R06. Cells are those of the flow's summary, taps and
fill aside.

The classes that remain have causes that the tree cannot remove:

* Port inputs (about two cells an input). The port registers are clocked
  within 11 ps of the budgets' reference register at FF (``make hold-cells``
  lists them by interface). The minimum input delay of 0 counts from that
  reference, which shares no clock path with the port register, so the 5%
  derates on about 210 ps of latency, the 10 ps uncertainty and the hold time
  exceed the port buffer. Clocking the port registers 20 ps earlier would move
  the need onto their outputs, such as ``u_writer.pin`` to ``u_writer.spare``.
* Register to register between clock gates, such as ``u_writer.mac`` to the
  write data of ``u_buffer`` and ``u_writer.pin`` to ``u_writer.spare``, with
  one inverter between them. The derates on the two clock paths after they
  part and the 10 ps uncertainty exceed clock-to-output plus one gate.
* SI pins where a chain passes from one leaf to the next.

The budget of 8% a repair was seen to fail a regression: with
``HOLD_BUFFER_PERCENT`` = 1 on the placed database of R09, the repair after
the tree stopped at its budget of 609 delay cells, with 1,625 endpoints to
mend, and the clock tree stage failed.

Not tried: useful skew on single leaves, and an order of the leaf groups that
keeps consecutive groups under one parent buffer.
