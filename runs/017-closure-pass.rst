017 closure pass: reset release timed in the flow, slew at global route, a truer routed ECO
=========================================================================================

``make final WORK_HOME=...`` on 8 threads from an empty work folder, at commit 692105e for
synthesis to detailed routing, then ``signoff run signoff/firenze_msu.toml --record`` and
``make own_checks`` on the result. The routed ECO stage ran the scripts of commit f9747e4,
which changed only that stage (``eco_slvt.tcl``, ``vt_swap.tcl`` and the ECO settings in
``flow/config.mk``); every earlier stage's inputs are the same at both commits, so the
database is the one that a clean ``make`` at f9747e4 builds. The RTL is the frozen revision
A (commit 2ef1baf).

Reset removal
-------------

Run 015 missed removal in shift mode by 85.3 ps at SS on rst_n into the reset
synchronizer. The flow's constraints carried ``set_false_path -hold`` on both resets and no
input delay, so the flow never saw the check. The false path now stands only in the func
mode constraints, and the flow's constraints give rst_n and presetn input delays of 0 at
the mean clock arrival, as shift mode does. Max paths stay timed: rst_n keeps its
one-period bound, ignoring clock latency, to the two clear pins of its synchronizer, which
is all it reaches in functional use, and every other path from rst_n (through the
test-mode bypass) gets the 10 ns shift period. A first try with input delays alone made the
bypass paths into outputs fail by about 250 ps at the 1.111 ns bound, and left the clock
gate enables behind the bypass 109 ps short (probe on run 015's final database)::

   m_axis_tvalid (output)                666.00  916.38 -250.38 (VIOLATED)
   _109028_/ENA (ICGx1_ASAP7_75t_SL)    1073.43 1182.91 -109.48 (VIOLATED)

On run 015's tree the removal checks then read -28.9 ps (core) and -22.1 ps (APB), and one
round of hold repair mended them with a delay cell on rst_n (+38.2 ps at the fast corner)::

   rst_n (in) -> hold30610/Y (HB4xp67_ASAP7_75t_R) -> input892/Y -> u_core_reset.stage_second_reg/RESETN
   38.19 slack (MET)

Slew
----

Run 015's one slew miss was a placement-repair BUFx5 driving 42 resolver compare inputs
(``net18946``): 357 ps at SS after extraction, 20.1 fF of wire and 24.7 to 32.4 fF of pins,
although global routing's repair had held it under 288 ps (90% of the limit) on its own
estimate. Global routing now repairs slew to 75% of the limit (GRT_SLEW_MARGIN = 25),
which found 16 nets and added 27 buffers in 15 of them. The routed ECO also moves the
driver of any net over the limit after extraction to its SLVT twin, which keeps its
footprint.

Routed ECO
----------

The ECO reads the extracted parasitics of the routed database, swaps cells on failing
paths to SLVT and times again. A swap drops the parasitics of the swapped cells' nets, and
run 015's ECO went on to its second to fourth passes on that timing (-828.5 ps in its log,
where sign-off read -30.2). On run 015's routed database the script now reads the SPEF
again, one set per corner, after every pass::

   Extracted, slow: setup -67.1 ps, TNS -71978.2 ps, hold 9.9 ps
   SLVT swap pass 1: 12495 cells on failing paths, 1127 swapped, SLVT 21125 of 83254 cells (25.4%)
   Round 1 before reading the SPEF again, slow: setup -1626.2 ps, TNS -93382.3 ps, hold 9.9 ps
   Round 1, slow: setup -44.9 ps, TNS -8584.8 ps, hold 9.9 ps
   Round 2, slow: setup -32.6 ps, TNS -943.4 ps, hold 9.9 ps
   Round 3, slow: setup -32.4 ps, TNS -605.9 ps, hold 9.9 ps
   Round 4, slow: setup -30.2 ps, TNS -383.4 ps, hold 9.9 ps
   Round 5, slow: setup -29.4 ps, TNS -357.9 ps, hold 9.9 ps

So the swap alone levels off near -30 ps on that database, because the worst paths are
SLVT already. Setup repair on the routed database by the resizer itself,
``repair_timing -setup -sequence vt_swap -match_cell_footprint``, stopped on its first move
with a segmentation fault in the installed OpenROAD (26Q2)::

   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   Signal 11 received

Setup repair at global route stays off for the reason in run 015: bounded to 400 endpoint
rounds it stopped the stage on an assertion in the resizer's journal, at the round that
reached the bound (``repairSetup_Legacy``, ``journalEnd``, ``commitEco``).

Flow
----

