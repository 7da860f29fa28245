R28: release run of 1.0 to 3.0
===============================

R28 is ``make signoff RELEASE=1`` on a clean clone with an empty ``build/``,
beside the project's checkout and the locked files.

Attempt 1
---------

On commit 9ef891a, started at 00:12. Releases 1.0, 1.1 and 2.0 read SIGNOFF
PASS under the release bars (29, 30 and 30 passed) and their own checks
passed. At 01:38 the disk filled, with the build folders of earlier release
runs and trial runs still on it, and the GDS stage of 2.1 failed on it
(``excerpts/r28_release30_attempt1.txt``). The old folders were removed and
the run was started again.

Attempt 2
---------

On commit eb2b677, started at 01:48 (eb2b677 adds run records, documents,
the four-state reset test to the 3.0 own checks and CI, and the DRC draws'
record to 9ef891a).

.. code-block:: text

   SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project checks passed on build/flow/current/final
   SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/eco1/final
   SIGNOFF PASS sablefish_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100/final
   SIGNOFF PASS sablefish_g1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_eco2/final
   SIGNOFF PASS sablefish_g1100_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_lp/final
   build/flow/current/final/sablefish.def: OK
   build/flow/eco1/final/sablefish.def: OK
   build/flow/g1100/final/sablefish.def: OK
   build/flow/g1100_eco2/final/sablefish.def: OK
   build/flow/g1100_lp/final/sablefish.def: OK

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 read SIGNOFF PASS under the release bars,
each with its record check, and their own checks passed. The five final DEFs
matched their SHA-256 in ``runs/release_defs.sha256``, those of R09, R12, R17,
R19 and R24, so the five releases are unchanged.

Release 3.0 was then built and signed off under the release bars::

   FAIL  frozen       3 of 4 items passed, 251 s
           fail outline: 1 changes: core (was 64.206 1.08 307.854 89.64, is 38.664 1.08 337.716 89.64) [open: ...]
   SIGNOFF FAIL sablefish_g1100_wide (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_wide/final

Every check but the frozen outline passed, the record check among them (17 of
17 items within 2% of R27), and the own checks of 3.0 passed, the four-state
reset test among them. Under the release bars the open row of
``signoff/pending`` is a failure, so ``make signoff`` ended with exit 2 on
release 3.0 alone. The rebuilt 3.0 final DEF was that of R27 byte for byte
(SHA-256 066c7efd...). The run took 165 minutes; the lines are in
``excerpts/r28_release30.txt``.

CI
--

CI (``.ci/run`` with an empty HOME, six jobs) on a clean checkout of 9ef891a
passed 13 steps in 14 min 53 s beside attempt 1, and on eb2b677 14 steps in
12 min 50 s beside attempt 2 (``excerpts/r28_ci.txt``).
