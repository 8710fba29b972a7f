016 hold classes after the tree, the tie loop in halves and the cost of revision B's term
==========================================================================================

An analysis of run 015's revision A databases (commit 5fe814c). The databases were copied
into the results folder of a work home of its own, no flow stage or setting changed and
nothing was written back. Each figure below comes from one of the scripts in
``flow/analysis``, named with its table, run on OpenROAD 26Q2 at 4 threads through the
ORFS ``run`` target with the flow's settings, from the repository root::

   make -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=/var/cache/firenze_build/analysis/flow NUM_CORES=4 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
     run RUN_SCRIPT=$PWD/flow/analysis/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes

The hold scripts take the database from ``ANALYSIS_ODB`` in the environment
(``4_before_hold.odb`` or ``6_final.odb``), and the others read ``6_final.odb`` with
``6_final.spef``.

Hold after the tree, before repair
----------------------------------

``tree_before_hold.tcl`` builds the tree again from ``3_place.odb`` as the stage does
(``cts_prepare.tcl``, ``clock_tree_synthesis`` with the CTS_ARGS of ``flow/config.mk``,
detailed placement) and then runs the first part of ``cts_repair.tcl``: the macro clocks
to the mean flop latency and the constraints read again with propagated clocks. It stops
before the SLVT swaps and writes ``4_before_hold.odb``. Its log gives the same lines as run
015's clock tree log, so the tree is the one that the repair was given::

   Macro clocks: mean flop latency 389.4 ps
   Macro clocks: 12 gates moved up their branch, 1 buffers removed
   worst slack max -76.2
   worst slack min -54.6
   tns max -168636.4

``hold_classes.tcl`` then takes every endpoint under the repair's 15 ps margin at the fast
corner, with the placement estimate and M5 clock wires that the repair timed with, and
sorts it by the pin that ends the path. The skew is the capture clock's late arrival less
the launch clock's early arrival, less the reconvergence credit of their shared branch.
There are 10,659 such endpoints.

.. list-table:: Hold endpoints under the margin after the tree, fast corner (hold_classes.tcl on 4_before_hold.odb)
   :header-rows: 1

   * - endpoint kind
     - under 15 ps
     - under 10 ps
     - under 5 ps
     - under 0
     - worst slack
     - skew, median / worst
   * - scan input (SI) from the chain neighbour
     - 9,763
     - 8,875
     - 2,977
     - 757
     - -34.5 ps
     - 10.0 / 57.2 ps
   * - macro write input (wdata, waddr, wen)
     - 372
     - 305
     - 280
     - 234
     - -54.6 ps
     - 45.0 / 63.0 ps
   * - macro read input (raddr, ren)
     - 10
     - 10
     - 9
     - 5
     - -4.8 ps
     - 55.4 / 60.8 ps
   * - data from an input port
     - 384
     - 384
     - 382
     - 380
     - -37.8 ps
     - \-
   * - data between registers
     - 12
     - 8
     - 0
     - 0
     - +7.4 ps
     - 33.1 / 41.9 ps
   * - scan enable (SE, from scan_en)
     - 118
     - 33
     - 13
     - 13
     - -18.7 ps
     - \-
   * - reset pins, clock-gate enables
     - 0
     - 0
     - 0
     - 0
     - \-
     - \-

Scan inputs are 92% of the list, but only 757 of them fail hold at all. An SI pin hangs
on its neighbour's output with no logic between, so its slack is the neighbour's
clock-to-output delay less the hold time, the 8 ps of uncertainty and the skew, and with a
median skew of 10 ps that lands between 0 and 15 ps. The 15 ps margin therefore makes
about 9,000 of the scan endpoints into repair work. The chains are ordered by placement
(``scan_stitch.tcl``), so nearly every neighbour pair sits on two different leaf gates::

   Scan inputs by the leaf gates of launch and capture
     kind                         < 15   < 10    < 5    < 0    worst  skew med  skew max
     other root gate               420    326    242    188    -34.5      18.5      57.2
     other leaf, same root gate   8908   8515   2729    563    -22.2      10.1      40.8
     same leaf                     429     28      0      0      5.5       2.7      10.8

