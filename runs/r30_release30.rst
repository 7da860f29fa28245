R30: release run of 1.0 to 3.0
===============================

R30 is ``make signoff RELEASE=1`` on a clean clone of commit f6be57d with an
empty ``build/``, beside the project's checkout and the locked files, from
06:10 to 08:34 (143 min 36 s, ``runs/excerpts/r30_release30.txt``). f6be57d
holds the R29 layout's sources and its row of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sablefish_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sablefish_g1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sablefish_g1100_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   build/flow/current/final/sablefish.def: OK
   build/flow/eco1/final/sablefish.def: OK
   build/flow/g1100/final/sablefish.def: OK
   build/flow/g1100_eco2/final/sablefish.def: OK
   build/flow/g1100_lp/final/sablefish.def: OK
   SIGNOFF PASS sablefish_g1100_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_wide/final

All six configurations read SIGNOFF PASS under the release bars, each with
its record check (17 of 17 figures as recorded) and no open row, and the
project's own checks passed on all six layouts. The five earlier final DEFs
are those of ``runs/release_defs.sha256`` (R09, R12, R17, R19, R24). The 3.0
final DEF is that of R29 byte for byte (SHA-256 a015daa3...). At the release
the mutants of 3.0 read 29 of 30 (survivor 8, which only the extra bench
catches) and 19 of 20 (survivor 90, as in every release), both above their
bars.

CI ran on a clean checkout of f6be57d beside the release run
(``runs/excerpts/r30_ci.txt``): 14 steps in 11 min 45 s with an empty
``HOME`` and ``CI_JOBS=6``. A first CI attempt, started with an emptied
environment (``env -i``), lost the flow's platform paths and failed its
synthesis step; it was a fault of the invocation, not of the project, and
was run again as above.
