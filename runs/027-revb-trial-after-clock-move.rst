027 revision B's ECO tried on revision A after its read-clock move and second SLVT swap
=====================================================================================

Run 026 tried revision B's ECO on a routed revision A database from before the clock ECOs.
This trial runs the same script (``eco/revb.tcl`` as at 1f5f20c, unchanged since) on the
next routed database that run 025 made, 5_6_eco.odb of 70e4771's clone: after the key
read-clock move and the second SLVT swap, before the two skew rounds. The SPEF is the
extraction that the second swap timed with (the swap changes cell masters only, so the
wires are those of the extraction). The database, its SDC and SPEF were copied to a folder
of their own, and the trial ran at 4 threads beside run 025's first skew round and the
start of its second, from 13:57 UTC for about 45 minutes::

   make revb_trial NUM_CORES=4 TRIAL_ODB=.../5_6_eco.odb TRIAL_SPEF=.../5_6_eco.spef

The script's own summary lines:

.. code-block:: text

   Trial: worst setup slack before the ECO -15.909719 ps
   New cells before repair: 647, of them 74 in place of a compare cell
   worst slack min -13.1                      (before hold repair)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack max -15.9
   worst slack min 2.2
   ECO_COUNT added=577 moved=53
   Trial: 417 of the worst endpoints lost slack, the most -21.7 ps
   Trial: the shortcut comes -201.2 to 5.5 ps after the compare at the cells forced in place
   Trial: 82 forced results, slack change from -29.6 to 28.1 ps

The five forced results with the least slack before the edit went from 15.1 to 20.6,
24.5 to 9.3, 27.8 to 24.0, 28.4 to 24.0 and 29.9 to 22.2 ps; the least after the edit is
9.3 ps and none is negative. These are run 026's figures within 0.1 ps: the read-clock
move changes the key macros' clocks, and the paths into the forced results (node heads
and the resolvers' answers) kept their slack through it. Revision A's own worst path
(n1[0].u_node.head_r[21]_reg/D, -15.9 ps here, the one that the skew rounds then mend)
read the same before and after the edit. The worst hold after repair is +2.2 ps (run
026: +5.2 ps); the one buffer went, as in run 026, to the new flop's scan neighbour.

Not run: routing of the ECO, extraction after it, the SLVT swap stage, and sign-off. The
"after" figures take placement estimates on the nets that the ECO made or changed. The
two skew rounds of revision A, which move the launch clocks of two resolver registers and
one key macro's read gate, were not in this database.
