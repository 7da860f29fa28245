R20: release 2.1
================

R20 is ``make signoff RELEASE=1`` on a clean clone of commit 680022a with an
empty ``build/``, beside the project's checkout and the locked files. It ran
96 minutes, with CI and the three DRC draws of the 2.1 layout
beside it for part of that time.

.. code-block:: text

   SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project checks passed on build/flow/current/final
   SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/eco1/final
   SIGNOFF PASS sablefish_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100/final
   build/flow/current/final/sablefish.def: OK
   build/flow/eco1/final/sablefish.def: OK
   build/flow/g1100/final/sablefish.def: OK
   SIGNOFF PASS sablefish_g1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_eco2/final

Each configuration's record check passed (17 of 17 items), and the 2.1
frozen check again passed its 15 items, so the figures of R09, R12, R17 and
R19 hold for the release. The 1.0, 1.1 and 2.0 final DEFs matched their
SHA-256 in ``runs/release_defs.sha256`` (those of R09, R12 and R17), and the
2.1 final DEF was that of R19 (SHA-256 d5c5a764ba4f...). The lines are in
``excerpts/r20_release21.txt``.

DRC draws
---------

The drc check alone ran three more times on the 2.1 layout of R19, each with
its own ``--out`` and ``--seed``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seed
     - Judged markers
     - Markers of stock rules, not judged
   * - 1
     - 0
     - 34,955
   * - 2
     - 0
     - 36,001
   * - 3
     - 0
     - 36,086

With the sign-off's own draw, four draws of 76 of the 380 windows ran on the
2.1 layout; their overlap was not counted. The lines are in
``excerpts/r20_drc_seeds_eco2.txt``.

CI
--

``.ci/run`` on a clean clone of 680022a, with an empty HOME, passed its 9
steps in 686 s (11.4 minutes), beside the release run: the 2.1 sources and
model self-test, the function checks of the 2.1 configuration with bench,
coverage and mutants, the status copy check, and the grade's flow through
placement, equivalence, the early sign-off and the floorplan check with its
failing cases. The lines are in ``excerpts/r20_ci.txt``.

Hand-off
--------

``make handoff HANDOFF_RUN=g1100`` and then ``make handoff`` built and checked
every view of 2.0 and of 2.1 from the same checkout (the layouts of R17 and
R19). The functional Liberty at SS has 1,102 timing groups for 2.0 and 1,104
for 2.1, the two new ones on ``tok_data[31]``.
