033 revision A again, with the tie repair, SE on scan_en and the macro's scaled views
=====================================================================================

Commit f3097e0 changed the RTL, the synthesis script and the constraints of the frozen
design (the hold on a refused output read, SE of every clock gate on scan_en, and the
macro's SS and FF views scaled from its typical one), so revision A is built again. The
machine of run 032 had been replaced, with its build folder. A clean clone of f3097e0
ran ``make final`` at 14 threads from 03:24 UTC on 2026-12-26, in a folder of its own with
build/ linked to an empty folder.

The macro's views, from ``make macro_views``:

.. code-block:: text

   ss delay 1.4418 setup 1.4418 hold 1.4418
   ff delay 0.7471 setup 0.7471 hold 1.0000

Stage times and figures from the flow's logs (slow corner, the key macro's read at 345.7 ps
with the 10% derate):

.. code-block:: text

   1_2_yosys   1 min 43 s; 62,644 cells, 11,821.5 um2 with the macros
               Clock gates: 28 in the RTL, 370 inferred
   2_1         Outline: cells 9445.3 um2 with scan flops, macros 3370.8 um2,
               core 175.500 x 140.400 um (52.0%, aspect 1.250)
   3_3         5 min 8 s
   3_5         9 min 26 s; worst slack max -213.3 before place_repair.tcl, -22.2 after it
               (run 031: -157.4, +0.8)
   4_1_cts     31 min 52 s; 796, 804 and 812 hold buffers in its last three rounds
   4_1_cts     worst slack max -84.7   worst slack min -94.2   tns max -266591.0  (before repair)
   4_1_cts     worst slack max -47.5   worst slack min -0.6    tns max -39352.4
               (run 031: -76.2 and -12.7)
   5_1_grt     worst slack max -68.0   worst slack min -12.2   tns max -133181.9  (before repair)
               (run 031: -53.9)
   5_1_grt     1 h 12 min; 845, 854, 862 and 336 hold buffers in its last four rounds
   5_1_grt     worst slack max -77.1   worst slack min 10.9    tns max -123323.2
               (run 031: -56.5, 6.5, -37258.1)
   5_1_grt     no overflow on any layer; 647,147 um of wire
   5_2_route   05:30 to 06:47; [INFO DRT-0199] Number of violations = 19236, 2205, 1198, 12, 1, 1, 0
               elapsed 1:18:37, peak 31403388 KB (run 031: 1:05:06)
   5_4_eco     Extracted, slow: setup -66.3 ps, TNS -50141.5 ps, hold -2.7 ps   (run 031: -62.8, -25757.9, 5.4)
   5_4_eco     Extracted, fast: setup 238.5 ps, TNS 0.0 ps, hold -11.1 ps      (run 031: 264.0, 0.0, 3.3)
   5_4_eco     SLVT swap pass 1: 13670 cells on failing paths, 1777 swapped, SLVT 21692 of 82805 cells (26.2%)
   5_4_eco     Round 1, slow: setup -62.3 ps   Round 2 to 6: -61.4 ps, TNS -31989.0 ps after round 6
   5_4_eco     SLVT 22357 of 82805 cells (27.0%) after round 6; 06:49 to 07:27 with its extraction
   5_5_clock   Key macro group[0].lane[0].u_key.u_macro: request 29.1 ps, answer -59.6 ps
               (the other seven: request 30.4 to 42.1 ps, answer -49.2 to -58.8 ps)
   5_5_clock   Read gates moved: 8, each to delaynet_24_clk or delaynet_25_clk, estimated 21.2 to 42.5 ps earlier
   5_5_clock   [INFO DRT-0199] Number of violations = 2686, 2652; 07:27 to 07:57
   5_6_eco     Extracted, slow: setup -49.0 ps, TNS -9858.9 ps, hold -2.7 ps   (run 031: -17.5, -234.1, 5.4)
   5_6_eco     Extracted, fast: setup 253.3 ps, TNS 0.0 ps, hold -11.1 ps
   5_6_eco     SLVT swap pass 1: 9628 cells on failing paths, 111 swapped; Round 1, slow: setup -49.0 ps
   5_6_eco     Round 6, slow: setup -49.0 ps, TNS -9491.8 ps, hold -2.7 ps      (run 031: -15.8, -24.8, 5.4)
   5_6_eco     SLVT 22563 of 82805 cells (27.2%) after round 6; ended 08:12
   5_7_skew    Setup endpoints under 3 ps at the slow corner: 1443
   5_7_skew    Launch group[1].lane[0].u_key.u_macro (its read gate): worst -49.0 ps, needs 52.0 ps;
               room 49.9 ps (setup in), 99.2 ps (hold out)
   5_7_skew    Launch group[0].lane[0].u_key.u_macro (its read gate): worst -28.0 ps, needs 31.0 ps;
               room 34.8 ps (setup in), 105.2 ps (hold out)
   5_7_skew    Launch clocks moved: 2; worst slack max -39.3 (before routing, estimate)
   5_7_skew    [INFO DRT-0199] Number of violations = 2131, 2077; 5_7_skew.odb written at 08:47

