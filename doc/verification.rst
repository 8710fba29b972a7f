Firenze-MSU verification
========================

The unit is tested at its ports against the interface page. The top-level
testbench in ``tb/`` was written from the interface and specification pages alone,
by an engineer who did not write the RTL, and it checks every output record against
a scoreboard built from the merge rules: key order, lower run first on equal keys,
arrival order within a run, the output code against the previous output record,
tid, tlast, credits, and the AXI4-Stream handshake rules. It also keeps a model of
the node tree that counts ties, which must equal the TIES counter. A Python
reference model in ``model/`` writes the directed cases in ``tests/cases`` with
their expected outputs; the bench replays them in the run ``cases``.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or fails. The whole set takes about 1.7 s of
simulation on RTL.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - throughput phases without ties (balanced runs, a single winning run) and with
       ties (uniform, on a single winning run's path, within one slot group at the
       upper levels), the full-load and idle windows for power
   * - ties
     - ties and full-key matches, all-equal keys, equal keys across runs
   * - batches
     - batch ends and tlast, the first record of a batch against the base, CONFIG.RUNS
       changes 2 to 4, 16 to 1 and 4 to 16, a RUNS write during a batch refused
   * - sparse
     - a record every second or third cycle on single runs (design review R4)
   * - backpressure
     - random m_axis_tready and the stall counter
   * - core_reset
     - rst_n alone in mid-traffic at several clock phases, outputs falling at once, an
       s_axis transfer and an APB access in the first cycle after release, RUNS = 8
       rewritten after a core reset (R5, R7, R13, R15)
   * - apb_reset
     - presetn alone in mid-traffic and mid-access, short pulses between pclk edges,
       pready low at once, an access in the first cycle after release
   * - errors
     - malformed and overflow records followed by full traffic on the same run,
       credits, sticky flags and counters (R7)
   * - registers
     - the register map and every pslverr case
   * - cases
     - the reference model's five directed cases, compared record by record
   * - random
     - random runs, shared key prefixes, backpressure and RUNS between batches
   * - portwait
     - a tie waiting while the output side reads one slot group every cycle, with the
       exact edge of every credit and m_axis transfer checked in contested key-port
       reads (R2, R14)

Results
-------

From the CI function check (``signoff run --only lock,design,bench,coverage,mutants``)
at commit 2ef1baf, on a clean clone:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - bench_rate_noties
     - 1.0
     - at least 0.998
   * - bench_rate_ties
     - 0.8258
     - at least 0.8
   * - bench_tie_share_min, bench_tie_share_max
     - 0.0297, 0.0297
     - 0.028 to 0.0312
   * - portwait rate
     - 0.8085
     -
   * - line coverage
     - 99.57% (460 of 462)
     - at least 90%
   * - branch coverage
     - 98.98% (291 of 294)
     - at least 90%
   * - mutants caught, all
     - 28 of 30 (one more proved equivalent)
     - at least 85%
   * - mutants caught, control
     - 20 of 20 (one more proved equivalent)
     - at least 70%

The lines not reached are msu_apb's refusal of a new access while the previous
acknowledge is still high after a pclk reset (two lines) and the test_mode arm of
msu_reset_sync, which the functional bench never sets.

Surviving mutants
-----------------

Two mutants of the draw survive. We looked at each and found no port behaviour
that it changes, so no test can catch it. The design and the draw stay as they are.

* ``node_busy[10]`` stuck at 0 in the tree's busy term. It matters only when node 10
  (n2_2) is the only busy node. If it holds a record, that record's slot is in use,
  so ring_busy keeps every gate enable and STATUS.idle unchanged. If it holds only a
  sentinel, the root holds a head from runs 0 to 7 that cannot leave before a head
  comes up the right side, so only the resolver and output gates can close one edge
  early. The output side is then empty, and the one tie that can start is node 10's,
  which is served a cycle late while the root cannot yet decide for another five
  cycles. The only trace is the TIES counter rising one cycle later, and the
  interface leaves the cycle of a counter read free. Port traces at every clk and
  pclk edge were identical with and without the mutant over all twelve runs and a
  scratch scenario built to reach that state (RUNS = 11).
