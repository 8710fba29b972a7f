004 placement with the restructured comparators and scan chains
===============================================================

The same ``make place`` as run 003, from a clean build folder, on the commit that turned
the resolver and node comparators and the round robin into shallow trees and stitched the
scan chains after global placement (16 chains, 12,499 flops).

From the stage log and the summary::

   [INFO RSZ-0094] Found 4934 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2263 instances: 335 up, 0 up match, 0 down, 1928 VT
   standard cells     54862     8964.1 um2
   utilization       55.5%
   flavours: LVT 51724, SLVT 1917 (3.5% of standard cells), RVT 1221
   WNS -6.2 ps, TNS -169.7 ps
   setup violations at any corner: 65 endpoints

Diagnosis
---------

Synthesis gave 48,499 cells, 334 more than before. The placed design starts 46 ps worse
than in run 003 (-223.3 ps against -177.5 ps). The worst path still passes a chain of
OR4 and OR5 gates of 50 to 70 ps each after the macro, so the mapped compare did not get
shallower. Which part of the 46 ps comes from the RTL and which from the stitched chains
was not separated. After repair the worst path runs
from the group 0, lane 0 key macro through the resolver compare into the root node's
right head register (upper[14], -6.2 ps), SLVT from the compare onwards. The 65 failing
endpoints are all head registers of nodes and lie within 6.2 ps.

``make place`` took 16 min 18 s. The machine was shared with other jobs during the run,
and synthesis and repair_design took 17% and 80% longer than in run 003 on a netlist of
nearly the same size.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ideal clocks)
     - run 003
     - this run, before repair
     - this run, after repair
   * - WNS
     - -3.0 ps
     - -223.3 ps
     - -6.2 ps
   * - TNS
     - -15.9 ps
     - -672.0 ns
     - -169.7 ps
   * - failing endpoints
     - 10
     - 4,934
     - 65
   * - SLVT share
     - 3.2%
     - 0.0%
     - 3.5% (1,917 cells)
   * - standard-cell area
     - 8,782.0 um2
     - \-
     - 8,964.1 um2
   * - ``make place``
     - 14 min 28 s
     - \-
     - 16 min 18 s

Fix
---

Placement meets the goal of -56 ps by a wide margin, so the clock tree is built on this
database (run 005). The run time is over the 12 minutes that CI allows for the flow and is
taken up separately.

Not checked
-----------

Hold and the fast corner, which come with the clock tree.
