R04: first full pass to GDS
===========================

The design at SORT_DEPTH 96 was taken from placement through the clock tree,
global and detailed routing, the ECO stage and the GDS merge (``make finish``).
Three builds decided something.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - p2a
     - current, first grid
     - current, commit 9005232
   * - Change
     - first build to GDS
     - ports buffered, six-row M5 to M8 stacks
     - signal routing from M2
   * - Setup WNS at SS, func
     - +66.9 ps
     - +52.4 ps
     - +43.0 ps
   * - Hold WNS at FF, func
     - +2.0 ps
     - +3.5 ps
     - +2.1 ps
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Router DRC markers
     - 0
     - 0
     - 0
   * - Cells after the ECO
     - 72,749
     - 72,923
     - 71,511
   * - Utilization after the ECO
     - 61.2%
     - 61.3%
     - 60.9%

Figures are the flow's own timing reports on extracted parasitics
(``final/func_*.txt``).

The tree adds about 10,500 hold cells at FF, mostly on scan-in paths and port
inputs, and the routed clock then leaves about -53 ps of hold, which the ECO
mends with about 240 delay cells on named pins. The flow's repair after
routing does not read extracted wires, which is why the ECO stage picks the
hold pins from extracted timing itself.

The sign-off's partial runs on the first grid passed slack, electrical,
clocks, placement, macros, grid, routing and LVS, and failed DRC on three
rules:

::

    rule/M6.W.2      119 of 'Max. vertical width of M6 : 640nm'
    rule/V7.M7.EN.1   15 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    rule/V0.M1.AUX.3   2 of 'V0 must exactly be the same width as M1 ...'

The first two came from the grid's M5 to M8 via stacks, which left M6 pads
1.54 um tall under each M8 strap. The connection is now limited to six rows of
cuts (0.44 um pads), and both rules were gone in the next partial DRC. The
third sat at cell pins where the router had made a short M1 jog. Signal
routing now starts at M2, with M1 for pin access only.

Not checked in these builds: the equivalence of the routed netlist, and the
sign-off checks sdc, constrained and exceptions (run in the whole sign-off,
R05).
