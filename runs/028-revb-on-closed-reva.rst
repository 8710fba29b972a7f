028 revision B's ECO on the closed revision A (run 025's final database)
========================================================================

``make signoff`` in run 025's clone (at 98d23fc; ``eco/revb.tcl`` as at 1f5f20c, unchanged
since) went on from revision A's sign-off and own checks into ``make revb_signoff``, which
first builds revision B: it copied run 025's final database, SDC and SPEF (revision A
signed off, SIGNOFF PASS) to ``build/revb/flow`` and ran the layout ECO with its incremental
routing (``5_5_revb``) at 14 threads, from 18:17 UTC. This is the first time the reworked
ECO (run 024) runs on the closed revision A and goes on to routing.

The ECO's own lines
-------------------

.. code-block:: text

   Fill taken out: 87901 cells
   Shortcut n1[0].u_node: 128 compare cells, 4 results forced, 3 of them in their driving cell
   ... (15 nodes; 82 results forced, 74 of them in their driving cell)
   New cells before repair: 647, of them 74 in place of a compare cell
   worst slack max 4.7
   worst slack min -13.1
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.      (repair_design, one slew miss)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack max 4.7
   worst slack min 2.2
   Fill: 86499 cells placed as before, 39 put back
   ECO_COUNT added=577 moved=53
   Nets to route again: 9689

Revision A's worst setup slack (+4.7 ps, its signed-off figure) and worst hold (+2.2 ps)
read the same after the edit as before it, on revision A's extracted parasitics for the
nets the ECO left and placement estimates for the rest. The legalizer moved none of the
651 cells that the ECO placed by more than 3.8 um. 577 instances added and 53 moved, of at most 800.

Routing
-------

Global routing was incremental; detailed routing ran at 14 threads up to four iterations
(``REVB_ROUTE_END_ITERATION``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13995.    iteration 0, 35 min 39 s, peak 33.8 GB
   [INFO DRT-0199]   Number of violations = 2585.     iteration 1, 42 min 43 s, peak 35.2 GB
   [ERROR DRT-1231] Pin n1\[6\].u_node.u_fifo_r.body\[0\]\[145\]_reg/D does not have access point
   Error: revb.tcl, 1117 DRT-1231                      iteration 2, at 70%, 20:09 UTC

The stage stopped at 20:09 in its third iteration, after 1 h 40 min of routing, and wrote no
database; ``make signoff`` stopped with it. Revision B's finish stages, its sign-off and
own checks, and both revisions' views did not run.

Diagnosis and next step
-----------------------

The pin that the router found without an access point is the D input of a FIFO flop in
node n1[6], a register that the ECO did not touch, in a node whose compare cells it did.
The ECO destroys the wires of the nets it touched (9,689) and lets the router keep every
other net's wires. Iterations 0 and 1 left that flop's net as it was; iteration 2 rips up
more widely around the remaining markers, had to route that net again, and found no access
point on the pin. The likely cause, not yet checked on a database: the router works out
pin access for the instances that it must connect, and a register next to the ECO's new or
changed cells, whose own net was kept, has none worked out, or has none left beside its new
neighbours. The sign-off command's notes on closing (asap7 section) describe the same error in
an ECO's routing on nets that the ECO had not touched, mended by destroying those nets'
wires as well and routing again.

Next: a trial of the ECO (``make revb_trial``) that writes its placed database, then, on it,
the instances within a row or two of each new, moved or changed cell; the ECO is to destroy
the wires of their nets too, so that the router works out their pin access from the start,
and the routing is to run again from the ECO. The routing of run 023 (two iterations) did
not meet the error; whether it was luck of where the markers lay is not known.
