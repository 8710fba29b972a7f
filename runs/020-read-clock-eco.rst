020 earlier key read clocks as a clock ECO on the routed database
================================================================

The fourth attempt at revision A's setup miss, on the cause that run 016 found: the answer
half of the tie loop (key read data to the node heads) misses while the request half into
the same key macros has time to spare, so the key macros' read clocks should arrive earlier.
``flow/scripts/eco_read_clock.tcl`` (commits ccb023e to 054d920) moves a key macro's read
gate onto a tree net higher up, on run 017's routed database (flow 692105e, SLVT ECO
f9747e4), at 8 threads in build/flow. Every figure below is from the stage's log on that
database. Sign-off's routing, DRC, slack and electrical checks ran first; the whole
sign-off and our own checks followed in the next session on the same database (below).

Where the stage runs
--------------------

Before the SLVT ECO (on ``5_3_fillcell.odb`` with its own extraction) the request halves
were too short for any move; the SLVT swaps speed the request paths far more than the
answer paths, which are SLVT already:

.. list-table:: Halves at SS before and after the SLVT ECO (ps)
   :header-rows: 1

   * - key macro
     - request / answer before the swaps
     - request / answer after the swaps
   * - group[0].lane[0]
     - 15.7 / -38.9
     - 84.2 / -32.4
   * - group[0].lane[1]
     - 16.2 / -21.0
     - 84.0 / -15.0
   * - group[0].lane[2]
     - 26.0 / 12.3
     - 88.0 / 18.9
   * - group[0].lane[3]
     - 20.5 / 4.3
     - 87.9 / 14.0
   * - group[1].lane[0]
     - 14.7 / 9.1
     - 37.4 / 11.9
   * - group[1].lane[1]
     - 34.7 / 1.3
     - 73.3 / 1.1

So the stage was moved behind the SLVT ECO and times the swapped database on the SPEF
extracted before it (a swap keeps every wire). With a margin of 30 ps it chose seven moves;
the gains are estimates (arrival at the tap's driver, plus the wire delay per um of the
gate's present clock net over the new distance)::

   group[0].lane[0] read gate: clknet_leaf_12_clk -> delaynet_26_clk, 50.5 ps earlier
   group[0].lane[1] read gate: clknet_leaf_14_clk -> delaynet_26_clk, 45.3 ps earlier
   group[0].lane[2] read gate: clknet_leaf_14_clk -> delaynet_30_clk, 35.4 ps earlier
   group[0].lane[3] read gate: clknet_leaf_14_clk -> delaynet_26_clk, 42.4 ps earlier
   group[1].lane[1] read gate: delaynet_26_clk   -> delaynet_30_clk, 19.3 ps earlier
   group[1].lane[2] read gate: delaynet_26_clk   -> delaynet_30_clk, 21.6 ps earlier
   group[1].lane[3] read gate: clknet_leaf_14_clk -> delaynet_26_clk, 41.2 ps earlier

For group 0 lane 0 that would leave about +18 ps on the answer half and +34 ps on the
request half, if the routed wires match the estimate.

Routing: not converged
----------------------

Four clock nets lost or gained loads and had their wires destroyed; global routing ran
incrementally and detailed routing on the whole database after it. Detailed routing read
guides for every net and worked over the whole die in each iteration:

.. list-table:: Detailed routing of the clock ECO (8 threads)
   :header-rows: 1

   * - try
     - iteration 0
     - iteration 1
     - end
   * - fill in place (commit 67fb465)
     - 2,687 markers, 24 min, 30.8 GB peak
     - 2,672
     - stopped in iteration 2: ``[ERROR DRT-1231] Pin
       n1\[6\].u_node.u_fifo_r.body\[0\]\[145\]_reg/D does not have access point``
   * - fill taken out first (commit 054d920)
     - 2,673 markers, 22 min, 29.9 GB peak
     - 2,673
     - stopped by hand after iteration 1

The markers of iteration 0 (fill taken out)::

   Viol/Layer          M1     M2     M3     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0      2      0      1
   EOL                  0      0      0      1      0      0      0
   Metal Spacing     1344   1313      1      1      0      0      0
   Short                0      0      0      2      0      5      0
   eolKeepOut           0      0      0      3      0      0      0

M1 carries no routing here (0 um of wire), so the M1 and M2 spacing markers lie at pin
access. The pin of the DRT-1231 stop (at 28.8, 45.4 um) is far from the moved gates (along
the north edge) and its cell was not swapped by the SLVT ECO (SDFHx1 in LVT before and
after), and the LVT and SLVT abstracts of the swapped cells differ only in their threshold
layer.

The markers do not come from the edit. ``flow/analysis/drt_rerun.tcl`` routed run 017's
unchanged ``5_3_fillcell.odb`` again in the same way (fill out, incremental global route,
detailed route), and it read 1,032 markers at half of its first iteration, against 1,034 at
the same point with the edit (stopped there, 26.8 GB). Routing a routed database again in
OpenROAD 26Q2 thus starts from markers that the first routing did not leave and does not
clear them. The cause inside the router was not found.

Third try (commit 9f535b4, ``make clock_eco`` in a copy of run 017's build folder): the
stage's routing stops after its first iterations (``ECO_ROUTE_END_ITERATION = 1``, which ran
iterations 0 and 1, 45 minutes in all, 30.7 GB peak), with 2,658 markers left, and wrote
``5_5_clock.odb``. Extraction and a second SLVT ECO then ran on it (the steps of the flow's
own ECO stage, with ``ECO_SLVT_OUTPUT=5_6_eco.odb``)::

   Extracted, slow: setup -16.5 ps, TNS -91.9 ps, hold 6.4 ps
   Extracted, fast: setup 265.6 ps, TNS 0.0 ps, hold 4.9 ps
   Round 1, slow: setup -16.2 ps ... Round 5, slow: setup -16.5 ps, TNS -81.1 ps, hold 6.4 ps
   SLVT 21,727 of 83,270 cells (26.1%); slew: 0 drivers over the limit

The clock move took the worst setup slack from -32.4 to -16.5 ps on the flow's extracted
timing, and the second SLVT ECO swapped 72 more cells without gain: the remaining paths
are SLVT already. The flow's finish stages (fill, final report, netlist, SPEF, GDS; ORFS
``finish`` at 4 threads) followed. These steps were run by hand with the commands of the
make rules that commit 12344e3 puts back into ``make final``.