After placement the worst path starts at a key macro's read data (group 1, lane 0, 345.7 ps
at SS) and runs through the 256-bit compare and the resolver's answer into a node's head
register (upper[10], -22.2 ps with ideal clocks). With the tree built, the request half of
the tie loop, from a node's head registers through the round robin and the key port into
the macro's read address, left -0.6 ps at the macro's setup (72.1 ps at SS), while the
answer half left -60.8 ps. The two halves form a loop of one cycle each around the macro's
read clock, so moving that clock (the read-clock and skew ECOs) trades slack between them
and cannot make up the sum of about -61 ps; only faster logic on either half can.

The scan checks ran on the placed netlist (3_place.odb written as Verilog): the shift
simulation passed through all 16 chains, the capture simulation passed with 50,748 bits
compared and none wrong, and failed with 2,761 wrong once SE of u_gate_tree was moved to
test_mode. ``make check_floorplan`` and ``make check_placed`` passed on the placed database.

After routing, the first SLVT swap gained 4.9 ps in its first round and nothing after the
second (1,777 cells, then 387, 138, 71, 50 and 19): the cells of the failing paths were
SLVT already or held back by the hold floor. It left the request halves of the tie loop
with 29.1 to 42.1 ps and the answer halves with -49.2 to -59.6 ps, so the loop around
each key macro's read clock summed to -7.1 to -30.5 ps, which no clock move recovers.
The read-clock ECO moved all eight read gates to taps estimated 21 to 43 ps earlier. The
extraction after its routing read -49.0 ps, not the -27 ps that the estimates promised,
because the new clock wires are long. Group 1 lane 0's read gate hung on
clknet_leaf_11_clk, one BUFx24 (about 35 ps) below delaynet_25_clk, as group 0 lane 0's
did, whose GCLK came 50.8 ps after its leaf. Moved onto delaynet_25_clk, the gate's GCLK
now comes 66.3 ps after the tap, so the move gained about 20 ps where 32.0 ps were
estimated. The worst path (extracted, SS alone in sta, the same -49.0 ps):

.. code-block:: text

   Startpoint: group[1].lane[0].u_key.u_macro
   Endpoint: n1[4].u_node.u_fifo_r.write_pointer[4]_reg
    66.32  328.95 ^ group[1].lane[0].u_key.u_gate_read.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
   345.73  676.49 ^ group[1].lane[0].u_key.u_macro/rdata_out[46] (fakeregfile_128x64)
    0.13 1414.54 ^ n1[4].u_node.u_fifo_r.write_pointer[4]_reg/CLK (SDFHx1_ASAP7_75t_SL)
          -49.03   slack (VIOLATED)