Six more scan inputs are the first flops of their chains, fed from ``scan_in``. The worst
scan path runs from a node FIFO flop under the tree's root gate into
``n1[0].u_node.absent_l_reg`` under the feeder's root gate (49 ps of skew). The macro
write inputs carry the macro's 50 ps hold on top of a median 45 ps of skew between the
write data registers and the write clock. Input-port data misses because the record
inputs have a minimum delay of 0 from the mean clock arrival (225.4 ps at the fast corner)
and their capture flops are clocked later (260.7 ps for ``accept_run[2]_reg``).

``hold_buffers.tcl`` follows every cell that hold repair added (named ``hold<n>``) on the
final database through any further hold cells to the pins they delay. Where logic follows,
its cone is followed to the endpoints, and a cone that reaches more than one kind counts
as mixed.

.. list-table:: Hold cells of the final database by what they delay (hold_buffers.tcl on 6_final.odb)
   :header-rows: 1

   * - endpoint kind below the cell
     - cells
     - share
   * - scan input, directly
     - 10,637
     - 90.0%
   * - data (384 of them with logic between the cell and the flop)
     - 503
     - 4.3%
   * - macro write input (400 of them with logic between)
     - 403
     - 3.4%
   * - macro read input, through logic
     - 12
     - 0.1%
   * - scan enable tree
     - 2
     - 0.0%
   * - mixed cones (116 of them macro write input and scan input)
     - 260
     - 2.2%
   * - all (11,809 HB4xp67 and 8 BUFx2)
     - 11,817
     - 100%

Of the design's 12,702 scan inputs, 10,747 are reached from a hold cell. On the final
database with its extraction the same count as above finds 326 endpoints under 15 ps at the
fast corner and none under 0 (worst +2.0 ps, ``scan_in[6]`` into the first flop of its
chain), 248 of them scan inputs. Neither worst path of the tie loop below passes through a
hold cell. How much of run 015's setup loss between the tree and global routing (-11.3 to
-61.4 ps) the hold cells cause, as side loads on the loop's nets or through placement, was
not measured.

The tie loop in two halves
--------------------------

``tie_loop.tcl`` splits the loop at the key macros on ``6_final.odb`` with its SPEF at
the slow corner. The request half runs from the node head registers (the upper nodes'
slot bits included) to the key macros' read address and enable pins. The answer half runs
from the key macros' read data to the head registers::

   Tie loop at the slow corner (ps)
     request, head registers to key read address: 52.0
     answer, key read data to head registers:     -30.2
     sum:                                         21.8

The worst request path goes from ``upper[10].u_node.head_r[3]_reg`` to
``group[1].lane[0].u_key.u_macro/raddr_in[3]``, whose read clock arrives at 285.9 ps
(early, slow corner). The worst answer path is sign-off's worst path, from
``group[0].lane[0].u_key.u_macro/rdata_out[29]`` (read clock at 398.6 ps) to
``upper[14].u_node.head_r[13]_reg``. The head registers' clocks arrive at 347.5, 370.3
and 387.9 ps (minimum, mean and maximum, slow corner, late).

Each read clock can move on its own, and an earlier read clock gives the answer half what
it takes from the request half. The address pins also take the output unit's key reads,
so a move is bounded by every path into the pins and not by the loop alone. The table
gives, for each key macro, the halves, their sum, the worst setup slack of all paths into
the address pins and out of the data pins, and the slack that both sides would keep if the
read clock moved by half their difference (split).

.. list-table:: Key macros at the slow corner, hold at the fast corner (tie_loop.tcl on 6_final.odb)
   :header-rows: 1

   * - macro
     - read clock, SS / FF
     - request
     - answer
     - sum
     - address, all paths
     - data, all paths
     - split
     - hold at address / data
   * - group[0].lane[0]
     - 398.6 / 236.4 ps
     - 80.0
     - -30.2
     - 49.8
     - 62.2
     - -30.2
     - 16.0
     - 21.2 / 198.9
   * - group[0].lane[1]
     - 395.6 / 232.3 ps
     - 80.6
     - -10.6
     - 70.0
     - 62.7
     - -10.6
     - 26.1
     - 24.0 / 196.3
   * - group[0].lane[2]
     - 390.8 / 228.9 ps
     - 88.9
     - 18.4
     - 107.3
     - 68.8
     - 18.4
     - 43.6
     - 23.0 / 191.2
   * - group[0].lane[3]
     - 395.0 / 231.8 ps
     - 80.4
     - 16.9
     - 97.3
     - 62.5
     - 16.9
     - 39.7
     - 15.3 / 194.8
   * - group[1].lane[0]
     - 327.3 / 191.9 ps
     - 52.0
     - 13.2
     - 65.2
     - 42.7
     - 13.2
     - 28.0
     - 64.2 / 141.0
   * - group[1].lane[1]
     - 362.0 / 214.1 ps
     - 93.9
     - 6.8
     - 100.7
     - 66.1
     - 6.8
     - 36.4
     - 42.7 / 172.1
   * - group[1].lane[2]
     - 352.9 / 206.8 ps
     - 90.4
     - 22.0
     - 112.4
     - 60.9
     - 22.0
     - 41.5
     - 45.7 / 161.3
   * - group[1].lane[3]
     - 396.8 / 233.1 ps
     - 123.3
     - -0.2
     - 123.1
     - 93.8
     - -0.2
     - 46.8
     - 15.7 / 192.6

