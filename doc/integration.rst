Sablefish-SMP integration notes
===============================

``sablefish`` is the output-head sampler of one decode cluster. The chip
places it eight times, once per cluster, as a flat ASAP7 hard block with a
1.0 GHz core clock ``clk``, an asynchronous APB clock ``pclk``, 65,252
standard cells in release 1.1 (65,154 in 1.0, flow summary) and six
``fakeram_256x128`` macros. Release 2.0 is its 1.1 GHz speed grade in the
same outline and pins, with 66,974 cells. Release 2.1 is release 2.0 changed
in metal only, release 2.2 is the 2.1 function laid out anew with gated
macro clocks, 65,469 cells, and release 3.0 is the 2.2 function with three
``fakeram7_256x256`` in place of the six macros, 64,916 cells.

Apart from the sections Release 3.0, Release 2.2, Release 2.1, Release 2.0 and Release 1.1, these notes describe the release 1.0
layout, the final database with checksum 80272405924f in the views' README of
that release (``make handoff HANDOFF_RUN=current``). Its scan
chains are stitched again after the clock tree, its SRAM clock buffers are
moved up the tree where needed until each macro leads the registers that
launch into it by 10 ps at FF, its hold repairs keep a margin for flat timing,
and its core sends no status for 63 cycles after a core reset (the
specification, Clock tree and hold, and Clocks and resets). Each figure names
the report or session that gave it. Our timing sessions read that database
with its SPEF and then the project's constraints. Sign-off figures come from
the whole sign-off run R09 on this layout.
Figures of earlier layouts name their run.

Release 3.0
-----------

Release 3.0 (``sablefish_g1100_wide``) has the function of release 2.2, with
the same token cycles, and holds the factor buffer and the extra rows in three
``fakeram7_256x256`` instead of six ``fakeram_256x128`` (plan, Memory
derivative). Its core takes ``presetn`` through a synchronizer of its own and
captures no configuration that the register file sends while ``presetn`` is
low (review row W4). It is released as commit 2a85815 (tag ``v3.0``), whose
release run R35 rebuilt the same layout. Its figures come from the whole
sign-off R34 of that layout and from the
views that ``make handoff`` builds from it. The earlier 3.0 commits 69dcda1
(release run R32) and f6be57d (R30) keep the reset fault of W4, and 6168aa0
(R33) has the same function with chains 12.6% under 2.2's wire (review row
W5).

For software, ports, registers, ``ID`` (0x5346_0360), timing budgets and
behaviour are those of 2.2, and so is every token of the testbench's cases
(33,189 cycles a token), with two exceptions. Both resets asserted together
need only their own minimum lengths, where 2.2 also holds ``rst_n`` low until
``presetn`` has been low for 8 ``pclk`` cycles, and PENDING lasts six ``clk``
cycles longer on each transfer.

For the chip:

* Three macros a block, 24 on the chip instead of 48, each 33.25 x 84 um:
  ``u_buffer.u_half0_sram.u_macro`` at the west end (x 26.64 to 59.89 um),
  ``u_half1_sram`` and ``u_extra_sram`` at the east end. The GDS holds them as empty cells, which
  the top fills with the macro's layout, as before. Test and repair of the
  macros follow the wide macro's own rules; one word of 256 bits holds what a
  pair of 256 x 128 words held.
* Outline, the box of the rows, ports, pins, pin order and the supply pins on
  M8 and M9 are those of release 1.0 (frozen check), so the block drops into
  the same slot.
* Power on the workload is 49.15 mW a block against 54.80 mW in 2.2, so the
  eight instances draw about 393.2 mW against 438.4 mW. By their Liberty the
  macros of one block draw 4.35 mW (``u_half0_sram``), 3.03 mW
  (``u_half1_sram``) and 0.16 mW (``u_extra_sram``), against 3.06 to 3.12 mW
  for each factor macro and 0.16 mW for each extra macro in 2.2. The limits
  allow 6.6 mW of access a wide macro in the drop analysis. All macro figures
  are estimates on a typical-only view.
* Timing inside the block: +31.1 ps setup at SS and +7.5 ps hold at FF, so
  the 6 ps for flat timing are kept. The port-register skew is 6.9 ps at SS.
* IR drop reads 2.15% on VDD and 1.40% on VSS, against the 3% shared with
  the chip's grid; within 20 um of a macro it reaches 2.15% beside
  ``u_half1_sram`` (``make ir-near-macros``).
* The 48 spare groups of the grade are placed again with the same contents
  and rules, at new places: a metal-only change takes them from the 3.0 DEF.
* Scan: 16 chains, 15 on ``clk`` (1,096 or 1,097 flops) and one on ``pclk``
  (225); the chain list of the 3.0 build (``build/flow/g1100_wide/cts/``)
  is the one that patterns must use.
* The timing views of 3.0 and 2.2 are built by the mended generator (below),
  and the top-level check passes on both. Release 3.0 also hands off its
  shift-mode models.

Release 2.2
-----------

Release 2.2 (``sablefish_g1100_lp``) has the function of release 2.1 and is
laid out anew in the same slot, with a clock gate in front of each macro and
fewer hold cells (plan, Power recovery). Release 2.2 is commit c7b58ae,
whose release run R25 rebuilt the same layout. Its figures come from the
whole sign-off R24 of that layout (commit 514d8bd) and from the hand-off
views that ``make handoff`` built from it.

For software nothing changes: ports, registers, ``ID`` (0x5346_0360), timing
budgets and behaviour are those of 2.1.

For the chip:

* Outline, ports, pins and pin order are those of release 1.0, as in 2.0 and
  2.1 (frozen check of R24). Everything inside the core is new, so the 2.2
  views replace the 2.1 ones as a whole, and a metal-only change of 2.1 does
  not apply to 2.2.
