R03: trial route of the macro pins and supplies
===============================================

Before the outline was settled we routed the placed design at SORT_DEPTH 64 in
the planned outline with upright macros (``make trial-route``, commit 5e90aec).

* Global route: no overflow. The congestion report shows one tile at 16 of 15
  horizontal tracks.
* All 1,602 SRAM signal pins have route guides, and the router's pin-access
  check found no pin without an access point.
* ``check_power_grid`` on VDD and VSS finds every shape connected, the six
  macros' M4 supply pins included, through the M5 straps over the macros.
* A detailed route of the whole design, run once by hand and not a make
  target, finished with 0 violations.

The supply check of our own also found, on an earlier version of the flow,
that swapped scan flops and repair buffers were not yet joined to the supply
nets (27,872 pins). ``check_power_grid`` had not reported it. The flow now runs
the global connection after every step that adds cells.

Not checked here: IR drop, and DRC of the M5 to M8 stacked vias.
