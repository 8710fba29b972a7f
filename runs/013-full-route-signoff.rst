013 first full pass: routing, GDS and the full sign-off
========================================================

``make`` from a clean build folder at commit a3950de on 8 threads (2 h 43 min), then
``signoff run signoff/firenze_msu.toml --record`` and ``make own_checks`` on the result.
This is revision A, the RTL of commit 2ef1baf. Every stage gave the same figures as a run of the
same flow on an earlier machine, so the flow repeats exactly at 8 threads.

Flow
----

From the stage logs::

   4_1_cts   SLVT swap pass 1: 14259 cells on failing paths, 12467 swapped, SLVT 16907 of 60385 cells (28.0%)
   4_1_cts   [INFO RSZ-0032] Inserted 2587 hold buffers.   [ERROR RSZ-0060] Max buffer count reached.
   4_1_cts   worst slack max -67.0   worst slack min -16.2   tns max -172330.8
   5_1_grt   Total   2976793   816509   27.43%   0 / 0 / 0
   5_1_grt   worst slack max -142.9  (before repair)
   5_1_grt   [INFO RSZ-0032] Inserted 2691 hold buffers.   [ERROR RSZ-0060] Max buffer count reached.
   5_1_grt   worst slack max -133.2   worst slack min -3.6   tns max -518374.1
   5_2_route [INFO DRT-0199]   Number of violations = 20601, 2535, 1715, 21, 2, 2, 0
   5_2_route Total number of vias = 721161.   elapsed time = 01:34:59, peak = 25636.67 (MB)
   5_4_eco   worst slack max -149.2   worst slack min -13.1   tns max -513130.2  (extracted)
   5_4_eco   SLVT swap pass 4: 11956 cells on failing paths, 20 swapped, SLVT 18205 of 65671 cells (27.7%)
   6_report  Final slow  setup WNS  -116.0 ps, TNS  -337944.4 ps; hold WNS    -2.2 ps
   6_report  Final fast  setup WNS   196.9 ps, TNS        0.0 ps; hold WNS   -14.4 ps

The ECO's own slack after the swap printed -1444.7 ps, which is an artefact of timing a
swapped design on the parasitics annotated before the swap; the final report times it
afresh from a new extraction. Global routing left M2 at 48.2%, M3 at 38.5% and M4 at
39.4%, with no overflow. Our clock report on the final database (extracted)::

   sinks         count       min / mean / max       min / mean / max           skew
   flops         12646   338.0  354.8  405.7   183.5  196.6  231.2    67.7   47.7
   macros           24   352.1  359.1  372.0   199.8  204.4  211.4    19.9   11.5

Sign-off
--------

The first run failed on structure and crossings as well. The reserved record bits, the
ignored APB address and write bits and penable were not listed, and the crossing entries
named RTL signals where the netlist has registers (``apb_req`` for ``apb_req_reg``). With
those listed by their netlist names, both checks pass. The second full run gave::

   FAIL  slack        fail setup/func/SS: -0.11604 ns, group[0].lane[0].u_key.u_macro/rdata_out[59] to n1[5].u_node.head_r[24]_reg/D; 5206 of 26712 endpoints miss
                      fail hold/func/FF: -0.013779 ns, scan_in[13] to group[0].lane[1].u_key.wdata[6]_reg/SI; 103 of 26707 endpoints miss
                      fail removal/shift/SS: -0.082918 ns, rst_n to u_core_reset.stage_first_reg/RESETN; 4 of 4 endpoints miss
   FAIL  ir           fail drop/VDD: 3.113 % (at most 3), 21.8 mV at group[1].u_payload.u_macro (167.96, 121.584)
                      fail drop/VSS: 3.2937 % (at most 3), 23.1 mV at clkbuf_leaf_6_clk (96.984, 136.08)
   FAIL  electrical   fail slew/func/FF: 13 pins over; worst _54497_/A 0.327 ns (at most 0.32)
   PASS  drc, lvs, routing, grid, placement, macros, power (77.99 mW), gatesim (24 of 24), equiv, rtl,
         bench, coverage, mutants, clocks, sdc, constrained, exceptions, corners, parasitics,
         structure, crossings, size, goals, faults

The verdict is SIGNOFF OPEN, with every miss in signoff/pending. The verdict lines and
failing items are kept beside this record. Our own checks on the
same database::

   PASS  scan_shift: SCAN PASS
   PASS  reset_xcheck: XCHECK PASS
   PASS  idle_power: IDLE PASS: idle power 8.1%, gated flops 99.8%
   PASS  slvt_share: SLVT PASS: 18205 of 65671 cells (27.7%), limit 35%
   PASS  utilization: UTILIZATION PASS: core 170.100 x 136.080 um as the formula gives, final utilization 62.0%
   PASS  identity: IDENTITY PASS: 20000 cycles equal to e397ec6b91e9516bc26221b227dd46f69e216021
   PASS  floorplan: ALL PASSED
   PASS  placed: ALL PASSED

The idle-power check failed on the first attempt because it wrote its RTL build log into a
folder that a clean build area lacks. The script now makes the folder.

Diagnosis
---------

Setup is the tie loop through the key macros, as in runs 010 to 012. Every physical lever
has now been tried (SLVT tree and swap, macro clock rebalance, useful skew, the routed
SLVT ECO), and a cycle-identical RTL restructure of both halves of the loop gained about
23 ps on the answer half and nothing measurable on the request half, against a scatter of
40 to 60 ps between syntheses of equivalent RTL. That trial also found that synthesis maps
the loop for area: the ABC script in use ignores the delay target, so the compare and its
fan-out come out narrow and deep. Mapped for delay (ABC_AREA = 1), the synthesized netlist
times +52.6 ps with ideal clocks and no wires against -33.8 ps, and run 014 takes that
setting through the tree and global routing.

The hold misses are scan inputs that hold repair did not reach before its 4% buffer cap.
The removal miss exists only in shift mode, where rst_n is timed as an ordinary input with
a minimum input delay of 0, while the flow's constraints treat it as asynchronous. The slew
miss is one placement-repair net (BUFx10 to 66 compare inputs) that the flow checked only
against the slow corner's limit. The IR hot spots sit on the north and east edges, 16 to
30 um from the nearest pad of their rail.

.. list-table::
   :header-rows: 1

   * - figure (slow corner; hold at both corners)
     - global route (run 012)
     - this run, global route
     - this run, final
   * - setup WNS
     - -139.4 ps
     - -133.2 ps
     - -116.0 ps
   * - setup TNS
     - -531.6 ns
     - -518.4 ns
     - -337.9 ns
   * - worst hold
     - -5.5 ps
     - -3.6 ps
     - -13.8 ps (FF, sign-off)
   * - SLVT share
     - \-
     - 28.0%
     - 27.7%

Fix
---

Synthesis now maps for delay (run 014). The next full run is
to take the other fixes as well: the flow's constraints give rst_n and presetn the shift
mode's minimum input delay so that hold repair covers them, hold repair gets room for the
scan inputs, repair_design takes the fast corner's slew limit, and M9 gets a denser strap
pitch at the north and east edges.

Not checked
-----------

The DRC deck ran on 54 of the die's 270 windows, as the command chooses them. Power and IR
rest on the macro's typical-only view and the specification's 2.0 mW estimate for each
macro, so both are estimates.
