029 revision B routed on the closed revision A, its marker repair and sign-off
=============================================================================

Run 025's clone (revision A signed off, SIGNOFF PASS) was pulled to 34c1ddc and ran
``make revb`` at 14 threads from 21:54 UTC on 2026-12-24: revision B's ECO with its
routing, the extraction and SLVT swap, the finish stages and the GDS. Commits made while it
ran were pulled into the same clone as each stage needed them (named below); none of them
changes an input of revision A or of the ECO stage.

Two changes since run 028 (34c1ddc)
-----------------------------------

- Detailed routing runs with the fill out, and the fill goes back after it, as in revision
  A's flow and its clock ECO.
- The cause of run 028's stop, read on revision A's final database: the M2 wire of
  ``leaf_data[607]`` ends at x = 29.070 um, on a gcell line, inside the D pin of
  ``n1[6].u_node.u_fifo_r.body[0][145]_reg`` (pin 29.066 to 29.218 um), whose access point
  is at 29.097 um. An earlier routing had cut the wire there at a routing-window edge. In
  iteration 2 a window whose edge was that line found the pin through the wire's end, with
  no access point inside the window, and the router stopped (DRT-1231). The ECO now routes
  again every kept net with such a cut end inside one of its pins away from the pin's
  access point: 7 nets on revision A's final database (13 s), 6 of them not already
  routed again by the ECO, ``leaf_data[607]`` among them.

The ECO (5_5_revb, eco/revb.tcl as at 34c1ddc)
-----------------------------------------------

.. code-block:: text

   Fill taken out: 87901 cells
   New cells before repair: 647, of them 74 in place of a compare cell
   worst slack max 4.7
   worst slack min -13.1
   [INFO RSZ-0038] Inserted 3 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack max 4.7
   worst slack min 2.2
   ECO_COUNT added=577 moved=53
   Nets with a cut wire end in a pin, routed again: 6
   Nets to route again: 9695
   [INFO DRT-0199]   Number of violations = 13999.    iteration 0, 34 min 55 s
   [INFO DRT-0199]   Number of violations = 2580.     iteration 1, 38 min 44 s
   [INFO DRT-0199]   Number of violations = 2326.     iteration 2, 25 min 54 s
   [INFO DRT-0199]   Number of violations = 26.       iteration 3, 21 min 49 s
   Fill: 86499 cells placed as before, 39 put back
   ECO_FILL added=1017 removed=1363

The edit itself equals run 028's (577 added, 53 moved, of at most 800; worst setup +4.7 ps
and hold +2.2 ps before routing). Detailed routing took 2 h 1 min (peak 34.3 GB) and
passed the iteration where run 028 stopped. The stage ended at 00:09.

Extraction and SLVT swap (5_6_revb_extract, 5_6_revb_slvt):

.. code-block:: text

   Extracted, slow: setup 2.7 ps, TNS 0.0 ps, hold 7.4 ps
   Extracted, fast: setup 266.1 ps, TNS 0.0 ps, hold 3.0 ps
   SLVT swap pass 1: 235 cells on failing paths, 39 swapped, SLVT 22330 of 83847 cells (26.6%)
   After the ECO, slow: setup 5.0 ps, TNS 0.0 ps, hold 7.3 ps
   After the ECO, fast: setup 266.1 ps, TNS 0.0 ps, hold 3.0 ps

The finish stages (fill, final report, netlist, parasitics; 6 min) and the GDS merge
followed; ``make revb`` ended at 00:26. The flow's final report read -51.9 ps at SS on a
path from ``config_shortcut_reg``: the finish stages read the SDC beside 5_route.odb, which
``make revb`` had copied from revision A, without revision B's two-cycle paths from
CONFIG.SHORTCUT. Since 7baee36 that file is revision B's flow SDC. Extraction does not read
it, and the SLVT swap reads revision B's constraints itself, so neither changed.

First sign-off (bade2ff, all revision B rows out of signoff/pending)
--------------------------------------------------------------------

