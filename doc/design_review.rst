Firenze-MSU design review
=========================

This table keeps the findings of the review of the implementation plan, R1 to R13
from its first part and R14 and R15 from its second, each with its fix, the test or run
that covers it and the result.

Bench runs are named as in the testbench (workload, ties, batches, sparse,
backpressure, core_reset, apb_reset, errors, registers, cases, random, portwait).
Flow runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - no.
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Runs 0 and 1 hold the lowest keys, so one path through the tree decides every
       cycle and the rate rests on sixteen credits. Seven ties in 256 decisions, all
       below the root at four cycles each, stretch 64 records to 92 cycles (0.70),
       and to 0.57 once the resolvers also wait for key ports.
     - serious
     - A tie costs its node at most two cycles at any level, one across slot
       groups. The tie request reaches the key macros in the tie cycle, each key is
       read on the first free edge of its group, and the answer goes straight into
       the node's select.
     - bench workload (tie phases) and ties, goal bench_rate_ties
     - passes: rate_ties 0.8094 at tie shares of 0.0297 to 0.0304 (sign-off bench at 165c9e7)
   * - R2
     - Runs 8 to 15 win for 100 cycles, so the output unit reads a key group on every
       edge. A tie at n1_0 between runs 0 and 1 never gets both ports, and the root
       later idles about seven cycles.
     - serious
     - Resolver reads go ahead of the output read until it has waited one cycle. The
       slot is still released within four cycles of the root decision, and the
       output buffer holds six records so that a delayed read costs no output cycle.
     - bench workload (bench_rate_noties, bench_rate_ties) and portwait
     - passes: rate_noties 1.0, rate_ties 0.8094, portwait with exact credit and output edges (sign-off bench at 165c9e7)
   * - R3
     - With RUNS = 2, n1_1 keeps pushing sentinels from two idle runs until its
       upper FIFOs are full. After RUNS is raised to 4, runs 2 and 3 queue behind
       stale sentinels and their batch closes without them.
     - serious
     - A run at or above RUNS is absent: it acts as a sentinel that is never
       popped, and a node with two absent inputs reports itself absent. CONFIG is
       writable only while STATUS.idle is set, else the write ends with pslverr.
     - bench batches and registers (RUNS changed between batches and written during
       one), directed case model_absent
     - passes (sign-off bench, runs 013 and 015)
   * - R4
     - Run 3 sends a record every second cycle. A record loaded straight into the
       leaf FIFO on an empty ring lands on the same edge as the previous record's
       code read, so the two swap or one is lost.
     - serious
     - The direct load is removed. A code enters its leaf FIFO only from the code
       macro, in ring order.
     - bench sparse
     - passes (sign-off bench, runs 013 and 015)
   * - R5
     - At power-up a root gate's enable register resets to closed on the first
       edge, so the flops behind it never see the synchronous reset, and
       m_axis_tvalid and credit_valid start unknown.
     - serious
     - Every clock-gate enable is ORed with its domain's synchronized reset, and the
       root-gate enable registers reset to open.
     - gate-level simulation from random starts, the four-state simulation after
       reset, bench core_reset
     - passes: bench core_reset; four-state check on the final netlist; sign-off gatesim on the
       synthesized and final netlists from three random starts and all ones, 24 of 24 (runs 013 and 015)
   * - R6
     - In revision B, the full-match enable is set while n2_0 waits for a resolver
       on two offset-8 heads. The node takes the left head at once, then applies
       the resolver's late answer to the next pair, and a record leaves out of order.
     - serious
     - The full-match shortcut applies only while no tie request is outstanding:
       CONFIG is written only while the unit is idle, so the enable never changes
       under a waiting tie, and with it set two zero ranks raise no request. It
       compares the whole 37-bit rank with zero, so a sentinel never matches.
     - revision B bench, ties run: CONFIG writes that would flip SHORTCUT are made
       while ties wait, two of them on full-key-match ties, and must be refused
     - passes on the revision B RTL (the writes end with pslverr, CONFIG and TIES as
       expected). The specification lets software write CONFIG only while the unit
       is idle, so the enable cannot change under a waiting tie. Sign-off's gate-level
       simulation ran revision B's bench, the ties run among its runs, on revision B's
       synthesized and ECO netlists and passed (run 035, sign-off at 49cfeec)
   * - R7
     - Run 3 sends sixteen records with offset 9. None returns a credit, so the
       writer can never send run 3's tlast and the merge stops. A core reset with
       slots in use and the writer not reset ends the same way, and also cuts the
       output batch without m_axis_tlast.
     - serious
     - A malformed record returns its credit, behind the output side's credits. A
       record sent without a credit gets none back. A core reset empties every pool
       and ends the batch, and the integration notes require the writer's pools and
       the reader's batch framing to be reset with rst_n.
     - bench errors (then full traffic on the same run) and core_reset, directed
       case model_malformed
     - passes (sign-off bench, runs 013 and 015)
   * - R8
     - Each facing macro pair draws 4 mW on 24.72 x 33.6 um (4.8 W/mm2). Adding the
       view's 1.345 pJ per rclk and wclk edge with free-running clocks, and scaling
       from a measured 2.7% at 1.6 W/mm2, the macro band reaches about 5.5% static
       IR drop against the 3% limit.
     - serious
     - The macro wrapper gates rclk and wclk per access. IR sources are the M9 strap
       segments under each bump pad, M8 and M9 are widened over the band, and the
       21 mV is budgeted from the band's density (5 mV mesh, 6 mV via stacks and
       M5 to M7, 10 mV rails).
     - sign-off ir check, with a runs/ record of the drop map
     - passes: 2.42% on VDD and 2.83% on VSS on the current design (sign-off ir, run 033
       at commit d15b8fe); run 013 missed with 3.11% and 3.29%
   * - R9
     - The macro band needs 148.3 um of core width, which the outline formula does
       not give below about 41,000 cells.
     - serious
     - The code and payload pairs move to the south edge when the core is too
       narrow. Not adopted: the view that raising FIFO_DEPTH toward 48,000 cells is
       logic added to reach a size. The customer accepts any depth from 2 to 6 with
       throughput unchanged, so the depth within that range is the sizing parameter
       (6, the nearest to 48,000 cells at synthesis).
     - first synthesis count and floorplan run, runs/ record
     - the band fits at FIFO_DEPTH 6 (170.1 um core width in run 013, 175.5 um with delay
       mapping in run 014)
   * - R10
     - With test_mode = 1 on every ICG's SE pin, the flow's timer passes no clock
       through the gates, so about 8,900 flops get no hold repair in shift. A chain
       step from an ungated flop to one behind the tree's root gate then fails
       hold by about 6 ps at FF.
     - minor
     - The flow's constraints leave scan_en and test_mode free. Only the sign-off
       modes set them: func holds both at 0, and shift holds test_mode at 1 and
       times scan_en, which drives the SE pin of every clock gate, like any other
       input.
     - sign-off hold check, shift mode at FF
     - passes: hold met in shift and func at SS, TT and FF (worst +5.1 ps at FF; sign-off
       slack, run 033 at commit d15b8fe). SE now follows scan_en, which the flow timed
       against clk only, so run 033's first sign-off missed hold by 16.1 ps in shift from
       scan_en into four APB flops' SE pins; the routed stage 5_9_ports times it against
       pclk too and repairs hold. Run 013 missed by 13.8 ps at FF
   * - R11
     - The reset synchronizers need an asynchronous reset, and no ASAP7 scan flop
       has one.
     - minor
     - The four reset-synchronizer flops are left off the scan chains.
     - scan shift simulation through every chain, chain target check
     - passes: scan shift through all 16 chains on the final netlist, chain target check
       (12,703 scan flops, the four synchronizer flops off the chains) and sign-off crossings
       (run 033 at commit d15b8fe). Run 033's first sign-off failed crossings: the stitch
       had ended the pclk chain on a synchronizer's first stage, which the routed stage
       5_9_ports moves
   * - R12
     - The first output record of a batch has no previous output to be coded
       against, although the plan codes every output against the previous one.
     - minor
     - The interface codes the first record of every batch against the base
       (offset 0, value word 0).
     - bench cases (the expected output of every model case starts each batch with
       a base code), batches and random
     - passes (sign-off bench, runs 013 and 015)
   * - R13
     - rst_n falls between two edges while s_axis_tvalid is high. s_axis_tready is a
       flop behind the synchronous reset, so it stays 1 until the next edge, and the
       record taken there is lost in logic that is already in reset.
     - minor
     - s_axis_tready and m_axis_tvalid are gated by the reset synchronizer's
       output, which falls as soon as rst_n is asserted.
     - bench core_reset, with rst_n asserted at several clock phases
     - passes (sign-off bench, runs 013 and 015)
   * - R14
     - With the first key-port priority, a resolver's second key read waits behind
       an output read that has waited one cycle. While the output side reads that
       group every cycle, a tie within one group costs five cycles instead of two.
     - serious
     - A resolver's second read goes ahead of an output read of age 1, and an output
       read of age 2 goes first of all, so its wait stays bounded at two cycles
       (Firenze-MSU specification, msu_keyport). A refused output read holds the
       root's pushes in the next cycle, except while the root waits for its own tie,
       so the key-port cycles that a tie takes are given back at once; the hold stops
       pushes only, so a held root still raises its tie (msu_output). The root's tie
       reads go ahead of every other tie's, and the tie arbiter serves the node
       nearest the root first (msu_tie_arbiter and msu_resolver).
     - bench workload at every FIFO depth from 2 to 6 (``make bench_depths``), its
       phases of tie pairs at the root and below one per distance from 1 to 7, and
       portwait; fixed pairs in ``make bench_pairs``
     - In the RTL of commit c22d206. A lone tie within a group costs two cycles at
       every FIFO depth, and a pair of open ties four at depths 5 and 6, at every
       distance from 1 to 7 records. The workload's lowest tie rate is 0.8094 at
       depths 4, 5 and 6, against 0.7752 on the RTL before (the phase five records
       apart, depth 6). Open at depths 2 and 3 (0.7564 and 0.7974, pairs one record
       apart), and at depth 4 for fixed pairs below the root two records apart
       (0.7817): signoff/pending bench_rate_ties_depth2 and bench_rate_ties_depth3.
   * - R15
     - A core reset alone returns CONFIG.RUNS to 16. A writer that restarts with
       fewer runs leaves the other runs without tlast, and the next batch never
       leaves.
     - serious
     - CONFIG is stated to be lost at a core reset, and software must write RUNS
       again before the writer restarts (Firenze-MSU interface, Resets).
     - bench core_reset
     - passes (sign-off bench, runs 013 and 015)
