R26: release 3.0 floorplan, risks and trials
============================================

Release 3.0 puts three ``fakeram7_256x256`` where 2.2 has six
``fakeram_256x128``. The plan listed the risks to prove before the
placement is fixed: pin access on the 523-pin edges, the outer east macro's
nets over the inner one, the wide macro's M4 supply stripes, and the
horizontal use of M4 and M6 across the middle of the band with every
crossing net in (review row W2). Each trial below ran in a run folder of its
own (``RUN=g1100_wide_NAME``) from synthesis through global route, and two of
them to the final layout. Figures are the flow's own at global route unless
a row says otherwise. Threads were 4 or 6 for the trials and 8 for the main
run; trial f2 at 4 threads and the main run at 8 gave the same layout.

Floorplan as built
------------------

``flow/wide_floorplan.tcl`` finds the three macros by query, reads from the
LEF which edge their 523 signal pins lie on, and turns that edge to the band:
``u_half0_sram`` at the west end mirrored, ``u_half1_sram`` at the east end
upright, ``u_extra_sram`` outside it with its pins facing the back of
``u_half1_sram`` across a 4.32 um channel. The script reports the tracks
over the inner east macro::

  CROSSING 523 pin nets of u_buffer.u_extra_sram.u_macro over u_buffer.u_half1_sram.u_macro, 1125 free M6 tracks (46%)
  CLOCK ROW clock_row_u_extra_sram: 30 sites at 336.096 88.290 for u_buffer.g_port\[2\].u_macro_gate.u_icg, 1.3 um from its clk pin

The clock pin of ``u_extra_sram`` lies about 42 um from the band (review row
W3). A row of 30 sites above the channel, clear of the macro grid's 1 um
halo, holds a tap, the macro's clock gate and its clock buffer next to the
pin. The buffer's sites stay under the keep-out until the tree step places
the buffer; in a first version they were open and placement put three
inverters there, which the floorplan check caught.

The first trial (t0, no bus rows) stopped at global route on one gcell one
track over capacity at (119.7, 66.1) um, horizontal, on the sampler's key
buffer. Its nets were the sampler's own and the write beat's bits crossing
to ``u_half0_sram`` (``wd_in[153]``, ``wd_in[161]``) and to the far write
registers. That is the W2 risk as the review put it.

Two findings changed the RTL patch and the placement before the trials were
compared:

* Synthesis merged the east word select (``u_half1_sram`` or
  ``u_extra_sram``) and the final select into one AO222 a bit, placed next to
  the east macros, so all 256 read bits of ``u_half0_sram`` crossed the band
  and half of them came back. The east select is now a net of its own
  (``(* keep *) east_row``), and 768 of its bits stand in the netlist.
* Read and write bus rows (``BUS_SPAN`` 90 to 250 um, ``BUS_ROWS`` 24 rows at
  the south and north edges) are blocked while the logic is placed, then
  fenced for the buses' buffers and inverters, which repair has inserted by
  then: the write bits from each ``wd_in`` back through the write data
  register, the read bits from ``rd_out`` through the east select.

Trials at global route
----------------------

``LANE_PLACEMENT`` selects the lanes' place. ``first`` is the plan's
floorplan: lanes 0 and 1 with the capture registers of read bits 127 to 0 at
the west end of the band, lanes 2 and 3 with those of 255 to 128 at the east
end, each in a region sized for its registers and the logic that feeds only
them at 60% (1,582 registers and about 5,220 cells, 1,123 um2 a side).
``centre`` is the alternative: all four lanes and their capture registers in
the middle (3,164 registers and 10,567 cells, x 142.4 to 192.1 um). ``free``
leaves the lanes to placement, which put all four east of the middle next to
the capture registers (medians x 221 to 249 um) and the sorter and sampler
west of it. All three have the bus rows and the kept east select.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - t0
     - b24
     - first
     - centre
     - free
     - f2 (main)
   * - Overflowing gcells
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Die above 100% of what routing fills
     - 1.4%
     - 0.2%
     - 0.6%
     - 3.8%
     - 0.0%
     - 0.0%
   * - WNS / TNS at SS before repair (ps)
     - -3.1 / -14.5
     - -18.1 / -18.1
     - +10.3 / 0
     - -17.8 / -49.5
     - +6.3 / 0
     - +29.3 / 0
   * - WNS at SS after repair (ps)
     - +17.3
     - +24.6
     - +19.8
     - +26.0
     - +19.7
     - +29.3
   * - Hold cells
     - \-
     - 4,039
     - 3,711
     - 3,973
     - 2,695
     - 3,494
   * - Wire, all nets (um)
     - 790,319
     - 779,453
     - 870,149
     - 907,607
     - 770,431
     - 774,955
   * - Wire of the macro data nets (um)
     - \-
     - 137,303
     - 180,138
     - 190,508
     - 132,203
     - \-
   * - Nets across x 150 to 220 um
     - \-
     - 349
     - 487
     - 222
     - 319
     - 356
   * - M4 use across it, mean / max
     - \-
     - 59% / 75%
     - 71% / 81%
     - 82% / 101%
     - 60% / 74%
     - 61% / 72%
   * - M6 use across it, mean / max
     - \-
     - 41% / 54%
     - 51% / 60%
     - 62% / 76%
     - 40% / 52%
     - 39% / 48%