* Power on the workload is 54.80 mW a block against 59.95 mW in 2.1, so the
  eight instances draw about 438.4 mW against 479.6 mW. Per block, the two
  extra-row macros fall to 0.16 mW each by their Liberty (plus the 3.3 mW
  access allowance of the limits, which the sign-off adds to every macro),
  and the four factor macros stay at 3.06 to 3.12 mW. All macro figures are
  estimates on a typical-only view.
* Timing inside the block: +27.4 ps setup at SS, +6.3 ps hold at FF, so the
  block keeps the 6 ps for flat timing, with 0.3 ps to spare on its worst
  path, a shift step between two neighbours on a chain.
* IR drop reads 2.22% on the worst rail, against the 3% shared with the
  chip's grid, and the block's supply pins are those of 2.1.
* The 48 spare groups of the grade are placed again with the same contents
  and rules, so 2.2 can take metal-only changes too, but at new places: a
  change must take the groups from the 2.2 DEF.
* Scan: the same 16 chains and lengths (1,098 or 1,099 on ``clk``, 225 on
  ``pclk``), but the order of the flops within the ``clk`` chains is new; the
  chain list of the 2.2 build (``build/flow/g1100_lp/cts/scan_chains.tsv`` and
  ``scan_order.txt``) is the one that patterns must use.
* ``make handoff HANDOFF_RUN=g1100_lp`` builds the 2.2 views (the default
  is 3.0). They were first read into the top session with two faults of the
  timing models: clock-to-output arcs without the derate and reset setup
  arcs that held the clock latency. The generator is mended (Hand-off views),
  the 2.2 views were built again from the unchanged 2.2 database, and every
  port now reads 0.6 to 4.3 ps less slack in the top than in the block at SS
  and FF, none more.

Release 2.1
-----------

Release 2.1 (``sablefish_g1100_eco2``) is the release 2.0 layout with three
changes to the function, made on metal and via layers only with five of the
grade's spare gates (plan, Metal-only ECO 2). Release 2.1 is commit
680022a, whose release run R20 rebuilt the same layout. Its figures come from
the whole sign-off R19 of that layout and from the hand-off views that ``make
handoff`` built from it.

For software:

* A ``TOPK`` of 0 now means no top-k limit and is applied as K (96); it was
  applied as 1. ``TOPK`` still reads back as written, and values above K are
  still applied as K. Greedy decoding is ``TEMP`` = 0 (or ``TOPK`` = 1 for
  the result, which still runs a one-entry weight pass, 42 to 88 cycles from
  the last logit beat against 17 to 63 at ``TEMP`` = 0). A ``TOPK`` = 0 token
  at a nonzero ``TEMP`` now samples over K entries, 2K + 40 to 2K + 86 cycles,
  which overlap the next token unless tokens are short (specification,
  Metal-only ECO 2).
* ``tok_data[31]`` carries the token's SATURATED flag, held with the token
  while ``tok_ready`` is 0, so the flag needs no APB read.
  ``tok_data[30:18]`` stay 0 and ``STATUS.SATURATED`` is unchanged.
* ``ID`` reads 0x5346_0360 (revision 0x03), by which software tells 2.1 from
  2.0.

For the chip:

* Outline, ports, pins and pin order, every cell with its master and place,
  the filler, the base layers and the clock tree are those of release 2.0.
  The frozen check of R19 found 0 cells added, removed, resized or moved and
  0 changes in each kept item, with 21 nets routed again.
* The masks that the revision remakes are V1, M2, V2, M3, V3, M4, V4 and M5,
  from a mask-by-mask XOR of the 2.0 and 2.1 GDS (``scripts/gds_layers.py``).
  M1, M6 to M9, V5 to V8 and every base layer are unchanged; the frozen check
  holds M6 to M9 and V5 to V8 as well.
* The Liberty models of 2.1 give ``tok_data[31]`` a clock-to-output arc from
  ``clk`` (471.2 ps rising at SS and 276.3 ps at FF for the first table
  entry, against 456.2 and 268.4 ps for ``tok_data[17]``). The other
  upper bits keep no arc. The 2.0 models lack this arc: the functional model
  at SS has 1,102 timing groups in 2.0 and 1,104 in 2.1, the two new ones on
  ``tok_data[31]``, so a chip that reads the flag must take the 2.1 views.
  Both sets were built from the same checkout (``make handoff
  HANDOFF_RUN=g1100``, then ``make handoff``). The LEF abstract is that of
  2.0.
* The flag leaves through QN of ``tok_saturated_q``, a spare inverter of
  group 41 and the port's own ``BUFx2`` at the pin, which now switches. The
  tie cell that drove it stays and drives ``tok_data[30:18]``.
* Timing, power and drop are those of 2.0 within the sign-off's rounding:
  +34.9 ps setup at SS, +7.7 ps hold at FF, 59.9 mW, with the token port
  path at +246.9 ps setup and +52.2 ps hold after routing.
* 331 of the 336 spare gates and all 48 spare flops remain for a later
  change: every group keeps its NAND2, buffer, AOI21 and AOI22, and only
  groups 38 to 41 gave up a cell (an AO22 each from 38, 39 and 40, the NOR2
  of 40 and the inverter of 41).

Release 2.0
-----------

Release 2.0 is the speed grade ``sablefish_g1100``: the release 1.1 function
at 1.1 GHz (``clk`` 0.909 ns), synthesized and laid out anew for the same
slot. Release 2.0 is commit 0105ef9, whose release run R18 rebuilt the same
layout. Its figures come from the whole sign-off R17 and from the hand-off
views built by ``make handoff`` on that layout (commit c147cf2). For the chip:

* The outline (372.06 x 90.72 um), the 567 signal pins with their layers and
  boxes, the pin order and the ports are those of release 1.0. The grade's
  floorplan places every signal pin from a table written from the 1.0 final
  DEF, and the frozen check of R17 found 0 changes in ports, pins, pin order
  and outline. The supply pins on M8 and M9 come from the same grid. The LEF
  abstract has the same 569 pins, so the chip's routing to the block stays.
* Everything inside the core is new: cells, macro clocks, scan chains and
  the block's hold margins. The Liberty models of 1.x do not serve. The
  grade's models are written at 0.909 ns, one session a corner as before;
  their ``clk`` minimum period is 883.3 ps at SS.
* Port budgets keep their share of the period: head engine 364 ps each way,
  write port 455 ps, token port 409.05 ps, APB 5,000 ps. Read with the
  hand-off SDC, whose budgets are plain numbers, the worst output slack is
  +67.4 ps at SS (setup) and +14.8 ps at FF (hold), against +87.0 and
  +26.8 ps with the project's SDC, which counts from a register inside the
  tree (review row C9). Every input path agrees within 0.5 ps.
* Hold inside the block is +7.7 ps at FF at sign-off, so the block keeps at
  least 6 ps for flat timing, as in 1.x.
* Power on the workload is 59.9 mW (1.x: 53.9 mW), with the SRAMs at their
  stated 3.3 mW each, and the static IR drop 2.20% on VDD and 1.27% on VSS,
  both estimates. A chip budget for eight instances scales these.
* The block holds 48 groups of spare cells (plan, Spare cells): in each, a
  tie-low cell, ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AOI21x1``,
  ``AOI22x1``, ``AO22x1`` and a ``SDFHx1`` scan flop, on a grid of 12 columns
  and 4 rows over the band. Every gate input and the flop's D, SI and SE are
  tied low, and each spare flop is clocked from an ungated ``clk`` leaf and
  kept off the scan chains. A metal-only change takes a group's cells into
  use by taking their inputs off the group's tie net (``spare_gg_low``) and
  wiring them and the outputs to the logic that it mends, on the metal layers
  only; the base layers and every cell's place stay. A spare flop used so
  must be timed on its own leaf, which for some spare flops carries no
  functional flop, and joined to a chain by the same change if it is to be
  scanned.

Release 1.1
-----------

Release 1.1 is release 1.0 with ``STATUS[2]`` SATURATED and ``ID[15:8]`` =
0x02 (interface note, Status), made by a functional ECO on the routed 1.0
database. For the chip:

* Pins, pin order, outline and every 1.0 cell's place are unchanged, and the
  frozen check of the whole sign-off R12 found 0 changes in each. The LEF
  abstract of 1.1 differs from that of 1.0 only in its header line.
* The Liberty timing models keep the pins and the 1,030 arcs of 1.0 at each
  corner. Some values moved, because the ECO adds paths from ``paddr``,
  ``psel``, ``penable`` and ``tok_ready`` and a flop on the clock leaf of the
  token registers. The largest changes, from the hand-off views of the two
  layouts:

  .. list-table::
     :header-rows: 1
     :widths: 34 22 22 22

     * - Arc
       - 1.0 (ps)
       - 1.1 (ps)
       - Corner
     * - ``paddr`` hold, worst bit (``paddr[9]``)
       - 18.7
       - 56.6
       - SS
     * - ``paddr`` hold, worst bit
       - 25.5
       - 45.6
       - FF
     * - ``tok_ready`` hold
       - 256.0
       - 269.9
       - SS
     * - ``tok_data`` clock to output, worst bit
       - 789.6
       - 798.1
       - SS
     * - ``tok_valid`` clock to output
       - 779.0
       - 785.5
       - SS
     * - ``clk`` minimum period
       - 955.6
       - 979.1
       - SS

  The port budgets of the specification are met in both (sign-off sdc,
  constrained and slack checks of R12), but a top that timed 1.0 with its
  model must read the 1.1 model again.
* Sign-off figures of 1.1 (R12): setup +34.5 ps at SS, hold +7.5 ps at FF,
  53.9 mW in the workload and 1.77% / 1.16% static drop (estimates), 65,252
  cells of which 5,411 hold delay cells, clock slew 39.6 ps at the new
  ``tok_saturated_q``, port-register skew 21.1 ps at SS.
* Scan: 16,699 flops, the ``clk`` chains 1,098 or 1,099 long (chains 0, 1,
  4 and 12 grew by one) and the ``pclk`` chain 225. The chain file of the ECO
  (``build/flow/eco1/eco/scan_chains.tsv``) gives each chain's length and
  polarity. ``scan_en`` settles in 1,951 ps at SS.
* The layout has no spare cells, so no metal-only change is possible on it.
  ECO 1 added none, and a later change needs the base layers again.

The sections below describe the 1.0 layout. Where 1.1 differs, the figures
above apply.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 372.06 x 90.72 um, origin at the lower left corner, aspect 4.10
   * - Core
     - 1.08 um inside the die on every side, 369.90 x 88.56 um
   * - Macros
     - Three at each end of the core, each end closed to cells over 63.12 um
   * - Signal and clock routing
     - M2 to M7
   * - Supply
     - Straps on M8 and M9, which are the block's supply pins

