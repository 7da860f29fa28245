R15: first whole sign-off of the grade
======================================

R15 is the first whole sign-off of ``signoff/sablefish_g1100.toml`` (without
``--record``), on the grade's first routed layout: commit c7fb5a4, built by
``make g1100`` on eight threads, with the spare flops joined to ``clk`` ahead
of the tree and the tree bound to 30 ps of skew. It took 21 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 237 s
   PASS  slack        36 of 36 items passed, 271 s
   PASS  power        4 of 4 items passed, 731 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  rtl          7 of 7 items passed, 1225 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for sablefish_g1100: run once with --record, and commit it
   SIGNOFF FAIL sablefish_g1100 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed: setup +34.2 ps at SS and hold +7.5 ps at
FF, power 59.5 mW on the workload (goal 65 mW), IR drop 2.11% on VDD and
1.27% on VSS, 0 judged DRC markers on the deck's 76 windows, frozen ports,
pins, pin order and outline against the 1.0 final DEF, and ``wr_extra``
+52.9 ps at SS to ``u_writer.next_half`` (``make path-classes``). The
record check failed because the grade has no row in ``runs/signoff.csv``
yet, which only a run with ``--record`` writes. The verdict lines are in
``excerpts/r15_signoff_g1100.txt``.

The project's checks on the same layout failed on the clock report, which
required ``scan_en`` at every SE pin while the spare flops have SE tied low
(review row G6). The report now counts the spare flops apart. The other checks
passed: scan shift of the 16 chains, SLVT 4.2% of the cells, the stall and
broadcast report (broadcast +43.4 ps setup at SS, +14.1 ps hold at FF, stall
+275.7 ps and +15.9 ps) and the hold cells by class.

The hold cells of this layout, 6,837 in all, were more than release 1.1's
5,408, with 820 on SRAM pins against 309. The cause and the fix are in R16.
