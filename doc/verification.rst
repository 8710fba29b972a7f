Firenze-MSU verification
========================

The unit is tested at its ports against the interface page. The top-level
testbench in ``tb/`` was written from the interface and specification pages without
reading the RTL, and it checks every output record against a scoreboard built from
the merge rules: key order, lower run first on equal keys, arrival order within a
run, the output code against the previous output record, tid, tlast, credits, and
the AXI4-Stream handshake rules. It also keeps a model of the node tree that counts
ties, which must equal the TIES counter. A Python reference model in ``model/``
writes the directed cases in ``tests/cases`` with their expected outputs; the bench
replays them in the run ``cases``.

Some rules can't be seen at the ports: which clock gates pulse, a counter at 2^32,
and the cycle in which a STATUS write acts. A second top, ``firenze_msu_probe_tb``,
instantiates the same bench and watches these from inside through two bound modules.
They are the only part of the bench that names RTL objects, and they name exactly
these:

* ``msu_gate_probe`` is bound to the ICG cell (``ICGx1_ASAP7_75t_R``) and counts the
  rising edges of its GCLK. The probe bench picks the 28 gates by instance path: the
  root gates ``u_gate_feeder``, ``u_gate_tree``, ``u_gate_resolver`` and
  ``u_gate_output``, and ``u_gate_read`` and ``u_gate_write`` in every macro wrapper
  (``group[g].lane[l].u_key``, ``group[g].u_payload``, ``group[g].u_code``), each
  with its cell ``u_icg``.
* ``msu_regs_probe`` is bound to ``msu_regs``. It reads the flag registers
  ``overflow_flag`` and ``malformed_flag`` and the counters ``overflows`` and
  ``malformed_records``, and deposits the seven counter registers ``records_in``,
  ``records_out``, ``batches``, ``ties``, ``overflows``, ``malformed_records`` and
  ``stalls``.