Signal pins sit on three edges. The east edge has none. The positions are pin
centres in the final DEF of this layout.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``logit_data[31:0]``
     - south
     - M5
     - x = 111.76 to 129.13 um
   * - ``logit_valid``, ``logit_ready``, ``hvec_*``
     - south
     - M5
     - x = 145.45 to 152.17 um and 217.26 to 226.57 um
   * - ``logit_data[63:32]``
     - south
     - M5
     - x = 247.69 to 263.92 um
   * - ``wr_data[127:0]``
     - north
     - M5
     - x = 64.91 to 77.10 um
   * - ``wr_valid``, ``wr_ready``, ``wr_scale``, ``wr_extra``, ``wr_addr``,
       ``tok_valid``, ``tok_ready``, ``tok_data[31:18]``, APB group except
       ``paddr[1:0]``, ``presetn``
     - north
     - M5
     - x = 161.68 to 172.62 um
   * - ``tok_data[17:0]``, ``paddr[1:0]``
     - north
     - M5
     - x = 207.66 to 210.35 um
   * - ``wr_data[255:128]``
     - north
     - M5
     - x = 293.39 to 305.77 um
   * - ``rst_n``, ``scan_en``, ``clk``, ``pclk``
     - west
     - M6
     - y = 39.70, 58.51, 63.50 and 84.50 um
   * - ``scan_in[15:0]``
     - west
     - M6
     - y = 1.04 to 2.32 um and 88.46 to 89.62 um
   * - ``scan_out[15:0]``
     - west
     - M6
     - y = 39.57 to 45.71 um

Pins on M5 are 0.024 um wide at a pitch of 0.096 um, every second M5 track,
so each half of ``wr_data`` takes only about 12.2 um of the north edge. The
floorplan places the pins within set regions of each edge on every build, so
a position can move between builds. The LEF abstract of the hand-off is the
reference for the top.

Keep-out
~~~~~~~~

The abstract obstructs M1 to M7 over the whole outline, so the top places no
cell and routes no signal on those layers over the block. On M8 and M9 the
abstract holds only the supply straps, and a top-level wire on those layers
must keep the layer's spacing to them. No row of the block comes within
1.08 um of its edge, so the top's cells can stand up to the outline.

We ask the top to leave a placement halo of 4.32 um (16 rows) along the north,
south and west edges. That is the halo we keep on the pin side of our own
SRAMs, and it gives the router room to turn the 128-pin groups of
``wr_data`` off M5. The east edge needs no halo.

Supplies
~~~~~~~~

The supply pins are the grid's top straps. Each strap is 1.6 um wide. The
positions are those of the final DEF of this layout.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 34 30

   * - Layer
     - Net
     - Straps
     - Position of the lower or left edge
     - Extent
   * - M9
     - VDD
     - 17, vertical
     - x = 7.48 um + 21.6 um n, n = 0 to 16
     - y = 1.07 to 89.65 um
   * - M9
     - VSS
     - 17, vertical
     - x = 4.28 um + 21.6 um n, n = 0 to 16
     - y = 1.07 to 90.33 um
   * - M8
     - VDD
     - 4, horizontal
     - y = 4.93 um + 21.6 um n, n = 0 to 3
     - x = 1.08 to 370.98 um
   * - M8
     - VSS
     - 5, horizontal
     - y = 2.33 um + 21.6 um n, n = 0 to 4
     - x = 1.08 to 370.98 um

The M8 straps reach the M5 and M6 straps of the core grid and of the macro
grid through stacked vias, and M9 crosses them with V8 cuts. The top's grid
lands on the M9 straps. It can drop V9 cuts onto them from the layer above
anywhere along their length, or run M9 straps of its own at the same x
positions into them across the north and south edges. The block's IR-drop
analysis feeds each net at these M9 pins (see IR drop and power).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - Pin
     - Edge
     - Period
     - Domain
   * - ``clk``
     - west
     - 1.0 ns (func), 10 ns (shift)
     - Everything except the register file
   * - ``pclk``
     - west
     - 10 ns
     - Register file and the ``pclk`` side of the two crossings

The two clocks are asynchronous. Configuration and status cross between them
inside the block by request and acknowledge handshakes through two-flop
synchronizers, and the block bounds those paths itself. The top must not time
``clk`` against ``pclk`` at the block's pins.

Each clock has its own tree, built inside the block. The insertion delay is
the late arrival of the rising edge at the clock pins, derates included,
counted from the edge at the block's pin. The figures below are those of the
clock report (``make clock-report``) on this layout.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 16 16 16

   * - Clock
     - Sinks
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``clk``
     - 16,476 registers
     - SS
     - 357.6
     - 368.8
     - 389.9
   * - ``clk``
     - 16,476 registers
     - FF
     - 213.3
     - 222.4
     - 236.8
   * - ``clk``
     - 6 macros
     - SS
     - 250.4
     - 268.0
     - 306.5
   * - ``clk``
     - 6 macros
     - FF
     - 160.6
     - 170.8
     - 189.8
   * - ``pclk``
     - 232 registers
     - SS
     - 135.2
     - 136.1
     - 136.8
   * - ``pclk``
     - 232 registers
     - FF
     - 80.1
     - 80.9
     - 81.5

The registers on the ports of the ``clk`` interfaces are clocked between
331.8 and 351.7 ps at SS and between 201.9 and 218.2 ps at FF, taken midway
between early and late arrival, so their skew is 19.9 ps at SS and 16.3 ps at
FF (hold-cell report). The sign-off reads a port-register skew of 15.3 ps
at SS and a worst clock-pin slew of 30.0 ps (R09), against its limits of 5% of the
period or 30 ps for the skew and 60 ps for the slew.

SRAM clocks
~~~~~~~~~~~

