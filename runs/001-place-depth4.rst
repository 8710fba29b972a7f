001 placement at FIFO_DEPTH 4
=============================

The first run through placement, at the planned FIFO depth of 4, with the floorplan,
macro band, pins and grid of our own stages and with no timing repair after global
placement. Timing is at the slow corner with placement parasitics and ideal clocks.

From the summary that ``make place`` prints::

   standard cells     48810     7433.1 um2
   utilization       55.5%
   flavours: LVT 48286, SLVT 19 (0.0% of standard cells), RVT 505
   WNS -152.4 ps, TNS -354186.7 ps
   setup violations at any corner: 3914 endpoints

Diagnosis
---------

The failing paths are the key read for a tie and what follows it. A key macro's read
data (240 ps clock to data with the 10% derate) passes the resolver's 256-bit compare
and then the node's select and next-head choice, which together take the rest of the
cycle before any wire is counted. The worst path runs from the macro of group 0, lane 2
to a write pointer of n1_2's left FIFO (-152 ps) through a chain of OR4 and OR5 gates of
about 60 ps each. Of the 3,914 failing endpoints, 3,223 lie on this path family and most
of the rest in the output unit. The tie request path from the node heads to the key
macros' raddr pins, which must reach the macros in the tie cycle, misses by 73 ps.

The placement stage in the flow ran only ``repair_design``, so none of this was repaired.
One ORFS ``repair_timing`` pass after placement, run by hand on this database, closed
setup with 1,239 cells swapped to SLVT (2.6% of the standard cells).

Fix
---

Timing repair after global placement became a stage of our own (run 003). FIFO_DEPTH
moved to 6 from the synthesis trials (run 002).

.. list-table::
   :header-rows: 1

   * - figure
     - placed, no repair
     - with one repair pass by hand
   * - WNS, slow, ideal clocks
     - -152.4 ps
     - met
   * - TNS
     - -354.2 ns
     - 0
   * - SLVT cells
     - 19 (0.0%)
     - 1,239 (2.6%)

Not checked
-----------

The hand repair was not saved as a database, so only its figures above remain.
Hold, the fast corner and the clock tree were not looked at.