Slacks are in ps. The loop closes on every key macro by moving read clocks alone. Group 0
lane 0 needs its read clock 46.2 ps earlier at the slow corner, which leaves 16.0 ps on
both sides, and lane 1 needs 36.7 ps (26.1 ps left). Group 1 lane 3 misses by 0.2 ps and
keeps 46.8 ps on both sides after a move of 47.0 ps. An earlier read clock raises the
address hold slack and lowers the data hold slack, which has at least 141 ps. The tree of
run 015 did not make these moves. Its second move (``macro_read_clocks_to_slack``) took
group 1's lanes 0 to 2 earlier and left group 0's read clocks at 410.6 to 417.0 ps on the
estimate, although it asked for about 26 ps on lane 0. It either found no nearer tap among
the trunk buffers within 50 um or took the move back, and its log does not say which.

The head registers' clocks are the weaker lever. Moving all of them by the same amount
trades the halves in the same way, but every other path at the heads moves with them::

   from the heads to other registers: setup 19.8, hold 7.2
   from other registers to the heads: setup -15.5, hold 5.4
   from the heads to the heads:       setup 208.7, hold 12.0

The answer half needs the heads 30.2 ps later. The paths out of the heads into other
registers have only 19.8 ps to give, and the hold slack into the heads (5.4 ps at the fast
corner) would go negative, so a common move of the head clocks cannot close both halves. A
move of single head registers was not studied.

Cost of revision B's term
-------------------------

Revision B adds one gate to each node's tie request (``tie_req & ~shortcut``) and one to
its left win (``win_l | shortcut``). ``revb_term.tcl`` finds, for every node, the worst
path from its rank registers (head bits 36 to 0) to the key read addresses (request) and
to its own left FIFO or the parent FIFO that it pushes into (win, the output unit's
entries for the root). Along each path it takes the last net whose fan-in holds only the
node's own registers and none of the arbiter, resolvers, output unit, other nodes or FIFO
storage. That net is where the node's term leaves it and where the gate would go, because
the shortcut is itself an AND of the node's registered heads, its control and a static
enable. The synthesized netlist keeps no ``tie_req`` or ``win_l`` name, and on two nodes
the net is a placement buffer on the term.

The cost of the gate was timed at the slow corner on probe cells added to the database in
memory. Two copies of the net's driver were fed from new ports with the slew at the real
driver's input. One drove the net's extracted capacitance (pins and wire) as it does now.
The other drove an AND2x2 or OR2x2 (SLVT) over 0.2 fF of wire, and that gate drove the same
capacitance. The cost is the difference in arrival, with the constraints' 5% late derate,
and the slack after is the worst slack of all paths through the net less that cost. The
shortcut is taken as the early input of the gate. It was not timed, because it does not
exist in revision A. If it came later than the net that it gates (607 ps at the earliest),
the cost would grow by the difference.