Each macro is clocked by a buffer of its own (``sram_clock_0`` to
``sram_clock_5``), which is first fed from the net two levels above the
nearest ungated leaf. Where the macro then does not lead the earliest register
that launches into it by 10 ps at FF, the buffer is fed from one level higher,
at most twice, so that the macro's 50 ps hold time costs few delay cells. On
this layout four of the six buffers went up to the end of the clock trunk
(``clk_trunk_2_net``). The leads below are taken midway between early and late
arrival at FF. The clock-tree stage measured them on estimated wires
(``sram_clocks.txt`` and ``sram_arrivals.txt`` of that stage), and our timing
session measured them again on the final database. The west group is listed
first.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 15 15

   * - Macro
     - Buffer fed from
     - Moves
     - Lead at the tree stage (ps)
     - Lead in the final database (ps)
   * - ``u_buffer.u_factor_sram0.u_macro``
     - ``clknet_1_0_0_clk_trunk_2_net``
     - 0
     - 28.2
     - 41.5
   * - ``u_buffer.u_factor_sram2.u_macro``
     - ``clk_trunk_2_net``
     - 1
     - 27.1
     - 52.2
   * - ``u_buffer.u_extra_sram0.u_macro``
     - ``clk_trunk_2_net``
     - 1
     - 16.9
     - 51.2
   * - ``u_buffer.u_factor_sram1.u_macro``
     - ``clknet_3_9__f_clk_trunk_2_net``
     - 0
     - 14.4
     - 25.6
   * - ``u_buffer.u_factor_sram3.u_macro``
     - ``clk_trunk_2_net``
     - 2
     - 27.4
     - 49.0
   * - ``u_buffer.u_extra_sram1.u_macro``
     - ``clk_trunk_2_net``
     - 2
     - 10.8
     - 43.4

Every macro leads its registers by more than 10 ps in the final database,
and the SRAM pins keep 309 delay cells (see Hold margin).

Resets
~~~~~~

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flops of its own clock and then distributed through two register
stages. The clock of a domain must run while its reset is low. Inside the
block the wire from each reset pin to its synchronizer is bounded to 1.0 ns,
and the worse of the two (``rst_n``) has +555.9 ps of margin at SS (our
timing session). In release 3.0 ``presetn`` also feeds a two-flop
synchronizer on ``clk`` in the core, and the release's constraints bound the
wires from both pins to 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core's control state is reset. ``logit_ready``, ``hvec_ready``,
       ``wr_ready`` and ``tok_valid`` fall within 3 ``clk`` cycles. Tokens in
       flight, buffered beats, the staged configuration, the extra-row
       scales and the token count are lost. After release the core asks the
       register file for its configuration, and its ports open only once it
       has captured a copy, which needs ``pclk`` running and ``presetn`` high.
   * - ``presetn``
     - 8 ``pclk`` cycles. Up to release 2.2, ``presetn`` also stays high for
       at least 5 ``pclk`` cycles before it falls again
     - The register file returns to its reset values and ``pready`` falls
       within 3 ``pclk`` cycles. The core keeps scoring with the
       configuration it has. After release the register file sends its reset
       values to the core, which applies them at its next token start, so
       software must write its configuration again and apply it. In release
       3.0 a copy that was in flight when the pin fell may be captured or
       dropped.
   * - both
     - Both lengths. Up to release 2.2, ``rst_n`` also stays low until
       ``presetn`` has been low for 8 ``pclk`` cycles
     - Both of the above (below).

A reset held for 8 cycles covers the five cycles that the reset takes to
reach all control flops, with three cycles of margin.

When both pins are asserted together, the core's ports open only once
``presetn`` has risen and the register file has sent its reset values, which
token 0 then uses, and the same holds at power-up. The release 3.0 core
captures no copy that the register file sends while ``presetn`` is low. In
releases 1.0 to 2.2 this rests on the longer ``rst_n`` in the table, because
their register file answers with its old contents for up to four ``pclk``
edges after its pin falls and their core would capture that copy. When
``rst_n`` rises before ``presetn`` falls, the core of any release can still
capture a copy of the old contents, and the reset values follow from its next
token start (interface specification, Resets).

STATUS reflects a core reset no earlier than 63 ``clk`` cycles after the
reset ends, because the core sends no status in that time (the interface
specification, Status). Until then ``STATUS.CORE_READY`` and
``STATUS.TOKENS`` read as they stood before the reset, so software that polls
STATUS after a core reset must allow for that delay.

Port budgets
------------

The port budgets are input and output delays against the block's own clock
arrival. In the project's constraints every budget is given with
``at_mean_arrival``, which after the tree returns ``-clock clk
-reference_pin PIN`` (or the same for ``pclk``). PIN is the clock pin of the
register whose arrival lies nearest the mean of the domain's registers at
every corner, with macros and clock gates left out. A budget therefore counts
from the clock edge as it reaches the block's registers, and not from the
edge at the ``clk`` pin. An input's maximum delay counts from the reference's
late arrival and its minimum delay from the early arrival. For an output it
is the other way round.

The reference pins and their arrivals are those that ``make handoff`` found
on this layout, and our timing session found the same.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 18 18

   * - Clock
     - Reference pin
     - Corner
     - Early (ps)
     - Late (ps)
   * - ``clk``
     - ``u_sorter.entry_key_q[14][19]$_DFFE_PP_/CLK``
     - SS
     - 315.7
     - 368.9
   * - ``clk``
     - ``u_sorter.entry_key_q[14][19]$_DFFE_PP_/CLK``
     - FF
     - 191.9
     - 222.3
   * - ``pclk``
     - ``u_apb.cfg_seed[22]$_DFFE_PP_/CLK``
     - SS
     - 116.8
     - 136.1
   * - ``pclk``
     - ``u_apb.cfg_seed[22]$_DFFE_PP_/CLK``
     - FF
     - 70.0
     - 80.9

The mean arrival, midway between early and late, is 342.3 ps at SS and
207.1 ps at FF for ``clk``, and 126.5 ps and 75.4 ps for ``pclk``. The
sign-off judges the budgets against that mean.

The stand-alone SDC of the hand-off states each budget as a plain delay
against the edge at the block's clock pin, with the reference's arrival
folded in, so it has one file for each mode and corner. These are its
figures for this layout, in ps after that edge.

