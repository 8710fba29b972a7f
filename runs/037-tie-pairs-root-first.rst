037 tie pairs at the root and below, and revision A again
=========================================================

Pairs of ties within one slot group on a winning run's path missed 0.8 records a cycle at
the delivered FIFO_DEPTH 6 when the upper tie was at the root and the lower one a few
records later: fixed pairs on runs 8 and 2 five or six records apart gave 0.7831 (a pair
in every 16 records, 18 records in 23 cycles). The lower node runs about FIFO_DEPTH - 1
records ahead of the root, so its tie comes first. Its two key reads refuse two output
reads, the refused reads held the root as full, and a held root raised no tie, so the
root's tie came up only after the refused reads had gone, behind an output read of age 2.
The root then lost five pushes for the pair, and the port idled in the root's answer
cycle.

In any order of the reads under the two-cycle bound on an output read, once the lower tie
has both reads and the root has pushed in the same cycle as its first one, the root's tie
cannot be answered before five pushes are lost. The root's tie must therefore be raised
while the root is held and must take the port before the lower tie's second read.

Changes (bench figures at commit c22d206)
-----------------------------------------

- 203d6e1: the output's hold is a port of its own and stops only the root's pushes and
  sentinels, so a held root still raises its tie. The arbiter marks the root's tie, the
  resolver marks its reads urgent, and the key port grants them after an output read of
  age 2 and ahead of a second read, an output read of age 1 and any first read.
- c22d206: the tie arbiter serves waiting nodes in a fixed order, nearest the root first,
  in place of the round robin. With two ties below the root raised in one cycle, the round
  robin could serve the lower one first, and the upper one's record then reached the root
  after both. The arbiter loses its pointer flops and its clock.

Fixed pairs (``make bench_pairs``, ``+test=pairs``), records a cycle:

.. list-table::
   :header-rows: 1

   * - partners, distance, FIFO_DEPTH
     - f3097e0
     - 203d6e1
     - c22d206
   * - runs 8 and 2, 5 and 6, depth 6
     - 0.7831
     - 0.8186
     - 0.8186
   * - runs 8 and 4, 4 and 5, depth 6
     - 0.7827, 0.7831
     - 0.8176, 0.8186
     - 0.8176, 0.8186
   * - runs 4 and 2, 2, depth 3
     - 0.7480
     - 0.7480
     - 0.8176
   * - runs 4 and 2, 3, depth 4
     - 0.7488
     - 0.7488
     - 0.8186
   * - runs 8 and 2, 1, depth 2
     - 0.7808
     - 0.7484
     - 0.7484

The workload run has a new phase for each distance from 1 to 7 records, upper tie at the
root, lower one at level 2 or 3 at random. On f3097e0 at FIFO_DEPTH 6 its phase five
records apart gave 0.7752 (four apart 0.7899), so bench_rate_ties failed; at c22d206 the
lowest tie rate is 0.8094 at depths 4, 5 and 6, 0.7974 at 3 and 0.7564 at 2 (``make
bench_depths``). Every bench run passes at depth 6 (portwait 0.8407 with its exact
edges), the identity check against c22d206 passes, and the planted key-port fault
fails it (``IDENTITY FAIL: ports differ``). Revision B's tree (``make revb_tree``) with
CONFIG.SHORTCUT clear is identical to c22d206 over the identity check's 20,000 cycles.
``make ci`` on a clean clone of 6d1551b with an empty HOME passed in 42 minutes: the
function check with design, bench, coverage and mutants passing (lines 460 of 462,
branches 292 of 295, mutants 30 of 30 with 28 by the main bench alone, control 20 of
20), the probe bench, bench_depths at every depth with depths 2 and 3 open as pending,
identity, placement and the early sign-off. Before 6d1551b the probe bench's errors run
failed on the new timing: no STATUS race trial put a malformed drop in the clear's cycle,
because the write's synchronizer latency stepped by one cycle between the two trials
around the meeting point (drop minus clear -1, then +1). The sweep now runs twice for
each kind.

What failed or is left
----------------------

