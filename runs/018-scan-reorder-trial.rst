018 scan chains reordered along the clock tree, a trial on run 015's tree
=========================================================================

Run 016 found that nine tenths of the hold cells sit on scan inputs whose chain neighbours
hang on different clock-tree leaves, while neighbours on one leaf gate showed a median skew
of 2.7 ps and no failure. The chains are stitched by placement (``scan_stitch.tcl``)
before the tree exists. ``flow/analysis/scan_reorder.tcl`` reorders them on the built tree.
Each chain keeps its flops, its scan_in and its scan_out. Its flops are grouped by the net
on their CLK pin (the leaf net), the groups follow the order of their first flop in the
present chain, and a group keeps its present order. The script then joins each SI to the
previous flop's QN and scan_out's driver to the last QN, keeps a synchronizer's first stage
off the end of a chain, and traces every chain again from scan_out to scan_in. It is meant
to be sourced in ``cts_repair.tcl`` after the tree and before the SLVT swaps, and it is not
wired in yet.

The trial ran on a copy of ``4_before_hold.odb``, run 015's tree as ``tree_before_hold.tcl``
rebuilt it for run 016, with its own SDC, in ``/var/cache/firenze_build/scan_reorder``.
Nothing was written back and no flow stage ran. The scripts ran on OpenROAD 26Q2 at 4
threads through the ORFS ``run`` target with the flow's settings, from the repository root::

   ANALYSIS_ODB=4_reordered.odb make -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME \
     DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=/var/cache/firenze_build/scan_reorder/flow \
     NUM_CORES=4 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
     run RUN_SCRIPT=$PWD/flow/analysis/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_reordered

Three short driver scripts of the trial stayed in the work folder and are not part of the
repository. One loads the database, sources ``scan_reorder.tcl`` and writes
``4_reordered.odb``. One repeats ``cts_repair.tcl`` from its SLVT swaps to its end (swaps,
read clock move, swaps, ``repair_hold_in_rounds`` with HOLD_SLACK_MARGIN 15 and
HOLD_BUFFER_PERCENT 8, detailed placement) on either database. The third stops after the
swaps.

The reorder
-----------

.. code-block:: text

   Scan reorder chain  0:  842 flops on 124 leaf nets, leaf changes  702 ->  123, wire  1077.7 ->  2852.3 um (+1774.5)
   Scan reorder chain  1:  843 flops on 133 leaf nets, leaf changes  701 ->  132, wire  1162.5 ->  3271.4 um (+2109.0)
   ...
   Scan reorder chain 14:  843 flops on  73 leaf nets, leaf changes  643 ->   72, wire  2048.3 ->  5277.5 um (+3229.2)
   Scan reorder chain 15:   58 flops on   8 leaf nets, leaf changes   26 ->    7, wire    70.3 ->   106.3 um (+36.0)
   Scan reorder: leaf changes 10490 -> 2122, wire 19634.0 -> 48073.3 um (+28439.3)
   [INFO FLW-0736] Scan reorder check: 16 chains, each one path from scan_in to scan_out over its own 12702 flops

