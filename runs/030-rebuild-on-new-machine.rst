030 make signoff from a clean clone of e02930f on a replacement machine
========================================================================

The machine of runs 025 to 029 was replaced, and its build folder went with it, so no
routed database of either revision exists. A clean clone of e02930f (revision A's flow,
RTL and constraints as at 1834eaf, the commit of run 022; revision B's ECO, marker repair
and finish stages as at e02930f) runs ``make signoff`` at 8 threads in a folder of its own,
with build/ linked to an empty folder, from 03:04 UTC on 2026-12-25. The machine is of the
same kind (15 cores, 47 GB).

Stage times and figures from the flow's logs (slow corner):

.. code-block:: text

   1_2_yosys   1 min 14 s (run 025: 2 min 16 s)
   3_3..3_5    placement, 03:07 to 03:14
   3_4         worst slack max -76.2   worst slack min -82.5   tns max -168636.4
   4_1_cts     29 min 41 s (run 025: 56 min 16 s); 813 and 821 hold buffers in two rounds shown in its log
   4_1_cts     worst slack max -12.7   worst slack min -3.2   tns max -52.5
   5_1_grt     from 03:44

The placement's and the tree's figures equal run 025's, so the repeat at 8 threads holds on
this machine so far; synthesis and the tree ran in about half of run 025's time.

The run was in global routing when this record was last written; the stages after it,
revision A's sign-off and checks, revision B and the views follow in the same make.