The flow's hold figures come from one session with both corners loaded. Read one corner
at a time in sta on the routed database with its extraction (5_route.odb, before the
ECOs), hold was +22.8 ps at SS and +7.7 ps at FF (a key macro's write data), against the
flow's -2.7 and -11.1 ps, so the hold misses are the mixing of corners that sign-off does
not do. Sign-off has not run on this build.

The run was stopped at the start of the second skew round (5_8), in the folder of this
run's clone, before the first round's extraction, so the first round's effect is known
only as its estimate. Make resumes there from 5_7_skew.odb. This is the
first of the attempts at 900 MHz at SS on the scaled macro view. The read-clock move's
estimate does not count the wire from the new tap to the read gate, so the next attempt
places each moved read gate beside its new tap, or counts that wire, before anything else.

Resumed: the second skew round, the marker repair and the finish stages
-----------------------------------------------------------------------

The clone was pulled to 5e24b7f (records only since f3097e0) and ``make final`` resumed at
09:15 UTC from 5_7_skew.odb, in the same folder:

.. code-block:: text

   5_8_skew    Extracted after the first skew round: worst slack max -50.6 (the round's
               estimate before routing was -39.3)
   5_8_skew    Launch group[1].lane[3].u_key.u_macro (its read gate): worst -50.6 ps, needs 53.6 ps
   5_8_skew    Launch clocks moved: 3; worst slack max -44.2 (before routing, estimate)
   5_8_skew    [INFO DRT-0199] Number of violations = 2090, 2073; 29 min, peak 32.2 GB
   5_9_markers Router markers read: 2073; shorts between nets: 0; nets to route again: 0
   6_report    slow  setup WNS -55.8 ps, TNS -14769.6 ps; hold WNS 20.3 ps
               fast  setup WNS 306.4 ps, TNS 0.0 ps;      hold WNS -11.5 ps, TNS -366.3 ps

Both skew rounds lost slack where their estimates promised a gain: -49.0 ps before them,
-50.6 ps after the first (estimate -39.3), -55.8 ps after the second (estimate -44.2). Their
estimate, like the read-clock move's, leaves out the wire from the new tap to the moved
read gate, and on this design the key read gates are the launches they move.

First sign-off (3c9e2f3)
------------------------

``signoff run signoff/firenze_msu.toml --record`` at 09:55 on the final database, with the
setup row of signoff/pending and no other revision A row: **SIGNOFF FAIL** on crossings and
electrical; slack OPEN (its row); 25 checks passed, among them routing (6 of 6, the router's
2,073 markers not confirmed), lvs, drc, ir (2.83%), power (79.0 mW), gatesim, equiv, bench
(rate_ties 0.8094) and mutants; not applicable: lock, frozen, antenna, rebuilt.

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
           fail synchroniser/apb_ack_reg: core_ready_reg to u_apb.u_ready_sync.sync_meta_reg: stage 1 of 2
           (u_apb.u_ready_sync.sync_meta_reg) must feed one flip-flop of its own clock and nothing else,
           and feeds scan_out[15], u_apb.ready_sync_reg
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_en, scan_in[11],
           scan_in[12], scan_in[14]
   OPEN  slack        37 of 45 items passed
           fail setup/func/SS: -0.055824 ns, group[0].lane[3].u_key.u_macro/rdata_out[15] to
           n1[4].u_node.u_fifo_r.write_pointer[4]_reg/D; 1406 of 26714 endpoints miss, by 14.77 ns in all
           fail hold/func/FF: -0.008139 ns, group[0].lane[2].u_key.wdata[55]_reg/QN to
           group[0].lane[2].u_key.u_macro/wdata_in[55]; 54 of 26709 endpoints miss
           fail setup/shift/SS: -5.5229 ns, scan_en to u_output.entry_payload[5][25]_reg/SE;
           13101 of 39813 endpoints miss (also TT -4.80 and FF -4.41 ns)
           fail hold/shift/SS: -0.016138 ns, scan_en to u_apb.state[0]_reg/SE; 4 of 39810 endpoints
           miss (also TT -13.5 and FF -15.1 ps)

Our own checks on the same database (``make own_checks``) all passed: scan shift and
capture, reset X check, idle power 7.9% with 99.8% of flops gated, SLVT 27.2%, utilization
64.2%, identity against f3097e0, floorplan and placed.

Causes, read on the database and the reports:

- Crossings: the stitch's guard (scan_stitch.tcl) moves a first stage that ends a chain one
  place back. The pclk chain ended on u_apb.u_ack_sync.sync_meta_reg with
  u_apb.u_ready_sync.sync_meta_reg before it; the loop then carried the first of them on to
  the chain's head and left the second at the end, where it drives scan_out[15].
- Port buffers: scan_en's port net drove the SE pins of apb_req_reg and u_apb.state[2:0]
  beside its input buffer, and scan_in[11], [12] and [14] each drove a chain's first SI pin
  directly; the flow buffers every port in global placement, and timing repair afterwards
  took those loads off the buffers.
- Shift setup: shift.sdc times scan_en against clk and against pclk (-add_delay), so its
  pclk timing also reached every clk register's SE pin, where the crossings' one-period
  bound (set_max_delay 1.111 ns from pclk to clk) applied: 4.1 ns of input delay plus 2.4
  ns through scan_en's buffer chain against 1.111 ns.
- Shift hold: the flow times scan_en against clk only, so its pclk paths (four SE pins on
  the port net) never had hold repair: -16.1 ps at SS.
- Func hold at FF: 54 endpoints into the key macros' write data and nearby write registers,
  which the routed ECOs left as global route's repair had; the flow's two-corner session
  read -11.5 ps there.

Test-port and hold stage (663e624 and 46e7396)
----------------------------------------------

shift.sdc now cuts the two cross-clock pairings of scan_en (setup from pclk through scan_en
to clk, and from clk through scan_en to pclk); a probe in sta on the final database showed
the clk registers' SE pins then timed against clk alone (+4.04 ns at SS without parasitics).
A new routed stage, ``eco_test_ports.tcl`` (5_9_ports, on its own extraction of 5_8_skew),
ends each chain on a flop that is not a first stage, gives every input port's non-buffer
loads a buffer of their own, times scan_en against pclk as well and repairs hold to 5 ps at
both corners; the marker repair moved to 5_10_markers. Its first try stopped with FLW-0851:
between two flops of a chain a hold buffer can stand, so the chain is now traced through
buffers (46e7396). The stage ran by its command line, and ``make final`` went on from its
database:

.. code-block:: text

   5_9_ports   worst slack max -55.8   worst slack min -16.1   (on 5_8_skew's extraction)
   5_9_ports   Chain 15: ended on u_apb.u_ready_sync.sync_meta_reg; now ends on _107868_
   5_9_ports   Port scan_en: buffer for 4 loads; scan_in[11], [12], [14]: buffer for 1 load
   5_9_ports   [INFO RSZ-0032] Inserted 179 hold buffers.   Hold round 1: worst 5.2 ps
   5_9_ports   worst slack max -55.8   worst slack min 5.2;  Cells added: 183; nets to route again: 364
   5_9_ports   [INFO DRT-0199] Number of violations = 2464, 2087
   5_10_markers Router markers read: 2087; shorts between nets: 5; nets to route again: 9
   5_10_markers Round 1, router markers after the repair: 2086; shorts between nets: 2
                (M2, between _000872_ and _000875_ and between s_axis_tdata[57] and net34642)
   5_10_markers Round 2 (keep-outs over both): 2089 markers; shorts between nets: 0
   6_report    slow  setup WNS -55.8 ps, TNS -14868.4 ps; hold WNS 20.2 ps
               fast  setup WNS 306.4 ps, TNS 0.0 ps;      hold WNS -0.1 ps, TNS -0.1 ps

The stage's routing took 31 min (peak 33.1 GB), each marker round 34 min.

Second sign-off (7ce662a)
-------------------------

Started at 12:10 on the new final database: **SIGNOFF FAIL** on routing, clocks and
faults; slack OPEN (the setup row); 24 passed, among them crossings (10 of 10),
electrical (13 of 13), lvs, drc, ir (VDD 2.41%, VSS 2.83%), power (79.1 mW), gatesim,
bench, mutants, exceptions and constrained. Hold now passes in both modes at every corner
(worst +5.1 ps at FF), and shift setup passes (+584.5 ps at SS) with scan_en's paths
bounded from the port (7ce662a: the two cross-clock false paths of 663e624 were refused by
sign-off's exceptions check, which found they matched no path, and its constrained check,
which wants every crossing bounded). Setup in func at SS: -55.8 ps (1,415 endpoints, 14.87
ns in all).

.. code-block:: text

   FAIL  routing      5 of 8 items passed
           fail rules/Lef58EolKeepOut/M3: 3 ... _001803_ and net21619 at 16.812 102.807 um, ...
           fail rules/Lef58SpacingEndOfLine/M3: 1 ... _001803_ and net21619 at 16.821 102.807 um
           fail rules/Metal_Spacing/M3: 5 ... VDD and net35378 at 3.655 95.850 um, ...,
                VSS and s_axis_tdata[311] at 3.559 89.640 um and 2 more
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.0878 ns (at most 0.05555), group[0].lane[3].u_key.wdata[11]_reg/CLK
                at 0.246, mean 0.3338; 361 of 2569 port registers over
           fail port_skew/func/TT/clk: 0.070824 ns, the same register; 1 of 2569 over
           fail port_skew/func/FF/clk: 0.062334 ns, the same register; 1 of 2569 over
   ERROR faults       keyport_priority: the command fails without the fault

The first sign-off had failed clocks and faults the same way; its log was read before the
run's last checks had printed. Causes:

- Routing: all nine are metal markers on M3 that the test-port stage's routing left beside
  its new cells, and the router's last report holds them (its M3 markers are these alone;
  its 2,000 or so M1 and M2 markers are the kind that sign-off does not confirm).
- Port skew: the 361 are slot group 0's write-data registers (the four key lanes', code
  and payload wdata registers, accept_run and write_last), every one behind one inferred
  clock gate, about 65 ps before the mean at SS; wdata[11] of key lane 3 hangs on a level-1
  net of that gate's tree, 25 ps before its leaves.