Sign-off holds the main bench (design.json) to its ports and to twelve runs: the
design check fails a bench that reaches inside the design, and the gate-level runs
replay it on netlists. The mutant check simulates a flattened netlist that keeps the
ICG cells under their instance paths but not ``msu_regs`` or its register names. So
only the clocks run of the probe bench can count for sign-off. It is listed as an
extra bench in the sign-off configuration (``[[extra_bench]]``, the single run
``+test=clocks``), which counts for the mutant check but not at a release, where the
main bench alone must reach the bars. The runs wrap and errors of the probe bench
run on RTL only. CI builds the probe bench with Verilator and the zero-delay ICG model
of the power check, and runs all three (``make probe_bench``).

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or fails. The twelve runs of the main bench take
about 2.0 s of simulation on RTL, and the three probe runs about 0.55 s.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - workload
     - throughput phases without ties (balanced runs, a single winning run) and with
       ties (uniform, on a single winning run's path, within one slot group at the
       upper levels, within slot group 0 on run 0's path from a full tree), the
       full-load and idle windows for power
   * - ties
     - ties and full-key matches, all-equal keys, equal keys across runs
   * - batches
     - batch ends and tlast, the first record of a batch against the base, CONFIG.RUNS
       changes 2 to 4, 16 to 1 and 4 to 16, a RUNS write during a batch refused, and
       STATUS.idle polled back to back across batch ends and starts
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
       credits, sticky flags and counters (R7), and a STATUS write that clears both
       flags against an overflow or a malformed drop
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
   * - pairs
     - not a sign-off run: fixed pairs of open ties within group 0 on run 0's path
       (``+higher``, ``+lower``), whose rate it prints without judging it (R14)

.. list-table:: Runs of firenze_msu_probe_tb
   :header-rows: 1

   * - run
     - what it covers
   * - clocks
     - every node of levels 1 to 3 in turn as the only busy node, all gates closed
       once drained, and the macro clock gates under ties and backpressure
   * - wrap
     - every counter deposited just below 2^32, read back, and moved past it by
       traffic
   * - errors
     - the errors run, with the cycle of every STATUS clear and drop taken from the
       register file

Workload
~~~~~~~~

The last tie phase of the workload runs alone. The writer fills the tree with
m_axis_tready held at 0 and then answers every credit four cycles after it arrives,
while run 0 wins alone and, after every seventh or eighth of its first 936 records,
ties with a record of another run of slot group 0 at level 2, level 3 or the root (tie
share 0.0304). ``make bench_depths`` gave this phase 0.8094 records a cycle at
FIFO_DEPTH 2 and at 6, against 0.8094 and 0.7847 on the RTL of commit 2ac0a2a, before
a refused output read held the root's next push.

A phase runs the same way with two ties of one group open at once. A random run
wins alone, and every 16 or 17 of its records one record ties with a run of its group
at a higher level and a record 1 to 7 records later with a run of its group at a lower
level (levels 3 and 2, the root and 2, or the root and 3, at random), for a tie share of
0.0296. Seven short phases then do the same with the upper tie always at the root and
the lower one at level 2 or 3, one phase for each distance from 1 to 7 records (tie
shares 0.0292 to 0.0298), because only some distances cost a cycle and a mix of them
hides it. On the RTL before commit 203d6e1 the phase five records apart gave 0.7752 at
FIFO_DEPTH 6 and four records apart 0.7899, below the required 0.8. ``make bench_depths``
at commit c22d206 gives the workload's lowest tie rate as:

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - rate_ties
     - lowest phase
   * - 2
     - 0.7564
     - root and below, 1 record apart
   * - 3
     - 0.7974
     - root and below, 1 record apart
   * - 4, 5, 6
     - 0.8094
     - ties within group 0 on the path of run 0

Depths 2 and 3 stand in signoff/pending. The ``pairs`` run measures fixed pairs on run
0's path, a pair in every 16 of its records, with the distance from the first tie to the
second as ``+distance``, and ``make bench_pairs`` runs it at every depth (commit
c22d206):

.. list-table::
   :header-rows: 1

   * - partners, distance
     - depth 2
     - depth 3
     - depth 4
     - depth 5
     - depth 6
   * - runs 4 and 2 (levels 3 and 2), 1
     - 0.7484
     - 0.7808
     - 0.8186
     - 0.8186
     - 0.8186
   * - runs 4 and 2, 2
     - 0.8166
     - 0.8176
     - 0.7817
     - 0.8186
     - 0.8186
   * - runs 4 and 2, 3
     - 0.8176
     - 0.8176
     - 0.8186
     - 0.8186
     - 0.8186
   * - runs 8 and 2 (the root and level 2), 1
     - 0.7484
     - 0.8176
     - 0.8176
     - 0.8176
     - 0.8176
   * - runs 8 and 2, 2
     - 0.7812
     - 0.8176
     - 0.8176
     - 0.8176
     - 0.8176
   * - runs 8 and 2, 5 and 6
     - 0.8176
     - 0.8186
     - 0.8186
     - 0.8186
     - 0.8186
   * - runs 8 and 4 (the root and level 3), 1
     - 0.7812
     - 0.7812
     - 0.8166
     - 0.8176
     - 0.8176
   * - runs 8 and 4, 4 and 5
     - 0.8176
     - 0.8176
     - 0.8176
     - 0.8176 and 0.8186
     - 0.8176 and 0.8186

Before commit 203d6e1, runs 8 and 2 five or six records apart gave 0.7831 at depth 6,
and runs 8 and 4 four or five apart 0.7827 and 0.7831.

With 18 records in a period, 0.818 is four cycles a pair, 0.781 five and 0.748 six.

STATUS.idle
~~~~~~~~~~~

The bench keeps its own view of whether the unit holds something: a record written
to a slot that has not left on m_axis, a credit (of a written or a malformed record)
that has not come back, or a batch end of an active run whose batch has not left with
m_axis_tlast. A STATUS read is judged when that view stayed the same from five cycles
before the access to its end. Three cycles are the lag that the interface allows, and
two cover the bench seeing a credit one edge after the unit loads it and spending its
own credit a cycle before the transfer. Reads around a change are not judged.

The polls run back to back through an idle stretch, a batch that waits 600 cycles
for its last run, two batches back to back, a batch that starts six cycles after the
previous one drains, and a batch of four records parked in the output buffer by
m_axis_tready = 0 with every credit already back. The run fails if fewer than ten
reads of either kind are judged. On the frozen RTL 25 busy and 20 idle reads were
judged.

STATUS write against a drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface page says that a drop in the cycle of a write of 1 to its flag leaves
the flag set. Run 0 is kept full and run 1 silent with RUNS = 2, so that a record on
run 0 without a credit overflows and a record on run 1 with offset 12 is malformed.
In each of 26 trials for each kind, both flags are set, STATUS is written with 0x6,
and a drop is offered one cycle later than in the trial before, counted from the
start of the access. The main bench requires the other flag to clear, and the drop's
flag to read 0 in the early trials and 1 from some trial on, never 0 again.

The ports don't show which trial puts the drop in the cycle of the clear. The probe
bench takes the edge at which the flag without a drop falls (the write acting) and the
edge at which the drop's counter moves, and requires the flag to read 1 exactly when
the drop is not earlier. On the frozen RTL one trial of each kind meets in the same
cycle, and the run fails if none does.

Counter wrap
~~~~~~~~~~~~

The probe bench deposits each counter register between two clock edges, with
RECORDS_IN and RECORDS_OUT at 0xFFFF_FFFC, TIES at 0xFFFF_FFFE, BATCHES, OVERFLOWS
and MALFORMED at 0xFFFF_FFFF and STALLS at 0xFFFF_FFF0. Every counter is read back,
then a batch of tied keys with a malformed record and random m_axis_tready, and an
overflow with a batch of sixteen records, move each one past 2^32. All counters are
compared after each phase with the scoreboard's counts taken modulo 2^32, and each
must end below its preset.

Clock gates
~~~~~~~~~~~

The rules come from the clock-gating section of the specification and from the macro
wrapper, which clocks a macro port only in a cycle with a read or a write. The probe
bench counts the rising edges of every gate output and judges each clk cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - rule
   * - the four root gates
     - a pulse at every edge while records wait in one node because its other input
       has sent nothing (slots in use keep the feeder and tree enables, a node FIFO
       in use the resolver and output enables); none while the unit is drained
   * - key read gates of a group
     - the four lanes pulse on the same edges, because they share one read port
   * - payload read gate of group g
     - a pulse exactly at the edges where credit_valid is loaded for a run of group g
       (the slot release), always with the key read
   * - write gates of group g
     - all six pulse together, exactly at the edge after an s_axis transfer for a run
       of group g (the clocks run sends no dropped records)
   * - code read gate of group g
     - at every drained point, as many pulses as slot writes
   * - key read gates, both groups
     - at every drained point, two pulses beside the output reads for every tie that
       the scoreboard counts
   * - every gate
     - no pulse while the unit is drained, with APB reading STATUS

A node is made the only busy one by sending a record with tlast on every run of its
subtree while the others stay silent. The node then holds these records and the
subtree's sentinel in the input FIFO on that side (five entries at most, against
FIFO_DEPTH 6), and the window of 40 cycles starts twelve cycles after the last
transfer. The first level holds the record in its leaf FIFO, where the feeder's busy
term also counts, so there only the output gate depends on the node.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each new check was run once on a bad input: a scratch copy of the RTL with one change,
or for the polls a scratch copy of the bench.

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - result
   * - clocks
     - ``node_busy[10]`` stuck at 0 in ``tree_busy``
     - ``BENCH FAIL cycle 2916: u_gate_resolver did not pulse, runs 8 to 9 parked in n2_2``
   * - clocks
     - SE of ``group[0].lane[1].u_key.u_gate_read`` stuck at 1
     - ``BENCH FAIL cycle 186: group[0].lane[1].u_key.u_gate_read pulsed with the unit drained, after reset``
   * - errors, probe bench
     - a clear that wins over a drop in the same cycle, in the flag updates of msu_regs
     - ``BENCH FAIL STATUS flag 1 reads 0 after a clear at edge 4370 and a drop at edge 4370``;
       the main bench's errors run passes on it
   * - wrap
     - RECORDS_IN that stops at 0xFFFF_FFFF
     - ``BENCH FAIL wrap, ties and stalls: RECORDS_IN (0x010) reads 0xffffffff, expected 0x0000000b``
   * - batches
     - the bench's view of the unit cut down to outstanding credits
     - ``BENCH FAIL cycle 7621: STATUS.idle reads 0, but the unit has been empty since cycle 7529``,
       with the batch parked in the output buffer
   * - make bench_depths
     - signoff/pending without a bench_rate_ties_depth3 row, on the RTL of c22d206
     - ``FIFO_DEPTH 3: rate_ties 0.7974 is below 0.8``, and make stops (exit 2)

