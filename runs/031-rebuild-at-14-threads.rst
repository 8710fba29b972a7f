031 make signoff from a clean clone at 14 threads
=================================================

The machine of run 030 was replaced in turn, and its build folder went with it, so no
routed database of either revision exists. At 8 threads, run 030 had needed 5 hours to
reach revision A's first skew routing, with two routings, the finish stages and revision
A's sign-off still ahead, and revision B's ECO and sign-off after those. The flow now runs
at 14 threads (commit 8f7626f; nothing else changed). A clean clone of a8a1abb ran
``make orfs-grt NUM_CORES=14`` from 08:49 UTC on 2026-12-25, in a folder of its own with
build/ linked to an empty folder, and ``make signoff`` followed in the same folder once
global routing had ended, on the clone pulled to 8f7626f. The machine is of the same kind
(15 cores, 47 GB).

Stage times and figures from the flow's logs (slow corner):

.. code-block:: text

   1_2_yosys   1 min 11 s
   3_3..3_5    placement, 08:52 to 09:00
   3_5         worst slack max -157.4 before place_repair.tcl, 0.8 after it
   4_1_cts     32 min 1 s; 813 and 821 hold buffers in its last two rounds
   4_1_cts     worst slack max -76.2   worst slack min -82.5   tns max -168636.4  (before repair)
   4_1_cts     worst slack max -12.7   worst slack min -3.2    tns max -52.5
   5_1_grt     1 h 8 min 3 s (run 030 at 8 threads: 54 min 42 s)
   5_1_grt     worst slack max -53.9   worst slack min -18.8   tns max -27050.5  (before repair)
               (run 030: -46.7, -18.7; run 025: -51.1, -18.8)
   5_1_grt     647 hold buffers in its sixth round, hold rounds end at +4.8 ps
   5_1_grt     worst slack max -56.5   worst slack min 6.5     tns max -37258.1
               (run 030: -68.0, 6.0, -78183.7; run 025: -62.4, 4.4, -55741.9)
   5_1_grt     no overflow on any layer; 660,123 um of wire

Through the clock tree every figure equals runs 025 and 030, so the thread count does not
change synthesis, placement or the tree. Global routing gives a third set of figures, the
best of the three after repair: worst setup 11.5 ps better than run 030's and 5.9 ps better
than run 025's, and half of run 030's total negative slack.

Routing and the routed ECOs:

