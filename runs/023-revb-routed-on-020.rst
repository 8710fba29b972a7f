023 revision B routed on run 020's database, and its sign-off
===========================================================

``make revb`` on run 020's final database (revision A after the clock ECO), at 8 threads,
with ``eco/revb.tcl`` as of commit a0ec599 (main at ddb89ff): the layout ECO, global and
detailed routing stopped after iteration 1 (``ECO_ROUTE_END_ITERATION``), then the flow's
finish stages and GDS in ``build/revb/flow``. Then ``signoff run
signoff/firenze_msu_eco.toml`` on the result (excerpt: ``023-signoff-excerpt.txt``). This
is the first routed, extracted and signed-off build of revision B.

What the ECO did
----------------

From the stage's log: 175,731 instances at the start (87,901 of them fill, taken out for the
edit); 15 nodes, each with 123 to 157 rank-compare cells and 3 to 7 forced results; 519 new
cells before repair and one hold buffer after (``ECO_COUNT added=520 moved=0``, limit 800);
86,778 fill cells placed as before. Detailed routing: 15,786 markers after iteration 0 and
2,825 after iteration 1 (run 020's clock ECO left 2,658), 59 minutes, 32.8 GB at its peak.

Sign-off
--------

SIGNOFF FAIL: 25 checks pass, among them frozen (6 of 6: clock tree, pins, pin order and
outline kept, cells_added plus cells_moved 520 of at most 800), equivalence of the ECO
netlist with the patched RTL, crossings, electrical, clocks, IR, power, gate-level runs,
bench, coverage and mutants. Failed:

.. list-table:: Revision B's failing checks, run 023
   :header-rows: 1

   * - check
     - reading
     - cause
   * - slack
     - setup func SS -100.4 ps on 249 of 26,716 endpoints (TNS -12.29 ns), from
       ``n1[5].u_node.head_l[15]_reg`` through the shortcut into
       ``u_runbuf.malformed_count[77]_reg``; hold +4.4 ps
     - below
   * - lvs
     - 104 shorts (VDD and VSS against signal nets among them)
     - detailed routing stopped after iteration 1 with markers on the new nets
   * - routing
     - 22 of 26 rule items fail (end-of-line keep-out on M2 to M5, cut spacing on V2 to V5,
       one cut short on V2)
     - as for lvs
   * - drc
     - M4.AUX.3 (10) and M4.S.1 (4), rules that stock blocks meet
     - as for lvs
   * - record
     - ``runs/signoff.csv`` has no row for ``firenze_msu_eco``
     - revision B's sign-off has not yet run with ``--record``

Where the setup time goes
-------------------------

``flow/analysis/revb_results.tcl`` on the finished database reads, for each forced result,
the arrival at the slow corner of revision A's compare result (input A) and of the shortcut
(input B), and the slack at the gate's output. Excerpt (ps)::

   gate                          master  A (rev A)  B (short)  slack Y
   eco_n1_5_u_node_result29      AND2x2  658.4      695.3      -100.4
   eco_n1_5_u_node_result26      AND2x2  629.2      695.4       -96.5
   eco_upper_13_u_node_result66  AND2x2  643.4      712.6       -80.4
   eco_upper_12_u_node_result56  AND2x2  641.8      692.2       -71.3
   eco_n1_5_u_node_result28      OR2x2   646.7      667.5       -65.2
   eco_upper_8_u_node_result74   OR2x2   626.9      669.4        -9.2

The shortcut reached the forced results 20 to 70 ps after revision A's compare did: the
heads' zero test (three AND levels) is followed by an AND4 of zero test, both "no answer"
terms and the enable, and by an inverter for the AND-forced results. On top of that, the
forcing gate itself (about 40 ps) sits on revision A's compare result, which feeds the
node's decision with about revision A's own slack (-16.5 ps at worst in run 020). So two
causes add up: the shortcut's lateness (up to about 70 ps) and the gate on the compare path
(about 40 ps against revision A's slack there).

Run 021's trials read +2.8 ps through the shortcut on the placement estimate; this run's
extracted timing does not bear that out. Within the ECO's own log the worst setup slack
read -16.5 ps before ``repair_design`` (which changed nothing) and -82.9 ps after it, so
the earlier reading was taken before the timer had seen the new cells.

Next
----

- Shortcut: the "no answer" terms and the enable are ready before the zero test, so they
  go into one AND3 ahead of it, and each polarity of the shortcut becomes one two-input gate
  (AND2, NAND2) after the zero test; the AND4 and the inverter leave the path.
- Routing: revision B's detailed routing runs two iterations more
  (``REVB_ROUTE_END_ITERATION`` = 3).
- The forcing gate on revision A's compare result remains; revision A needs slack at least
  that gate's delay on those paths (about 40 ps), or the forcing goes into the compare's last
  cells.