* SE of one key macro's read clock gate stuck at 1. The macro reads only on edges
  where its read enable is 1, which is the signal that the gate latches, so a free
  clock reads the same data on the same edges. It changes power only.

Own checks
----------

``make own_checks`` runs the checks below on the final design in RESULTS and writes
their logs to ``build/own_checks`` (or to OWN_CHECKS_LOG). A check that misses fails
the run unless ``signoff/pending`` lists it under its key: scan_shift, reset_xcheck,
idle_power, slvt_share, utilization, identity, floorplan or placed. The design has
one level, so the signoff command's timing is already the flat timing, and no own
timing check runs.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - seen failing on
   * - ports cycle for cycle equal to the first passing RTL revision (tag
       rtl-first-pass), 20,000 cycles of traffic, counter reads and backpressure
     - ``make identity``
     - a key-port priority changed in a copy (the planted fault keyport_priority)
   * - scan shift through every chain, on a stitched netlist
     - ``scripts/scan_shift_sim.sh NETLIST``
     - two chain links swapped; one flop's SE tied low
   * - no control output unknown after reset, four-state, in Icarus
     - ``scripts/reset_xcheck.sh [NETLIST]``
     - a netlist with the APB state register's reset removed
   * - idle standard-cell power at most 15% of full load, and at least 90% of flops
       behind clock gates, from the workload's two windows, on the final netlist with
       its extracted parasitics (6_final.spef) and the typical (TT) libraries
     - ``scripts/idle_power.sh NETLIST SPEF``
     - a missing SPEF
   * - SLVT at most 35% of the cells of LEF class CORE (logic, flops, clock gates and
       buffers), with tie cells, well taps, fill, decap and macros left out
     - ``scripts/check_slvt.tcl``
     - a copy of a database with 40% of its cells moved to SLVT
       (``tests/cases/slvt_overuse.tcl``); a missing database
   * - core as the 52% starting utilization at 1.25:1 gives it from the synthesized
       area, within the rounding of its height to eight rows and its width to a site,
       with the final utilization of standard cells, macros and well taps reported
     - ``scripts/check_utilization.tcl``
     - a copy of a database whose core lost its top eight rows
       (``tests/cases/outline_cut.tcl``); a missing synthesized database
   * - placement legality, macros apart and inside the core, every supply pin on a net
     - ``make check_placed``
     - the placed database before the flow connected the supply pins of repair buffers
   * - floorplan and scan targets
     - ``make check_floorplan``
     - a macro moved by 10 um; a routing layer setting of M9
   * - reference model self-test and case files
     - ``make model_check``
     - a miscoded record; a changed case file

On the final database of run 015 (revision A, delay-mapped), ``make own_checks`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - passes, a pattern flushed through all 16 chains of the final netlist
   * - reset_xcheck
     - passes, no control output unknown after reset on the final netlist
   * - idle_power
     - passes, idle 7.7% of full load (1.82 of 23.6 mW of standard cells, TT, extracted),
       99.8% of flops behind clock gates (27 ungated)
   * - slvt_share
     - passes, 21,694 of 83,254 cells (26.1%)
   * - utilization
     - passes, core 175.500 x 140.400 um as the formula gives, 64.3% final utilization
   * - identity
     - passes, 20,000 cycles equal to rtl-first-pass
   * - floorplan, placed
     - pass

Run 013 gave the same verdicts on its database (idle 8.1%, SLVT 27.7%, 62.0% final
utilization). The sign-off command's gate-level runs (gatesim) pass on the synthesized and
final netlists from three random starts and from all ones (24 of 24 items, runs 013 and
015).

Not covered
-----------

The bench does not judge STATUS.idle cycle by cycle, counter wrap, a STATUS write
that meets a new drop in the same cycle, or rst_n falling exactly on a clock edge.
The random run uses one seed, and the tie phases sit at one tie share (0.0297).
Scan and test_mode are not exercised by the bench; the scan shift simulation covers
the chains.