- Depths 2 and 3 miss 0.8 in the workload, and depth 4 for fixed pairs below the root two
  records apart (0.7817): a FIFO of depth d holds d - 1 records in steady flow, so such a
  pair's two ties come in one cycle and its lower node's wait is not covered. Both stand
  in signoff/pending.
- At depth 2 the pair at the root and level 2 one record apart now costs six cycles where
  it cost five (0.7808 to 0.7484): the root's reads go first, while the lower tie's record
  is the next one the root needs. Serving the lower tie first there would give five,
  still above the four that 0.8 allows, so the order is the same at every depth.
- With a tie on every record of a run that wins alone, levels 2 and 3 in turn (``+period=2
  +distance=1``), the unit gives 0.4444 records a cycle at depths 3 and 6, 0.5000 at 4 and
  0.4000 at 2, the same as on f3097e0 at depths 2, 4 and 6 (depth 3 was not run there).
- Revision B's bench (its tree from ``make revb_tree``, depth 6): workload with the bit
  off and on 0.8094, ties 971 resolver calls saved, portwait and random pass.

Flow changes for the second attempt at SS
-----------------------------------------

Commit 728ed36 adds, after each routed SLVT stage's rounds on one path an endpoint, rounds
over up to 200 paths an endpoint within 5 ps (run 036's trial 2), and drops the two skew
rounds, which lost 6.8 ps in run 033.

The read-clock move's estimate
------------------------------

Commit 4bdbcc2 let a tree net take at most one moved read gate, since run 033's stage had
put seven of its eight gates on delaynet_25_clk. Extractions of run 033's databases before
and after that stage (5_4_eco.odb and 5_5_clock.odb, in a scratch folder) give the gain at
each read gate's output:

.. list-table::
   :header-rows: 1

   * - read gate
     - new tap
     - stage's estimate
     - extracted gain
     - placement parasitics, all eight moved
   * - group 0, lanes 0 to 3
     - delaynet_25_clk
     - 32.6, 28.2, 25.7, 21.2 ps
     - 11.7, 12.7, 17.1, 16.7 ps
     - -2.5, 3.4, 16.0, 13.3 ps
   * - group 1, lanes 0, 1, 3
     - delaynet_25_clk
     - 32.0, 37.4, 23.7 ps
     - 12.5, 22.5, 17.6 ps
     - -0.4, 32.5, 15.4 ps
   * - group 1, lane 2
     - delaynet_24_clk
     - 42.5 ps
     - 62.4 ps
     - 76.2 ps

The shared net gave less than each estimate, and the lone move more. An estimate from
placement parasitics with the other moves in place came closer (8 ps off on average,
against 14), but run on the database before the move it found a gain of 5 ps or more for
two gates only, where the extraction shows 12 to 62 ps for all eight, so it would have
moved two gates instead of eight. With one gate a net, the other gates go to lower taps
or stay, and a lone move can overshoot the request half by 20 ps, as group 1 lane 2's did.
Neither change was shown to do better than run 033's stage, which took the worst slack from
-61.4 to -49.0 ps, so the stage is as it was in run 033 again (e45ee0a).

Revision A again
----------------

A clean clone of c22d206 runs ``make final`` at 14 threads from 03:40 UTC on 2026-12-27,
with build/ linked to an empty folder. During placement the clone was pulled to 4bdbcc2,
and later to e45ee0a, which takes that rule back (the routed stages read their scripts
when they start). That pull also brought commit 9beeed9's change to a comment in
rtl/msu_keyport.sv, and the file's date was set back to 03:35, before synthesis, so that
make does not synthesize again for a change that leaves the design as it is.

``make revb_trial`` on this run's placed database (3_place.odb, ideal clocks) found every
object that revision B's ECO edits in the new netlist: 574 instances added and 54 moved,
628 of at most 800. It then stopped, as on any unrouted database, because the wire-end
step needs a gcell grid (FLW-0814).

.. code-block:: text

   1_2_yosys   61,591 cells, 11,661.0 um2 with the macros (run 033: 62,644, 11,821.5)
   2_1         Outline: cells 9283.7 um2 with scan flops, macros 3370.8 um2,
               core 175.500 x 140.400 um (51.4%, aspect 1.250)
   3_5         10 min 27 s; worst slack max -218.7 before place_repair.tcl, -32.4 after it
               (run 033: -213.3, -22.2)
   4_1_cts     51 min 28 s (beside a CI run); 784, 792 and 799 hold buffers in its last rounds
   4_1_cts     worst slack max -81.1   worst slack min -89.0   (before repair)
   4_1_cts     worst slack max -73.9   worst slack min -16.7   (run 033: -47.5, -0.6)
   5_1_grt     worst slack max -93.4   worst slack min -12.7   (before repair; run 033: -68.0)
   5_1_grt     51 min 37 s; worst slack max -108.7, worst slack min 1.5 (run 033: -77.1, 10.9)
   5_1_grt     no overflow on any layer; 631,689 um of wire (run 033: 647,147)
   5_2_route   [INFO DRT-0199] Number of violations = 18663, 2260, 1435, 32, 13, 13, 0
               elapsed 1:23:45, peak 30184128 KB
   5_4_eco     Extracted, slow: setup -104.4 ps, TNS -170898.4 ps, hold -25.5 ps
               (run 033: -66.3, -50141.5, -2.7)
   5_4_eco     Extracted, fast: setup 248.0 ps, TNS 0.0 ps, hold -23.4 ps
   5_4_eco     SLVT swap pass 1: 13730 cells on failing paths, 1411 swapped, SLVT 20996 of
               79422 cells (26.4%); Round 1, slow: setup -102.5 ps
   5_4_eco     Round 6, slow: setup -93.4 ps, TNS -118451.5 ps (run 033: -61.4, -31989.0)
   5_4_eco     SLVT swap pass 1: 3182 cells on failing paths, 208 swapped, SLVT 21820 of
               79422 cells (27.5%)
   5_4_eco     Round 1 of 200 paths an endpoint, slow: setup -90.4 ps, TNS -104353.3 ps
   5_4_eco     Round 2 of 200 paths an endpoint, slow: setup -90.0 ps, TNS -99817.0 ps
   5_4_eco     Round 6 of 200 paths an endpoint, slow: setup -90.2 ps, TNS -100227.0 ps,
               hold -25.5 ps; SLVT 22183 of 79422 cells (27.9%); 07:19 to 08:24

The routed database starts 38 ps worse than run 033's at SS. Every failing endpoint in the
extraction (a scratch STA session on 5_route.odb with its SPEF, slow corner) is reached
from the read data of a lane 0 key macro, the one that holds key words 0 and 1, through the
resolver's compare and the answer into the nodes' FIFOs and head registers. The worst:

.. code-block:: text

   Startpoint: group[1].lane[0].u_key.u_macro
   Endpoint: n1[0].u_node.head_l[4]_reg
    60.64  315.25 ^ clkbuf_leaf_11_clk/Y (BUFx24_ASAP7_75t_SL)
    50.90  366.16 ^ group[1].lane[0].u_key.u_gate_read.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
   345.73  713.70 ^ group[1].lane[0].u_key.u_macro/rdata_out[33] (fakeregfile_128x64)
    82.82 1130.63 ^ _071734_/Y (OAI22x1_ASAP7_75t_SL)
     4.84 1421.45 ^ n1[0].u_node.head_l[4]_reg/CLK (SDFHx1_ASAP7_75t_SL)
          -104.43   slack (VIOLATED)

The arbiter and key-port changes are not on this path, and up to the first extraction the
flow is run 033's, so the difference lies in how the new netlist was placed and its tree
built. That was not examined further.

The rounds over 200 paths an endpoint gained 3.2 ps here (-93.4 to -90.2 ps), where run
036's trial on run 033's final database gained 10.3 ps; from their third round on they
swapped 10 to 56 cells a round and the worst slack stayed at -90.2 ps. The hold figures
are the flow's, with both corners in one session.

The run was stopped at 08:25, when make began the read-clock stage (5_5), so that it ends
between stages: 5_4_eco.odb is written, and ``make final`` in the same clone and folder
resumes at 5_5. Revision B, the sign-offs, our own checks and the views are
not made.
