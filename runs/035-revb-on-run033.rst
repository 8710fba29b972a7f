035 revision B's ECO on run 033's final revision A
=================================================

Revision B's layout ECO (``make revb``, ``eco/revb.tcl``) ran at 14 threads in run 033's
clone, pulled to 0b61149, on revision A's final database after the fifth sign-off
(99b17fa, SIGNOFF OPEN with setup at SS the only open item). It started at 17:40.

.. code-block:: text

   Start: 175148 instances
   ECO_COUNT added=584 moved=48
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0267] cpu time = 17:11:01, elapsed time = 01:24:01, peak = 34443.43 (MB)

The edit added 584 instances and moved 48, 632 of at most 800, as on the database after
5_10 earlier in run 033. The ECO's routing ended at 19:11 with 23 markers, 3 of them shorts
between nets, and the marker repair (scope all) routed 10 nets again:

.. code-block:: text

   Router markers read: 23; shorts between nets: 3; cut rule markers: 0; nets to route again: 10
   Round 1, router markers after the repair: 1270; shorts between nets: 3; cut rule markers: 0
   Round 1, short left: M2 121.2340 47.5560 121.2710 47.5740
   Round 1, short left: M3 30.7440 18.6130 30.7470 18.6470
   Round 1, short left: M2 78.1870 3.8880 78.2330 3.9060
   Round 1 leaves shorts: no database written; the next round routes again.

Round 1 cleared the three shorts of the ECO's routing but left three others at new places,
and its routing reported 1,270 markers in all, most of them the metal spacing of the
tree's nets against the rails that every routing of this design leaves and sign-off does
not confirm. Round 2, with keep-outs over all six places, left one short at yet another
place:

.. code-block:: text

   Round 2, router markers after the repair: 1270; shorts between nets: 1; cut rule markers: 0
   Round 2, short left: M3 79.3440 13.2130 79.3470 13.2470
   Round 2 leaves shorts: no database written; the next round routes again.

Each round took about 45 minutes. Round 3, the last that the stage allows, started at
20:40 and was stopped with the machine's session; the next session resumed it in the same
folder at 21:14 (``make revb MARKERS_FIRST_ROUND=3``, clone pulled to 432f88e, which
changed only documents):

.. code-block:: text

   Round 3, router markers after the repair: 1270; shorts between nets: 0; cut rule markers: 0

The extraction, the SLVT stage (six rounds, -61.0 ps extracted to -43.0 ps at SS, SLVT
28.5%), the finish and the GDS followed. The finish stage's own timing report (6_report)
reads the flow SDC as copied beside the database, where revision A's finish reads the SDC
that its routed stages wrote; its port paths came out at -294.4 ps setup at SS and
-248.8 ps hold, which neither the SLVT stage's extraction nor sign-off shows. Not looked
into further; sign-off's figures are the ones used.

First sign-off
--------------

``signoff run signoff/firenze_msu_eco.toml --record`` at 432f88e: SIGNOFF FAIL, 25 passed.
LVS and the record failed only on the pending rows written before the run (``nothing fails
under the pending row``: LVS found no short), slack failed with no row for it, and routing
was open under its row, its rule items confirming one marker of the repair's rounds:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M3: 1 ... VSS and net23406 at 25.065 41.064 um
   fail rules/Lef58SpacingEndOfLine/M3: 1 ... VSS and net23406 at 25.070 41.064 um
   fail rules/Metal_Spacing/M3: 1 ... VSS and net23406 at 25.070 41.064 um
   fail setup/func/SS: -0.042962 ns ... 367 of 26718 endpoints miss, by 3.161 ns in all

net23406 was in the ECO routing's report with that spacing marker, and every round routed
it again, but the repair keeps out only the places of shorts and cut markers, so each round
put it back (the same marker is in all three rounds' reports). Revision A's final round
report has no marker on a signal net; its 2,074 markers all name a net of the tree (the
tree's non-default rule, which sign-off holds to the LEF's spacing).

The signal-rule stage
---------------------

Commit 0fe976a gives the marker reader a scope ``signal``, which takes a marker on a signal
net beside a supply net or another signal net (a recheck aside) as it takes a cut marker:
its nets are routed again with a keep-out over its place, and a round that leaves one
routes again. Revision B gets a second repair stage in that scope, 5_5_revb_rules, on the
first's database and report; the first stage is unchanged for the scopes it uses, so its
database was kept (dated anew by hand). Round 1 of the new stage, 23:13 to 00:00:

.. code-block:: text

   Router markers read: 1270; shorts between nets: 0; cut and signal rule markers: 3; nets to route again: 1
   Routed again: net23406
   Round 1, router markers after the repair: 1266; shorts between nets: 0; cut and signal rule markers: 0

The SLVT stage gave the same figures as before (-43.0 ps at SS after six rounds), and the
finish and GDS followed (00:32).

Second sign-off
---------------

At commit 49cfeec, whose pending file drops revision B's rows for routing, LVS and the
record and lists setup at SS:

.. code-block:: text

   OPEN  slack        44 of 45 items passed, 328 s
           fail setup/func/SS: -0.042962 ns (at least 0), group[0].lane[2].u_key.u_macro/rdata_out[46] to n1[4].u_node.u_fifo_r.write_pointer[4]_reg/D; 367 of 26718 endpoints miss, by 3.161 ns in all
   PASS  frozen       6 of 6 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  drc          3 of 3 items passed, 907 s
   PASS  routing      6 of 6 items passed, 956 s
   SIGNOFF OPEN firenze_msu_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures: setup +211.8 ps TT, +287.1 ps FF; hold +19.2 ps SS, +12.1 ps TT, +5.5 ps FF in
func and shift; shift setup +574.1 ps at SS; removal in shift +58.0, +35.0, +17.8 ps; port
skew 50.6 ps at SS; IR drop VDD 2.42%, VSS 2.83%; power 79.15 mW; utilization 64.75%; cell
area 12,476.3 um2; 84,430 placed cells; 632 ECO instances (584 added, 48 moved). The
record (``--record``) wrote its 31 figures to runs/signoff.csv.

The worst path is a key macro's tie answer, as in revision A; revision B keeps revision A's
clock tree (the frozen check), so no read clock can move in its ECO. Its SLVT stage took
it from revision A's -62.2 ps to -43.0.

Own checks and views
--------------------

``make revb_own_checks`` on the final database, after revision B's probe bench (``make
revb_probe``: PROBE PASS, twelve runs in both passes, no decision in the cycle after an
enable change):

.. code-block:: text

   PASS  scan_shift: SCAN PASS
   PASS  scan_capture: SCAN PASS
   PASS  reset_xcheck: XCHECK PASS
   PASS  idle_power: IDLE PASS: idle power 7.9%, gated flops 99.8%
   PASS  slvt_share: SLVT PASS: 23807 of 83574 cells (28.5%), limit 35%
   PASS  utilization: UTILIZATION PASS: core 175.500 x 140.400 um as the formula gives, final utilization 64.8%
   PASS  identity: IDENTITY PASS: 20000 cycles equal to f3097e087e73482ce2dd336074a130447ca4e1d1
   PASS  floorplan: ALL PASSED
   PASS  placed: ALL PASSED

Scan shift: 16 chains (843 flops each but one of 844 and one of 59), 12,705 scan flops, 0
wrong bits. Scan capture: 50,820 captured bits compared at scan_out, 0 wrong. Idle power:
standard cells 1.86 mW idle against 23.6 mW at full load, 12,682 of 12,709 flops behind
gates. ``make views_b`` wrote revision B's views to build/views/revB in 10 minutes
(00:56 to 01:06) beside the own checks.