.. code-block:: text

   5_2_route   10:45 to 11:50; [INFO DRT-0199] Number of violations = 19090, 2329, 1398, 27, 1, 1, 0
               (run 030: 19448, 2165, 1316, 36, 4, 4, 0); elapsed 01:05:06, peak 30223.59 MB
               (run 030 at 8 threads: 01:33:38, peak 28202.27 MB)
   5_4_eco     Extracted, slow: setup -62.8 ps, TNS -25757.9 ps, hold 5.4 ps  (run 030: -88.6, -124543.0, 9.5)
   5_4_eco     Extracted, fast: setup 264.0 ps, TNS 0.0 ps, hold 3.3 ps      (run 030: 272.2, 0.0, 2.4)
   5_4_eco     SLVT swap pass 1: 11030 cells on failing paths, 1075 swapped, SLVT 21073 of 83253 cells (25.3%)
   5_4_eco     Round 1, slow: setup -46.4 ps, TNS -1131.7 ps
   5_4_eco     Round 6, slow: setup -38.6 ps, TNS -361.0 ps, hold 5.4 ps      (run 030: -32.1, -438.0, 9.5)
   5_4_eco     SLVT 21467 of 83253 cells (25.8%) after round 5's swaps; Slew: 0 drivers of pins over the limit
   5_4_eco     11:51 to 12:18 with its extraction
   5_5_clock   key macro group[0].lane[0]: request 67.6 ps, answer -38.6 ps; its read gate moves 50.2 ps earlier
               (estimate); group[0].lane[2] 23.4 ps, group[1].lane[1] 18.8 ps, group[1].lane[3] 42.0 ps
   5_5_clock   Read gates moved: 4 (run 030: 6)
   5_5_clock   [INFO DRT-0199] Number of violations = 2620, 2602 (run 030: 2641, 2634)
   5_5_clock   12:18 to 12:57; detailed routing 32 min 33 s, peak 33123.38 MB
   5_6_eco     Extracted, slow: setup -17.5 ps, TNS -234.1 ps, hold 5.4 ps   (run 030: -20.8, -176.8, 9.5)
   5_6_eco     Extracted, fast: setup 264.0 ps, TNS 0.0 ps, hold 3.3 ps      (run 030: 272.2, 0.0, 2.4)
   5_6_eco     Round 6, slow: setup -15.8 ps, TNS -24.8 ps, hold 5.4 ps      (run 030: -21.0, -140.5, 9.5)
   5_6_eco     SLVT 21700 of 83253 cells (26.1%) after round 5's swaps; 12:57 to 13:10
   5_7_skew    Setup endpoints under 3 ps at the slow corner: 4 (run 030: 40, run 025: 14)
   5_7_skew    Launch resolver[0].u_resolver.fresh_a_reg: worst -15.8 ps, needs 18.8 ps; clock from
               clknet_1_1__leaf_clk_resolver_regs to clknet_0_clk_resolver_regs, 22.9 ps earlier at slow,
               13.8 ps at fast (estimate), 42.3 ps of hold room
   5_7_skew    Launch group[0].lane[0].u_key.u_macro (its read gate): worst -8.8 ps, needs 11.8 ps;
               clock from delaynet_26_clk to delaynet_30_clk, 27.9 ps earlier at slow, 16.3 ps at fast
   5_7_skew    Launch clocks moved: 2; worst slack max 4.1, worst slack min 3.3 (before routing)
               (run 030: -9.6 and 2.4; run 025: 4.4 and 5.1)
   5_7_skew    [INFO DRT-0199] Number of violations = 2111, 2042; detailed routing 30 min 10 s,
               peak 32806.53 MB; stage 13:10 to 13:45
   5_8_skew    worst slack max 2.2   worst slack min 1.7 (extracted, after the first round's routing)
   5_8_skew    Setup endpoints under 3 ps at the slow corner: 1
   5_8_skew    Launch group[0].lane[1].u_key.u_macro (its read gate): worst 2.2 ps, needs 0.8 ps;
               clock from clknet_leaf_14_clk to delaynet_26_clk, 46.1 ps earlier at slow, 29.0 ps at
               fast (estimate; the first tap up its branch), 195.2 ps of hold room
   5_8_skew    Launch clocks moved: 1; worst slack max 4.0, worst slack min 1.7 (before routing)
   5_8_skew    detailed routing from 13:58

The extracted database starts 25.8 ps better than run 030's and with a fifth of its total
negative slack, but the SLVT rounds stall at -38.6 ps: after round 1 each round swaps fewer
cells (170, 110, 65, 23, 26) for little gain, since the worst path is the answer half of
group 0 lane 0's key macro, whose read clock the next stage moves.

The read-clock move and the second SLVT swap leave -15.8 ps at SS with 24.8 ps of total
negative slack, and only four endpoints under the skew ECO's 3 ps: the skew ECO's first
round moves two launch clocks (a resolver register onto its branch's root net, and group 0
lane 0's read gate once more) and reads +4.1 ps at SS before its routing, where run 030's
first round read -9.6 ps and run 025's +4.4 ps.

After that round's routing the extraction reads +2.2 ps of setup and +1.7 ps of hold (the
flow's slack, with the constraints' uncertainties), so every endpoint of this build meets
timing at that point in the flow's own reading. One endpoint is still under the ECO's 3 ps
target, and the second round moves its launch, a key macro's read gate, to the first tap up
its branch (46.1 ps earlier on the estimate, where 0.8 ps was needed: the ECO takes the
smallest tap that reaches the target, and the first one already does). Before its routing
the timer reads +4.0 ps.

The second round's routing ended at 14:20 with 2,046 router markers (2,042 after the first
round's; one of them a Short between VSS and clknet_0_clk_resolver_regs, the net that the
first round moved resolver[0].u_resolver.fresh_a_reg's clock onto, left by the first round's
routing and kept by the second). The finish stages ended at 14:28, and
``signoff run signoff/firenze_msu.toml`` started on the final database:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 178 s
   PASS  corners      11 of 11 items passed, 179 s
   FAIL  lvs          6 of 7 items passed, 290 s
           fail shorts: 1 shorts: VSS to clknet_0_clk_resolver_regs
   PASS  gatesim      24 of 24 items passed, 296 s

with placement, size, structure, grid, design, macros, bench, crossings, coverage, equiv,
electrical and parasitics also passing, and the other checks still running at 14:35 UTC,
when this record was last written; the run ends with it, before revision A's own checks and
everything of revision B. So revision A of this build meets timing at sign-off at every
corner and mode but is not signed off: the clock ECOs' routing, which stops after its first
iteration, leaves a real short that its marker count hides among the router's other
markers, and revision A has no marker repair stage as revision B has (signoff/pending).

Stage times at 14 threads on this machine: 3 h 1 min from the empty folder to the end of
detailed routing, then 28 min for the first routed ECO, 38 min for the read-clock move, 13
min for the second SLVT swap, 35 min for each skew round with its routing, 8 min for the
finish stages.
