015 delay-mapped full pass: routing, GDS and the full sign-off
===============================================================

``make`` at commit 5fe814c on 8 threads, from the placed database onwards built again
after each of the flow changes below, then ``signoff run signoff/firenze_msu.toml
--record`` and ``make own_checks`` on the result. The RTL is the frozen revision A (commit
2ef1baf); synthesis maps for delay (run 014). Synthesis, floorplan and placement ran once,
at commit 3d4efa1, whose settings for those stages are those of 5fe814c. The tree was
built again at 5e94fca and global routing at 521dfa5, and neither changed later.

The run carried the fixes that run 013 called for: M7 straps every 10.8 um instead of
21.6 um for the band's IR drop, slew repaired to 90% of its limit, and more room for hold
repair. A 4 ns minimum input delay in shift mode, meant to clear the reset removal miss,
failed sign-off's sdc check (shift inputs must have a minimum of at most 0) on the CI run
of f5bd26e and was taken back before the run's sign-off.

Flow
----

From the stage logs::

   synth     63295 1.19E+04 cells
   floorplan Outline: core 2.160 2.160 177.660 142.560, die 0.000 0.000 179.820 144.720
   3_4       [INFO RSZ-0034] Found 13 slew violations.   [INFO RSZ-0038] Inserted 677 buffers in 13 nets.
   3_5       worst slack max -157.4  ->  worst slack max 0.8   tns max 0.0
   4_1_cts   SLVT swap pass 1: 8573 cells on failing paths, 1266 swapped, SLVT 19999 of 71428 cells (28.0%)
   4_1_cts   worst slack max -11.3 (before hold repair)
   4_1_cts   Hold round 1: worst -21.9 ps ... Hold round 6: worst 1.8 ps, total 0.0 ps ... round 8: worst 4.8 ps
   4_1_cts   worst slack max -12.7   worst slack min -3.2   tns max -52.5   (6,329 hold buffers)
   5_1_grt   Total   3155142   915292   29.01%   0 / 0 / 0
   5_1_grt   worst slack max -54.4   worst slack min -19.5  (before repair)
   5_1_grt   Hold round 1: worst -15.3 ps ... Hold round 6: worst 15.0 ps, total 0.0 ps   (4,897 hold buffers)
   5_1_grt   worst slack max -61.4   worst slack min 7.1   tns max -50756.2
   5_2_route [INFO DRT-0199]   Number of violations = 19368, 2198, 1131, 22, 1, 1, 0
   5_2_route elapsed time = 01:30:05, peak = 28452.11 (MB)
   5_4_eco   worst slack max -67.1   worst slack min 1.8   tns max -71978.2   (extracted)
   5_4_eco   SLVT swap pass 1: 12495 cells on failing paths, 1127 swapped, SLVT 21125 of 83254 cells (25.4%)
   6_report  Final slow  setup WNS   -30.2 ps, TNS     -383.4 ps; hold WNS     9.9 ps
   6_report  Final fast  setup WNS   265.7 ps, TNS        0.0 ps; hold WNS     2.0 ps
   6_report  Design area 15851 um^2 64% utilization.

Our clock report on the final database (extracted), latency at the slow and fast corners
and skew::

   sinks         count       min / mean / max       min / mean / max           skew
   flops         12646   320.2  368.0  395.9   183.3  204.6  222.2    75.7   38.8
   macros           24   323.3  389.2  421.3   182.7  222.5  244.0    98.0   61.3

Hold repair
-----------

The first build of the tree repaired hold in a single call with a limit of 8% of the
instances. It stopped on that limit with 6,080 buffers and a worst hold slack of -9.0 ps.
From about the 2,400th endpoint on, its log shows the worst slack fixed at -7.8 ps on
``group[0].u_code.u_macro/raddr_in[2]`` and the total fixed at -25.8 ps while the buffer
count went on rising by about 4,000::

   Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
        2380 |       1 |     516 | ... |  -7.807 | -25.841 | group[0].u_code.u_macro/raddr_in[2]
        7960 |       2 |    6070 | ... |  -7.807 | -25.841 | group[0].u_code.u_macro/raddr_in[2]

That macro address has 59.3 ps of setup slack and a short path from the run buffer's read
pointer that meets the long path only in its last three gates, so a buffer that mends its
hold also delays the setup path. ``hold_repair.tcl`` now repairs in rounds of 1% of the
instances and stops after a round that leaves the worst slack and the total unchanged. With
it the tree's repair reached +4.8 ps in eight rounds (6,329 buffers) and global routing's
reached its 15 ps margin in six (4,897 buffers).

Global-route setup repair
-------------------------

With delay mapping the first global route missed setup on few enough endpoints that setup
repair was switched on there, bounded to 400 endpoint rounds. It took the worst slack from
-54.4 to -50.8 ps and then stopped the stage::

   [...] Assertion '!this->empty()' failed.
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    7# rsz::Resizer::journalEnd()
    8# rsz::RepairSetup::repairSetup_Legacy(...)

It is off again (GRT_REPAIR_TNS 0), and global routing ran again from the tree.