Every chain now visits each of its leaf nets once, so 2,122 is the fewest leaf changes that
these 16 chains can have. The price is scan wire. A leaf net's flops lie within about 30 um
(the tree's sink clusters), but the present chain passes through a cluster several times on
its serpentine rows, and each group now ends with a jump back to where the next group
starts. The length between neighbours, centre to centre, from the same databases:

.. list-table:: Scan links (QN to the next SI)
   :header-rows: 1

   * - chains
     - median
     - 99th percentile
     - longest
     - over 20 um
     - over 50 um
     - sum
   * - stitched by placement
     - 1.2 um
     - 5.9 um
     - 175.5 um
     - 27
     - 8
     - 19.6 mm
   * - reordered by leaf net
     - 2.6 um
     - 23.8 um
     - 181.3 um
     - 158
     - 20
     - 48.1 mm

The longest link in both ends on ``u_gate_control.output_open_reg``, a root-gate enable
register that sits by its gate in the bottom row, far from its chain.

The chain check was shown to fail on two bad inputs made in memory after the reorder had
been written: chain 3's tenth flop fed from its twentieth (a loop), and one flop moved from
chain 5 into chain 6::

   [ERROR FLW-0732] Scan chain 3 runs in a loop through upper\[12\].u_node.u_fifo_l.body\[0\]\[72\]_reg
   [ERROR FLW-0735] Scan chain 5 holds 842 flops after the reorder, not the 843 that it held

The scan shift simulation (``scripts/scan_shift_sim.sh``) passes on the netlist of
``4_reordered.odb``, with the same chain lengths and polarities as before::

   chain lengths 842 843 843 843 843 843 843 843 843 843 843 843 843 843 843 58
   SCAN PASS

Hold after the tree
-------------------

``hold_classes.tcl`` on both databases, before the SLVT swaps. Its figures for the original
database equal run 016's.

.. list-table:: Hold endpoints under 15 ps at the fast corner, before the SLVT swaps (hold_classes.tcl)
   :header-rows: 1

   * - endpoint kind
     - stitched by placement
     - reordered
     - under 0, stitched / reordered
     - worst, stitched / reordered
   * - scan input (SI) from the chain neighbour
     - 9,763
     - 1,888
     - 757 / 161
     - -34.5 / -35.8 ps
   * - of them, launch and capture on two root gates
     - 420
     - 164
     - 188 / 65
     - -34.5 / -35.8 ps
   * - of them, two leaf gates of one root gate
     - 8,908
     - 1,432
     - 563 / 90
     - -22.2 / -19.3 ps
   * - of them, one leaf gate
     - 429
     - 286
     - 0 / 0
     - +5.5 / +5.7 ps
   * - macro write input
     - 372
     - 365
     - 234 / 232
     - -54.6 / -54.6 ps
   * - macro read input
     - 10
     - 10
     - 5 / 5
     - -4.8 / -5.4 ps
   * - data from an input port
     - 384
     - 384
     - 380 / 380
     - -37.8 / -37.8 ps
   * - data between registers
     - 12
     - 12
     - 0 / 0
     - +7.4 / +7.4 ps
   * - scan enable
     - 118
     - 118
     - 13 / 13
     - -18.7 / -18.7 ps
   * - all
     - 10,659
     - 2,777
     - 1,389 / 791
     - -54.6 / -54.6 ps

The reorder takes four fifths of the scan inputs out of the margin and leaves every other
kind as it was. A probe on the reordered database split the 1,888 by the leaf net itself:
1,630 sit on one of the 2,122 leaf changes (155 of them under 0), 252 on neighbours of one
leaf net (none under 0), and 6 are the first flops behind scan_in.

The repair does not see these figures, because the SLVT swaps come first. An SLVT flop has
a shorter clock-to-output delay, so its neighbour's SI loses hold slack. The same count on
the databases after the swaps (the trial's third script, then ``hold_classes.tcl``):

.. list-table:: Hold endpoints under 15 ps at the fast corner, after the SLVT swaps
   :header-rows: 1

   * - endpoint kind
     - stitched by placement
     - reordered
   * - scan input, two root gates
     - 460
     - 195
   * - scan input, two leaf gates of one root gate
     - 9,082
     - 1,521
   * - scan input, one leaf gate
     - 1,225
     - 3,850
   * - scan input, all (under 0)
     - 10,775 (1,388)
     - 5,574 (237)
   * - all
     - 11,733
     - 6,505

After the swaps 3,850 neighbours on one leaf gate fall inside the margin, 407 of them under
10 ps and none under 0. Their skew is 0.2 ps at the median, so what is left of their slack
is the SLVT flop's clock-to-output delay less the hold time and the 8 ps of uncertainty.

Hold repair
-----------

The trial repeats ``cts_repair.tcl`` from its SLVT swaps on. Its figures for the
stitched chains equal run 015's clock tree log (-11.3 ps before hold repair, 8 rounds, 6,329
buffers by the resizer's count, -12.7 ps, -3.2 ps and -52.5 ps at the end)::

   original   [INFO FLW-0761] Hold round 8: worst 4.8 ps, total 0.0 ps
   reordered  [INFO FLW-0761] Hold round 6: worst 2.3 ps, total 0.0 ps
   reordered  [INFO FLW-0761] Hold round 7: worst 2.3 ps, total 0.0 ps

.. list-table:: The rest of cts_repair.tcl on both databases (placement estimate, slow corner for setup)
   :header-rows: 1

   * - step
     - stitched by placement
     - reordered
   * - setup WNS / TNS on the tree
     - -76.2 / -168,636.4 ps
     - -91.0 / -172,355.4 ps
   * - setup WNS / TNS after the swaps and the read clock move (SLVT 28.0% in both)
     - -11.3 / -63.4 ps
     - -25.0 / -720.6 ps
   * - endpoints in hold repair's first round (RSZ-0046)
     - 11,733
     - 6,505
   * - hold rounds
     - 8
     - 7
   * - hold buffers, the resizer's count (sum of RSZ-0032)
     - 6,329
     - 5,485
   * - hold cells added to the database
     - 6,919
     - 5,510
   * - of them on a scan input directly (hold_buffers.tcl)
     - 6,060
     - 4,628
   * - worst hold after the repair
     - 4.8 ps
     - 2.3 ps
   * - setup WNS / TNS after the repair
     - -11.3 / -72.5 ps
     - -25.0 / -747.3 ps
   * - setup WNS / TNS after detailed placement, as the stage ends
     - -12.7 / -52.5 ps
     - -24.3 / -594.0 ps
   * - hold WNS at the fast corner, as the stage ends
     - -3.2 ps
     - -0.0 ps
   * - endpoints under 15 ps at the fast corner, as the stage ends
     - 4,868
     - 1,090
   * - time in hold repair
     - 1,334 s
     - 523 s

The reorder saves 844 buffers by the resizer's count (13%) and 1,409 cells in the database
(20%) at this stage. The cells now go mostly to the same-leaf neighbours that the swaps put
between 0 and 15 ps, which the 15 ps margin turns into repair work. The saving would grow
with a smaller margin on SI pins, since after the swaps only 237 scan inputs of the
reordered chains fail hold at all, against 1,388. ``repair_timing`` takes one margin for
every endpoint, so that was not tried.

Setup ends the stage 11.6 ps worse at the worst and 541.5 ps worse in TNS. The reorder puts
long links on QN nets that also drive logic. On the tree the worst path now starts at ``_109205_``, whose QN
carries 42.2 fF (12 loads) at 535.8 ps of slew, because it feeds the 181.3 um link to
``u_gate_control.output_open_reg``::

   12   42.2  535.8  260.0  653.6 ^ _109205_/QN (SDFHx1_ASAP7_75t_L)
   10    8.4  200.5  141.6  795.2 v _069985_/Y (INVx1_ASAP7_75t_L)
   ...
                             -91.0   slack (VIOLATED)   u_runbuf.malformed_count[71]_reg/D

A probe with ``report_check_types -max_slew -max_capacitance`` on the tree counts 16 pins
over the limit at the slow corner and 1 at the fast corner on the reordered database,
against 10 and 0 on the original, and the long link into ``output_open_reg`` is the worst in
both. Two changes would address this before the script is wired in, and neither was tried:
order the groups by distance, so that a group ends near the start of the next, and give a
link that leaves its cluster its own buffer at the QN, so that the functional net does not
carry the scan wire.

What was not run
----------------

The script is not sourced in ``cts_repair.tcl``, no flow stage ran and no database was
written back. Global routing, its own hold repair (4,897 more cells in run 015) and
detailed routing were not run on the reordered chains, so the final number of hold cells
and the setup after routing are not known. Every figure rests on the placement estimate
with M5 clock wires, not on extraction, and the macro figures on the macro's typical-only
view, so they are estimates. The scan wire is a centre-to-centre estimate, and the
reordered database was not routed to measure it. The reorder was measured with the
constraints stored beside run 016's tree database, which predate the reset input delays
that run 017 added. Sign-off and the project's other checks were not run on the reordered
database, apart from the scan shift simulation. The resident size, sampled every 5 s,
stayed under 2.2 GB for every process.