All twelve runs of the main bench pass on the first two copies, as the section below
expects.

Results
-------

From the CI function check (``signoff run --only lock,design,bench,coverage,mutants``)
in ``make ci`` on a clean clone of commit 6d1551b (RTL of c22d206):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - bench_rate_noties
     - 1.0
     - at least 0.998
   * - bench_rate_ties
     - 0.8094
     - at least 0.8
   * - bench_tie_share_min, bench_tie_share_max
     - 0.0292, 0.0304
     - 0.028 to 0.0312
   * - portwait rate
     - 0.8407
     -
   * - line coverage
     - 99.57% (460 of 462)
     - at least 90%
   * - branch coverage
     - 98.98% (292 of 295)
     - at least 90%
   * - mutants caught, all
     - 28 of 30 by the main bench, 30 of 30 with the probe bench (one more proved
       equivalent)
     - at least 85%
   * - mutants caught, control
     - 20 of 20 (two more proved equivalent)
     - at least 70%

The lines not reached are msu_apb's refusal of a new access while the previous
acknowledge is still high after a pclk reset (two lines) and the test_mode arm of
msu_reset_sync, which the functional bench never sets.

Surviving mutants
-----------------

Two mutants of the draw survive the main bench, which can't see either at the ports:

* ``node_busy[10]`` stuck at 0 in the tree's busy term. It matters only when node 10
  (n2_2) is the only busy node, for example when runs 8 and 9 have ended their batch
  and runs 10 and 11 have sent nothing. The slots in use keep the feeder and tree gates
  open, but the resolver and output gates close. The only trace at the ports is that a
  tie at n2_2 could be settled a cycle later, which moves the TIES counter by a cycle,
  and the interface leaves the cycle of a counter read free. The twelve runs of the
  main bench pass on it.
