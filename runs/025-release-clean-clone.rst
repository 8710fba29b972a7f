025 make signoff from a clean clone of eb46fa6: revision A to SIGNOFF PASS, resumed three times
==============================================================================================

The machine was replaced, and the build folder of runs 017 to 023 went with it. A clean
clone of eb46fa6 (flow, RTL and constraints as at 1834eaf, the commit of run 022; the
commits between change documents only) ran ``make signoff`` at 8 threads in a folder of
its own, with build/ linked to an empty folder, from 21:41 UTC. It was stopped in its
first detailed routing when the session's work landed, because revision A alone needs
about seven hours here and the session could not hold them.

Stage times and figures from the flow's logs (slow corner):

.. code-block:: text

   1_2_yosys   2 min 16 s
   3_3..3_5    placement, 10 min
   3_4         worst slack max -76.2   worst slack min -82.5   tns max -168636.4
   4_1_cts     56 min 16 s; 813 and 821 hold buffers in two rounds shown in its log
   4_1_cts     worst slack max -12.7   worst slack min -3.2   tns max -52.5
   5_1_grt     1 h 17 min 54 s
   5_1_grt     worst slack max -51.1   worst slack min -18.8  (before repair)
   5_1_grt     worst slack max -62.4   worst slack min 4.4   tns max -55741.9
   5_2_route   iteration 0 ended with 18,831 violations; at 80% of iteration 1 after
               61 minutes (5,135 violations, 27.9 GB) when this record was written

Every figure above equals run 017's at the same stage, and so does the router's count
after its first iteration, so at a fixed thread count the flow repeats from a clean
clone: the placement shift between CI runs that finding 7 of the closure asked about did
not recur here.

The placement (3_place.odb) and clock-tree (4_cts.odb) databases of this run were the
start databases of revision B's trials (run 024). The remaining stages of revision A
(routing, SLVT swap, read-clock ECO, second swap, two skew rounds, finish), its sign-off
and our checks, revision B and the views were not reached.

Resumed on 2026-12-24
---------------------

