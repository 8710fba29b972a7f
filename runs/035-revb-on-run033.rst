035 revision B's ECO on run 033's final revision A
=================================================

Revision B's layout ECO (``make revb``, ``eco/revb.tcl``) ran at 14 threads in run 033's
clone, pulled to 0b61149, on revision A's final database after the fifth sign-off
(99b17fa, SIGNOFF OPEN with setup at SS the only open item). It started at 17:40.

.. code-block:: text

   Start: 175148 instances
   ECO_COUNT added=584 moved=48
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0267] cpu time = 17:11:01, elapsed time = 01:24:01, peak = 34443.43 (MB)

The edit added 584 instances and moved 48, 632 of at most 800, as on the database after
5_10 earlier in run 033. The ECO's routing ended at 19:11 with 23 markers, 3 of them shorts
between nets, and the marker repair (scope all) routed 10 nets again:

.. code-block:: text

   Router markers read: 23; shorts between nets: 3; cut rule markers: 0; nets to route again: 10
   Round 1, router markers after the repair: 1270; shorts between nets: 3; cut rule markers: 0
   Round 1, short left: M2 121.2340 47.5560 121.2710 47.5740
   Round 1, short left: M3 30.7440 18.6130 30.7470 18.6470
   Round 1, short left: M2 78.1870 3.8880 78.2330 3.9060
   Round 1 leaves shorts: no database written; the next round routes again.

Round 1 cleared the three shorts of the ECO's routing but left three others at new places,
and its routing reported 1,270 markers in all, most of them the metal spacing of the
tree's nets against the rails that every routing of this design leaves and sign-off does
not confirm. Round 2, with keep-outs over all six places, left one short at yet another
place:

.. code-block:: text

   Round 2, router markers after the repair: 1270; shorts between nets: 1; cut rule markers: 0
   Round 2, short left: M3 79.3440 13.2130 79.3470 13.2470
   Round 2 leaves shorts: no database written; the next round routes again.

Each round took about 45 minutes. Round 3, the last that the stage allows, started at
20:40 and had not ended when this record was written; a short that it leaves stops the
stage.

Not reached in this run: the extraction, SLVT swap and finish stages, revision B's sign-off
(``make revb_signoff``), its own checks and its views. The stage databases are in the
clone's build folder (5_5_revb.odb and the rounds' router reports), so the repair can
resume at its third round (``MARKERS_FIRST_ROUND=3``) should that folder remain. Each round
has so far moved the ECO's shorts rather than removed them, so a third round alone may not
be enough.