* SE of ``group[0].lane[1].u_key.u_gate_read`` stuck at 1. The macro reads only on
  edges where its read enable is 1, so a free clock reads the same data on the same
  edges. It changes power only.

The clocks run of the probe bench catches both. With the first, u_gate_resolver stops
in the window where runs 8 and 9 wait in n2_2. With the second, the free read clock
pulses in the first drained window, before any traffic. Both failures are quoted in the
table above. ``signoff run signoff/firenze_msu.toml --only mutants``, in a scratch copy of
the project whose configuration lists the probe bench as an extra bench with
``+test=clocks``, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - mutants caught, all
     - 30 of 30 (one more proved equivalent)
     - at least 85%
   * - mutants caught, control
     - 20 of 20 (three more proved equivalent)
     - at least 70%

The mutants.csv of that run names ``firenze_msu_probe_tb.test=clocks`` as the run that
caught mutants 13 (``node_busy[10]``) and 15 (the SE pin). Sign-off notes that the
design's own bench alone, which is what counts at a release, reaches 93.3% of all
mutants (28 of 30) and 100% in control logic. The coverage check in the same copy gave
the figures of the Results above (460 of 462 lines, 291 of 294 branches). Until the
configuration lists the extra bench, the two mutants stay survivors in the project's
own sign-off runs.

Own checks
----------

``make own_checks`` runs the checks below on the final design in RESULTS and writes
their logs to ``build/own_checks`` (or to OWN_CHECKS_LOG). A check that misses fails
the run unless ``signoff/pending`` lists it under its key: scan_shift, scan_capture,
reset_xcheck, idle_power, slvt_share, utilization, identity, floorplan or placed. The design has
one level, so the signoff command's timing is already the flat timing, and no own
timing check runs.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - seen failing on
   * - ports cycle for cycle equal to the first RTL revision with the repair of tie
       pairs (commit c22d206), 20,000 cycles of traffic, counter reads and
       backpressure
     - ``make identity``
     - a key-port priority changed in a copy (the planted fault keyport_priority)
   * - scan shift through every chain, on a stitched netlist
     - ``scripts/scan_shift_sim.sh NETLIST``
     - two chain links swapped; one flop's SE tied low
   * - one capture edge (scan_en 0, test_mode 1) on a stitched netlist: every flop
       loads D where each clock gate on its path has ENA high and keeps its state
       where one has ENA low
     - ``scripts/scan_capture_sim.sh NETLIST``
     - one root gate's SE on test_mode (``--mutate``); one leaf gate's SE on test_mode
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

Scan capture
~~~~~~~~~~~~

The scan capture simulation loads the chains of a stitched netlist with four
patterns, in two complementary pairs so that each root gate's enable register is
loaded both ways, gives one capture edge on both clocks and shifts the result out
through scan_out. A gate that SE still opens in capture is caught wherever it closes
on a flop whose D differs from its state. On the placed netlist of run 033 (commit
f3097e0) it passed with 50,748 captured bits compared and none wrong (64 bits from
unknown macro reads in the first pattern not compared). With SE of u_gate_tree moved
to test_mode it failed with 2,761 bits wrong, and with one leaf gate's SE moved with
23. A leaf gate is judged only where the patterns close it on such a flop: 214 of the
374 gates with scan flops behind them on that netlist. Of the rest, 115 closed only on
flops whose D logic holds them anyway and 45 never closed. The 24 macro clock gates
have no flops behind them and are not judged. The shift simulation passed on the
same netlist.

