R33: release 3.0 with the reset mend, laid out again and signed off
===================================================================

With both resets at their minimum lengths, the 3.0 core left its own reset
about 30 ns before the reset of ``presetn`` reached the register file, which
takes four ``pclk`` edges. The core asked for its configuration, the register
file answered with its contents from before the reset, and the core opened its
ports some 40 ns before ``presetn`` rose, so the next token ran with the old
``VOCAB``, ``EXTRA``, ``TEMP``, ``TOPK`` and ``SEED``. At power-up a random
``u_apb.cfg_req`` with random holding registers was captured the same way.
The testbench missed it: its four-state reset run starts from X, where the
capture stays unknown, and after ``presetn`` its sweeps hold the next factor
beat back until PENDING falls. Releases 1.0 to 2.2 and the earlier 3.0
commits (69dcda1, f6be57d) have the same RTL here and keep the fault.

Mend
----

``eco/wide/reset.patch`` changes ``sf_config`` and its instance in the 3.0
copy. The core takes the ``presetn`` pin through an ``sf_sync`` of its own
(``u_config.u_apb_reset_sync``) and captures no copy while that shows the pin
low. The synchronized request passes three more register stages before the
capture logic, so a request that the register file raises after the pin fell
reaches it only after the synchronized pin has fallen, even with both wires at
the 909 ps that the constraints allow and one metastable resolution against
us. Five flops were added, all synchronous, so the scan flops need no reset.
The status direction was left as it is: a status copy that the core sends in
the cycles before its reset reaches ``u_config`` carries the values from
before the reset, which is what STATUS shows anyway until the first copy after
the reset.

Testbench
---------

The sign-off allows twelve bench runs and the bench had twelve, so
``eco/wide/bench.patch`` adds the two checks as parts of the two runs at the
minimum reset length, selected by a plusarg (test plan, Release 3.0). The
patched bench gives logs identical to the old one in runs 1 to 10.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 3.0 RTL before the mend
     - 3.0 RTL with the mend
   * - ``reset_both +reset_cycles=8 +seed=3 +together``
     - fails at step 0: ports open 32 edges after ``rst_n`` rose, token 1
       for 30
     - passes, 11 steps
   * - ``reset_core +reset_cycles=8 +seed=2 +power_up``
     - passes from zero, X and all ones; fails from random starts 6, 7 and
       13 of 16
     - passes from X and from starts 1 to 16
   * - ``make test-wide-reset-sim`` (five reset runs from X)
     - fails the ``+together`` run
     - 5 of 5
   * - ``make test-wide-power-up``
     - the failures above are required there
     - 17 of 17

The failing lines are in ``runs/excerpts/r33_own_checks.txt``. At start 6 only
the port check failed, because the random copy gave the expected token. The
sign-off's bench check on the mended copy measured 28.4 s of RTL simulation
for the twelve runs (``--only lock,design,bench``) and 30.5 s in the whole
sign-off, under its 40 s.

The macro gate test compares the 3.0 lane words and macro enables with 2.2's
in every cycle. With the mend every token starts three cycles later, and it
failed with 66,385 mismatches on ``workload``. Its reference is now the 2.2
RTL with ``reset.patch`` applied, and it passes with 0 mismatches while its
late-gate and read-enable copies still fail.

Layout
------

The same flow on the mended RTL placed the cells differently, and two stages
stopped:

* Tree step (trial ``g1100_wide_t1``, the same settings with the lead check
  off): ``u_extra_sram`` led its first input register by 5.1 ps at FF, under
  the step's 10 ps. The branch step had moved the write-data gate of the
  macro's port, 9.1 ps late, up onto ``clknet_1_1``, the net that the macro's
  own gate taps, so its 256 registers arrived with the macro clock. The step
  now undoes a move up where it leaves a macro under the 45 ps lead aim and
  below its lead before the move. The gates of ports 1 and 2 stay late (8.0
  and 9.1 ps), and the leads end at 27.3, 87.9 and 31.2 ps on the routed
  layout.
* Routing: 0 DRC markers, but one ring of wire on ``net193`` (M2, x 276.0 um,
  y 74.5 um), which the wiring check fails. The router's own repair step left
  it. ``flow/wide_route.tcl`` takes the ring nets from the tools' hook, and
  destroys and routes them again incrementally, after which the check
  reports 0 faults and 0 markers.

The tree builder made a different tree for the new placement: 809 leaf
buffers against R31's 1,169, 280 of them with 30 to 64 registers where R31
had 19 leaves above 25, and a largest register slew of 39.2 ps against 33.0
(messages CTS-0016 and CTS-0901). Rebuilt
from commit 69dcda1 in a work tree of its own, R31's tree came back exactly,
so the change follows the placement. One trial bounded the leaves to 25
registers, R31's largest common cluster (``-sink_clustering_size 25``, run
``g1100_wide_c1``, through global route). It gave back 1,157 leaves and slews
of 32.7 ps, but not the rest of R31:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At global route
     - R33 layout
     - c1 (25 a leaf)
     - R31
   * - Leaf buffers
     - 809
     - 1,157
     - 1,169
   * - Hold cells (of which SRAM pins)
     - 3,772 (362)
     - 3,453 (0)
     - 2,903 at b0, 2,794 at b1
   * - Worst branch from all registers' mean at FF (ps)
     - 9.8
     - 13.6
     - 6.4 (b1)
   * - Chain wire against 2.2's 37,915.5 um
     - -12.6%
     - -11.2%
     - -8.1% routed
   * - WNS, hold (ps)
     - +24.5, +8.0
     - +29.7, +7.6
     - +26.3, +7.6 (b1)

