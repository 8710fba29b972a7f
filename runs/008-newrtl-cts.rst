008 full run on the shortened tie loop, up to the clock tree
============================================================

``make cts`` from synthesis on the RTL that makes the late node decisions the last select
before the FIFO and node registers, loads the FIFOs and gates under early enables, and
prepares tie reads per node ahead of the round robin. The tree used gate clusters of
eight within 25 um (CTS_ARGS). The run was stopped during setup repair after the tree,
and a newer RTL commit then started the next run from synthesis.

From the logs and the placement summary::

   [INFO RSZ-0094] Found 5375 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3192 instances: 653 up, 0 up match, 0 down, 2539 VT
   standard cells     59598     9539.3 um2
   utilization       56.2%
   flavours: LVT 55960, SLVT 2448 (4.1% of standard cells), RVT 1190
   WNS -13.5 ps, TNS -594.3 ps
   Macro clocks: mean flop latency 458.1 ps
   worst slack max -111.0
   worst slack min -95.7

Diagnosis
---------

Synthesis gave 53,349 cells, 10% more than the RTL of run 004, and the core grew to
170.1 x 136.1 um. Placement started at -234.2 ps and repair brought it to -13.5 ps, but the
repair now took most of the 8 min 53 s of the detailed placement stage, and synthesis
3 min 18 s, so ``make place`` would take about 20 minutes.

After the tree the worst slack was -111 ps, against -137 ps for the same tree on the
RTL of run 004. The worst endpoints moved from the clock-gate enables of the node loop to
node head registers and a register counter (u_regs.ties[31]). The macro gates already sat
at the flop latency, so ``macro_clocks.tcl`` moved none. Setup repair reached -95.7 ps
after 270 moves in 8 minutes.

Fix
---

Setup repair after the tree was turned off (CTS_REPAIR_TNS 0), since it gained 15 ps in
8 minutes, and the tree is followed by hold repair alone.

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - run 004 placement
     - placement
     - after the tree
   * - WNS
     - -6.2 ps
     - -13.5 ps
     - -111.0 ps
   * - TNS
     - -169.7 ps
     - -594.3 ps
     - -221.8 ns
   * - worst hold
     - \-
     - \-
     - -95.7 ps
   * - SLVT share
     - 3.5%
     - 4.1%
     - \-
   * - standard-cell area
     - 8,964.1 um2
     - 9,539.3 um2
     - \-

Not checked
-----------

Hold repair, the clock report and global routing did not run on this database.
