R35: release run of 1.0 to 3.0 with the chain order of R34
==========================================================

R35 is ``make signoff RELEASE=1`` on a clean clone of commit 2a85815 with an
empty ``build/``, beside the project's checkout and the locked files, from
01:21 to 04:27 (186 min 19 s, ``runs/excerpts/r35_release30.txt``). 2a85815
holds the R34 layout's sources (the chain order of review row W5 in
``flow/wide.mk``) and its rows of ``runs/signoff.csv``.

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
project's own checks passed on all six layouts, the chain wire bound of 3.0
among them. The five earlier final DEFs are those of
``runs/release_defs.sha256`` (R09, R12, R17, R19, R24). The 3.0 final DEF is
that of R34 byte for byte (sha256 5b2709cc...). At the release the mutants
of 3.0 read 29 of 30 (survivor 8, which only the extra bench catches) and
19 of 20 (survivor 90, as in every release), both above their bars.

CI ran on a clean checkout of 2a85815 beside the first 16 minutes of the
release run (R34, ``runs/excerpts/r34_ci.txt``): 15 steps passed in 15 min
41 s with an empty ``HOME`` and ``CI_JOBS=6``. After the release records, CI
ran again on a clean checkout of ab259ab, which changes documents and run
records only, alone on the machine: 15 steps passed in 13 min 20 s.

Release 3.0 is therefore commit 2a85815 (tag ``v3.0``, moved from 6168aa0,
whose layout R33 had the chains 12.6% under 2.2's wire and was not run
through a release run).
