003 placement with setup repair at FIFO_DEPTH 6
===============================================

The first ``make place`` at depth 6, from a clean build folder, with timing repair after
placement as a stage of its own. ``place_repair.tcl`` runs in the detailed placement
stage once the cells are legal: it reads the project's constraints again, lets repair
size the scan flops (the platform bars every SDF cell for synthesis), runs
``repair_timing -setup`` over all violating endpoints and legalizes again. The RTL is
that of the run's commit, from before the comparators were restructured.

From the stage log and the summary::

   [INFO RSZ-0094] Found 5080 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2135 instances: 334 up, 0 up match, 0 down, 1801 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   standard cells     54355     8782.0 um2
   utilization       54.6%
   flavours: LVT 51961, SLVT 1759 (3.2% of standard cells), RVT 635
   WNS -3.0 ps, TNS -15.9 ps

Diagnosis
---------

At depth 6 the placed design starts 25 ps worse than at depth 4 (-177.5 ps against
-152.4 ps), on the same path family. Repair closes all but ten endpoints, mostly by
moving cells on the key compare path to SLVT, which leaves the flavour share far below
the 35% limit. What remains is the key read from the group 0, lane 0 macro through the
resolver compare and the select of n1_0 (-3.0 ps). That path is now SLVT from the macro
to the head register, so sizing has little left to give and the compare's depth decides
it. The tie request path to the key macros' raddr held at -38 ps for most of the repair
and closed only in its last pass.

The stage costs time: repair took 263 s of the detailed placement stage's 310 s, and
``make place`` took 14 min 28 s on 8 threads against the 12 minutes allowed for it in CI.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - before repair
     - after repair
   * - WNS
     - -177.5 ps
     - -3.0 ps
   * - TNS
     - -532.6 ns
     - -15.9 ps
   * - failing endpoints
     - 5,080
     - 10
   * - SLVT share
     - 0.0%
     - 3.2% (1,759 cells)

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 2 min 32 s
   * - floorplan, macros, taps, grid
     - 1 min 0 s
   * - global placement and pins
     - 4 min 21 s
   * - repair_design
     - 36 s
   * - detailed placement and setup repair
     - 5 min 10 s

Fix
---

The comparator restructure in the RTL and the scan chain stitching landed during this
run, so the next run starts from synthesis on both (run 004).

Not checked
-----------

Hold, the fast corner and the scan chains, which were not yet stitched. The repair log
gives its own area growth as +0.1%, and the area before repair was not reported
separately.
