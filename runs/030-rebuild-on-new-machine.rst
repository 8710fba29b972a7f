030 make signoff from a clean clone of e02930f on a replacement machine
========================================================================

The machine of runs 025 to 029 was replaced, and its build folder went with it, so no
routed database of either revision exists. A clean clone of e02930f (revision A's flow,
RTL and constraints as at 1834eaf, the commit of run 022) runs ``make signoff`` at 8 threads in a folder of its own,
with build/ linked to an empty folder, from 03:04 UTC on 2026-12-25. The machine is of the
same kind (15 cores, 47 GB).

Stage times and figures from the flow's logs (slow corner):

.. code-block:: text

   1_2_yosys   1 min 14 s (run 025: 2 min 16 s)
   3_3..3_5    placement, 03:07 to 03:14
   3_4         worst slack max -76.2   worst slack min -82.5   tns max -168636.4
   4_1_cts     29 min 41 s (run 025: 56 min 16 s); 813 and 821 hold buffers in two rounds shown in its log
   4_1_cts     worst slack max -12.7   worst slack min -3.2   tns max -52.5
   5_1_grt     54 min 42 s (run 025: 1 h 17 min 54 s)
   5_1_grt     worst slack max -46.7   worst slack min -18.7  (before repair; run 025: -51.1, -18.8)
   5_1_grt     worst slack max -68.0   worst slack min 6.0   tns max -78183.7
               (run 025: -62.4, 4.4, -55741.9)
   5_2_route   [INFO DRT-0199]   Number of violations = 19448, 2165, 1316, 36, 4, 4, 0
               (run 025: 18831, 2142, 1496, 64, 2, 2, 0)
   5_2_route   elapsed time = 01:33:38, peak = 28202.27 (MB) (run 025: 03:21:48)
   5_4_eco     Extracted, slow: setup -88.6 ps, TNS -124543.0 ps, hold 9.5 ps  (run 025: -84.9, -89117.2, 6.4)
   5_4_eco     Extracted, fast: setup 272.2 ps, TNS 0.0 ps, hold 2.4 ps       (run 025: 265.5, 0.0, 5.1)
   5_4_eco     SLVT swap pass 1: 13491 cells on failing paths, 1226 swapped, SLVT 21224 of 83266 cells (25.5%)
   5_4_eco     Round 6, slow: setup -32.1 ps, TNS -438.0 ps, hold 9.5 ps       (run 025: -32.4, -339.9, 6.4)
   5_4_eco     SLVT 21956 of 83266 cells (26.4%); Slew: 0 drivers of pins over the limit
   5_4_eco     06:19 to 06:45 with its extraction
   5_5_clock   Read gates moved: 6 (run 025: 7)
   5_5_clock   [INFO DRT-0199]   Number of violations = 2641, 2634 (run 025: 2673, 2658)
   5_5_clock   peak = 30023.86 (MB); stage 06:45 to 07:41
   5_6_eco     Extracted, slow: setup -20.8 ps, TNS -176.8 ps, hold 9.5 ps   (run 025: -16.5, -91.9, 6.4)
   5_6_eco     Extracted, fast: setup 272.2 ps, TNS 0.0 ps, hold 2.4 ps      (run 025: 265.6, 0.0, 4.9)
   5_6_eco     Round 6, slow: setup -21.0 ps, TNS -140.5 ps, hold 9.5 ps      (run 025: round 5, -16.5, -81.1)
   5_6_eco     SLVT 22050 of 83266 cells (26.5%); Slew: 0 drivers of pins over the limit
   5_6_eco     07:42 to 07:53
   5_7_skew    Setup endpoints under 3 ps at the slow corner: 40 (run 025: 14)
   5_7_skew    Launch resolver[0].u_resolver.slot_a_held[4]_reg: worst -21.0 ps, needs 24.0 ps
   5_7_skew    Launch group[0].lane[0].u_key.u_macro (its read gate): worst -7.3 ps, needs 10.3 ps
   5_7_skew    Launch clocks moved: 2; worst slack max -9.6, worst slack min 2.4 (before routing)
               (run 025: the same two launches, -16.5 and -4.3 ps; +4.4 and 5.1 after)
   5_7_skew    detailed routing from about 08:05

The placement's and the tree's figures equal run 025's, and synthesis and the tree ran in
about half of run 025's time. Global routing did not repeat: already its routing, before
any repair, gave other slacks (-46.7 ps against -51.1 ps), and after its repair the worst
setup is 5.6 ps worse and the total 22.4 ns worse than run 025's. The OpenROAD build (26Q2),
the commit of every input and the thread count are those of run 025. On this machine the
stage repeats: run again at 8 threads in a folder of its own from this run's 4_cts.odb and
its objects (04:43 to 05:38, beside the detailed routing), it gave the same figures to the
tenth of a picosecond before and after repair. The two databases are not equal byte for
byte (36 bytes apart in size, no text among the differences; what differs was not read).
So the global routing's timing repeats on one machine and depends on the machine; what in
it does was not found. From here on the run is a new build of
revision A, not a repeat of run 025: its routed ECOs (SLVT swaps, read-clock move, skew
rounds) find their paths by query, and whether they close it is what the rest of the run
shows.

The clone was pulled to 4578c4a at 03:30 (revision B's marker reader and its test, records
and the README; no input of revision A).

Detailed routing ended with no marker, in less than half of run 025's time. The first
routed ECO came out within 0.3 ps of run 025's worst slack after its six rounds (TNS 98 ps
worse), with 3.1 ps more hold at SS and 2.7 ps less at FF than run 025 at that point.

The read-clock move and the second SLVT swap left 4.5 ps more to mend than in run 025
(-21.0 ps against -16.5 ps at SS). The skew ECO's first round moved the same two launch
clocks as in run 025, but it leaves -9.6 ps at SS before routing where run 025's had +4.4
ps: 40 endpoints lay under 3 ps here against 14, so two launch moves no longer cover them.
The second skew round works from what the first leaves after its routing and extraction;
whether it closes revision A of this build was not seen. If it ends short, the skew ECO's
rounds need to cover more endpoints, which is to be decided from this run's paths.

The run was in the first skew round's detailed routing when this record was last written,
at 08:10 UTC; the stages after it, revision A's sign-off and checks, revision B and the
views follow in the same make.
