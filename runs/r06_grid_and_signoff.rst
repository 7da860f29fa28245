R06: macro supply stacks and the signed-off run
===============================================

R05 read 11.7% static drop on VDD and 11.5% on VSS, against the 3% limit:

::

    fail drop/VDD: 11.738 % (at most 3), 82.2 mV at u_buffer.u_extra_sram0.u_macro (9.44, 45.168)

The macros' M4 supply pins reach the grid through M5 straps of the macro grid
and the M6 straps above them, but only the band had M5 to M8 stacks. Each
macro group's current (about 5.9 mW a macro in the workload, 3 mW of it the
specification's allowance) therefore ran some 50 um along the 0.288 um M6
straps to the first stack. The west group, three macros deep, was worst:
0.618 V at ``u_extra_sram0`` against 0.671 to 0.681 V on the east side.

The macro grid now has its own M5 to M8 stacks, with the core grid's six-row
limit so that M6.W.2 stays clean (commit 2e5adc3). Placement and timing were
unchanged by it. A partial run on that grid (irfix) read 1.81% on VDD and
1.16% on VSS, and the rebuilt layout was then signed off whole with
``--record``, which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R05 (8892c6b)
     - R06 (2e5adc3)
   * - IR drop VDD / VSS
     - 11.74% / 11.50%
     - 1.81% / 1.16%
   * - Setup at SS, func
     - +50.5 ps
     - +50.2 ps
   * - Hold at FF, func
     - +1.1 ps
     - +2.3 ps
   * - Power, workload
     - 54.2 mW
     - 54.1 mW
   * - DRC judged markers (76 of 380 windows)
     - 0
     - 0
   * - Verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF PASS, 28 passed

R06 took 36 minutes at 12 cores. The verdict lines are in
``excerpts/r06_signoff_whole.txt`` and the stall and key-broadcast report in
``excerpts/r06_stall_broadcast_SS.txt`` and ``_FF.txt``: 137 stall endpoints
with worst setup +307.5 ps at SS and worst hold +18.1 ps at FF, and 4,173
broadcast endpoints with +60.4 ps and +16.3 ps, none covered by an exception.
The project's own checks (``make project-checks``) passed on the same layout.

Still not checked: the DRC deck on the 304 windows that the sign-off did not
draw, and current density, which the kit does not limit.