On revision A's final database of run 033 (after stage 5_12, commit d787e26), ``make
own_checks`` at commit 99b17fa gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan_shift
     - passes, a pattern flushed through all 16 chains of the final netlist
   * - scan_capture
     - passes, 50,748 captured bits compared at scan_out and none wrong (64 from unknown
       macro reads not compared)
   * - reset_xcheck
     - passes, no control output unknown after reset on the final netlist
   * - idle_power
     - passes, idle 7.8% of full load (1.85 of 23.6 mW of standard cells, TT, extracted),
       99.8% of flops behind clock gates (27 ungated)
   * - slvt_share
     - passes, 22,565 of 82,990 cells (27.2%)
   * - utilization
     - passes, core 175.500 x 140.400 um as the formula gives, 64.3% final utilization
   * - identity
     - passes, 20,000 cycles equal to f3097e0
   * - floorplan, placed
     - pass

On the previous design, runs 015 and 013 gave the same verdicts on their databases (idle
7.7% and 8.1%, SLVT 26.1% and 27.7%, final utilization 64.3% and 62.0%). The sign-off
command's gate-level runs (gatesim) pass on the synthesized and final netlists from three
random starts and from all ones (24 of 24 items, run 033 at commit d15b8fe, and runs 013
and 015).

Not covered
-----------

The bench does not judge rst_n falling exactly on a clock edge. The random run uses
one seed, and the tie phases sit at tie shares of 0.0297 and 0.0304. Scan and
test_mode are not exercised by the bench; the scan shift simulation covers the chains.

The probe bench runs on RTL only, so the clock-gate rules are not checked on the
netlists, and the leaf gates that synthesis infers are not judged at all. The clock
rules cover the root gates only in the windows named above, not in every cycle of
traffic. The STATUS polls judge only reads that do not straddle a change of the
unit's state.

Revision B
----------

The revision B testbench is this bench with ``eco/tb.patch`` applied, and it runs on
the tree that ``make revb_tree`` builds in ``build/revb/tree``. Sign-off takes at most
twelve bench runs, so the twelve runs keep their names and each one runs its test
twice in one simulation. The first pass has CONFIG.SHORTCUT clear and runs the revision
A test with the additions below. The second pass starts again from both resets with a
fresh bench and sets the bit with every RUNS write, so it is set from the first record
on, until a core reset clears it. ``+shortcut=0`` or ``+shortcut=1`` runs one pass alone.

With the bit clear, one expectation changes. The run ``registers`` writes 0xFFFFFFE8 to
CONFIG and reads back 0x28, because bit 5 is now SHORTCUT. Revision A reads 0x08 there.

With the bit set, the scoreboard expects the same output stream as with it clear, since
the merge order does not depend on the bit. The bench's tree model counts a tie only
where the node rule (Firenze-MSU specification, msu_node) does not take the shortcut,
that is where the two heads' codes are equal and are not both a full-key match (offset
8, value 0) with the node's previous output. TIES must equal that count at every
counter check. For example, with one key sent twice in runs 0 and 1, node n1_0 ties on
its first two heads, whose codes are both taken against the batch base. At its next
decision both heads are full-key matches with the record it has just sent, so it takes
the shortcut, and TIES counts 1 with the bit set and 2 with it clear.

.. list-table::
   :header-rows: 1

   * - run
     - added for revision B
   * - registers
     - SHORTCUT reads back (0x30, 0x2F), refused writes with RUNS of 0 or 17 leave it
       set, and a write that would flip it while a batch waits is refused
   * - ties
     - writes that would flip SHORTCUT while nodes wait for resolvers (design review
       R6), and in the second pass the resolver calls that the shortcut saves
   * - core_reset
     - nothing new, but in the second pass CONFIG must read 0x10 after each core reset,
       so SHORTCUT is back at 0, and the traffic that follows runs with the bit clear
   * - workload, portwait
     - the second pass prints its figures with the suffix ``_shortcut``, and the power
       windows come from the first pass only