- Faults: the planted fault's command compared with e397ec6, and the tie repair had moved
  the port timing since, so the clean run already differed. It now compares with f3097e0
  (``signoff run --only faults``: PASS, 66 s).

Port-clock stage (d15b8fe)
--------------------------

A last routed stage, ``eco_port_clock.tcl`` (5_11_port_clock, on its own extraction of
5_10_markers), puts two BUFx24 after the clock gate of those registers (its port registers
39.9 ps before the mean at SS in the flow's timing, one buffer for each 20 ps) and routes
again the signal nets of the router's markers above M2:

.. code-block:: text

   5_11        Registers on port paths found: 381; mean clock arrival of the registers 333.8 ps
   5_11        Gate _107716_: 361 port registers, mean arrival 293.9 ps, 39.9 ps before the mean
   5_11        Gate _107716_: 2 buffers after its output
   5_11        Routed again, marker on M3: _001803_, net21619, s_axis_tdata[311], net35378, _048804_
   5_11        nets to route again: 8
   5_11        [INFO DRT-0199] Number of violations = 2092, 2072
   6_report    slow  setup WNS -62.2 ps, TNS -15806.2 ps; hold WNS 20.2 ps

Third sign-off (d15b8fe)
------------------------

On the database after 5_11: **SIGNOFF FAIL** on routing alone; slack OPEN (the setup
row); 26 passed, among them clocks (16 of 16: port skew 50.8 ps at SS, 41.2 ps at TT,
36.4 ps at FF against 55.5), faults, crossings, electrical, lvs, drc, ir (VDD 2.42%, VSS
2.83%), power (79.1 mW), gatesim, equiv, bench, mutants, exceptions and constrained.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Lef58CutSpacingTable/V3: 1 ... net21619 at 52.101 122.004 um
   OPEN  slack        44 of 45 items passed
           fail setup/func/SS: -0.062217 ns, accept_run[3]_reg/QN to u_runbuf.malformed_count[73]_reg/D;
           1443 of 26714 endpoints miss, by 15.81 ns in all

Hold +20.2 ps SS, +14.3 ps TT, +5.1 ps FF in func and shift; removal in shift +57.7,
+34.7, +17.6 ps; shift setup +584.5 ps at SS; slew 0.309 ns at worst (SS, limit 0.32).
The M3 markers are gone; the cut-spacing marker is on net21619, which 5_11 routed again,
and the router's report of 5_11 holds it. The setup miss grew from -55.8 to -62.2 ps:
accept_run[3:0] are port registers behind the gate that 5_11 delayed, and their paths
into the run buffer's malformed counters lost the 40 ps. A new stage 5_12_markers runs
the marker repair again on 5_11's routing (1d54069).

Marker repair on the port-clock stage's routing (1d54069)
---------------------------------------------------------

.. code-block:: text

   5_12_markers Router markers read: 2072; shorts between nets: 0; nets to route again: 1 (net21619)
   5_12_markers Round 1, router markers after the repair: 2075; shorts between nets: 0
   5_12_markers the router's report holds the same V3 Lef58CutSpacingTable marker on net21619
                at (52.092, 121.992) to (52.110, 122.016) um

Routed again from its guides, net21619 took its V3 vias to the same place, as run 032's
cut marker on delaynet_30_clk did. A keep-out over a cut marker's place has not been tried.
The finish stages ended at 14:28.

Fourth sign-off (e997ddf) and the views
---------------------------------------

``signoff run signoff/firenze_msu.toml --record`` at 14:30 on the final database:
**SIGNOFF FAIL** on routing alone (the same V3 cut-spacing marker on net21619 at 52.101,
122.004 um); slack OPEN (setup at SS -62.2 ps, 1,443 endpoints, 15.81 ns); 26 passed, with
the third sign-off's figures (hold +20.2, +14.3, +5.1 ps; port skew 50.8 ps at SS; IR VDD
2.42%, VSS 2.83%; power 79.1 mW; utilization 64.3%). runs/signoff.csv holds its record.
``make views_a`` wrote revision A's views from the final database beside it (GDS,
netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode and corner).

