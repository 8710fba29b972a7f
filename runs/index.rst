Flow runs
=========

Each run that decided something has a short record beside this table. Timing is at the
slow corner (SS, 0.63 V, 100 C) in the functional constraints of the flow, with ideal
clocks up to placement and propagated clocks after the tree. Hold is the worst of the
slow and fast corners. A dash means that the run did not reach the stage that gives the
figure. Utilization counts standard cells, taps and macros against the core.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - standard-cell area
     - utilization
   * - :doc:`001-place-depth4`
     - 2026-12-22
     - ee04d5f, with the flow files uncommitted (since in e397ec6), FIFO_DEPTH 4
     - placement
     - -152.4 ps
     - -354.2 ns
     - \-
     - \-
     - \-
     - 7,433.1 um2
     - 55.5%
   * - :doc:`002-depth-trials`
     - not kept
     - not kept
     - synthesis at depths 2 to 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`003-place-repair`
     - 2026-12-22
     - e397ec6, with uncommitted changes to flow/config.mk and a new
       flow/scripts/place_repair.tcl
     - placement
     - -3.0 ps
     - -15.9 ps
     - \-
     - \-
     - \-
     - 8,782.0 um2
     - 54.6%
   * - :doc:`004-place-shallow-compare`
     - 2026-12-22
     - 2478ca5, with uncommitted changes to Makefile, flow/config.mk and flow/scripts
     - placement
     - -6.2 ps
     - -169.7 ps
     - \-
     - \-
     - \-
     - 8,964.1 um2
     - 55.5%
   * - :doc:`005-cts-first`
     - 2026-12-22
     - 61a8926, with uncommitted changes to flow/config.mk and flow/scripts
     - clock tree, stopped in setup repair
     - -254.3 ps before repair
     - -534.7 ns
     - -145.4 ps before repair
     - \-
     - \-
     - \-
     - \-
   * - :doc:`006-cts-macro-gates`
     - 2026-12-22
     - b869b5e, with uncommitted changes to flow/config.mk and flow/scripts
     - clock tree, stopped in setup repair
     - -143.9 ps
     - -428.3 ns
     - -134.1 ps before repair
     - \-
     - \-
     - \-
     - \-
   * - :doc:`007-cts-pass-limit`
     - 2026-12-22
     - ae4a6fc, with uncommitted changes to flow/config.mk and flow/scripts
     - clock tree, stopped in hold repair
     - -185.9 ps
     - -545.0 ns
     - -70.9 ps during repair
     - \-
     - \-
     - \-
     - \-
   * - :doc:`008-newrtl-cts`
     - 2026-12-22
     - 5a7a00d, with the RTL of 0f8acc0 uncommitted (committed 35 s after the start) and uncommitted changes to flow/config.mk and flow/scripts
     - clock tree, stopped in setup repair
     - -111.0 ps before repair
     - -221.8 ns
     - -95.7 ps before repair
     - \-
     - \-
     - 9,539.3 um2 placed
     - 56.2% placed
   * - :doc:`009-cts-hold-stall`
     - 2026-12-22
     - 2ef1baf, with uncommitted changes to flow/config.mk and flow/scripts
     - clock tree, stopped in hold repair
     - -151.0 ps before repair
     - -600.7 ns
     - -13.7 ps during repair
     - \-
     - \-
     - 9,460.3 um2 placed
     - 55.9% placed
   * - :doc:`010-cts-grt`
     - 2026-12-22
     - 2ef1baf, with uncommitted changes to flow/config.mk and flow/scripts
     - global route, stopped in hold repair
     - -204.9 ps (-151.7 ps after the tree)
     - -856.9 ns
     - -17.5 ps after the tree
     - 0
     - \-
     - 9,460.3 um2 placed
     - 55.9% placed
   * - :doc:`011-cts-slvt`
     - 2026-12-22
     - 22d06cf
     - clock tree
     - -54.7 ps
     - -132.4 ns
     - -10.3 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`012-grt-slvt`
     - 2026-12-22
     - a088931
     - global route, detailed routing stopped
     - -139.4 ps
     - -531.6 ns
     - -5.5 ps
     - 0
     - \-
     - \-
     - \-
   * - :doc:`013-full-route-signoff`
     - 2026-12-22
     - a3950de
     - GDS and full sign-off (SIGNOFF OPEN)
     - -116.0 ps
     - -337.9 ns
     - -13.8 ps
     - 0
     - 0
     - 10,881.5 um2
     - 62.0%
   * - :doc:`014-delay-mapping`
     - 2026-12-22
     - a3950de with ABC_AREA = 1 on the command line
     - global route
     - -28.4 ps
     - -1.9 ns
     - -0.6 ps
     - 0
     - \-
     - \-
     - \-
   * - :doc:`015-delay-mapped-full-pass`
     - 2026-12-23
     - 5fe814c
     - GDS and full sign-off (SIGNOFF OPEN: setup, removal and slew)
     - -30.2 ps
     - -0.38 ns
     - met (+2.0 ps at FF in the flow's report)
     - 0
     - 0
     - 12,372.3 um2
     - 64.3%
   * - :doc:`016-hold-and-loop-analysis`
     - 2026-12-23
     - run 015's databases (5fe814c), scripts in flow/analysis
     - analysis only, no stage run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`017-closure-pass`
     - 2026-12-23
     - 692105e, routed ECO at f9747e4
     - GDS and full sign-off (SIGNOFF OPEN: setup)
     - -32.4 ps
     - -0.34 ns
     - met (+5.2 ps at FF in the flow's report)
     - 0
     - 0
     - 12,374.4 um2
     - 64.3%
   * - :doc:`018-scan-reorder-trial`
     - 2026-12-23
     - run 015's tree (5fe814c), flow/analysis/scan_reorder.tcl
     - the tree's repair, on a copy
     - -24.3 ps (was -12.7)
     - -0.59 ns
     - +2.3 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`019-revb-eco-trial`
     - 2026-12-23
     - ee89a8c on run 015's final database
     - revision B ECO before detailed routing
     - -171.8 ps (placement estimate)
     - \-
     - +1.8 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`020-read-clock-eco`
     - 2026-12-23
     - ccb023e to 9f535b4 on run 017's routed database
     - clock ECO, SLVT ECO and GDS; full sign-off (SIGNOFF OPEN: setup) and own checks
     - -16.5 ps
     - -0.08 ns
     - +4.9 ps at FF
     - 0
     - sign-off drc and routing pass (2,658 router markers)
     - \-
     - \-
   * - :doc:`021-revb-eco-decode`
     - 2026-12-23
     - 7d02468 on run 017's final database
     - revision B ECO before detailed routing, five trials
     - -32.4 ps (revision A's own path; +2.8 ps through the shortcut), placement estimate,
       not borne out after routing (run 023)
     - \-
     - +5.1 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`022-skew-eco`
     - 2026-12-23
     - 1834eaf, on run 020's 5_6_eco.odb
     - skew ECO in two rounds, GDS, full sign-off: SIGNOFF PASS
     - +4.7 ps
     - 0.0 ns
     - +2.2 ps at FF
     - \-
     - sign-off drc and routing pass (2,067 router markers)
     - 12,374 um2 (sign-off's cell area)
     - 64.3%
   * - :doc:`023-revb-routed-on-020`
     - 2026-12-23
     - a0ec599 (main ddb89ff) on run 020's final database
     - revision B ECO, routing (two iterations), GDS and sign-off (SIGNOFF FAIL)
     - -100.4 ps
     - -12.29 ns
     - +4.4 ps at FF
     - \-
     - 2,825 router markers; sign-off routing, drc and lvs (104 shorts) fail
     - 12,476 um2 (sign-off's cell area)
     - \-
   * - :doc:`024-revb-rework-trials`
     - 2026-12-23
     - 3c5ed31 to 1f5f20c (eco/revb.tcl) on the 3_place and 4_cts databases of run 025
     - revision B ECO trials before routing (placement estimate)
     - -38.4 ps on placement, -39.6 ps before and after on the tree (revision A's own)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`025-release-clean-clone`
     - 2026-12-23 and 24
     - eb46fa6, clean clone, make signoff at 8 threads (pulled to 1759344, 70e4771,
       c6a3dfc and 98d23fc when resumed; no revision A input changed)
     - revision A's whole chain, finish, SIGNOFF PASS and our own checks
     - +4.7 ps (sign-off, as run 022)
     - 0
     - +2.2 ps at FF (sign-off, as run 022)
     - \-
     - sign-off's routing and DRC pass; 2,067 router markers (as run 022)
     - 12,374 um2 (sign-off's cell area)
     - 64.3%
   * - :doc:`026-revb-routed-trial`
     - 2026-12-24
     - 1759344 (eco/revb.tcl as at 1f5f20c) on run 025's 5_4_eco.odb and its SPEF
     - revision B ECO trial before routing, on extracted wires
     - -32.4 ps before and after (revision A's own, before its clock ECOs)
     - \-
     - +5.2 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`027-revb-trial-after-clock-move`
     - 2026-12-24
     - 70e4771 (eco/revb.tcl as at 1f5f20c) on run 025's 5_6_eco.odb and its SPEF
     - revision B ECO trial before routing, on extracted wires
     - -15.9 ps before and after (revision A's own, before its skew rounds); forced results
       9.3 ps at least
     - \-
     - +2.2 ps
     - \-
     - \-
     - \-
     - \-
   * - :doc:`028-revb-on-closed-reva`
     - 2026-12-24
     - 98d23fc (eco/revb.tcl as at 1f5f20c) in run 025's clone, on its final database, 14 threads
     - revision B's ECO and detailed routing, stopped in iteration 2 on DRT-1231
     - +4.7 ps before routing (revision A's worst, unchanged)
     - \-
     - +2.2 ps before routing
     - \-
     - 13,995 and 2,585 router markers after iterations 0 and 1
     - \-
     - \-
   * - :doc:`029-revb-routed-and-signed`
     - 2026-12-24
     - 34c1ddc (ECO), bade2ff (sign-off), e02930f (marker repair) in run 025's clone, on its final database, 14 threads
     - revision B routed, first sign-off (SIGNOFF FAIL: routing, lvs), marker repair; stopped in the finish stages after it
     - +5.0 ps (sign-off)
     - 0.0 ns
     - +3.0 ps (sign-off, FF)
     - \-
     - 26 router markers after the ECO's four iterations; sign-off DRC passes
     - \-
     - 64.8%
   * - :doc:`030-rebuild-on-new-machine`
     - 2026-12-25
     - e02930f (pulled to 4578c4a), clean clone, 8 threads (revision A)
     - make signoff from an empty build folder; ended in the first skew round's routing (machine replaced)
     - -9.6 ps before the first skew round's routing
     - \-
     - +2.4 ps (FF)
     - \-
     - \-
     - \-
     - \-
   * - :doc:`031-rebuild-at-14-threads`
     - 2026-12-25
     - a8a1abb (pulled to 8f7626f), clean clone, 14 threads (revision A)
     - revision A to GDS; its sign-off: slack passes, lvs fails (1 short); ended in that sign-off
     - slack passes at sign-off (45 of 45); +2.2 ps extracted after the first skew round
     - 0.0 ns (extracted, after the first skew round)
     - +1.7 ps (extracted, after the first skew round)
     - 0
     - \-
     - \-
     - \-
   * - :doc:`032-reva-marker-repair`
     - 2026-12-25
     - run 031's clone pulled to f703c40 ... 0ede83e, in run 031's folder, 14 threads (revision A)
     - revision A's marker repair, finish and sign-off: SIGNOFF FAIL on routing alone (2 V5
       cut-spacing markers), lvs passes (6ffe6d2)
     - +4.0 ps (sign-off, func SS, 6ffe6d2)
     - 0.0 ns
     - +1.1 ps (sign-off, func FF, 6ffe6d2)
     - 0
     - 2 router cut markers confirmed by sign-off's routing check; DRC passes
     - 12,372.6 um2 (sign-off)
     - 64.3%
   * - :doc:`033-reva-tie-repair-rebuild`
     - 2026-12-26
     - f3097e0, clean clone, 14 threads (revision A), pulled to 1d54069 for the routed
       stages 5_9 to 5_12 and to d787e26 for 5_12's keep-out rounds
     - revision A rebuilt on the tie repair, SE on scan_en and the scaled macro views;
       three routed stages for what sign-off found; sign-off of the final database
       (99b17fa): SIGNOFF OPEN, setup at SS open; own checks pass; views written
     - -62.2 ps (sign-off, func SS, 99b17fa)
     - -15.8 ns
     - +5.1 ps (sign-off, func FF, 99b17fa)
     - 0
     - sign-off's routing, DRC and LVS pass (the V3 cut-spacing marker of e997ddf's
       sign-off cleared by 5_12's third round)
     - 12,371.8 um2 (sign-off)
     - 64.3%
   * - :doc:`034-tie-pairs-bench`
     - 2026-12-26
     - f3097e0's RTL, bench of this run's commit
     - bench only, FIFO_DEPTH 2 to 6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`035-revb-on-run033`
     - 2026-12-26 and 27
     - 99b17fa in run 033's clone, 14 threads (revision B's ECO); resumed at 432f88e (third
       repair round, finish) and 0fe976a (the signal-rule stage)
     - revision B's ECO (632 of 800 instances), marker repair in three rounds, the
       signal-rule stage, finish; sign-off at 49cfeec: SIGNOFF OPEN, setup at SS open
     - -43.0 ps (sign-off, func SS, 49cfeec)
     - -3.16 ns
     - +5.5 ps (sign-off, func FF, 49cfeec)
     - 0
     - sign-off's routing, DRC and LVS pass (23 router markers after the ECO's routing,
       3 shorts; the repair's third round cleared the shorts, the signal-rule stage the
       spacing marker of net23406 against VSS)
     - 12,476.3 um2 (sign-off)
     - 64.8%
   * - :doc:`036-ss-swap-trials`
     - 2026-12-26 and 27
     - 432f88e (trial 1) and flow/analysis/swap_paths.tcl as committed with the record
       (trial 2), on a copy of run 033's final database in a scratch folder
     - SLVT trials for setup at SS, no layout
     - -42.1 ps (trial 1, flow extraction); -31.8 ps (trial 2)
     - -3.37 ns; -0.65 ns
     - +5.1 ps (trial 1, both corners in one session); trial 2's swaps left the fast
       corner's -3.72 ps (one corner a session, flow SDC) unchanged
     - \-
     - \-
     - \-
     - \-
   * - :doc:`037-tie-pairs-root-first`
     - 2026-12-27
     - c22d206 (RTL), e45ee0a (flow, pulled during placement)
     - first routed SLVT stage (5_4); stopped before 5_5
     - -90.2 ps (extracted, after 5_4); -104.4 ps before it
     - -100.23 ns
     - -25.5 ps (flow, both corners in one session)
     - 0
     - 0 (router)
     - 11,661.0 um2 at synthesis, with the macros
     - 51.4% at the floorplan
