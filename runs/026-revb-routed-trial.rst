026 revision B's ECO tried on a routed and extracted revision A database
========================================================================

Run 024's trials measured revision B's ECO on placement estimates only. This trial runs
the same script (``eco/revb.tcl`` of 1f5f20c, unchanged since) on run 025's routed
database after its first SLVT swap (5_4_eco.odb, commit eb46fa6's flow), with the SPEF
that the swap timed with, so that the paths through the forced compare results are timed
on extracted wires before and after the edit::

   make revb_trial NUM_CORES=4 TRIAL_ODB=.../5_4_eco.odb TRIAL_SPEF=.../5_4_eco.spef

It ran at 4 threads in build/revb_trial beside run 025's read-clock ECO, from 07:10 UTC
for about 80 minutes, most of it in the per-result reports. The database is revision A
before its read-clock move and its skew rounds, so its own worst paths still fail by
32.4 ps here; the figures that matter are the changes that the ECO makes. After the edit
the trial reads the old SPEF for every net that kept its pins and the placement estimate
for the nets that the ECO made or changed (the STA-1647 and STA-1652 warnings name the
pins that the edit took away).

.. code-block:: text

   Trial: worst setup slack before the ECO -32.356785 ps
   New cells before repair: 647, of them 74 in place of a compare cell
   worst slack min -13.1                      (apb_wdata[5]_reg/D, before hold repair)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack max -32.4
   worst slack min 5.2
   ECO_COUNT added=577 moved=53
   Trial: 376 of the worst endpoints lost slack, the most -21.7 ps
   Trial: the shortcut comes -201.2 to 5.5 ps after the compare at the cells forced in place

Through the 82 forced results the worst slack changed by -29.6 to +28.1 ps. The five
results with the least slack before the edit went from 15.1 to 20.6, 24.5 to 9.3, 27.8 to
24.0, 28.4 to 24.0 and 29.9 to 22.3 ps; the least after the edit is 9.3 ps, and none is
negative. On run 024's clock-tree trial the same five kinds of figure were 10.4 to 30.1 ps
before and 3.8 to 14.6 after, on placement estimates.

What this says and what it does not
-----------------------------------

The ECO does not move revision A's worst slack on the routed database: the thirty worst
endpoints read the same slack before and after, to 0.1 ps. At the cells forced in place
the shortcut now arrives at most 5.5 ps after revision A's compare (run 023: up to 70 ps),
so the forced cell's extra input costs only its own added delay. The hold repair needed one
buffer, on the new flop's scan neighbour.

Not run: routing of the ECO, extraction after it, the SLVT swap stage, and sign-off. The
trial's "after" figures mix extracted wires with placement estimates on the changed nets.
The start database has neither the read-clock move nor the skew rounds of revision A,
which change the clock arrival at the heads and key macros, so the slack that each forced
result keeps on the closed revision A is not known from this trial, only its change.
