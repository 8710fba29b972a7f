025 make signoff from a clean clone of eb46fa6 (stopped in detailed routing)
==========================================================================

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