The build folder survived on the same machine. The clone was
brought to 1759344 with ``git pull`` (the commits after eb46fa6 change documents and
revision B only; no input of revision A's stages changed) and ``make signoff`` was started
again in it at 02:48 UTC. Make found every database up to 5_1_grt.odb and began again at
detailed routing, which the stop had killed.

.. code-block:: text

   5_2_route   [INFO DRT-0199]   Number of violations = 18831, 2142, 1496, 64, 2, 2, 0
   5_2_route   elapsed time = 03:21:48, peak = 28405.95 (MB)
   5_4_eco     Extracted, slow: setup -84.9 ps, TNS -89117.2 ps, hold 6.4 ps
   5_4_eco     Extracted, fast: setup 265.5 ps, TNS 0.0 ps, hold 5.1 ps
   5_4_eco     SLVT swap pass 1: 13102 cells on failing paths, 1215 swapped, SLVT 21213 of 83270 cells (25.5%)
   5_4_eco     Round 6, slow: setup -32.4 ps, TNS -339.9 ps, hold 6.4 ps
   5_4_eco     Slew: 0 drivers of pins over the limit, 0 moved to SLVT
   5_4_eco     47 minutes with its extraction

The router's count after each iteration, its end at zero, and every figure of the first
SLVT swap equal run 017's, so the repeat holds through the first routed ECO. Detailed
routing took 3 h 22 min against run 017's 1 h 38 min at the same 8 threads and the same
peak memory, so this machine (15 cores at 2.0 GHz) routes at about half the speed of the
one that made runs 017 to 023.

The read-clock ECO (5_5_clock) began at 07:08 and was in its detailed routing when the
session's work landed; it was stopped there, and the rest of revision A's chain (second
SLVT swap, two skew rounds, finish), its sign-off and our checks, revision B and the views
were not reached. If the ECO routings slow down by the same factor, the chain from 5_5_clock to the end of
revision A takes about six hours here, and revision B with its sign-off about three more.

The routed database 5_4_eco.odb of this run, with the extraction that its swap timed
with, was the start database of revision B's routed trial (run 026).

Resumed again on 2026-12-24
---------------------------

The build folder survived again. The clone was brought to 70e4771 with ``git pull``
(records and the README only since 1759344) and ``make signoff`` was started again at
09:13 UTC. Make found every database up to 5_4_eco.odb and began again at the read-clock
ECO, whose routing the last stop had killed.

.. code-block:: text

   5_5_clock   Key macro group[0].lane[0].u_key.u_macro: request 84.2 ps, answer -32.4 ps, half the difference 58.3 ps
   5_5_clock   Read gates moved: 7
   5_5_clock   [INFO DRT-0199]   Number of violations = 2673, 2658 (iterations 0 and 1, 52 and 56 min)
   5_5_clock   peak = 30975.52 (MB); stage 09:13 to 11:18
   5_6_eco     Extracted, slow: setup -16.5 ps, TNS -91.9 ps, hold 6.4 ps
   5_6_eco     Extracted, fast: setup 265.6 ps, TNS 0.0 ps, hold 4.9 ps
   5_6_eco     Round 5, slow: setup -16.5 ps, TNS -81.1 ps, hold 6.4 ps
   5_6_eco     SLVT 21727 of 83270 cells (26.1%); Slew: 0 drivers of pins over the limit
   5_6_eco     11:19 to 11:34
   5_7_skew    Setup endpoints under 3 ps at the slow corner: 14
   5_7_skew    Launch resolver[0].u_resolver.slot_a_held[4]_reg: worst -16.5 ps, needs 19.5 ps
   5_7_skew    Launch group[0].lane[0].u_key.u_macro (its read gate): worst -4.3 ps, needs 7.3 ps
   5_7_skew    Launch clocks moved: 2; worst slack max 4.4, worst slack min 5.1 (before routing)
   5_7_skew    [INFO DRT-0199]   Number of violations = 2153, 2067; stage 11:34 to 13:28
   5_8_skew    Setup endpoints under 3 ps at the slow corner: 2
   5_8_skew    Launch resolver[0].u_resolver.slot_b_held[4]_reg: worst -2.0 ps, needs 5.0 ps
   5_8_skew    Launch clocks moved: 1; worst slack max 4.7, worst slack min 2.2 (before routing)
   5_8_skew    [INFO DRT-0199]   Number of violations = 2098 (iteration 0, as run 022);
               stopped at 20% of iteration 1 at 14:43

Every line above equals the same line of runs 020 and 022 (the read-clock move, the
second SLVT swap, and the skew ECO's first round and the start of its second), and the
router's counts after each iteration are theirs too. So far the clean clone repeats the
build folder of runs 017, 020 and 022 stage for stage. The last skew round's detailed
routing was stopped in its second iteration when the session's work landed, about 40
minutes before it would have ended. Left: that routing (about 1 h 50 min here, the recipe runs the
round's extraction and skew move again first), the finish stages, then revision A's
sign-off and our checks, revision B's ECO, its sign-off and checks, and the views.

Beside the chain, ``make revb_synth revb_probe`` (4 threads) synthesized revision B's
patched RTL for its equivalence check (09:24 to 09:26) and passed the probe behind the
two-cycle paths (``PROBE PASS``, 15 enable changes seen at the nodes, 0 decisions between
two records in the cycle after one, in both probe runs), so that revision B's stages in
this folder start from its layout ECO.

Resumed a third time on 2026-12-24: revision A to sign-off
----------------------------------------------------------

The build folder survived again. The clone was brought to c6a3dfc with ``git pull``
(records and the README only since 70e4771) and ``make signoff`` was started again at
15:14 UTC; at 15:16 it was pulled to 98d23fc, which pins revision B's layout stages at 14
threads (``mk/revb.mk``; no input of revision A changed, and the make that was running had
read its rules already). Make found every database up to 5_7_skew.odb and began again with
the last skew round, whose routing the last stop had killed.

.. code-block:: text

   5_8_skew    Setup endpoints under 3 ps at the slow corner: 2 (as before the stop)
   5_8_skew    Launch clocks moved: 1; worst slack max 4.7, worst slack min 2.2 (before routing)
   5_8_skew    [INFO DRT-0199]   Number of violations = 2098, 2067 (53 min and 1 h 50 min in all)
   5_8_skew    peak = 31202.21 (MB); stage 15:14 to 17:16 with its extraction
   6_report    slow  setup WNS 4.7 ps, TNS 0.0 ps; hold WNS 6.4 ps
   6_report    fast  setup WNS 295.3 ps, TNS 0.0 ps; hold WNS 0.9 ps
   finish      fill, final report and merged GDS, 17:16 to 17:22
   signoff     SIGNOFF PASS firenze_msu: 29 passed; not applicable: lock, frozen, antenna,
               rebuilt, levels (17:26 to 18:01; excerpt 025-signoff-excerpt.txt)
   own_checks  scan shift, four-state reset check, idle power 7.7% with 99.8% of flops
               gated, SLVT 21,727 of 83,270 cells (26.1%), utilization 64.3%, identity
               (20,000 cycles), floorplan: all PASS

The router's counts, the final report and every figure of sign-off equal run 022's: setup
+4.7 ps (SS), +198.4 ps (TT), +274.4 ps (FF) in func (sign-off's own figures setup_slack_func_TT_ns and _FF_ns; this record first gave +199.3 and +293.9, read by hand from its path report) and +487.0, +681.3, +785.6 ps in shift;
hold +6.4, +8.3, +2.2 ps at SS, TT and FF in both modes; removal in shift +68.9, +42.2,
+23.1 ps; static IR drop VDD 2.43%, VSS 2.91%; power 79.1 mW. The routed picture that
``make routed_picture`` draws from this run's 6_final.def is byte for byte the one committed
from run 022. So revision A's whole chain, from an empty build folder through both skew
rounds, repeats at 8 threads from a clean clone, and ``make signoff`` gives SIGNOFF PASS for
revision A. The lock check read N/A here only because the clone's folder has no locked files
beside it; CI's ``signoff run`` compares them on every landing.

Sign-off used up to 22.5 GB (sampled every 30 s), so it does not run beside a detailed
routing (31 GB) on this machine's 47 GB.

``make signoff`` then went on into revision B; its layout ECO's routing stopped on a router
error at 20:09, and make with it (run 028). Revision B's finish, sign-off and checks and the
views of both revisions were not reached in this run.
