R10: release run
================

R10 is the release run of 1.0. A clean checkout of commit 19ee8cb (tag
``v1.0``), with an empty ``build/``, ran ``make signoff RELEASE=1``, which
rebuilt every stage from synthesis to GDS and then ran the whole sign-off with
the release bars and the project's own checks. It was followed by
``make handoff`` in the same checkout.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sablefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt final DEF was byte for byte the one of R09 (its SHA-256 begins
443ace343b9a8561), so every figure equals R09's, and the record check found
all 17 main figures within its bounds of ``runs/signoff.csv``. Setup +35.5 ps
at SS, hold +7.6 ps at FF, IR drop 1.77% and 1.16% (estimates), 53.8 mW
(estimate). ``signoff/pending`` and ``tb/pending`` held no row. The project's
own checks passed, and ``make handoff`` wrote and checked all 32 views and
reports. The verdict lines are in ``excerpts/r10_release.txt``.

What the release does not cover is listed in the README's status: the DRC
windows that the sign-off did not draw, the SRAM estimates, flat timing in the
chip and the views in a top-level session.