Buffer ECO on the routed database
---------------------------------

A hold and slew repair with buffers on the routed database of run 013, with the timer on
that database's own extraction (-116.0 ps setup and -13.1 ps hold, against sign-off's
-116.0 and -13.8 ps), added 5 slew buffers and 2,648 hold buffers and left 10,205 nets to
route again. The detailed router took 53 minutes and 24.7 GB for its first pass on 4
threads, ended it with 13,611 violations, and was stopped there. A buffer ECO of that size
costs as much as the detailed route itself, so it is not a stage of the flow.

Sign-off
--------

The full run gave (the verdict lines and failing items are kept beside this record)::

   FAIL  slack        fail setup/func/SS: -0.030166 ns, group[0].lane[0].u_key.u_macro/rdata_out[29] to upper[14].u_node.head_r[13]_reg/D; 45 of 26712 endpoints miss
                      fail removal/shift/SS: -0.085327 ns, rst_n to u_core_reset.stage_second_reg/RESETN; 4 of 4 endpoints miss
                      fail pending/hold/*: nothing fails under the pending row firenze_msu:slack:hold/*: remove the row
   FAIL  ir           drop/VDD 2.4274 % (at most 3), drop/VSS 2.8321 % (at most 3); fail pending/drop/*: remove the row
   OPEN  electrical   fail slew/func/FF: 30 pins over; worst _090354_/A2 0.3646 ns (at most 0.32), 19 at SS and TT
   PASS  drc, lvs, routing, grid, placement, macros, power (79.11 mW), gatesim (24 of 24), equiv, rtl,
         bench, coverage, mutants, clocks, sdc, constrained, exceptions, corners, parasitics,
         structure, crossings, size, goals, faults

Hold now passes at every corner and in both modes, and static IR drop passes on both rails,
so their pending rows were removed. The two FAIL verdicts above are those rows' own items.
``signoff run --only slack,ir,electrical`` with the rows removed gave ir PASS and slack and
electrical OPEN, so the verdict of the full run stands at SIGNOFF OPEN.
Our own checks on the same database::

   PASS  scan_shift: SCAN PASS
   PASS  reset_xcheck: XCHECK PASS
   PASS  idle_power: IDLE PASS: idle power 7.7%, gated flops 99.8%
   PASS  slvt_share: SLVT PASS: 21694 of 83254 cells (26.1%), limit 35%
   PASS  utilization: UTILIZATION PASS: core 175.500 x 140.400 um as the formula gives, final utilization 64.3%
   PASS  identity: IDENTITY PASS: 20000 cycles equal to e397ec6b91e9516bc26221b227dd46f69e216021
   PASS  floorplan: ALL PASSED
   PASS  placed: ALL PASSED

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - run 013
     - this run
   * - setup WNS, SS
     - -116.0 ps
     - -30.2 ps
   * - setup TNS, SS
     - -337.9 ns
     - -0.38 ns
   * - failing setup endpoints
     - 5,206
     - 45
   * - worst hold
     - -13.8 ps (FF)
     - met (flow report +2.0 ps at FF)
   * - removal, shift, SS
     - -82.9 ps
     - -85.3 ps
   * - static IR drop, VDD and VSS
     - 3.11%, 3.29%
     - 2.43%, 2.83%
   * - slew over the limit
     - 13 pins at FF, worst 0.327 ns
     - 30 pins at FF, worst 0.365 ns
   * - power at full load
     - 77.99 mW
     - 79.11 mW
   * - standard-cell area
     - 10,881.5 um2
     - 12,372.3 um2
   * - SLVT share
     - 27.7%
     - 26.1%
   * - idle power
     - 8.1%
     - 7.7%

Diagnosis
---------

Setup misses on 45 endpoints of the key-macro tie loop. Delay mapping met it after the
tree (run 014), but the hold repair that sign-off's fast corner needs put about 11,200
buffers on short paths, and the worst slack went from -11.3 ps before that repair to
-61.4 ps at global route and -67.1 ps after routing. The routed SLVT swap then gained
37 ps. IR drop passes with the M7 straps every 10.8 um (VSS 2.83% at a key macro of the
east half, against 3.29%). The slew misses are the loads of one net that placement
buffered (net18946, BUFx5 to 42 compare inputs), whose routed wire is longer than the
estimate. The removal miss is unchanged, because the flow still takes the resets as
asynchronous with no hold check.

Fix
---

For the next run: give the resets a minimum input delay in the flow's constraints with
their maximum paths still bounded, which needs a run from synthesis because the flow reads
the constraints that synthesis wrote; repair slew on the routed database by resizing the
few drivers over the limit; and take the tie loop's last picoseconds from the hold buffers
that sit on its short side paths.

Not checked
-----------

The DRC deck ran on the windows that the command chooses, not on the whole die. Power and
IR rest on the macro's typical-only view and the specification's 2.0 mW estimate for each
macro, so both are estimates. Hold at sign-off's corners is met, but the flow's own report
gives only +2.0 ps at FF, so the margin is small.