.. list-table::
   :header-rows: 1
   :widths: 28 12 8 13 13 13 13

   * - Ports
     - Budget (ps)
     - Corner
     - Input max
     - Input min
     - Output max
     - Output min
   * - Head
     - 400
     - SS
     - 768.9
     - 315.7
     - 84.3
     - -368.9
   * - Head
     - 400
     - FF
     - 622.3
     - 191.9
     - 208.1
     - -222.3
   * - Write, and chains 0 to 14 in func
     - 500
     - SS
     - 868.9
     - 315.7
     - 184.3
     - -368.9
   * - Write, and chains 0 to 14 in func
     - 500
     - FF
     - 722.3
     - 191.9
     - 308.1
     - -222.3
   * - Token
     - 450
     - SS
     - 818.9
     - 315.7
     - 134.3
     - -368.9
   * - Token
     - 450
     - FF
     - 672.3
     - 191.9
     - 258.1
     - -222.3
   * - APB, and chain 15
     - 5000
     - SS
     - 5136.1
     - 116.8
     - 4883.2
     - -136.1
   * - APB, and chain 15
     - 5000
     - FF
     - 5080.9
     - 70.0
     - 4930.0
     - -80.9
   * - Chains 0 to 14 in shift
     - 5000
     - SS
     - 5368.9
     - 315.7
     - 4684.3
     - -368.9
   * - Chains 0 to 14 in shift
     - 5000
     - FF
     - 5222.3
     - 191.9
     - 4808.1
     - -222.3

At SS, for example, a head input must be stable at the pin at most 768.9 ps
after the edge at the ``clk`` pin and must not change before 315.7 ps. A head
output is valid 915.7 ps after that edge, 84.3 ps before the next one, and
keeps its old value until 368.9 ps. The time from there to the top's capture
register belongs to the top. The minimum budgets are 0 ps, so the minimum
figures are the reference's arrivals alone.

Output budgets
~~~~~~~~~~~~~~

The project's SDC times an output against the reference register inside the
block's tree. The launching register and the reference share the block's
clock trunk, so an output path earns common-path credit for that trunk. The
top's capture clock does not share the block's trunk, and the credit does
not exist at the top. The hand-off SDC, with plain numbers, gives no such
credit and reads output slack lower, by up to 44.0 ps at SS and 25.4 ps at FF
on ``scan_out[12]``, and by 19.8 ps at SS and 11.9 ps at FF on the head, write
and token outputs (hand-off SDC check). Input slack and the other figures of
that check read the same under both SDCs. The top must budget outputs from
the hand-off SDC.

Margins
~~~~~~~

The margins are the block's worst slack from the inputs of a group and to its
outputs under the constraints of the mode (our timing session). Setup is at SS
and hold at FF, which bind in every group. For outputs the figure under the
hand-off SDC follows the project's (hand-off SDC check), and it is the one the
top inherits as slack that it can spend.

.. list-table::
   :header-rows: 1
   :widths: 16 20 9 11 10 10 12 12

   * - Interface
     - Ports
     - Clock
     - Budget in / out (ps)
     - In setup (ps)
     - In hold (ps)
     - Out setup, project / hand-off (ps)
     - Out hold, project / hand-off (ps)
   * - Head (south)
     - ``logit_*``, ``hvec_*``
     - ``clk``
     - 400 / 400
     - +240.7
     - +15.5
     - +229.1 / +209.2
     - +56.4 / +44.5
   * - Write (north)
     - ``wr_*``
     - ``clk``
     - 500 / 500
     - +30.5
     - +15.1
     - +248.3 / +228.5
     - +50.2 / +38.3
   * - Token (north)
     - ``tok_*``
     - ``clk``
     - 450 / 450
     - +161.2
     - +27.7
     - +266.0 / +246.2
     - +55.9 / +44.0
   * - APB (north)
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5000 / 5000
     - +4411.2
     - +8.4
     - +4777.9 / +4764.8
     - +47.1 / +39.6
   * - Scan, func (west)
     - ``scan_in``, ``scan_out``
     - ``clk``, ``pclk``
     - 50% of the period
     - +196.7
     - +10.6
     - +143.2 / +123.4
     - +67.3 / +55.3
   * - Scan, shift (west)
     - ``scan_in``, ``scan_out``
     - ``clk``, ``pclk``
     - 5000 / 5000
     - +4696.7
     - +10.6
     - +4643.2 / +4623.4
     - +67.3 / +55.3

The functional ports keep their budgets in the shift mode, where they are
timed but idle. Chain 15 and its ports belong to ``pclk``, and the scan rows
are set by chains 0 to 14. The APB inputs have the least hold margin of the
ports, +8.4 ps at FF on ``pwdata[0]``, and the scan inputs follow with
+10.6 ps on ``scan_in[13]``. Both cover the loss that flat timing has shown
(see Hold margin).

The write inputs have the least setup margin. Their worst path, from
``wr_extra`` to ``u_writer.pin[72]``, is also the block's worst setup path at
SS, with +30.5 ps (our timing session) as in the final timing report. Four
delay cells of the hold repairs lie on that path.

Hold margin
-----------

The chip is timed flat, and there hold inside a block has read 4 to 6 ps
worse than in the block alone. The block's worst hold slack at FF is +8.3 ps
in the final timing report of this layout, at the scan input of
``u_writer.g_scale[9].extra_q[2]``, which covers that loss with 2.3 ps to
spare. The hold repairs keep 7 ps after the tree, and the ECO lifts every
endpoint under 8 ps, because the sign-off has read hold about 1 ps below the
flow's final report (the specification, Clock tree and hold, and run record
R07). The sign-off reads hold at FF as +7.6 ps (R09), which
still covers that loss. On the layout of R06
the sign-off read +2.3 ps (R06), which did not cover the loss.

