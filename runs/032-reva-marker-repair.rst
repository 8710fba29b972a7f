032 revision A's marker repair on run 031's build
=================================================

Run 031's build folder was still on the machine at 14:51 UTC on 2026-12-25, with revision
A's final database, whose sign-off had failed lvs on one short (VSS to
clknet_0_clk_resolver_regs on M4, left by the first skew round's routing). Revision A's
flow gained a last routed ECO, the marker repair (``flow/scripts/eco_markers.tcl``, make
stage 5_9_markers, the script that revision B's repair now shares), and run 031's clone was
pulled and ran ``make signoff`` again in the same folder, so that make resumed at the new
stage from 5_8_skew.odb. Each try below is one such pull and ``make signoff``, at 14
threads.

The short's place, read from the final database's routing (sign-off's DEF of the nets):
the net runs up from its root buffer on M5 beside the power stripes and jogs on M4 from
x = 89.724 to 90.252 um at y = 76.140 um, on a rail row, across the M4 pad of a VSS via
stack from the rails to the M5 stripe.

Try 1 (f703c40, 14:57): the reader picked 317 nets
--------------------------------------------------

.. code-block:: text

   Router report read: 5_8_skew_drc.rpt
   Router markers read: 2046; shorts between nets: 1; nets to route again: 317

The reader routed again every signal net of a marker and every clock net of a marker with
clock nets alone, as revision B's repair does: 317 nets, among them about 60 of the tree's
nets (root nets such as clk_output and clknet_0__058302_), from the spacing and end-of-line
markers that every routing of this database leaves and that sign-off does not confirm
(runs 020, 022, 025). Routing the tree's nets again after the last skew round would move
its delays, so the try was stopped at the start of its detailed routing, and revision A's
repair now routes only the nets of shorts between nets (``MARKERS_SCOPE=shorts``).

Try 2 (faf4a89, 14:59): the same short again
--------------------------------------------

.. code-block:: text

   Router markers read: 2046; shorts between nets: 1; nets to route again: 1
   Routed again: clknet_0_clk_resolver_regs
   [INFO DRT-0199]   Number of violations = 2081.   (iteration 0; 7 shorts, M2 to M5)
   [INFO DRT-0199]   Number of violations = 2042.   (iteration 1; 1 short, M4)
   [ERROR DRT-1231] Pin n1\[7\].u_node.u_fifo_r.body\[0\]\[181\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin upper\[12\].u_node.u_fifo_r.body\[0\]\[79\]_reg/D does not have access point

Routed again from scratch, the net kept its M4 jog and its short after two iterations (the
count equals the first skew round's, 2,042), and the third iteration stopped on pins
without access point, as revision B's ECO routing did in run 028. The repair now routes
as the ECOs do (two iterations) and puts a keep-out on the short's layer over its place
during its routing.

Try 3 (3cb48f8, 15:47): off M4, a short on M6
---------------------------------------------

.. code-block:: text

   Keep-out for the repair: M4 89.8580 76.1280 89.9620 76.1520, 96 database units wider
   [INFO DRT-0199]   Number of violations = 2085.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2046.   (iteration 1)
   Router markers after the repair: 2046; shorts between nets: 1
   Short left: M6 90.2290 75.5840 90.2980 75.5880   (VDD to clknet_0_clk_resolver_regs)
   [ERROR FLW-0835] The marker repair left 1 shorts between nets

The keep-out moved the net off M4; the router left a 4 nm overlap with a VDD stripe on M6
instead, and the stage stopped on it as it should. The keep-out, two pitches wider than
the short, also overlapped two neighbours' M4 wires (two Short markers against the
obstruction, which name one net each and go with the keep-out). The repair now runs in
rounds: each short that a routing leaves gets its own keep-out, its nets are routed again,
up to three routings, with keep-outs one pitch wider.

Try 4 (6ea803b, 16:34): rounds in one session
----------------------------------------------

.. code-block:: text

   Round 1, keep-out: M4 89.8580 76.1280 89.9620 76.1520, 48 database units wider
   [INFO DRT-0199]   Number of violations = 2083.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2044.   (iteration 1)
   Round 1, short left: M6 90.2290 75.5840 90.2980 75.5880
   Round 2, keep-out: M4 89.8580 76.1280 89.9620 76.1520, 48 database units wider
   Round 2, keep-out: M6 90.2290 75.5840 90.2980 75.5880, 64 database units wider
   Round 2, short left: M6 90.2290 75.5840 90.2980 75.5880

With the narrower keep-out the first round gave the same M6 short as try 3 (and no
markers against the keep-out). The second round, in the same openroad session, left that
short to the nanometre in spite of its keep-out, where a new session (try 3) had honoured
the M4 keep-out. The try was stopped in its third round; rounds now run each in a session
of their own, from the same database, with the keep-outs of every earlier round's shorts
(read from that round's report, 5_9_markers_drc_N.rpt), and make runs them until one
writes the database.

Try 5 (6ffe6d2, 18:24): round 2 in a session of its own
-------------------------------------------------------

``make signoff MARKERS_FIRST_ROUND=2`` resumed the repair at round 2 with try 4's round-1
report, which a first round in a new session gives as well.

.. code-block:: text

   Round 2, keep-out: M4 89.8580 76.1280 89.9620 76.1520, 48 database units wider
   Round 2, keep-out: M6 90.2290 75.5840 90.2980 75.5880, 64 database units wider
   [INFO DRT-0199]   Number of violations = 2084.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2045.   (iteration 1: 2,043 Metal Spacing, 2 CutSpcTbl)
   Round 2, router markers after the repair: 2045; shorts between nets: 0
   Fill put back: 87925 cells

In its own session the M6 keep-out was honoured and the round left no short; the round took
30 min (18:24 to 18:54). The finish stages followed (18:55 to 18:58), and the flow's final
report read, with extracted parasitics:

.. code-block:: text

   slow  setup WNS     4.0 ps, TNS        0.0 ps; hold WNS     5.4 ps, TNS       0.0 ps
   fast  setup WNS   287.0 ps, TNS        0.0 ps; hold WNS     0.2 ps, TNS       0.0 ps

The sign-off that followed (``signoff run signoff/firenze_msu.toml``) passed every check it
reached, slack (45 of 45 items) among them, and failed lvs on one item only: nothing failed
under the pending row of the short any more, and sign-off asks for such a row to go. The
row was taken out (a8acc66), that sign-off was stopped before its last checks, and
``make signoff`` ran again from 19:09, which starts at the sign-off since the final database
is current. That sign-off read SIGNOFF FAIL on routing alone (28 checks passed):

.. code-block:: text

   PASS  lvs          7 of 7 items passed (shorts: 0 shorts; opens: 0 of 84580 nets open)
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed (VDD 2.4271 %, 17 mV; VSS 2.8511 %, 20 mV)
   PASS  drc          3 of 3 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Lef58CutSpacingTable/V5: 2: delaynet_30_clk at 114.684 123.824 um,
           delaynet_30_clk at 118.668 123.824 um

Its slack per mode and corner (sign-off's figures, ns):

.. code-block:: text

   func   setup SS 0.004035  TT 0.195239  FF 0.274617   hold SS 0.005414  TT 0.007726  FF 0.001089
   shift  setup SS 0.487638  TT 0.682049  FF 0.786602   hold as func
   shift  removal SS 0.067318  TT 0.041018  FF 0.021999
   power 79.11 mW (TT, workload); utilisation 64.33%; placed cells 84,109; router markers 2

The two markers are the router's two Lef58CutSpacingTable markers of every routing since
the first skew round (5_7_skew, 5_8_skew, and this repair), on the net that the first skew
round moved group 0 lane 0's read gate onto; the repair's reader did not route it again,
since it routed only the nets of shorts. make stopped on the FAIL, before our own checks.

Try 6 (0ede83e, 19:30): the cut markers' net as well
----------------------------------------------------

The reader now also routes again the nets of cut rule markers (scope ``confirmed``). An
intermediate rule, every marker on one net alone (68684cb), picked 146 of the tree's nets,
whose metal markers on one net are the tree's non-default rule, and was stopped before its
routing.

.. code-block:: text

   Router markers read: 2046; shorts between nets: 1; nets to route again: 2
   Routed again: clknet_0_clk_resolver_regs
   Routed again: delaynet_30_clk
   [INFO DRT-0199]   Number of violations = 2105.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2045.   (iteration 1)
   Round 2, router markers after the repair: 2045; shorts between nets: 0

The router put the two V5 markers of delaynet_30_clk back at the same places
((114.672, 123.808) to (114.696, 123.840) and (118.656, 123.808) to (118.680, 123.840) um),
so the routing item stands in signoff/pending with that cause. The finish stages and
sign-off followed from 20:01 and read SIGNOFF FAIL at 20:20 on routing alone (28 checks
passed, the same two V5 markers), with the same slack as try 5 but hold at FF in func
+1.059 ps (try 5: +1.089 ps) and VSS drop 2.8516% (2.8511%). The pending file of the commit
that ran (0ede83e) did not yet have the routing row, hence FAIL and not OPEN. A keep-out
over a cut marker's place, as the repair puts over a short's, was not tried.