c1 traded a worse branch spread for fewer hold cells and missed the chain
band as well, so the release keeps the tree that the flow builds unbounded.

Sign-off and own checks
-----------------------

The whole sign-off on the R33 layout, with ``--record``: SIGNOFF PASS, 29
checks (``runs/excerpts/r33_wide.txt``). The final DEF has the sha256
e9784974...62de55, and ``make wide`` on commit 6168aa0 finds every stage up to
date.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R33
     - R31
   * - Setup at SS, hold at FF (ps)
     - +38.0, +7.8
     - +38.1, +7.8
   * - Power on the workload (mW)
     - 49.11
     - 49.36
   * - Placed cells, cell area (um2)
     - 64,775, 11,088
     - 64,137, 11,080
   * - IR drop VDD, VSS
     - 2.18%, 1.41%
     - 2.26%, 1.37%
   * - Mutants (own bench, extra bench), control
     - 29 and 30 of 30, 19 of 20
     - the same
   * - Hold cells: scan, SRAM, ports, register, reset
     - 235, 362, 880, 2,294, 1 (3,772)
     - 291, 0, 1,000, 1,507, 0 (2,798)
   * - Macro clock slew at TT (ps), lead at FF (ps)
     - 30.0 to 41.7, 27.3 to 87.9
     - 30.0 to 41.7, 73.8 to 112.6
   * - Worst branch at FF, branches over 5 ps of 219
     - 8.4 ps, 44
     - 6.6 ps, 8
   * - Broadcast setup at SS, hold at FF (ps)
     - +44.6, +15.9
     - +24.9, +13.4
   * - Port-register skew at SS, clock slew at TT (ps)
     - 6.7, 31.8 (sign-off clocks check)
     - 14.1, 23.5
   * - Chain wire
     - 33,142 um, -12.6%
     - 34,834 um, -8.1%

The sign-off's power breaks down into 19.12 mW internal, 9.70 switching and
0.49 leakage; 5.09 mW clock, 10.18 sequential, 6.50 combinational and 27.34
in the macros. The worst VDD drop is at ``input4715``, 4.6 um from
``u_half1_sram``. The one mutant that only the extra bench catches is mutant
8, as before, and survivor 90 of the control draw is as in every release.

``make own-checks-wide`` ran on the same layout
(``runs/excerpts/r33_own_checks.txt``). All checks pass but two. The macro
gate test failed as described above and passes since its change. The chain
wire, 33,142.4 um, is 12.6% under 2.2's 37,915.5 um and outside the band of
10% that ``make chain-length`` keeps on both sides, so that check fails. The
chains are shorter because the tree has fewer, larger leaves, so the chains
change leaf 739 times against some 1,100. Read as a bound on growth the
target is met; read as written it is missed, and the check stays as it is.
The branch report has no verdict, but its worst branch, 8.4 ps, is over the
tree's 8 ps skew bound that the README gives as the target: it is the
write-data gate of ``u_extra_sram``'s port, held late so that the macro keeps
its lead.

Views, DRC draws and earlier builds
-----------------------------------

``make handoff`` first failed: the slow shift model's setup checks at
``wr_extra`` lay 0.52 ps from the func model's, over the 0.5 ps within which
the func model stands for both. As the view check's own rule says, release
3.0 now hands off its shift models too. ``make handoff-top`` then found
``prdata[2]``, ``[3]`` and ``[14]`` 5.2 to 5.7 ps more pessimistic in the top
than in the block at SS: the block times them against a pin inside the
``pclk`` tree with 23.5 ps of reconvergence credit, of which the model arc
keeps about 18 ps. Listed with that cause in
``tests/handoff/allowed_g1100_wide.tsv``, the check passes at SS and FF,
every difference between -5.7 and -0.8 ps and none optimistic, and ``make
test-handoff-top`` passes 12 of 12 (``runs/excerpts/r33_handoff_top.txt``).
A copy of the views without one shift model fails the view check.

The drc check alone with ``--seed`` 1, 2 and 3 on the R33 layout
(``runs/excerpts/r33_drc_seeds_wide.txt``): 0 judged markers each, with 39,980, 37,591
and 38,514 markers of the 12 to 13 rules that stock blocks break too (the
whole sign-off's own draw: 38,022). Each draw covers 76 of the die's 380
windows; their overlaps were not counted, and the windows that no draw took
were not checked. The routed picture
``doc/sablefish_wide_routed.png`` was drawn again from this layout.

The routing step is now a setting of the run, ``flow/route.tcl`` unless a
run names another. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 were rebuilt from
these files (``make gds``, ``eco1``, ``gds RUN=g1100``, ``eco2``, ``lp``), and
``make check-release-defs`` found all five final DEFs those of their
releases.

CI (``.ci/run``) passed on a clean checkout of 2624be7 with an empty HOME:
15 steps, the power-up runs among them, in 9 min 53 s
(``runs/excerpts/r33_ci.txt``).

What was not run or measured
----------------------------

* No release run of all six configurations was made for this change; the
  five earlier builds were rebuilt and compared by their DEFs only. Release
  3.0 alone was signed off again under the release bars, on the same layout
  with the recorded rows: SIGNOFF PASS, 30 checks, the record check among
  them (``runs/excerpts/r33_release30.txt``).
* The sampling-time ranges of the specification (Metal-only ECO 2) and the
  rising-key rate of a token (Token sequence and throughput) came from a
  port-level measurement on the 3.0 RTL with a bench outside the repository
  (K = 32 and 96, V = 4,096 and 16,384, E = 0). It gave the lower ends (17,
  42 and 2K + 40 cycles for the first token); the upper ends were not
  measured by a run of this project.
* The status copy that the core may send before its reset takes effect was
  reasoned about and not tested.
