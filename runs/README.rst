Runs
====

Each row is one build or sign-off run that decided something. Timing is at SS
for setup and FF for hold, in the functional mode, from the flow's own reports
unless the row says sign-off. The records beside this file give the paths,
the diagnosis and what followed.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 10 10 9 9 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synth 64
     - synthesis
     - -86.0 (ideal)
     - -12,700
     - \-
     - \-
     - \-
     - 46,010
     - R01
   * - sd64
     - placement
     - +38.8
     - 0
     - \-
     - \-
     - \-
     - 48,003
     - R02
   * - sd80
     - placement
     - +47.8
     - 0
     - \-
     - \-
     - \-
     - 53,298
     - R02
   * - sd96
     - placement
     - +12.5
     - 0
     - \-
     - \-
     - \-
     - 58,441
     - R02
   * - trial 64
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - 48,003
     - R03
   * - p2a
     - GDS
     - +66.9
     - 0
     - +2.0
     - 0
     - 0
     - 72,749
     - R04
   * - current, first grid
     - GDS
     - +52.4
     - 0
     - +3.5
     - 0
     - 0 (deck: 136)
     - 72,923
     - R04
   * - R05 sign-off
     - sign-off, FAIL
     - +50.5
     - 0
     - +1.1
     - 0
     - 0
     - 71,512
     - R05
   * - R06 sign-off
     - sign-off, PASS
     - +50.2
     - 0
     - +2.3
     - 0
     - 0
     - 71,512
     - R06
   * - e1 chains by leaf
     - global route
     - +38.8
     - 0
     - +6.2
     - 0
     - \-
     - 65,003
     - R07
   * - e2 max skew 15
     - global route
     - +30.6
     - 0
     - +8.1
     - 0
     - \-
     - 66,397
     - R07
   * - e3 SRAM clocks up
     - global route
     - +39.3
     - 0
     - +6.2
     - 0
     - \-
     - 64,501
     - R07
   * - e4 hold margin 8
     - final
     - +44.7
     - 0
     - +8.2
     - 0
     - 0
     - 65,333
     - R07
   * - e5 margins 7 and 6
     - final; sign-off, partial
     - +44.1 (sign-off +52.3)
     - 0
     - +8.0 (sign-off +7.1)
     - 0
     - 0
     - 65,241
     - R07
   * - current, SRAM lead
     - final
     - +30.5
     - 0
     - +8.3
     - 0
     - 0
     - 65,154
     - R07, R08
   * - R08 sign-off
     - sign-off, FAIL (design)
     - +35.5
     - 0
     - +7.6
     - 0
     - 0
     - 65,154
     - R08
   * - R09 sign-off
     - sign-off, PASS
     - +35.5
     - 0
     - +7.6
     - 0
     - 0
     - 65,154
     - R08
   * - R10 release
     - sign-off, release, PASS
     - +35.5
     - 0
     - +7.6
     - 0
     - 0
     - 65,154
     - R10
   * - ECO 1 A
     - ECO, stopped in hold step
     - -111.0 (new paths)
     - \-
     - -16.5
     - \-
     - \-
     - \-
     - R11
   * - ECO 1 B
     - ECO, failed: 160 cells moved
     - -0.3 (new paths)
     - \-
     - +11.2
     - \-
     - 0
     - 65,255
     - R11
   * - ECO 1 C
     - ECO, failed: setup
     - -0.3 (new paths)
     - \-
     - +11.2
     - \-
     - 0
     - 65,255
     - R11
   * - ECO 1 D
     - ECO
     - +1.8 (new paths)
     - 0
     - +11.2
     - \-
     - 0
     - 65,255
     - R11
   * - ECO 1 E
     - ECO; sign-off without bench, FAIL
     - +35.4 (sign-off)
     - 0
     - +7.5 (sign-off)
     - \-
     - 0
     - 65,255
     - R11
   * - ECO 1 F
     - ECO; sign-off subset, PASS
     - +21.2 (new paths)
     - 0
     - +9.8
     - \-
     - 0
     - 65,253
     - R11
   * - ECO 1 G
     - ECO, final layout of release 1.1
     - +20.9 (new paths)
     - 0
     - +8.2
     - \-
     - 0
     - 65,252
     - R11
   * - R12 sign-off 1.1
     - sign-off of ECO 1, PASS
     - +34.5
     - 0
     - +7.5
     - 0
     - 0
     - 65,252
     - R12, R13
   * - R13 release 1.1
     - sign-off of 1.0 and ECO 1, release, PASS
     - +35.5 / +34.5
     - 0
     - +7.6 / +7.5
     - 0
     - 0
     - 65,154 / 65,252
     - R12, R13
   * - R14 1.1 at 0.909 ns
     - timing of the 1.1 final layout with the grade's SDC
     - -70.1
     - -12,955
     - +8.2
     - \-
     - \-
     - 65,252
     - R14
   * - g1100 A
     - global route, no spare cells
     - +22.1
     - 0
     - +8.0
     - 0
     - \-
     - 64,883
     - R14
   * - g1100 B
     - global route, spare cells
     - +32.5
     - 0
     - +7.6
     - 1
     - \-
     - 67,194
     - R14
   * - g1100 C
     - global route, M4 0.05
     - +34.4
     - 0
     - +7.6
     - 1
     - \-
     - 67,202
     - R14
   * - g1100 D
     - global route, density 0.60
     - +22.6
     - 0
     - +7.6
     - 0
     - \-
     - 67,354
     - R14
   * - R15 g1100
     - GDS; sign-off, FAIL on the record alone
     - +34.2 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 67,361
     - R15
   * - g1100 h1
     - global route, SRAM taps four levels up
     - +22.4
     - 0
     - +8.0
     - 0
     - \-
     - 67,363
     - R16
   * - g1100 h2
     - clock tree, large buffers only: stopped (RSZ-0060)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R16
   * - g1100 G
     - global route, spare flops after the tree
     - +24.0
     - 0
     - +8.0
     - 1
     - \-
     - 66,772
     - R16
   * - g1100 h3
     - global route, G with skew bound 15 ps
     - +20.9
     - 0
     - +7.3
     - 1
     - \-
     - 66,429
     - R16
   * - g1100 d58
     - clock tree, density 0.58: stopped (RSZ-0060)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R16
   * - g1100 p40, p30
     - placement, partial blockage: stopped (DPL-0033)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R16
   * - g1100 h3, M2 0.15
     - global route
     - +30.8
     - 0
     - +7.4
     - 0
     - \-
     - 66,427
     - R16
   * - R17 g1100
     - GDS; sign-off, PASS, recorded
     - +34.9 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 66,974
     - R16, R17
   * - R18 release 2.0
     - sign-off of 1.0, ECO 1 and the grade, release, PASS
     - +35.5 / +34.5 / +34.9
     - 0
     - +7.6 / +7.5 / +7.7
     - 0
     - 0
     - 65,154 / 65,252 / 66,974
     - R17, R18
   * - eco2 wire 1
     - ECO wiring: stopped (ODB-0370, dont_touch spare)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 66,974
     - R19
   * - eco2 check 1
     - ECO checking session, parasitics not read back per corner (wrong reading)
     - +55.0
     - \-
     - -48.9
     - \-
     - 0
     - 66,974
     - R19
   * - eco2 try 1
     - GDS; partial sign-off without the function group, PASS
     - +34.9 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 66,974
     - R19
   * - R19 eco2
     - GDS; sign-off, PASS, recorded
     - +34.9 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 66,974
     - R19
   * - R20 release 2.1
     - sign-off of 1.0, ECO 1, the grade and ECO 2, release, PASS
     - +35.5 / +34.5 / +34.9 / +34.9
     - 0
     - +7.6 / +7.5 / +7.7 / +7.7
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974
     - R19, R20
   * - R21 lp trials
     - tree-step trials at global route, t1 to t6 (R21)
     - +24.8 to +33.2 (placement and global route)
     - 0
     - +7.0 to +7.9 (flow)
     - 0 to 23 gcells
     - \-
     - 63,528 to 65,222
     - R21
   * - R22 lp
     - GDS; sign-off, PASS, recorded
     - +35.8 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 65,225
     - R22
   * - R23 lp
     - GDS with the port hold buffer; sign-off, PASS, recorded
     - +35.8 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 65,226
     - R23
   * - q0, q1 lp chains
     - tree step cut after the restitch: parent-group order (q0) and priced
       order (q1), hold need before repair
     - \-
     - \-
     - 166 / 178 scan endpoints short
     - \-
     - \-
     - \-
     - R24
   * - R24 lp
     - GDS with the priced chain order; sign-off, PASS, recorded
     - +27.4 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 65,469
     - R24
   * - release 2.2 attempts 1, 2
     - stopped by hand to add the macro clock report (e1ce2e2); 1.0, 1.1, 2.0
       PASS, then the DEF comparison after 2.0 failed on the 2.1 DEF not yet
       built (111522d)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R25
   * - R25 release 2.2
     - sign-off of 1.0, ECO 1, the grade, ECO 2 and 2.2, release, PASS
     - as R09, R12, R17, R19, R24 (record checks)
     - 0
     - as R09, R12, R17, R19, R24
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974 / 65,469
     - R25
   * - wide t0
     - global route, stopped on 1 overflowing gcell (no bus rows)
     - +17.3
     - 0
     - \-
     - 1
     - \-
     - \-
     - R26
   * - wide d56
     - global route, density 0.56
     - +21.3
     - 0
     - -1.5
     - 0
     - \-
     - 65,602
     - R26
   * - wide b24
     - global route, bus rows
     - +24.6
     - 0
     - +7.5
     - 0
     - \-
     - 65,143
     - R26
   * - wide first
     - GDS, plan's floorplan (lanes at both ends); power 50.93 mW
     - +19.2
     - 0
     - +8.1
     - 0
     - 0
     - 66,024 (global route)
     - R26
   * - wide centre
     - global route, lanes at the centre
     - +26.0
     - 0
     - +7.8
     - 0
     - \-
     - 66,981
     - R26
   * - wide free
     - GDS, lanes left to placement; power 49.77 mW
     - +20.4
     - 0
     - +8.4
     - 0
     - 0
     - 63,858 (global route)
     - R26
   * - wide bal
     - global route, branches moved to the ungated registers' mean; 3,749 hold cells
     - +22.4
     - 0
     - +8.0
     - 0
     - \-
     - 64,891
     - R26
   * - wide f2, bal2
     - global route, branch balance on the mean of all registers (no change made)
     - +29.3
     - 0
     - +7.4
     - 0
     - \-
     - 64,908
     - R26
   * - R27 wide
     - GDS; sign-off, OPEN on the frozen outline, recorded
     - +51.9 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 64,916
     - R27
   * - release 3.0 attempt 1
     - on 9ef891a: 1.0, 1.1, 2.0 PASS (release), stopped at the 2.1 GDS on a full disk
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R28
   * - R28 release 3.0
     - on eb2b677: 1.0, 1.1, 2.0, 2.1, 2.2 PASS (release), five DEFs unchanged;
       3.0 FAIL on the open frozen outline only (29 passed), DEF that of R27
     - as R09, R12, R17, R19, R24
     - 0
     - as R09, R12, R17, R19, R24
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974 / 65,469
     - R28
   * - R29a rows
     - floorplan in the release 1.0 rows; first clock row cut off from VDD (PSM-0069)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - R29
   * - R29a rows
     - GDS; frozen alone PASS; 4,629 hold cells (target 4,000); whole sign-off stopped after 16 checks
     - +39.6
     - 0
     - +8.1
     - 0
     - 0
     - 66,415
     - R29
   * - wide t1
     - global route, branch balance off
     - +19.2
     - 0
     - +8.0
     - 0
     - \-
     - 65,940
     - R29
   * - wide t2
     - global route, clusters of at most 24 sinks
     - +28.7
     - 0
     - +7.3
     - 0
     - \-
     - 64,568
     - R29
   * - wide t3
     - global route, clusters at most 60 um across
     - +30.0
     - 0
     - +7.4
     - 0
     - \-
     - 64,543
     - R29
   * - wide t4
     - global route, two trunk stages
     - +26.6
     - 0
     - +7.9
     - 0
     - \-
     - 66,355
     - R29
   * - wide t5
     - global route, clusters at most 80 um across
     - +21.1
     - 0
     - +7.4
     - 0
     - \-
     - 64,915
     - R29
   * - wide t6
     - global route, at most 60 um and 24 sinks
     - +25.9
     - 0
     - +7.9
     - 0
     - \-
     - 65,543
     - R29
   * - wide t7
     - global route, clusters at most 45 um across
     - +24.8
     - 0
     - +7.9
     - 0
     - \-
     - 64,595
     - R29
   * - R29 wide
     - GDS; sign-off PASS (29), recorded; 2,910 hold cells
     - +41.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 64,550
     - R29
   * - R30 release 3.0
     - on f6be57d: 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 PASS (release), five DEFs unchanged, 3.0 DEF that of R29
     - as R09, R12, R17, R19, R24, R29
     - 0
     - as R09, R12, R17, R19, R24, R29
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974 / 65,469 / 64,550
     - R30
   * - wide b0
     - global route, R29's tree (15 ps skew bound); worst branch 12.1 ps, 2,903 hold cells
     - +30.0
     - 0
     - +7.4
     - 0
     - \-
     - 64,543
     - R31
   * - wide b1
     - global route, skew bound 8 ps; worst branch 6.4 ps, 2,794 hold cells
     - +26.3
     - 0
     - +7.6
     - 0
     - \-
     - 64,133
     - R31
   * - wide b2
     - global route, bound 8 ps, branch step off; worst branch 7.1 ps, 2,651 hold cells
     - +35.8
     - 0
     - +7.3
     - 0
     - \-
     - 63,865
     - R31
   * - wide b3, b5
     - global route, bounds 5 and 6 ps: the tree of b1
     - +26.3
     - 0
     - +7.6
     - 0
     - \-
     - 64,133
     - R31
   * - wide b4
     - global route, bound 5 ps, branch step off: the tree of b2
     - +35.8
     - 0
     - +7.3
     - 0
     - \-
     - 63,865
     - R31
   * - wide b1, b2 GDS
     - GDS; worst branch 6.6 / 7.6 ps routed, 8 / 14 branches over 5 ps, 2,798 / 2,656 hold cells
     - \-
     - \-
     - \-
     - 0
     - 0
     - 64,133 / 63,865
     - R31
   * - R31 wide
     - GDS; sign-off PASS (29), recorded; 2,798 hold cells, worst branch 6.6 ps
     - +38.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 64,137
     - R31
   * - R32 release 3.0
     - on 69dcda1: 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 PASS (release), five DEFs unchanged, 3.0 DEF that of R31
     - as R09, R12, R17, R19, R24, R31
     - 0
     - as R09, R12, R17, R19, R24, R31
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974 / 65,469 / 64,137
     - R32
   * - wide t1
     - tree step (lead check off): ``u_extra_sram`` leads by 5.1 ps after the branch step moved its port's write-data gate up
     - +22.5 (tree)
     - 0
     - +7.0
     - \-
     - \-
     - 63,552
     - R33
   * - wide, first route
     - routing: 0 markers, one ring of wire on ``net193``, wiring check fails
     - +71.7 (route)
     - 0
     - \-
     - 0
     - 0
     - 64,775
     - R33
   * - wide c1
     - global route, leaves bounded to 25 registers: 1,157 leaves, 3,453 hold cells, worst branch 13.6 ps
     - +29.7
     - 0
     - +7.6
     - 0
     - \-
     - 64,952
     - R33
   * - R33 wide
     - GDS with the reset mend; sign-off PASS (29), recorded; 3,772 hold cells, worst branch 8.4 ps, chain wire -12.6%
     - +38.0 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 64,775
     - R33
   * - wide s1
     - global route, chain order with candidates within 40 um and 20 um a ps of hold need: chain wire -3.9%, 129 scan-input hold cells, 3,668 in all
     - +22.2
     - 0
     - +8.0
     - 0
     - \-
     - 64,611
     - R34
   * - R34 wide
     - GDS with the chain order of s1 (final DEF that of s1); sign-off PASS (29), recorded; 3,668 hold cells, worst branch 7.7 ps, chain wire -3.9%
     - +31.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 64,611
     - R34
   * - R35 release 3.0
     - on 2a85815: 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0 PASS (release), five DEFs unchanged, 3.0 DEF that of R34
     - as R09, R12, R17, R19, R24, R34
     - 0
     - as R09, R12, R17, R19, R24, R34
     - 0
     - 0
     - 65,154 / 65,252 / 66,974 / 66,974 / 65,469 / 64,611
     - R35