The hold-cell report puts each delay cell of the repairs in the class of the
worst hold path through it at FF, with ``scan_en`` free so that SI pins time
as in shift. This layout has 5,408 of them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 14 14 14

   * - Class
     - Mode
     - Cells
     - Endpoints
     - Hold SS (ps)
     - Hold FF (ps)
   * - Scan SI pins
     - shift
     - 838
     - 656
     - +33.9
     - +10.3
   * - SRAM pins
     - func
     - 309
     - 308
     - +104.7
     - +27.8
   * - Port inputs
     - func
     - 859
     - 440
     - +41.9
     - +15.5
   * - Crossings
     - func
     - 0
     - 0
     - \-
     - \-
   * - Reset synchronizers
     - func
     - 0
     - 0
     - \-
     - \-
   * - Functional
     - func
     - 3,402
     - 2,996
     - +34.1
     - +11.7

The hold slack of each class is the worst at its endpoints. The port inputs
keep about two delay cells each, because the minimum input delay counts from
the reference register, which shares no clock path with the port register
(run record R07).

Scan
----

The block holds 16 chains of ``SDFH`` scan flops, 16,694 flops in all (clock
report). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14
shift on ``clk`` and chain 15 on ``pclk``, so no lockup latches are needed.
Synchronizer flops are not on the chains. The ``clk`` chains are stitched
again after the clock tree, with the flops grouped by clock leaf, so the
chain list belongs to the build. Every stage drives the next from QN, and a
chain inverts when it holds an odd number of inverting stages.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Length
     - Polarity
   * - 0 to 14
     - ``clk``
     - 1,098
     - non-inverting
   * - 15
     - ``pclk``
     - 224
     - non-inverting

The list is the chain list of the clock-tree stage of this layout. The scan
shift simulation of the project checks shifted a marker through every chain of
the final netlist and found these lengths and polarities with no mismatch.

Shift protocol
~~~~~~~~~~~~~~

In the shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Each
``scan_in`` must be stable at most 5,000 ps after the edge reaches the block's
registers and must not change before that edge. Each ``scan_out`` is valid
5,000 ps before the next edge, counted in the same way. A full load takes
1,098 ``clk`` cycles for chains 0 to 14 and 224 ``pclk`` cycles for chain 15.
Capture runs with ``scan_en`` at 0, where the functional constraints time the
paths.

``scan_en`` also drives the test enable of the 189 clock gates, and neither
mode times its buffer tree, because both hold it constant. The clock report
times it on its own, with the case analysis lifted and the pin launched at
0 ps. It reports the latest arrival at SS of a rise or a fall at the SE pins
of all scan flops and clock gates, and fails unless that arrival is below the
shift period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - SE pins reached
     - 16,883 of 16,883
     - clock report
   * - Latest arrival at SS
     - 1,949.0 ps
     - clock report
   * - Shift period
     - 10,000 ps
     - shift-mode constraints
   * - Margin
     - 8,051.0 ps
     - clock report

After a change of ``scan_en`` at the pin, the tester must wait at least
1,949.0 ps before the next active clock edge at the pin. The figure counts
from the pin to the last SE pin with the slow libraries, late derates and
extracted wires. It leaves out the clock's insertion delay, which makes the
edge reach the flops later, and the SE setup time. At the worst pin
(``u_lane0.s1_row[11]``) these are 324.6 ps and 41.8 ps at SS (our timing
session), so there the figure is on the safe side. The settling time
is longer than the functional period, so ``scan_en`` cannot switch between
two edges at 1.0 GHz, and an at-speed pattern must keep it at 0 from launch
to capture. The top's timing cannot see this settling time, because the
block's timing model has no arc from ``scan_en`` while both modes hold it
constant.

``scan_en`` must not change too soon after an edge either. At the SE pin with
the least margin, a change that leaves the pin together with a ``clk`` edge
arrives after 93.8 ps at SS, while that edge, with the hold time and
uncertainty, needs the pin stable until 397.2 ps. At FF the figures are
51.1 ps and 249.0 ps (our timing session). A change at the falling edge of
the shift clock keeps 5 ns on both sides. This side is in no report of the
flow, and our session timed it for the ``clk`` flops only, because the
constraints cut hold checks between the two clocks.

IR drop and power
-----------------

The block's static drop is analysed at the workload's power, 53.8 mW (R09),
with each net fed at its M9 pins. The drop of the top's grid down to those
pins adds to the block's own, and the two together must stay within the
specification's limit of 3% per rail.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Rail
     - Block's drop (R09)
     - Limit
     - Left to the top
   * - VDD
     - 1.77%
     - 3%
     - 1.23%
   * - VSS
     - 1.16%
     - 3%
     - 1.84%

The block's figures rest on the SRAM estimate below.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff/``, checks them, and lists them with their sizes and
checksums in ``views.tsv`` and ``README.txt``. No view is committed, and
``make handoff`` rebuilds them all. The corners are SS (0.63 V, 100 C) and FF
(0.77 V, 0 C), and the modes func and shift.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - View
     - Mode
     - Corner
     - File
   * - GDS, merged stream
     - all
     - all
     - ``gds/sablefish.gds``
   * - LEF abstract
     - all
     - all
     - ``lef/sablefish.lef``
   * - Liberty timing model
     - func
     - SS
     - ``lib/sablefish_func_slow.lib``
   * - Liberty timing model
     - func
     - FF
     - ``lib/sablefish_func_fast.lib``
   * - Liberty timing model (3.0)
     - shift
     - SS
     - ``lib/sablefish_shift_slow.lib``
   * - Liberty timing model (3.0)
     - shift
     - FF
     - ``lib/sablefish_shift_fast.lib``
   * - Verilog netlist
     - all
     - all
     - ``netlist/sablefish.v``
   * - Verilog netlist with supply pins
     - all
     - all
     - ``netlist/sablefish_pg.v``
   * - SPEF
     - all
     - SS
     - ``spef/sablefish_slow.spef``
   * - SPEF
     - all
     - FF
     - ``spef/sablefish_fast.spef``
   * - Stand-alone SDC
     - func
     - SS
     - ``sdc/sablefish_func_slow.sdc``
   * - Stand-alone SDC
     - func
     - FF
     - ``sdc/sablefish_func_fast.sdc``
   * - Stand-alone SDC
     - shift
     - SS
     - ``sdc/sablefish_shift_slow.sdc``
   * - Stand-alone SDC
     - shift
     - FF
     - ``sdc/sablefish_shift_fast.sdc``

