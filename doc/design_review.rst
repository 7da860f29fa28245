Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second reading of the plan added the cases
S1 to S6, the closure of the layout added C1 to C9, and the review of the
release 1.1 change request (ECO 1) added E1 to E5 and the rows after them, and the plan
of the 1,100 MHz grade (release 2.0) added G1 to G5, with G6 and the rows after
them from working its cases through the first layouts. The metal-only change
request of release 2.1 (ECO 2) added T1 to T4, the power recovery of
release 2.2 added P1 to P4, and the memory derivative of release 3.0 added W1
to W3, which were taken into its plan before the RTL changed, and a change to
release 3.0 added W4 and W5. Each row gives the failing case, its severity, what the
specification now says, and the testbench run or flow run that covers it. The
runs are the plusargs of the testbench (``+test=NAME``) and the records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read is in flight when the registered stall rises. The capture
       register is loaded again and the word before it is lost, so a logit
       beat meets the rows of the next word.
     - high
     - Every returned word goes into a two-entry read skid whatever the stall,
       and the first lane stage takes from the skid only while the stall is
       low (Read capture).
     - ``stalls``, ``ascending``
   * - R2
     - The sorter's clock gate opened only on a valid candidate, so its valid
       bits were never reset or cleared. The next token was filtered against
       the last token's K-th key.
     - high
     - The sorter's gate enable includes its clear and its reset leaf. At each
       token end the entries go to the sampler and the sorter is cleared, so
       the threshold is pass-all before the next token's first key.
     - ``ascending`` (second token below the first's K-th key), four-state run
   * - R3
     - Ready outputs were qualified by the reset synchronizer, which comes
       before the reset tree, so a beat offered as reset ended was taken by a
       FIFO still in reset.
     - high
     - Port-open flags rise one cycle after the last leaf releases and, in the
       core, after the configuration has been applied.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R4
     - The writer runs up to a half ahead of the sequencer, so a new V reached
       them at different tokens and every later token was out of step.
     - high
     - The writer takes the whole configuration at its own token start and
       passes it on with the token's halves. The base phase ends on the
       last-half flag.
     - ``config``
   * - R5
     - Extra-row writes took effect at a token that depended on the stall
       history.
     - medium
     - An extra-row beat waits until the extra phases of all tokens whose
       factor beats were accepted before it are finished.
     - ``extra_order``
   * - R6
     - Upright macros in a core of 88 um height need about 7,990 um2 of cells
       for a 4:1 outline at 53%.
     - medium
     - Upright macros are now the plan (S1). ``SORT_DEPTH`` and the outline
       are set from the first synthesis; the macros' pin access and supply
       connection are routed in the planned outline before the outline is
       frozen.
     - trial route record in ``runs/``
   * - S1
     - Macros turned by 90 degrees have gates at right angles to the standard
       cells', which a FinFET process cannot make, although the abstract
       places and routes.
     - high
     - Macros are placed only unrotated or mirrored, in two upright groups of
       three at the ends of the band. The floorplan check fails on any
       rotation.
     - floorplan check in CI
   * - S2
     - A configuration that lands between the writer's token start and the
       sequencer's made one token use the old V and E with the new
       temperature.
     - high
     - The staged configuration is applied only at the writer's token start,
       and the sequencer, lanes and sampler use the copy that travels with the
       token.
     - ``config``
   * - S3
     - On reset assertion in mid-traffic, a FIFO held in reset reads as empty
       and its ready is still open for a cycle, so a beat is counted as taken
       and dropped.
     - high
     - The port-open flags fall one cycle after the synchronizer output, one
       cycle before any leaf asserts.
     - ``reset_core``, ``reset_both``
   * - S4
     - A core reset alone dropped an acknowledged configuration, and the
       register file did not send it again, so the core ran with the reset V
       and the token hung.
     - high
     - After a core reset the core asks for the configuration and opens its
       ports only after applying it. After an APB reset alone the register
       file transfers its reset values.
     - ``reset_core``, ``reset_apb``
   * - S5
     - Reloading the whole configuration also reloaded the seed, so a change
       of temperature restarted the generator.
     - medium
     - A seed-load flag travels with the configuration and is set only by a
       write to ``SEED`` since the last transfer.
     - ``config``
   * - S6
     - With two halves and gaps a and b between a half's last read and first
       write and between its last write and first read, a token loses
       64 (a + b - 2) cycles. At a = b = 3 this broke the cycle budget.
     - medium
     - Both gaps are one cycle: the owner flag moves in the same cycle as the
       last access enters the port register, and a waiting write beat is held
       at the macros. The sampler overlaps the next token.
     - ``workload`` (``FIGURE cycles_per_token``)
   * - C1
     - The scan chains were stitched by location before the tree, so
       neighbours sat on different branches. With 15 ps of common path given
       back against 33 ps of skew, most SI pins missed hold, and 8,448 of the
       11,709 hold cells of the R06 layout served them.
     - medium
     - The chains are stitched again after the tree, flops grouped by clock
       leaf, nearest first, cut into 15 equal chains (Modes, scan and clock
       gating). SI hold cells fell to 993.
     - R07, ``make hold-cells``, scan shift simulation
   * - C2
     - Each SRAM clock was taken one buffer above the nearest leaf, and three
       macros were clocked level with or after their port registers at FF.
       Their 50 ps hold time took about 850 delay cells.
     - medium
     - The SRAM clocks come from two buffers above the leaf, every macro 15 to
       45 ps ahead of its registers.
     - R07 (e3)
   * - C3
     - The ECO timed hold on an extraction annotated in its own session, whose
       fast corner read the clock about 75 ps short. It mended hold misses
       that the final reports did not show and missed the real margin.
     - high
     - The ECO writes the extraction out and reads it back for each corner,
       and lifts every endpoint under 8 ps.
     - R07 (e4), ECO against final report
   * - C4
     - Hold at FF was +2.3 ps with no margin in the repairs. In the chip the
       block is timed flat, where hold inside a block has read 4 to 6 ps
       worse.
     - high
     - Hold repair keeps 7 ps and the ECO 8 ps (Clock tree and hold), and the
       repair fails its stage beyond 8% of the cells.
     - R08 sign-off hold figure
   * - C5
     - The floorplan derived the core width from the synthesized area on every
       run, so a netlist change after the freeze moved the outline.
     - medium
     - The die and core are settings, frozen with the RTL, and utilization is
       measured.
     - ``die_area_um2`` goal in the limits, floorplan check
   * - C6
     - A core reset takes the status request down at once, but the register
       file's synchronizer can still present it for three ``pclk`` edges.
       The core sent again 8 cycles after the reset and reloaded the status
       copy while the register file could capture it (0.8 ns apart in the
       status sweep of ``reset_core``), so a capture could mix two copies.
     - high
     - The core sends no status for 63 cycles after its reset ends (Clocks
       and resets).
     - status copy check (``tests/crossing``), status sweep of the reset
       runs
   * - C7
     - The reset sweep covered each cycle of the configuration handshake but
       not of the status handshake.
     - medium
     - The three reset runs also sweep every cycle of the status handshake,
       each reset alone and both together.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - C8
     - The workload's keys spanned about -196 to +190 units. None saturated,
       but six insertions of its second token met an equal key, and the
       narrow range left the key bits' activity untypical for power.
     - low
     - The workload's keys span about -1,090 to +1,070 units, below
       saturation, and the generator fails if one saturates or two of the
       first K + 1 tie (one insertion still meets an equal key).
     - ``workload``, power in R08
   * - C9
     - The port budgets count from a reference register inside the block's
       tree, so output paths earn common-path credit from the block's own
       trunk, which the top's capture clock does not share. Plain numbers
       give output slack up to 44 ps lower at SS.
     - medium
     - The hand-off SDC gives the budgets as plain numbers per mode and
       corner, and its check allows output slack only to fall, by at most the
       reference's early-to-late spread. The integration notes tell the top to
       budget from it.
     - ``make handoff``
   * - E1
     - "SATURATED reads 0 after a core reset" cannot be built: only the
       request, the acknowledge and the wanted level cross, and the register
       file keeps the last status copy through a core reset, so a read during
       the reset returns the old TOKENS and flag.
     - high
     - The flag reads 0 from the first copy that the core sends after the
       reset (the one with TOKENS 0) and keeps the last copy until then, as
       TOKENS does (interface note, Status). A token transferred within the
       63 cycles before that copy goes into it instead (row E7).
     - reset runs of the 1.1 bench: STATUS read during and after a core
       reset, old pair, then (0, 0)
   * - E2
     - Resetting the core's new holding bit would bring back C6: a capture of
       a request that the reset cut short would read the old TOKENS with a
       flag of 0, a pair that belongs to no token.
     - high
     - ``u_config.status_saturated`` has no reset and loads only with the
       status send; the flag of the last token (``saturated_last``) is the
       bit that resets. The ECO configuration lists the holding bit with the
       qualified status crossing.
     - 1.1 status copy check (``tests/crossing``, patched), in CI and in
       ``make signoff``; crossings check of ``sablefish_eco1``
   * - E3
     - A flag over all V + E keys does not serve its use: a NaN logit
       filtered to last place sets it, an infinite logit pulled off the bound
       by a negative correction and chosen by the draw does not, and a key
       can reach a bound with no clamp.
     - high
     - The flag is defined over the survivors e\ :sub:`0` to
       e\ :sub:`n-1`, at every temperature (interface note, Status; Sampler
       in the specification).
     - directed tokens of the 1.1 bench (test plan, Release 1.1)
   * - E4
     - Chains within one of each other cannot hold when five or more new clk
       flops join one nearest chain.
     - medium
     - Each new clk flop joins the nearest chain of those at the shortest
       length, and the pclk flop the pclk chain (ECO 1 in the plan).
     - scan shift through every chain of the ECO netlist
       (``make own-checks-eco1``)
   * - E5
     - A goal set at the synthesized difference fails on the buffers and hold
       cells that the ECO must add.
     - medium
     - The goals stay at the ceilings of the change request (400 added, 50
       removed, 0 moved, 1,000 nets), and the plan estimates each figure from
       its parts.
     - run record of the ECO runs, estimate against measured figures
   * - E6
     - The copy of release 1.1 carried the 1.0 testbench, model and status
       check: every bench run failed on the ID read, and STATUS reads with a
       saturated token failed on a reserved bit.
     - high
     - The bench, model and status check of release 1.1 are patches in
       ``eco/eco1`` beside the RTL patch, applied to the same copy.
     - the twelve runs of the 1.1 bench, in CI and in ``make signoff``
   * - E7
     - A token transferred within the 63 cycles after a core reset goes into
       the first copy, so the (0, 0) copy is then never sent and software
       cannot tell the old pair from the new one by the flag alone.
     - low
     - The interface note says when the first copy is (0, 0) and that
       software holds ``tok_ready`` low to see it.
     - interface note, Status; reset runs of the 1.1 bench read the first
       copy with the token port held
   * - E8
     - The ECO adds a flop to five clock leaves and routes each leaf again,
       which moves the hold of release 1.0 flops on those leaves, but only
       the ends of new paths were checked. In one ECO layout the SI of
       ``u_config.token_count[7]`` fell to 7.8 ps at FF, under the 8 ps
       margin, and the stage passed.
     - medium
     - The D and SI pins of every flop on a touched leaf count as ends of new
       paths, and the stage fails on an end under the margin (also one whose
       delay cell setup cannot pay) or on block hold under the start
       layout's.
     - R11 run G, and its run with a 40 ps margin, which failed
   * - E9
     - Lookups of the ECO script could take the wrong object: a register that
       repair copied has two flops of its name, and the chain's clock is taken
       from the new flop's unit, not from its clock.
     - low
     - Registers are found by the synthesis suffix alone, so repair copies
       (a further ``_N``) are left out, and two flops of one name stop the
       script. The unit's clock stands; the scan shift simulation of every
       chain would fail on a flop on the wrong clock. The encoding of
       ``phase_q`` that the patch assumes is proved by the equivalence check.
     - scan shift of the ECO netlist; equivalence in ``sablefish_eco1``
   * - G1
     - The ``wr_extra`` input into ``u_writer`` had +35.5 ps at 1.0 GHz and
       loses 45.5 ps of budget at 0.909 ns. Moving its hold fix into the
       capture clock costs as much setup at SS as it saves (a capture clock
       earlier by d at FF is about 1.66 d earlier at SS, a delay cell of d at
       FF costs about 1.73 d at SS). The 1.1 layout reads -15.3 ps at 0.909 ns.
     - high
     - The max path itself is shortened: synthesis at 0.909 ns and repair
       after the tree. The hold fix stays in the data path.
     - R14 measurement; sign-off slack of the grade, ``wr_extra`` +52.9 ps
       at SS and +26.7 ps hold at FF in R15, with one delay cell (the port's
       own buffer)
   * - G2
     - Spare flops with every input tied leave a register clock pin
       unclocked (constrained check) and a flop off every chain (the
       floorplan check's chain test).
     - medium
     - Spare flops are clocked from the nearest ungated ``clk`` leaf, with
       D, SI and SE tied low, and are listed out of the chains with the
       reason (Spare cells in the plan).
     - constrained check of the grade's sign-off; ``make check-spares`` and
       its failing case (a spare flop's SI on ``scan_en``); scan shift of
       every chain
   * - G3
     - Every setting that the grade needs lived in a file that the 1.0 build
       reads (the SDCs' 1,000 ps and budgets, the tree and pin scripts), and
       the pin positions follow the cell placement.
     - medium
     - The 1.0 and 1.1 build files and sign-off configurations are locked.
       The grade has its own SDC pair, make include and scripts, and takes
       its pins from the 1.0 final layout.
     - lock check in CI; frozen ports, pins, pin order and outline in the
       grade's sign-off; ``make check-g1100-pins``; the 1.0 and 1.1 final
       DEFs against their checksums (``make check-release-defs``)
   * - G4
     - CI took 19.5 of its 20 minutes, and the grade's flow, equivalence,
       early and floorplan checks on top of 1.0's would overrun it.
     - medium
     - The release 1.1 sources' function checks run once, on the grade's
       configuration. CI's flow steps run on the grade. The 1.0 and 1.1
       flow steps leave CI, since their inputs are locked and ``make
       signoff`` builds and signs them off.
     - CI on a clean checkout of 0105ef9: 9 steps passed in 824 s beside
       the release run (R17 and R18 record)
   * - G5
     - The first power goal, 62.0 mW, was under the plan's own estimate
       (53.85 mW x 1.1 x 1.05 = 62.2 mW).
     - medium
     - 65 mW: 53.9 mW scaled to the clock (59.2 mW) plus 10% for faster
       cells and the spare cells.
     - power check of the grade's sign-off
   * - G6
     - The clock report requires ``scan_en`` to reach every SE pin. The spare
       flops' SE pins are tied low, so the grade's project checks fail on
       its first routed layout ("scan_en does not reach 48 of 16936 SE
       pins").
     - high
     - The clock report counts the spare flops (``SPARE_FLOPS``) apart and
       fails when one of them has SE not tied low.
     - ``make own-checks-g1100``
   * - G7
     - Clocked from ``clk`` ahead of the tree, the spare flops got 16 leaves
       of their own (33 of the 48 flops), and one of them, carrying
       ``spare_46_flop`` and ``spare_47_flop`` only, became the tap of the
       three east SRAM clocks. Every macro lagged its launching registers by
       up to 54 ps at FF in the first round of the SRAM clock step, and the
       SRAM pins took 820 hold cells, against 309 in release 1.1.
     - medium
     - Each SRAM clock is taken four levels above its leaf instead of two.
       Keeping the spare grid 30 um from the band's ends did not help, since
       the nearest real leaves lie 60 to 100 um from the east pins. Spare
       flops joined to existing leaves after the tree were tried and
       dropped: the ungated flop leaves are few, and some spare flops then
       hung 150 um from their leaf with 131 ps of clock slew at SS.
     - hold cells by class and the SRAM taps before and after (run R16)
   * - G8
     - The plan's budget column gave 424 ps inside the block from the write
       port. The input delay counts from the mean clock arrival with no
       common-path credit, so the clock derates and the capture register's
       place below the mean take about 53 ps and the setup time 16 ps:
       ``wr_extra`` had 355.8 ps on trial D. The SRAM's read arc is 240 ps
       with the SDC's derate, not 218 ps.
     - low
     - The plan gives the budget with what it leaves out, and says that
       port paths rely on repair after the tree, since synthesis sees ideal
       clocks.
     - R14 trial D, ``wr_extra`` to ``u_writer.next_half``
   * - G9
     - The plan named the congestion fix as more M4 tracks, which the build
       did not use and which left an overflow in trial C. By the router's
       last count (GRT-9010) every trial, and release 1.0, keeps a few gcell
       edges over the adjusted capacity, while the flow's counter of the
       congestion report reads 0 for trial D.
     - low
     - The plan names placement density 0.60, with the 1.0 layer
       adjustments, and the flow's counter (usage over capacity in the
       congestion report) as the criterion.
     - R14 trials B to D; detailed route of the grade with 0 violations
   * - G10
     - The plan said repair swaps Vt on failing paths only. The logs show
       8,842 cells resized after the tree and 6,826 after global routing,
       most of them on paths that meet timing.
     - low
     - The plan says what repair does. The SLVT share stays far under its
       limit.
     - ``make vt-util`` (SLVT 4.2% of the cells in R15)
   * - G11
     - The spare-cell script stepped each gate by its own width, so the
       inverter overlapped the NOR2 and the flop the AO22 until
       legalization.
     - low
     - Each cell starts at the previous cell's east edge.
     - the grade's placed DEF, spare cells within a few um of their sites
   * - G12
     - The SRAM clock step of the tree script (``flow/cts.tcl``) does not
       check the lead after its second and last move, so a macro still
       behind its registers passes unseen until hold repair pays for it.
     - low
     - Not mended: ``flow/cts.tcl`` is a locked file of the 1.0 build. The
       grade takes the taps four levels up (row G7) and reads the SRAM pins'
       hold and their delay cells in the hold cell report: 483 cells and
       +29.5 ps at FF on the final layout (R17).
     - ``make hold-cells``, SRAM class
   * - T1
     - The plan wired ``tok_saturated_q`` straight to ``tok_data[31]``. The
       flop has only QN, and the electrical check wants a buffer at each
       port that switches. The 2.0 layout drives each of ``tok_data[31:18]``
       through a ``BUFx2`` at its pin from one tie cell, so it is a constant
       output listed under the configuration's allowance, and the hand-off
       views gave the bit no arc.
     - medium
     - QN, a spare inverter (``spare_41_invx1``) and the port's own
       ``BUFx2``, whose input moves off the tie net. ``tok_data[31]`` leaves
       the constant-output list of ``signoff/sablefish_g1100_eco2.toml``, and
       the hand-off views of 2.1 have its arc.
     - ECO sign-off R19: structure (0 unlisted constant outputs),
       electrical (0 ports without a buffer), constrained; port path +246.9
       ps setup at SS and +52.2 ps hold at FF after routing; hand-off
       Liberty of 2.1
   * - T2
     - The spare groups near the north pins serve both changes: group 41 is
       the only one within 20 um of ``tok_data[31]`` and among the nearest to
       the APB pins.
     - medium
     - The ECO stage assigns every spare before it wires, the token's
       inverter first, each to the nearest free spare of its type. The token
       took group 41's inverter; the APB logic took cells of groups 38 to
       40. The port path is timed before routing.
     - ECO stage log of R19 (spares with groups; port path +247.6 ps setup
       and +51.1 ps hold before routing, placement estimates)
   * - T3
     - Once ``tok_saturated_q`` drives a port, the clocks check holds its
       clock arrival to the port-register window, and the frozen tree cannot
       move to meet it.
     - medium
     - The ECO stage reads the arrival on the 2.0 database first and stops
       if it is outside the window; a spare flop would then copy the flag.
       It lies 1.4 ps after the mean at SS and 0.9 ps before it at FF, so no
       copy is needed.
     - ECO sign-off R19, clocks (8.0 ps port-register skew at SS, 578
       registers); the stage's failing case with the flag register moved to
       the tree's root (``make test-eco2-checks``)
   * - T4
     - The plan said a ``TOPK`` = 0 token takes the greedy path today. Only
       ``TEMP`` = 0 does: ``TOPK`` = 0 at a nonzero ``TEMP`` ran a one-entry
       weight pass, draw and pick of 29 cycles.
     - low
     - Wording. The specification gives the sampling time for ``TEMP`` = 0,
       ``TOPK`` = 1 and ``TOPK`` = K or 0 (plan, Metal-only ECO 2).
     - ``+test=limits`` tokens 54 and 55 (``TOPK`` = 0 at ``TEMP`` 0x1000
       over all K entries, token 95, where ``TOPK`` = 1 gives another) and
       ``+test=config`` tokens 20 and 21 (``TOPK`` = 1 at ``TEMP`` 0 and at
       0x0040). The bench does not measure the sampling time itself.
   * - P1
     - A macro gate (``ICGx1``, the only clock gate the flow allows) driving
       the 25 fF macro clock pin gives an edge of about 300 ps at SS, over the
       60 ps clock slew limit. The released tree step also reconnects every
       macro clock pin to a buffer on the ungated tree, so the gates would
       drive nothing and save nothing.
     - high
     - The release's own tree step (``flow/lp_cts.tcl``) takes each gate off
       the clock before the tree, feeds it from the net four levels above the
       nearest ungated leaf, and puts it with the macro's own ``BUFx6f`` beside
       the clock pin. The lead over the macro's input registers is read with
       the gate in the path, the gate moves up the tree (never onto the
       trunk) to aim at 45 ps, and the stage fails if any lead is under
       10 ps at FF after the last move.
     - R22: sign-off clocks check; lead 13.1 to 39.7 ps at FF after the last
       move (``sram_clocks.txt``); per-instance power of the six macros. R21
       trial at density 0.58 stopped on the lead check (0.4 ps).
   * - P2
     - Zero skew does not remove the register-to-register hold cells. A direct
       path between two gated banks with about 127 ps of unshared clock on
       each side needs about 37 ps at FF against about 35 ps of clock to QN
       and wire.
     - high
     - Register gates are placed at the middle of their sinks before the
       tree, and a gate whose registers span more than 60 um is copied, one
       copy per column of sinks, so that banks that talk directly hang under
       nearby copies. Target 4,500 hold cells, reported by class with
       endpoints.
     - R21 global-route trials on one placement: 2,105 hold cells after the
       tree with the copies against 3,126 without; R22 final 3,947 cells
       (``make hold-cell-target``), register to register 2,623 on 1,989
       endpoints against 3,560 on 2,767 in 2.1.
   * - P3
     - Chains ordered by falling clock arrival differ by about 0.2 ps between
       neighbours, below the error of placement-time arrivals, while their
       clock paths part above the gates, so each crossing keeps about one
       hold cell, and the order jumps across the band.
     - medium
     - After the tree each chain takes every leaf under one parent buffer
       before it leaves it, groups nearest first, and enters a new group at a
       leaf clocked at least 7 ps earlier where one exists.
     - R22: scan-input hold cells 304 on 256 endpoints against 1,048 on 746
       in 2.1. The chain wire is 46,033 um, 29.4% over 2.1's 35,582 um
       against a 10% bound; the same placement ordered by location alone
       gives 41,091 um with 511 scan endpoints short of hold before repair
       (R21). Superseded by P4.
   * - P4
     - The parent-group order of P3 puts 29.4% more wire on the chains than
       2.1 (bound 10%). Within a leaf, the walk nearest first from the leaf's
       middle leaves long returns, and the gate copies spread a leaf's flops
       wider than in 2.1; between groups the order jumps to reach an early
       leaf.
     - medium
     - The chains run leaf by leaf by location: each leaf is entered at its
       nearest flop, its walk is shortened by 2-opt, and the next leaf is
       chosen among the near ones by distance plus a price on the step's
       estimated hold need at FF, from the leaves' arrivals and the derate on
       the clock path that they do not share (``scripts/scan_order.py``).
     - R24: chain wire 37,916 um, +6.6% (``make chain-length``); scan-input
       hold cells 368 on 323 endpoints, all hold cells 3,718; before repair
       on one tree, 178 scan endpoints and 605 ps of need against 166 and
       961 ps with the P3 order (trial runs q1 and q0).
   * - W1
     - The power goal of the memory derivative took the 256 x 128 as free of
       leakage, and left out the buses that the frozen pins force across the
       band: every wide macro needs both 128-bit halves of the write beat,
       about 59,400 um of write wire and 17,900 um more of read wire, about
       1.8 mW before repeaters. On that basis the plan's 51.0 mW came to
       51.2 mW.
     - high
     - The goal was derived again (54.80 mW less 6.16 mW for three macros'
       clock-pin energy and leakage, plus about 2.2 mW of buses, about
       50.8 mW) and set at 52.5 mW. The east word select is kept as a net of
       its own, so that only ``u_half0_sram``'s read bits cross the band.
     - R26: power of two floorplans on the final layout (50.93 and
       49.77 mW); R27: 49.81 mW by group and per macro against 2.2's
       54.80 mW (R24); R29: 49.46 mW; R31: 49.36 mW; R34, the release layout:
       49.15 mW.
   * - W2
     - About 512 read and write nets cross the middle of the band, where the
       sorter, the FIFOs and the sampler's key buffer sit and the grade had no
       horizontal tracks to spare.
     - medium
     - The words of ``u_half1_sram`` and ``u_extra_sram`` are selected at the
       east end, the buses get rows of their own at the north and south edges
       of the band's middle with their repeaters fenced there, and the middle
       joins the risks proved at global route.
     - R26: the trial without bus rows overflowed one gcell on the sampler's
       key buffer; with them, no overflow; M4 61% and M6 39% of their tracks
       across x 150 to 220 um on the main run (``scripts/track_use.py``).
   * - W3
     - The clock pin of ``u_extra_sram`` faces the back of ``u_half1_sram``,
       about 42 um from the nearest row, which gives about 49 ps of clock
       slew at TT from a buffer in the band.
     - medium
     - A clock row above ``u_half1_sram`` holds the macro's gate and clock
       buffer, and the 45 ps target stays. R27 put the row next to the pin;
       since the rows must keep release 1.0's box, it now ends at the rows'
       east end, 31.2 um from the pin, fed by the band row's rails.
     - R27: ``make macro-clocks`` 28.8 ps at TT on ``u_extra_sram`` with the
       row at the pin. R29: 41.8 ps at TT on ``u_extra_sram`` (30.1 and
       31.5 ps on the others), 44.3 to 56.0 ps at SS; R34, the release
       layout: 41.7 ps (30.0 and 31.2), 44.2 to 56.0 ps at SS.
   * - W4
     - With both resets at their minimum length, the core left its own reset
       before the register file's reset had reached it and captured the
       pre-reset contents, or at power-up a random request, and opened its
       ports before ``presetn`` rose.
     - high
     - The core takes ``presetn`` through a synchronizer of its own and
       captures no copy while that shows the pin low. The synchronized
       request passes three more stages, so a request raised after the pin
       fell always finds it low (Memory derivative, Configuration after
       resets). Releases 1.0 to 2.2 keep their RTL and need ``rst_n`` held
       low until ``presetn`` has been low for 8 ``pclk`` cycles when both
       are asserted together (interface specification, Resets).
     - ``reset_both +together`` and ``reset_core +power_up`` (the runs at
       8 cycles), and ``make test-wide-power-up`` from random start states
       (R33). The testbench does not run the longer ``rst_n`` of 1.0 to
       2.2
   * - W5
     - The tree of the mended RTL's placement has 809 leaves of up to 64
       registers (1,169 before), so chains ordered with 2.2's settings change
       leaf less often and came out 12.6% under 2.2's chain wire, outside
       the 10% target.
     - low
     - The chain order takes candidate leaves within 40 um and prices each
       ps of a step's estimated hold need at 20 um, which spends the band's
       wire on the scan steps' hold (Memory derivative, Clock tree).
     - R33: 33,142 um, -12.6%, 235 scan-input hold cells; R34: 36,449 um,
       -3.9% (``make chain-length``), 129 scan-input hold cells