.. list-table:: Revision B's gates at the slow corner, in ps and fF (revb_term.tcl on 6_final.odb)
   :header-rows: 1

   * - node
     - request: slack through the net
     - load
     - gate cost
     - slack after
     - win: slack through the net
     - load
     - gate cost
     - slack after
   * - n1[0]
     - 63.7
     - 8.0
     - -0.6
     - 64.3
     - 282.3
     - 5.6
     - 3.2
     - 279.1
   * - n1[1]
     - 50.1
     - 8.4
     - 1.0
     - 49.1
     - 271.8
     - 4.3
     - 20.0
     - 251.8
   * - n1[2]
     - 49.6
     - 3.3
     - 20.3
     - 29.3
     - 292.8
     - 4.0
     - 10.4
     - 282.4
   * - n1[3]
     - 70.9
     - 14.9
     - 28.5
     - 42.4
     - 166.3
     - 2.2
     - 13.8
     - 152.4
   * - n1[4]
     - 40.1
     - 11.5
     - 0.8
     - 39.4
     - 308.7
     - 2.1
     - 14.3
     - 294.4
   * - n1[5]
     - 35.0
     - 10.3
     - 16.9
     - 18.1
     - 243.6
     - 1.8
     - 15.6
     - 228.0
   * - n1[6]
     - 32.0
     - 8.1
     - -8.1
     - 40.1
     - 208.7
     - 5.6
     - -3.5
     - 212.2
   * - n1[7]
     - 47.7
     - 6.8
     - 11.3
     - 36.4
     - 305.4
     - 2.9
     - 12.5
     - 292.8
   * - upper[8]
     - 63.6
     - 2.6
     - 15.6
     - 48.0
     - 263.4
     - 1.8
     - 21.2
     - 242.2
   * - upper[9]
     - 36.3
     - 2.4
     - 13.3
     - 23.0
     - 286.5
     - 2.4
     - 20.6
     - 265.9
   * - upper[10]
     - 43.1
     - 1.6
     - 16.2
     - 26.8
     - 271.8
     - 2.2
     - 16.5
     - 255.2
   * - upper[11]
     - 61.3
     - 3.2
     - 10.2
     - 51.1
     - 313.1
     - 1.8
     - 17.5
     - 295.6
   * - upper[12]
     - 68.1
     - 2.3
     - 12.0
     - 56.1
     - 272.0
     - 1.0
     - 19.0
     - 253.0
   * - upper[13]
     - 58.5
     - 3.6
     - 18.2
     - 40.3
     - 345.3
     - 2.3
     - 20.4
     - 324.8
   * - upper[14]
     - 54.0
     - 8.5
     - -2.7
     - 56.7
     - 224.1
     - 1.8
     - 21.2
     - 202.9

From the script's summary::

   Worst slack after the added gate: request 18.1 ps, win 152.4 ps

The gate costs -8.1 to 28.5 ps on the request nets (median 12.0 ps) and -3.5 to 21.2 ps
on the win nets (median 16.5 ps). On a lightly loaded net one AND2 or OR2 stage adds 15 to
20 ps (16.2 ps at 1.6 fF on ``upper[10]``, 19.0 ps at 1.0 fF on ``upper[12]``). Where the
driver was weak for its net, the new gate drives the net better than the driver did, and
the cost falls to zero or below (``n1[6]``, 8.1 fF behind a NAND3x1). The largest cost is on
``n1[3]``, whose request net is a BUFx3 on 14.9 fF, and there the gate could take the
buffer's place instead, which was not timed. The request nets arrive at 607 to 706 ps and
the win nets at 691 to 908 ps.

Every node keeps positive slack with the gates. The tightest is the request of ``n1[5]``,
from 35.0 to 18.1 ps, and no cost reaches the 40 ps held back on the node loop for the late
change. The slack through a request net is lower than the node's worst path from its ranks
to the key addresses (32.0 against 58.6 ps on ``n1[6]``), because every path through the
net counts, whatever its start and end. The win nets keep at least 152 ps, so the node
decision itself is far from critical.

Findings
--------

Nine tenths of the hold cells sit on scan inputs, and most of them buy the 15 ps margin
rather than mend a failure. Neighbours on one leaf gate show a median skew of 2.7 ps and
no failure before repair, so chains stitched along the leaf gates should need far fewer
cells, and a margin of 0 on SI pins alone would leave 757 of them to repair. Neither was
tried. The tie loop has 21.8 ps to
spare over its two halves and closes on every key macro with earlier read clocks, by 46.2
and 36.7 ps on group 0's lanes 0 and 1. Revision B's gates cost at most 28.5 ps and leave
every node path with positive slack.

What was not run
----------------

No flow stage ran and no database was written back, so none of the fixes above was tried.
The read clock moves are slack arithmetic on the final database and assume that a move
shifts the slacks at the macro pins one for one. The hold figures before repair rest on the
placement estimate that the repair used, not on extraction. Revision B's gates were timed
as lumped stages on probe cells, the new shortcut logic and its arrival were not built or
timed, and the gates' effect on hold was not checked. The key macros' timing rests on the
macro's typical-only view with its 10% derate, so every macro figure above is an estimate.