From the stage logs::

   synth     63295 1.19E+04 cells
   floorplan Outline: core 2.160 2.160 177.660 142.560, die 0.000 0.000 179.820 144.720
   3_4       [INFO RSZ-0034] Found 13 slew violations.   [INFO RSZ-0038] Inserted 677 buffers in 13 nets.
   3_5       worst slack max -157.4  ->  worst slack max 0.8   tns max 0.0
   4_1_cts   Macro clocks: mean flop latency 389.4 ps
   4_1_cts   Hold round 1 ... Hold round 8: worst 4.8 ps, total 0.0 ps
   4_1_cts   worst slack max -12.7   worst slack min -3.2   tns max -52.5
   5_1_grt   worst slack max -51.1   worst slack min -18.8  (before repair)
   5_1_grt   [INFO RSZ-0034] Found 16 slew violations.   [INFO RSZ-0038] Inserted 27 buffers in 15 nets.
   5_1_grt   Hold round 1: worst -14.6 ps ... Hold round 6: worst 15.0 ps, total 0.0 ps
   5_1_grt   worst slack max -62.4   worst slack min 4.4   tns max -55741.9
   5_1_grt   Total   3155143   915042   29.00%   0 / 0 / 0
   5_2_route [INFO DRT-0199]   Number of violations = 18831, 2142, 1496, 64, 2, 2, 0
   5_2_route elapsed time = 01:37:55, peak = 28379.07 (MB)
   5_4_eco   Extracted, slow: setup -84.9 ps, TNS -89117.2 ps, hold 6.4 ps
   5_4_eco   Extracted, fast: setup 265.5 ps, TNS 0.0 ps, hold 5.1 ps
   5_4_eco   SLVT swap pass 1: 13102 cells on failing paths, 1215 swapped, SLVT 21213 of 83270 cells (25.5%)
   5_4_eco   Round 1 before reading the SPEF again, slow: setup -1618.8 ps
   5_4_eco   Round 1, slow: setup -38.8 ps ... Round 6, slow: setup -32.4 ps, TNS -339.9 ps, hold 6.4 ps
   5_4_eco   Slew: 0 drivers of pins over the limit, 0 moved to SLVT
   6_report  Final slow  setup WNS   -32.4 ps, TNS     -339.9 ps; hold WNS     6.4 ps
   6_report  Final fast  setup WNS   268.1 ps, TNS        0.0 ps; hold WNS     5.2 ps
   6_report  Design area 15853 um^2 64% utilization.

Hold repair added 6,329 cells after the tree and 4,892 at global route (11,221; run 015
11,226). Our clock report on the final database, latency at the slow and fast corners and
skew::

   sinks         count       min / mean / max       min / mean / max           skew
   flops         12646   316.9  365.6  391.3   180.9  203.1  220.9    74.3   40.0
   macros           24   323.2  386.6  418.5   182.6  220.9  242.4    95.3   59.9

Synthesis, the floorplan, placement and the tree's setup and hold figures equal run 015's
to the last digit, so the flow repeats exactly at 8 threads, and the reset constraints
changed nothing that the tree's repair reports.

Placement between CI runs
-------------------------

CI placed the same RTL at -31.3 ps (2ef1baf) and -48.2 ps (8ce7099). The flow settings
changed between those commits: 8ce7099 took ``TNS_END_PERCENT = 2`` out of
``flow/config.mk``, and the stock floorplan stage reads it (``repair_timing_helper -setup``
in ORFS's ``floorplan.tcl`` passes it as ``-repair_tns``). The setup repair before placement
therefore worked on every failing endpoint instead of the worst 2%, and placement started
from another netlist. This was found by reading the two commits and the stock scripts; the
two floorplans were not built again to show it.

Sign-off
--------

``signoff run signoff/firenze_msu.toml --record`` on the final database gave SIGNOFF FAIL
with 27 checks passing, and slack and electrical failing only on their pending rows::

   fail pending/slew/*: nothing fails under the pending row firenze_msu:electrical:slew/*: remove the row
   fail pending/removal/shift/*: nothing fails under the pending row firenze_msu:slack:removal/shift/*: remove the row
   fail setup/func/SS: -0.032357 ns (at least 0), group[0].lane[0].u_key.u_macro/rdata_out[21] to upper[14].u_node.head_r[13]_reg/D; 41 of 26712 endpoints miss, by 0.3399 ns in all

With the two rows removed, ``signoff run --only slack,electrical`` passes electrical and
leaves slack OPEN on the setup row, so the verdict is SIGNOFF OPEN. ``make own_checks``
passes every check. ``runs/017-signoff-excerpt.txt`` keeps the verdict lines.

.. list-table:: Run 015 against run 017 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - setup, func SS
     - -30.2 ps, 45 endpoints, TNS -0.38 ns
     - -32.4 ps, 41 endpoints, TNS -0.34 ns
   * - setup, func TT / FF
     - +179.5 / +275.9 ps
     - +171.9 / +268.1 ps
   * - hold, func SS / TT / FF
     - +9.9 / +11.3 / +5.4 ps
     - +6.4 / +8.3 / +5.2 ps
   * - removal and hold, shift SS / TT / FF
     - -85.3 / -63.9 / -52.3 ps
     - +6.4 / +8.3 / +5.2 ps
   * - slew
     - 19 pins at SS and TT, 30 at FF, worst 0.365 ns
     - met
   * - IR drop, VDD / VSS
     - 2.43% / 2.83%
     - 2.43% / 2.83%
   * - power at full load
     - 79.11 mW
     - 79.12 mW
   * - cell area, utilization
     - 12,372.3 um2, 64.3%
     - 12,374.4 um2, 64.3%
   * - SLVT share (own check)
     - 26.1%
     - 26.0% (21,655 of 83,270)
   * - idle power, gated flops (own check)
     - 7.7%, 99.8%
     - 7.7%, 99.8%
   * - hold cells
     - 11,226
     - 11,221

Setup is open after the third full pass with a different fix, so it stays in
``signoff/pending`` with its best figure (-30.2 ps, run 015). The routed ECO cannot reach
it, because the worst paths are SLVT already. The fix that run 016 points to is earlier
key read clocks for group 0, made at the tree stage where taps can still be placed; moving
the read gates up the routed tree was tried as a report only
(``flow/analysis/read_clock_taps.tcl`` of commit 9755148 on run 015's routed database; the
clock ECO stage of run 020 took its place), and its nearest taps are 55 to 59 ps earlier, against the 14
to 33 ps that the macros need before the ECO. Revision B's term costs the node request
paths up to 28.5 ps (run 016), so a move must also leave that much on the request half.
