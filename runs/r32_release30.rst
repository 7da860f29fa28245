R32: release run of 1.0 to 3.0 with the 8 ps tree
==================================================

R32 is ``make signoff RELEASE=1`` on a clean clone of commit 69dcda1 with an
empty ``build/``, beside the project's checkout and the locked files, from
09:29 to 12:24 (175 min 3 s, ``runs/excerpts/r32_release30.txt``). 69dcda1
holds the R31 layout's sources (the tree builder's 8 ps skew bound for
release 3.0) and its row of ``runs/signoff.csv``.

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
final DEF is that of R31 byte for byte (SHA-256 c1387313...). At the release
the mutants of 3.0 read 29 of 30 (survivor 8, which only the extra bench
catches) and 19 of 20 (survivor 90, as in every release), both above their
bars. The run took 31 minutes longer than R30 (144 min); the three R31 DRC
draws ran beside it for its first 10 minutes and CI for 14, and the rest of
the difference was not traced.

CI ran on a clean checkout of 69dcda1 beside the release run
(``runs/excerpts/r32_ci.txt``): 14 steps in 14 min 4 s with an empty
``HOME`` and ``CI_JOBS=6``. After the release records, CI ran again on a
clean checkout of a977522, which changes documents and run records only,
alone on the machine with ``CI_JOBS=8``: 14 steps passed in 10 min 41 s.

Release 3.0 is therefore commit 69dcda1 (tag ``v3.0``, moved from
f6be57d). The first release run of 3.0, R30 on f6be57d, passed too; its
layout (R29) differs from R31's only in the clock tree, and is superseded
because its register branches were not at one insertion delay.