Revision B's ECO (``make revb``) had been started at 12:17 on the database after 5_10,
while its sign-off ran; its edit counted 584 added and 48 moved instances (632 of at most
800) and its routing had begun when that sign-off failed clocks and routing, and it was
stopped, since revision B must be built on revision A's final database. It has not been
run since.

Marker repair with keep-outs over cut markers (d787e26)
-------------------------------------------------------

The marker repair gained keep-outs over the places of cut rule markers, as it had for
shorts, and a round that leaves a cut rule marker now routes again. The clone was pulled to
d787e26, 5_12_markers.odb was moved aside (the earlier final database is kept outside the
build folder), and ``make final MARKERS_FIRST_ROUND=2`` resumed the repair at its second
round, from the first round's report, at 14 threads.

.. code-block:: text

   Round 2, keep-out: V3 52.0920 121.9920 52.1100 122.0160, 48 database units wider
   Round 2, router markers after the repair: 2075; shorts between nets: 0; cut rule markers: 1
   Round 2, cut rule marker left: V3 52.1580 122.0160 52.1640 122.0400
   Round 3, keep-out: V3 52.1580 122.0160 52.1640 122.0400, 48 database units wider
   Round 3, router markers after the repair: 2076; shorts between nets: 0; cut rule markers: 2
   Round 3 is the last and leaves 2 cut rule markers in the database.