Sign-off on the finished database
---------------------------------

``signoff run --only routing,drc,slack,electrical`` on a scratch copy of
``signoff/firenze_msu.toml`` that names this build folder (not committed)::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.016518 ns (at least 0),
         resolver[0].u_resolver.slot_a_held[4]_reg/QN to n1[0].u_node.head_r[21]_reg/D;
         13 of 26712 endpoints miss, by 0.08109 ns in all
   PASS  drc          3 of 3 items passed (the deck ran on 54 of the die's 270 windows)
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=-0.016518 hold_slack_ns=0.004878

So the router's markers are not breaks of the technology's rules or of the deck in sign-off's
reading, and the clock ECO goes into ``make final`` (extraction, SLVT, clock ECO,
extraction, SLVT).

The whole sign-off, ``signoff run signoff/firenze_msu.toml --record`` on this build folder
(make rules of commit 12344e3), then gave SIGNOFF OPEN: 28 checks pass (LVS, equivalence,
electrical, clocks, crossings, gate-level runs, IR, power, DRC, routing and the rest), and
only setup at SS in func is open, as listed in ``signoff/pending``. The excerpt is
``020-signoff-excerpt.txt``.

.. list-table:: Slack by mode and corner, run 020 (ps)
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - removal SS / TT / FF
   * - func
     - -16.5 / +6.4
     - +196.7 / +8.3
     - +289.4 / +4.9
     - \-
   * - shift
     - +487.0 / +6.4
     - +681.3 / +8.3
     - +785.6 / +4.9
     - +68.9 / +42.2 / +23.1

Static IR drop: VDD 2.43%, VSS 2.83%. Power at full load 79.1 mW (TT). ``make own_checks``
on the same database: scan shift, four-state reset check, idle power 7.7% with 99.8% of
flops gated, SLVT 26.1% (21,727 of 83,270), utilization 64.3%, identity, floorplan and
placement checks all pass.

Result
------

Setup at SS: -16.5 ps on 13 endpoints (TNS -0.08 ns), the best figure so far (run 017
-32.4, run 015 -30.2); hold +4.9 ps; slew and capacitance pass; SLVT 26.1%. The worst path
moved off the key-macro answer half to a resolver's slot register into a node head. This is
the fourth attempt at the setup miss; setup stays pending with this figure.