The hand-off also carries the flow's reports of the final database and the
project's stall and key-broadcast report.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Report
     - Mode and corner
     - File
   * - Timing summary
     - func, shift
     - ``reports/timing_func.txt``, ``reports/timing_shift.txt``
   * - Setup, hold, skew and limit reports
     - each mode at SS and FF
     - ``reports/MODE_CORNER_setup.txt`` and likewise for ``hold``, ``skew``
       and ``limits``, with ``slow`` and ``fast`` for the corner
   * - Stall and key-broadcast report
     - func, SS and FF
     - ``reports/stall_broadcast_SS.rpt``, ``reports/stall_broadcast_FF.rpt``

The SDC has one file for each mode and corner, because each budget carries
the reference's arrival at that corner. Each file was read into a session of
its own with the final database and its SPEF, and gave the slacks of the
project's SDC within 0.5 ps, except the lower output slack described under
Output budgets.

The Liberty models are written in the functional mode, one for each corner
in a session of its own, under the hand-off SDC. They include the SDC's
derates (5% on cells and wires, 10% on the SRAM's arcs), so the top must not
derate the block's arcs again. The writer leaves the derate out of the
clock-to-output arcs and holds the capture latency in the setup check of an
input that the SDC bounds with ``-ignore_clock_latency`` (the resets), so
``flow/handoff_liberty.tcl`` mends both: each output's tables are scaled by
its path's derated arrival over the plain one, the block's own clock-path
credit (the project SDC's slack less the hand-off SDC's, 7.5 to 39.9 ps) is
taken off the late tables and added to the early ones, the latency is
added back to the resets' setup checks, and a guard of 2 ps on every check
and early arc covers the top's port drivers, which see the model's pin
capacitance rather than the extracted port nets. ``make handoff-top`` reads
the views into a top session at SS and FF and fails on any port with more
than 1 ps more slack in the top than in the block, and on any difference
over 5 ps that ``tests/handoff/allowed_RUN.tsv`` does not list with its
cause. For 2.2 that list holds only the untimed ports. For 3.0 it also holds
``scan_out[0]``, up to 6.3 ps more pessimistic in the top at SS, because the
last flop of chain 0 shares 40.4 ps of the ``clk`` tree with the reference
pin and the model arc keeps about 34 ps of that credit.
``scan_en``, ``paddr[1:0]`` and ``tok_data[31:18]`` have no arc. ``scan_en``
is held constant in both modes, ``paddr[1:0]`` is not read and the upper
``tok_data`` bits are constant.

Up to release 2.2 the shift-mode models are written and compared but not
handed off. They differ from the functional ones by under 0.5 ps (at most
0.34 ps at SS and 0.17 ps at FF in the views check), and the functional model
already carries the setup and hold checks of ``scan_in`` and the arcs to
``scan_out`` that the chains need at the top. ``make handoff`` fails if that
difference grows beyond its tolerance. Release 3.0 hands off its shift models
too, because on the layout of R33 the slow shift model's setup checks at
``wr_extra`` lie 0.52 ps from the functional model's.

The LEF abstract has the die's size and 569 pins, the signal pins on M5 and
M6 at the die edge and VDD and VSS on M8 and M9. Both netlists leave out taps
and fillers. ASAP7 has one set of extraction rules, so the two SPEF files
hold the same parasitics and the corners differ by their Liberty. The SRAM
has no layout, and the GDS holds its six instances as empty cells, which the
top fills with the macro's layout.

Estimates
---------

The SRAM comes with an abstract and a typical-only Liberty, whose arcs take a
10% derate at every corner. The following figures rest on that view and are
estimates:

* the setup and hold slack of paths to and from the macros
* the power in the workload (see IR drop and power)
* the static IR drop, for which each macro draws its Liberty power plus an
  assumed 3 mW

What was run
------------

On this layout we ran the flow to the final database and the GDS. The final
timing report reads setup at SS +30.5 ps in the functional mode, with no
failing endpoint and no limit violation. The router's own check found no
DRC marker (flow summary). ``make handoff`` wrote and checked every view
above. The project checks (``make project-checks``) passed: the scan shift
simulation of all 16 chains, the Vt mix (4.5% SLVT) and utilization (59.6%),
the clock report, the hold-cell report, and the stall and key-broadcast
report, whose worst figures are +381.7 ps setup at SS and +18.5 ps hold at FF
on 137 stall endpoints, and +55.8 ps and +13.7 ps on 4,173 broadcast
endpoints. Our timing sessions gave the port margins, the SRAM clock leads
in the final database and the hold side of ``scan_en``.

The whole sign-off R09 on this layout read SIGNOFF PASS and gives the
remaining figures. It reads setup at SS +35.5 ps, and hold as given under
Hold margin. The DRC deck was drawn on 76 of the die's 380 windows, with no
judged marker, and LVS passed 7 of 7 items (R09). The windows that the sign-off does not
draw are not checked. Current density is not judged, because the kit does not
limit it.

Open points:

* The DRC windows that the sign-off does not draw.
* The SRAM figures above, until the macro has a characterized view.
* The hold side of ``scan_en``, which no mode and no report of the flow times.
* Hold at FF in the chip's flat timing, which the block's margin is meant to
  cover (see Hold margin).