t0 and b24 are before the kept east select; b24 adds the bus rows to t0, and
d56 (t0 at a placement density of 0.56, not in the table) also routed with no
overflow. The track use comes from ``scripts/track_use.py`` on the router's
guides: at each gcell across the column, the guides on a horizontal layer
that pass it, against the tracks of the core's 88.56 um height.

Of the plan's two floorplans, ``first`` has the fewer overflows by share of
the die and the better slack before repair, and it is the one the review
asked to keep. ``free`` was better still on every figure but the slack after
repair, which all three repair to within 7 ps of each other, so ``first``
and ``free`` went on to the final layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final layout
     - first
     - free
   * - Setup at SS / hold at FF (flow, ps)
     - +19.2 / +8.1
     - +20.4 / +8.4
   * - Power on the workload (sign-off's power check, mW)
     - 50.93
     - 49.77
   * - ``u_half0_sram`` / ``u_half1_sram`` / ``u_extra_sram`` (mW)
     - 3.86 / 3.82 / 0.17
     - 4.45 / 3.03 / 0.16

The plan's floorplan carries the read bits of each half across to the far
lane pair, and ``free`` carries only ``u_half0_sram``'s across once, to the
capture registers beside all four lanes. The release keeps ``free``
(``LANE_PLACEMENT = free`` in ``flow/wide.mk``), 1.2 mW under the plan's
floorplan. In ``free`` the read bits have no buffer in the span, so the read
rows stay empty; the write rows hold 325 of the 1,371 write repeaters in the
main run.

Risks at the main run
---------------------

The main run (``RUN=g1100_wide``, settings of f2) was routed to the final
layout with every net: the router's check ended with 0 violations and no
antenna, and the sign-off's routing, LVS and DRC checks passed (R27).

* Pin access on the 523-pin edges: every one of the 1,536 data pins and the
  address and control pins of the three macros routed, with no violation.
* The outer macro's nets over the inner one: 525 nets cross the column of
  ``u_half1_sram`` (x 301 to 333 um), on M6, 37.9% of its tracks; the channel
  (x 333.4 to 337.7 um) carries 522 of them, M6 at most 51.7%, M4 at most
  30.5% of its tracks.
* The M4 supply stripes: the macro grid's M5 straps reach each macro's M4
  stripes, the grid check passes, and the drop within 20 um of each macro
  is at most 1.97% on VDD and 1.04% on VSS, at ``u_half1_sram``
  (``make ir-near-macros``, R27).
* The middle of the band (x 150 to 220 um): M4 61% mean and 72% at most, M6
  39% and 48%, 356 nets crossing the whole column. The band's pin edges
  (x 38.7 to 48.7 um and 286 to 296 um) read M4 at most 58% and 67%.

Clock branches
--------------

Release 2.2 left the gated and ungated register branches built apart.
The tree step of 3.0 (``flow/wide_cts.tcl``) reads each branch's mean clock
arrival at FF on a sample of 24 registers after the tree, and moves a late
branch's gate one level up or puts a ``BUFx2`` ahead of an early one, keeping
the change only if the branch comes closer. Two references were tried:

* The ungated registers (343 of them), moving late gates up only (run bal):
  four gates moved, among them the sorter's and the sampler's, and hold cells
  rose from 2,695 to 3,749 on the same placement. The worst branch at global
  route came to 13.5 ps from the ungated registers, from 15.1.
* The mean of all registers, weighted by count, both ways (run bal2, kept):
  at the tree step every branch lay within 5 ps of it or came out further off
  after the change, so nothing moved. On the final layout of the main run
  the worst branch mean lies 6.5 ps from that of all registers at FF and
  the ungated registers 1.5 ps early (``make branch-latency``); 2.2's final
  layout reads 11.7 ps and 1.7 ps.

What was not run
----------------

The congestion map is given as track use on columns, not as a picture. The
``first`` and ``centre`` floorplans were not signed off. The lane regions
are fences that the later repair does not keep new buffers in.
