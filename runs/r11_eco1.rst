R11: ECO 1 on the release 1.0 layout
====================================

R11 covers the runs of ``make eco1-layout`` and of the ECO's sign-off
configuration that led to the release 1.1 layout. Each starts from the release
1.0 final database (``build/flow/current/final``, the layout of R09 and R10)
and adds the patch logic of ``eco/eco1/patch_logic.sv`` and five scan flops.
The ECO stage takes under two minutes on eight threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 12 12 24

   * - Run
     - Change
     - Setup, new paths (ps)
     - Hold, new paths (ps)
     - Cells added / moved
     - Outcome
   * - A
     - first run: patch synthesized for area (69 cells), the pass flag taken
       from the issue multiplexer in the issue cycle
     - -111.0
     - -16.5
     - \- / \-
     - stopped in the hold step: the resizer's delay cell took another name
       than the one asked for
   * - B
     - pass flag taken from the first pipeline stage (``key_1_q``); patch
       timed against its SDC (issue multiplexer at 790 ps)
     - -0.3
     - +11.2
     - 101 / 160
     - failed the stage's own check: inserting the six delay cells with the
       resizer legalized their neighbours and moved 160 release 1.0 cells
   * - C
     - delay cells made by database calls and placed into fill like the
       patch
     - -0.3
     - +11.2
     - 101 / 0
     - failed on the setup miss
   * - D
     - issue multiplexer at 820 ps in the patch SDC, for the load the taps
       add to it
     - +1.8
     - +11.2
     - 101 / 0
     - passed, with too little margin to keep
   * - E
     - patch synthesized at high effort for speed (90 cells)
     - +21.4
     - +9.7
     - 101 / 0
     - passed; sign-off of logic, timing, layout and decks below
   * - F
     - input ports tapped after their port buffers
     - +21.2
     - +9.8
     - 99 / 0
     - passed
   * - G
     - the D and SI pins of every flop on a clock leaf that gained a new flop
       count as ends of new paths; the stage fails on an end under the 8 ps
       margin, also one whose delay cell setup cannot pay, and on a block hold
       under the start layout's (8.3 ps in the stage's own timing)
     - +20.9
     - +8.2
     - 98 / 0
     - passed; final layout of the ECO

The first path of run A, from the report of the ECO stage::

    u_sampler.issue_q[4]$_DFFE_PP_/CLK      368.5
    _092167_/Y (INVx1, issued key)          1122.1
    eco1_patch098/Y ... eco1_patch109/Y     1419.2
    u_sampler.tok_saturated_q$_DFF_P_/D     1419.3   required 1308.3   slack -111.0

The issue multiplexer of the sampler spends about 750 ps of the cycle, so a
key compare behind it leaves under 200 ps. The weight pass now collects the
flag from the registered key of its first stage, and only the greedy flag
still reads the multiplexer in the cycle that loads the token.

Sign-off of run E
-----------------

``signoff run`` of the ECO configuration with ``--only
logic,timing,layout,decks,project`` (the bench of the patched copy was not
ready) on the layout of run E:

::

    PASS  equiv        6 of 6 items passed, 191 s
    FAIL  frozen       5 of 6 items passed, 257 s
            fail listed: 1 frozen.except names that match no change: FILLER*
    FAIL  electrical   12 of 13 items passed, 314 s
            fail port_buffers: 11 ports meet logic with no buffer or pad between: paddr[10], ...
    PASS  slack        36 of 36 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1275 s
    PASS  rtl          7 of 7 items passed, 1580 s

The frozen check does not count fill as a change, so the exception for it
matched nothing and was removed. The patch had tapped the nets of eleven input
ports ahead of their port buffers; run F takes each buffer's output. Power and
IR drop did not run because the power workload named the run without its
case folder.

Run F with ``--only frozen,electrical,slack,equiv,structure,crossings,goals``
passed every check but the goals that need the bench and the die figure, which
that selection does not measure. The frozen check's lines::

    ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
    cells_added 99, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 343

Estimate against measured
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 16 16

   * - Figure
     - Estimate (plan, ECO 1)
     - Run F
     - Goal
     - Parts measured
   * - cells_added
     - 110 to 115
     - 99
     - at most 400
     - patch 90, registers 5, delay cells 4, buffers 0
   * - cells_removed
     - 0
     - 0
     - at most 50
     - \-
   * - cells_moved
     - 0
     - 0
     - 0
     - \-
   * - nets_rerouted
     - 280 to 350
     - 343
     - at most 1,000
     - 245 nets of new cells; the rest moved by the router to make way

The delay cells came to three or four, not fifteen. In run F they went on the
SI pins of three new flops, whose chain neighbour sits on another clock leaf,
and on the D pin of ``prdata[2]``. The ECO stage took out 391 fill cells under
the new cells and put 59 back in the rest of their gaps.

The stage's hold check was seen to fail once on a bad input: run G's script
with ``ECO_HOLD_MARGIN`` = 40 and one round, a margin out of reach, added 109
delay cells, kept the miss at ``tok_saturated_q/D`` (setup slack 21 ps could
not pay for its cell) and stopped::

    Error: eco1.tcl, 711 the ECO leaves hold under its margin or under the start layout's:
      new paths: setup 21.1 ps, hold 12.5 ps; block: setup 21.1 ps, hold 8.3 ps