Each round's routing took about 30 minutes. In the router's reports the marker of round 2
names net21619 against an obstruction, the keep-out itself, and the two of round 3 name
net21619 against the two keep-outs (a cut spacing and a cut short). The keep-outs are
destroyed before the database is written, so these markers are not in it, but the reader
counts them; with that understood the second round would have been the last. That reading
is not in the stage, since the database below was made without it.

Sign-off's routing check alone on the new final database (``signoff run --only routing``,
404 s): 6 of 7 items pass, and the seventh fails only because the pending row for the V3
marker has nothing left to cover. The row was removed (99b17fa).

Fifth sign-off (99b17fa), own checks and views
----------------------------------------------

``signoff run signoff/firenze_msu.toml --record`` at 17:20 on the new final database, beside
``make own_checks``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 647 s
   OPEN  slack        44 of 45 items passed, 228 s
           fail setup/func/SS: -0.062218 ns (at least 0), accept_run[3]_reg/QN to
           u_runbuf.malformed_count[73]_reg/D; 1443 of 26714 endpoints miss, by 15.81 ns in all
   SIGNOFF OPEN firenze_msu (not signed off): 27 passed; open: slack

Every figure is as at the fourth sign-off (hold +20.2, +14.3, +5.1 ps; port skew 50.8 ps
at SS; IR VDD 2.42%, VSS 2.83%; power 79.1 mW; utilization 64.3%), except the bench's,
which now has the tie-pair phase (tie share 0.0296 at the least). Our own checks all pass
(scan shift and capture with 50,748 bits and none wrong, reset X, idle 7.8%, 99.8% gated,
SLVT 27.2%, utilization 64.3%, identity with f3097e0, floorplan, placed). ``make views_a``
and ``make routed_picture`` were made again from this database. Revision B's ECO (``make
revb``) started at 17:40 on it: 584 instances added and 48 moved, 632 of at most 800.
