R01: first synthesis at SORT_DEPTH 64
=====================================

The whole RTL was synthesized at 1.0 GHz with the SS LVT and SLVT libraries
(``make synth``, commit 89052d5, SORT_DEPTH 64) before any layout existed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells (macros aside)
     - 46,010, of which 13,950 flops and 189 clock gates
   * - Standard-cell area
     - 7,373 um2
   * - SLVT share
     - 5.2% of cells
   * - Worst slack, ideal clocks, no repair
     - -86.0 ps

All ten worst paths start at ``u_sorter.cand_index_q`` and end at sorter entry
registers. This is the key broadcast: the candidate register fans out to the
compare of every entry, and the select of each entry waits for its own compare
and its neighbour's. The synthesis estimate with buffering and layout said the
clock was met with 2 ps to spare, so we kept the RTL and judged at placement
instead (R02), where the same paths met with repair.

The cell count is below the 53,000 of the plan, and so is the area that a 4:1
outline needs with upright macros. R02 sets the sorter depth from these
figures.
