R25: release 2.2
================

R25 is ``make signoff RELEASE=1`` on a clean clone of commit c7b58ae with an
empty ``build/``, beside the project's checkout and the locked files. It ran
136 minutes (8,180 s), alone on the machine. The 2.2 own checks passed on the
rebuilt layout: chain wire +6.6%, 3,718 hold cells, macro clock report and
its failing cases, macro gate test, source comparison.

.. code-block:: text

   SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   project checks passed on build/flow/current/final
   SIGNOFF PASS sablefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/eco1/final
   SIGNOFF PASS sablefish_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100/final
   SIGNOFF PASS sablefish_g1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_eco2/final
   build/flow/current/final/sablefish.def: OK
   build/flow/eco1/final/sablefish.def: OK
   build/flow/g1100/final/sablefish.def: OK
   build/flow/g1100_eco2/final/sablefish.def: OK
   SIGNOFF PASS sablefish_g1100_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks passed on build/flow/g1100_lp/final

Each configuration's record check passed (17 of 17 items), and the frozen
check of each configuration that has one (1.1 to 2.2) passed, so the figures of R09, R12, R17,
R19 and R24 hold for the release. The 1.0, 1.1, 2.0 and 2.1 final DEFs
matched their SHA-256 in ``runs/release_defs.sha256`` (those of R09, R12, R17
and R19), and the 2.2 final DEF was that of R24 byte for byte (SHA-256 aba00188700...). The lines are in
``excerpts/r25_release22.txt``.

Attempts before R25
-------------------

Two earlier attempts of the release run were stopped:

* On commit e1ce2e2, stopped by hand during the 1.0 sign-off, to add the
  macro clock report (``make macro-clocks``) and its failing case to the 2.2
  own checks (commit 111522d).
* On commit 111522d: 1.0, 1.1 and 2.0 read SIGNOFF PASS (29, 30 and 30
  passed) with their own checks, and then ``make check-release-defs``, run
  after 2.0 as in release 2.1, failed: ``runs/release_defs.sha256`` now lists
  the 2.1 DEF too, which that point of the run had not built yet. The run was
  stopped, and ``make signoff`` now compares the four DEFs once, after 2.1
  (commit c7b58ae).

CI
--

CI (``.ci/run`` with HOME unset, six jobs) on a clean checkout of 111522d
passed 10 steps in 13 min 19 s (``excerpts/r25_ci.txt``), beside the second
attempt; on e1ce2e2 it had passed 10 steps in 14 min 38 s beside the first.
c7b58ae changes only the Makefile's sign-off order, which CI does not run.