``signoff run signoff/firenze_msu_eco.toml --record``: **SIGNOFF FAIL**, on routing and
lvs; 26 checks passed, among them slack (45 of 45), frozen (6 of 6, the two new flops
under except), equiv, gatesim, goals (eco_instances 630 of at most 800), drc and ir.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 618 s
           fail shorts: 1 shorts: VDD to _014619_
   FAIL  routing      4 of 10 items passed, 1359 s
           fail rules/Lef58EolKeepOut/M2: 3 ... _058384_ and _058386_ at 47.898 13.302 um, ...
           fail rules/Lef58EolKeepOut/M3: 2 ... VDD and _002075_ at 52.347 63.966 um, VSS and net23068 at 35.950 24.276 um
           fail rules/Lef58SpacingEndOfLine/M2: 1 ... _058384_ and _058386_ at 47.898 13.311 um
           fail rules/Metal_Spacing/M3: 3 ... VDD and _002075_, VDD and net23090, VSS and net23068
           fail rules/Short/M3: 1 ... VDD and _014619_ at 84.745 75.870 um
   SIGNOFF FAIL firenze_msu_eco (not signed off): 26 passed; failed: routing, lvs

Every failing item is one of the 26 markers that the router's last iteration left. Its
figures (report.json): setup in func +5.0, +197.8, +274.0 ps and in shift +465.4, +672.4,
+780.6 ps at SS, TT and FF; hold +7.3, +9.2, +3.0 ps in both modes; IR drop 2.91% (VSS);
power 79.2 mW; utilization 64.8%. Our own checks on that database all passed (scan shift,
four-state reset, idle power 7.8% with 99.8% of flops gated, SLVT 26.6%, utilization
64.8%, identity, floorplan, placed), and ``make views_b`` wrote revision B's views from it.

A make slip, mended: ``make views_b`` and ``make revb_own_checks`` were started side by side
after the sign-off. views_b remakes the patched tree, whose files then had new dates, so
make took revision B's ECO stage as out of date and began it again; that was stopped before
it wrote anything. The remade tree was compared with a fresh one (equal), the built
results were touched in stage order, and the own checks ran by their script directly. Since
d5c05b7 ``make revb_tree`` copies the tree over the old one by content, so a remade tree
keeps its files' dates.

Marker repair (5_5_revb_markers, eco/revb_markers.tcl as at e02930f)
--------------------------------------------------------------------

A scripted stage on the ECO's routed database reads the router's last report and routes
again, global then detailed (one iteration, ``ECO_ROUTE_END_ITERATION``), with the fill out
and then back cell for cell under its old names: every signal net that a marker names, and
the clock nets of a marker that names only clock nets. Clock nets against a supply net keep
their wires: those six markers lie on root nets of the tree, whose non-default spacing the
router checks and sign-off, holding them to the LEF's spacing, passes. Two earlier forms
of the stage were stopped in their routing: one took only the nets of Short markers
(7caf874), one every signal net but no clock net (9234568), which would have left the two
gated clock leaves at the end-of-line rule on M2.

The stage at e02930f began at 01:24 UTC on 2026-12-25 on the ECO's database of this run:

.. code-block:: text

   Router markers read: 26; nets to route again: 9
   [INFO DRT-0199]   Number of violations = 1198.    iteration 0
   [INFO DRT-0199]   Number of violations = 1168.    iteration 1
   Fill put back: 87555 cells

The router's count after the repair is of the kind that every routing of revision A's
routed database again shows (about 2,070 to 2,670 markers on M1 and M2 in the clock and
skew ECOs, which sign-off's routing and DRC checks passed, runs 020 and 022); whether
sign-off confirms any of these 1,168 was not learned. Extraction and the SLVT swap after it
gave the figures of the ECO's own database to the tenth of a picosecond (setup +5.0 ps and
hold +7.3 ps at SS, hold +3.0 ps at FF). The finish stages were running
at 02:46 when the machine was shut down, which ended every run on it; the build folder was
lost with the machine.

Second sign-off
---------------

Not reached: the finish stages of the repaired database, revision B's second sign-off,
its own checks and its views were not run before the machine was shut down. The last
sign-off of revision B is therefore the first one above: SIGNOFF FAIL on routing and lvs.

What is open
------------

- Revision B's routing and lvs checks stand in signoff/pending with the first sign-off's
  items and the repair stage as their next step; the record row too, since
  runs/signoff.csv holds no revision B row from a completed run.
- Revision B's views were built from the database of the first sign-off, which failed;
  they are not hand-off views of a signed-off revision B.
- Rebuilding needs revision A's whole chain again (about 13 hours at 8 threads on this
  kind of machine, run 025) and then revision B's (about 3.5 hours at 14 threads), since the
  new machine starts with an empty build folder; run 030 records it.
