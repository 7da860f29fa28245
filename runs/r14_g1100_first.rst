R14: the 1,100 MHz grade, measurement and first layouts
=======================================================

R14 covers the measurement of the release 1.1 layout at 0.909 ns and the
first layouts of the grade ``sablefish_g1100`` up to global route. Each
layout run is ``make global-route RUN=g1100`` (or a trial folder
``g1100_NAME``) on the release 1.1 sources at commit cbdd150 or the commits
after it that changed only the grade's settings. A run from synthesis to
global route takes about five minutes on seven or eight threads.

Measurement of release 1.1 at 0.909 ns
--------------------------------------

The release 1.1 final database (``build/flow/eco1/final``, the layout of R12
as make rebuilds it, DEF SHA-256 91afb9fe...) was timed with
``constraints/g1100_func.sdc`` on its extracted wires, clocks propagated
(``make path-classes RUN=eco1 FUNC_MODE_SDC=constraints/g1100_func.sdc``).
Endpoints within 50 ps of failing, by the class of their worst path:

.. code-block:: text

   check  class      endpoints   failing      tns ps  worst ps
   setup  port               8         8       -84.5     -15.3
   setup  sram               0         0         0.0         -
   setup  broadcast       3997      1368    -10234.5     -35.2
   setup  stall              0         0         0.0         -
   setup  lanes            210        90     -2015.2     -46.6
   setup  register         131        30      -620.9     -70.1
   setup worst port: wr_extra -> u_writer.pin[72]$_DFF_P_/D
   setup worst register: u_sampler.issue_q[4]$_DFFE_PP_/QN -> u_sampler.tok_saturated_q$_DFF_P_/D
   hold   port             634         0         0.0       8.2

No hold endpoint fails. The port miss is the ``wr_extra`` path of review row
G1 (-15.3 ps against the -10 ps estimated there). The key broadcast misses by
35.2 ps, as estimated. Two classes that the estimate did not name also fail:
the sorter's threshold into the lanes' ``s7_pass`` (-46.6 ps) and the
release 1.1 patch logic into ``u_sampler.tok_saturated_q`` (-70.1 ps), whose
cells the ECO placed in fill away from the sampler. Every failing path is
one that synthesis at the new period and repair can shorten. The whole
report is ``excerpts/r14_eco1_at_g1100.txt``.

First layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 12 12 24

   * - Trial
     - Change
     - Setup at GR (ps)
     - Hold at GR (ps)
     - Cells at GR
     - Outcome
   * - A
     - release 1.0 floorplan with the pins of the 1.0 final layout, no spare
       cells, density 0.62
     - +22.1
     - +8.0
     - 64,883
     - 0 overflow; key broadcast +30.4 ps and no port path within 26 ps of
       failing on placement estimates
   * - B
     - A with the 48 spare groups (432 cells)
     - +32.5
     - +7.6
     - 67,194
     - 1 gcell edge over capacity by one track, horizontal, in the sampler's
       key buffer at the band's centre
   * - C
     - B with M4 keeping more tracks (adjustment 0.05 instead of 0.10)
     - +34.4
     - +7.6
     - 67,202
     - still 1 edge over, moved 30 um east; the adjustment is dropped
   * - D
     - B with a placement density of 0.60 instead of 0.62
     - +22.6
     - +7.6
     - 67,354
     - 0 overflow; taken for the grade

Trial A showed the plan's reading right: synthesized at 0.909 ns, the design
meets timing at placement (+16.6 ps), after the tree (+27.0 ps) and at global
route (+22.1 ps) with no change to the floorplan, and SLVT stays at 4.7% of
the cells. The spare cells do not touch the critical paths. The overflow of
trial B came from the sampler's 96 x 24-bit key buffer and the compare tree
of its draw, whose nets crowd the centre row (``u_sampler.buffer_key_q``
bits in every net of the congested edge). Trial D spreads the centre at a
small cost in wire, so the grade places at 0.60 (``flow/g1100.mk``).
Trial D ran in ``build/flow/g1100_d60`` on seven threads. The main run at
eight threads then gave the same cells and slack at each stage.

The early sign-off on trial D's placed DEF passed (lock, placement, sdc,
constrained, exceptions: 5 passed, 23 sdc items, 14 exceptions), and the
equivalence check proved its placed netlist, spare flops included, equal to
the release 1.1 RTL.