The R6 check first sends one key 24 times in every run, and then keys whose words 0 to
5 are shared, with word 6 counting up and word 7 the run, so that every node ties on
offset 6 codes once a step. While nodes wait for resolvers, CONFIG writes that would
flip SHORTCUT (with RUNS = 16, and once with RUNS = 8) must end with pslverr and leave
CONFIG as it was, and TIES must rise across each write. In the first pass two of the
four writes fall on the full-key matches, which is the case of the review. In the
second pass those matches no longer wait for a resolver, so its two writes fall on the
offset 6 ties. Each batch must then end with the TIES count of the setting it started
with.

For the saving, the second pass of ``ties`` sends the same 598 records twice, first with
the bit clear and then with it set: twelve copies of one key in every run, then two
batches drawn from a few keys that all runs share. The two output streams must be equal
record for record, and TIES must fall by exactly the shortcuts of the tree model. The
run prints the difference as ``FIGURE shortcut_calls_saved``.

Results
~~~~~~~

From revision B's sign-off in run 035 (``signoff run signoff/firenze_msu_eco.toml`` at
commit 49cfeec), which reads ``build/revb/design.json`` (paths into the patched tree), but
the simulation time, which is run 024's.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench, twelve runs, both passes
     - pass
   * - bench_rate_noties, bench_rate_ties
     - 1.0 and 0.8094, the same in both passes
   * - tie share of the tie phases
     - 0.0296 to 0.0304 in both passes
   * - portwait rate
     - 0.8407 in both passes
   * - shortcut_calls_saved
     - 971
   * - line coverage
     - 99.57% (466 of 468)
   * - branch coverage
     - 98.99% (293 of 296)
   * - mutants caught, all
     - 28 of 30 (one more proved equivalent)
   * - mutants caught, control
     - 20 of 20 (one more proved equivalent)
   * - ports with the bit clear, cycle for cycle against the first passing RTL
       (``scripts/check_identity.sh``), 20,000 cycles
     - passes
   * - simulation time of the twelve runs (run 024)
     - 3.8 s of CPU, against 1.9 s for the revision A bench

The draw holds two mutants of the new logic, and both are caught: ``end_r | less |
shortcut`` stuck at 0 in ``win_l`` (run sparse), and ``~absent_l`` inverted in the
shortcut term (run cases, through TIES in the second pass). The two survivors are the
ones of revision A (see Surviving mutants), and the lines and branches not reached are
the same three places in msu_apb and msu_reset_sync.

The new checks were seen to fail. On revision A's RTL the revision B bench fails
``registers`` (CONFIG reads 0x08) and, in the second pass of ``ties``, ``core_reset`` and
``random``, the TIES check (``ties``: 0x4FF read, 0x1D7 expected). With the R6 writes
moved to a drained unit, the check fails on a write that ends without pslverr, and with
a batch that holds no ties it fails on TIES not moving.

Revision B probe
~~~~~~~~~~~~~~~~

Revision B's constraints give the paths from ``config_shortcut_reg`` two cycles
(Firenze-MSU specification, msu_node). The probe ``eco/shortcut_probe.sv`` is bound to
all fifteen tree nodes and counts each rising edge at which a node's
``shortcut_enable`` differs from its value at the edge before; a decision between two
records (``decide`` with neither ``end_l`` nor ``end_r``) in that cycle is a miss.
``make revb_probe`` runs its self-test and then the twelve bench runs, both passes, with
Verilator on the patched RTL (run 024):

.. list-table::
   :header-rows: 1

   * - run
     - enable changes seen at the nodes
     - misses
   * - workload, batches, sparse, backpressure, apb_reset, errors, cases, random, portwait
     - 15 each (the set in the second pass, at every node)
     - 0
   * - registers
     - 30
     - 0
   * - ties
     - 45
     - 0
   * - core_reset
     - 75 (each core reset of the second pass clears the bit)
     - 0

The self-test (one change followed by a decision between two records) counts one miss,
as it must. The probe's first form counted every ``decide``, and it then reported 11 to
14 misses in batches, sparse, core_reset, registers and random, all at one edge of each
run: nodes with an absent side, which decide while the unit is idle and whose end bit
settles the decision without the compare. The probe judges decisions between two
records since then, which are the only ones that read the compare's results.

Sign-off's gate-level simulation runs revision B's bench on its synthesized and final
netlists (run 035: 24 of 24 pass). Not run on revision B: the probe bench (tests
``clocks`` and ``wrap``, which run one pass only). The
workload's tie phases contain no full-key matches, so its rates are the same in both
passes, and the throughput gain of the shortcut shows only in the cycle counts above.
