R21: release 2.2 tree-step trials at global route
=================================================

R21 is the series of trials that set the release 2.2 tree step. Each was
judged at global route by the stage's hold-cell figures, the hold need before
repair (``hold_need.txt``) and the overflow, and the chains by
``scripts/chain_length.py``. The synthesis and placement of the 2.2 sources
(59,948 placed cells, +33.2 ps at placement) were made once with eight threads
and copied into each trial's folder, except where noted. Cells after the tree
are the hold cells that the tree step's repair added.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 12 16

   * - Trial
     - Change
     - Hold cells after the tree
     - Overflow at global route
     - Result
   * - t1, 8 threads
     - First tree step: gate at the leaf, lead aim 45 ps with the trunk
       allowed, copies per 60 um, chains depth first through the whole tree
     - 2,225
     - 12
     - leads 54 to 101 ps with every gate on the trunk; chains 47,565 um
   * - t2, 4 threads
     - Copies per 90 um and no copies, placement made again at four threads
     - 4,027 / 2,967
     - 8 / 18
     - not comparable: another placement
   * - t3, 8 threads
     - Gate and buffer beside the pin, trunk barred, chains by parent group
     - 2,125
     - 10
     - register endpoints short of hold 714, scan 175, SRAM 5
   * - t3 without copies, 4 threads
     - As t3, no gate copies
     - 3,153
     - 23
     - register endpoints short of hold 1,276; the copies stay
   * - t3 at M2 0.10
     - Global route alone on the t3 tree; M2 0.10, and with M4 0.05 and M6 0
     - (t3)
     - 6 / 6
     - overflow on M6 only, band middle at x = 174 to 190 um
   * - t4, density 0.58
     - Placement density 0.58
     - stopped
     - -
     - the lead check failed: ``u_extra_sram1`` led by 0.4 ps at FF
   * - t5, 4 threads
     - Copies per 40 um (152 copies)
     - 2,988
     - 0
     - register endpoints short of hold 925 against 722
   * - t6, 4 threads
     - Chains by location alone (one leaf a group)
     - 2,533
     - -
     - chains 41,091 um, scan endpoints short of hold 511 against 164

t1 took every macro gate onto the trunk to reach the 45 ps lead, so the six
macro clocks ran from the band's centre line to its ends. The overflow of t1
and t3 lay in the sampler's middle (x = 157 to 217 um), all on M6, the
horizontal layer that carries the clock nets with M5 and M7. t3 put the gate
beside the pin and barred the trunk, which left 10 gcells. The grade's
adjustment of 0.15 on M2 and 0.05 on M6 changed to 0.10 and 0 cleared them in
the final run (R22).

t4 is the lead check seen failing on a real layout: at density 0.58 the tree
came out shallower, no level above the east leaf was left below the trunk,
and ``u_extra_sram1`` stayed 0.4 ps ahead of its first register. The stage
stopped, as it must (review row P1).

t6 shows where the chain wire goes. Ordering by location alone on the 2.2
placement already gives 41,091 um, 15.5% over 2.1's 35,582 um, because the
copies spread the gated leaves across the band. Taking each parent's leaves
together adds another 12% and cuts the scan endpoints short of hold before
repair from 511 to 164. Three orders were tried (depth first through the
whole tree, parent groups, location alone), and none is within 10% of 2.1.
The bound stays open with its best figure of 41,091 um, which the release
does not use because of its hold cells.

Not judged: the trials at four threads differ from eight-thread runs in their
tree, so their figures are compared only with each other.
