014 synthesis mapped for delay
==============================

The flow of run 013 (commit a3950de) with ABC_AREA = 1 on make's command line, through
global routing, from its own build folder. Synthesis, placement, the tree and global
routing ran on 4 threads because run 013's sign-off shared the machine, so the figures
are not those of an 8-thread run of the same settings.

ORFS offers two ABC scripts. The one we had used (ABC_AREA = 0) maps by area flow with
``&nf`` and never reads the delay target that ``-D`` passes, so ABC_CLOCK_PERIOD_IN_PS had
no effect: a synthesis at 850 ps gave the same netlist byte for byte. The other maps
with ``map -B 0.9`` against that target and then sizes up on the critical paths. The
key-macro loop is 22 levels either way, but with delay mapping the compare and its
fan-out are built wide and shallow.

From the stage logs::

   synth     63295 1.19E+04 cells            (run 013: 53074, 1.11E+04)
   floorplan Outline: cells 9484.1 um2 with scan flops, macros 3370.8 um2, core 175.500 x 140.400 um (52.2%, aspect 1.250)
   3_5       worst slack max -147.6  ->  worst slack max 0.5   tns max 0.0
   4_1_cts   SLVT swap pass 4: 249 cells on failing paths, 19 swapped, SLVT 19806 of 71278 cells (27.8%)
   4_1_cts   [INFO RSZ-0032] Inserted 3034 hold buffers.   [ERROR RSZ-0060] Max buffer count reached.
   4_1_cts   worst slack max 1.2   worst slack min -10.1   tns max 0.0
   5_1_grt   Total   3180106   906696   28.51%   0 / 0 / 0
   5_1_grt   worst slack max -39.2  (before repair)
   5_1_grt   worst slack max -28.4   worst slack min -0.6   tns max -1937.8

With ideal clocks and no wires, the synthesized netlist of the same RTL times at
+52.6 ps against -33.8 ps for area mapping. Its worst answer-half path (key macro read
data to a node head or upper FIFO) has +96.7 ps against -33.8 ps, and its worst request
path (node state to a key macro address) +107.5 ps against +130.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - run 013
     - this run
   * - synthesized cells
     - 53,074
     - 63,295
   * - synthesized area, macros included
     - 11,131.2 um2
     - 11,860.4 um2
   * - core
     - 170.100 x 136.080 um
     - 175.500 x 140.400 um
   * - setup WNS after placement repair
     - -48.2 ps
     - +0.5 ps
   * - setup WNS after the tree
     - -67.0 ps
     - +1.2 ps
   * - setup TNS after the tree
     - -172.3 ns
     - 0
   * - flop skew after the tree, slow corner
     - 67.4 ps
     - 111.5 ps
   * - setup WNS at global route, after repair
     - -133.2 ps
     - -28.4 ps
   * - setup TNS at global route, after repair
     - -518.4 ns
     - -1.9 ns
   * - worst hold at global route
     - -3.6 ps
     - -0.6 ps
   * - global-route overflow
     - 0
     - 0

Diagnosis and fix
-----------------

Delay mapping takes about 105 ps off the loop at global route for 19% more cells and 6.5%
more area. The core grows with the area, as the outline formula gives it, and utilization
stays at 52%. The synthesized count, 63,295 cells, stays under the 1.5 times the planned
48,000 that the size check allows. Flop skew after the tree rose from 67 to 112 ps, which
the next run has to watch, and hold repair still stops on its buffer cap.

ABC_AREA = 1 goes into flow/config.mk in the commit after this record, so the next full run, the sign-off of revision A
at the customer's targets, starts from this synthesis.

Not checked
-----------

The first detailed routing of this run was killed by the kernel at 27 GB, while run 013's
sign-off used the rest of the machine, and it was started again, so no routed figure is
recorded here. No sign-off check ran on this run apart from CI's placement checks (early
check, placement and supply check, floorplan and scan targets), which pass. CI on a clean
clone of commit 50a3d0a, at 8 threads, placed this synthesis with the same +0.5 ps and
TNS 0.
