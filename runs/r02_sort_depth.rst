R02: sorter depth from placement
================================

We placed the design at three sorter depths with the floorplan scripts of
commit 5e90aec (``make place SORT_DEPTH=N RUN=sdN``). The core height is set by
the upright macros (84 um plus one row margin each side, 88.56 um), and the
width by 53% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 64
     - 80
     - 96
   * - Placed cells (taps aside)
     - 48,003
     - 53,298
     - 58,441
   * - Core, um
     - 336.64 x 88.56
     - 353.00 x 88.56
     - 369.90 x 88.56
   * - Die, um
     - 338.80 x 90.72
     - 355.16 x 90.72
     - 372.06 x 90.72
   * - Die aspect
     - 3.73
     - 3.91
     - 4.10
   * - Utilization, start and placed
     - 53.0%, 57.3%
     - 53.0%, 57.6%
     - 53.0%, 57.7%
   * - WNS at SS, ideal clocks
     - +38.8 ps
     - +47.8 ps
     - +12.5 ps

The depth nearest 53,000 placed cells is 80, but its die is only 3.91:1 and
misses the outline target. A 4:1 die needs about 8,500 um2 of cells, which
depth 88 reaches. We chose 96, the top of the accepted range, for an aspect of
4.10 with some margin. The placed count is then 58,441, 10% above the planned
53,000; the outline target binds and the cell count is an estimate, so we
accept the difference and state it in the README.

The worst placed paths at 96 are the lanes' partial sums of the dot product
(full-adder chains) and the sampler's valid count, not the sorter. The
throughput cost of the deeper sorter is small because sampling overlaps the
next token: the workload measures 33,195 cycles per token at 96.
