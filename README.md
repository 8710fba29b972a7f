# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![routed layout](doc/images/routed.png)

The picture is the routed revision A of run 033 (the final database, after stage
5_12_markers of commit d787e26), drawn by `make routed_picture` with M2 to M7 in colour and the macro band
along the north edge. `doc/floorplan.rst` has the placement by unit.

## Status

**Neither revision is signed off, and neither is laid out from the current RTL.**
Commits 203d6e1 and c22d206 changed the RTL of the frozen design for pairs of ties within
one slot group (below), so revision A is built again from a clean clone of c22d206 (run
037), and revision B's ECO then runs again on its result. Run 037 is routed with no
router markers, and its extraction after routing reads -104.4 ps at SS, 38 ps worse than run
033's at the same point, on a lane 0 key macro's tie answer. Its first SLVT stage (5_4)
brought that to -90.2 ps, and the run stops there, before the read-clock stage. The ECO
stages after it, the finish, revision B, both sign-offs, our own checks and the views are
not made yet. The layouts of runs 033 and 035 are of the RTL before the change
(commit f3097e0). Their sign-offs were SIGNOFF OPEN with 900 MHz at SS the open item
(revision A -62.2 ps, revision B -43.0 ps), and their figures in the table below stand until
run 037 and its revision B replace them.

Throughput with ties meets 0.8 records a cycle at FIFO_DEPTH 4, 5 and 6 in the workload run,
and the delivered depth is 6. It misses at depths 2 and 3 (0.7564 and 0.7974), and at depth
4 fixed pairs of ties below the root two records apart give 0.7817; these stand in
signoff/pending.

A pair of ties within one group on a winning run's path, the upper one at the root and the
lower one a few records later, used to cost the output five cycles at the delivered depth
(0.7831 records a cycle for a pair in every 16 records, 0.7752 in the workload's new
phase at five records apart). The lower node runs ahead of the root and raises its tie
first, the refused output reads held the root as full, and a held root could not raise its
own tie until those reads had gone. Now the output's hold stops only the root's pushes, the
root's tie reads go ahead of every other tie's at the key port, and the tie arbiter serves
the node nearest the root first, so such a pair costs four cycles at FIFO_DEPTH 5 and 6
(`make bench_depths`, `make bench_pairs`; run 037 has the figures at every depth). The
two-cycle bound on an output read and the four cycles from the root's decision to a slot's
release are unchanged.

For the second attempt at 900 MHz at SS, each routed SLVT stage now adds rounds over up to
200 paths an endpoint (run 036's trial: -42.1 to -31.8 ps on run 033's final database; run
037's first stage: -93.4 to -90.2 ps), and
the two clock-skew rounds, which lost slack in run 033, are no longer made
(`flow/scripts/eco_skew.tcl` stays in the tree, and `make final` at commit 5e24b7f runs
it).

Revision A's earlier repairs are in run 033's record: the hold on a refused output read, SE
of every clock gate on scan_en, the macro's SS and FF views scaled from its typical one, and
the routed stages 5_9_ports, 5_11_port_clock and 5_12_markers. Revision B's ECO, its marker
repair and the signal-rule stage are in run 035's record.

## RTL

The RTL was frozen at commit 2ef1baf. Commit f3097e0 changed it for the repairs of run 033,
and commits 203d6e1 and c22d206 for the pairs of ties: `rtl/msu_output.sv` (the hold as a
port of its own), `rtl/msu_node.sv` (the root's pushes held, not its tie request),
`rtl/msu_tie_arbiter.sv` (fixed order, the root's flag), `rtl/msu_resolver.sv` and
`rtl/msu_keyport.sv` (the root's reads first) and their wiring in `rtl/firenze_msu.sv`. The
identity check compares against c22d206. Synthesized as `make` does it (run 037, c22d206):

| item | value |
|---|---|
| standard cells at synthesis | 8,290.2 um2 (61,591 cells), 9,283.7 um2 with scan flops (run 033, f3097e0: 8,450.7 um2, 62,644 cells) |
| macros | 3,370.8 um2 (12 x 8.36 x 33.6 um) |
| core, 1.25:1 | 175.500 x 140.400 um, (2.160, 2.160) to (177.660, 142.560), 51.4% from the synthesized area with scan flops |
| die | 179.820 x 144.720 um |

The outline is the one that runs 015 to 033 were built from.

## Targets and results

Revision A's figures are from run 033 (`make final` in a clean clone of f3097e0 at 14
threads, with the routed stages of commits 663e624 to d787e26), its sign-off at commit
99b17fa on the final database, our own checks on that database and the bench at commit
3823b87. Revision B's are from run 035 (its ECO on that final database, the marker repair
and the signal-rule stage of commit 0fe976a), its sign-off at commit 49cfeec and our own
checks on it (`make revb_own_checks`). Every figure through the macros is an estimate,
since the kit gives the macro a typical view only.

| target | specification | revision A, run 033 | revision B, run 035 |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | **not met**: -62.2 ps at SS (1,443 endpoints), +211.9 ps TT, +287.9 ps FF (estimate) | **not met**: -43.0 ps at SS (367 endpoints), +211.8 ps TT, +287.1 ps FF (estimate) |
| hold, every corner | 8 ps uncertainty | +20.2 ps SS, +14.3 ps TT, +5.1 ps FF in func and shift (estimate) | +19.2 ps SS, +12.1 ps TT, +5.5 ps FF in func and shift (estimate) |
| removal, shift | not negative | +57.7 ps SS, +34.7 ps TT, +17.6 ps FF | +58.0 ps SS, +35.0 ps TT, +17.8 ps FF |
| APB, scan shift | 100 MHz | setup +584.5 ps at SS | setup +574.1 ps at SS |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | constraints pass; port registers within 50.8 ps of the mean clock arrival at SS (limit 55.5) | constraints pass; within 50.6 ps at SS |
| cells | about 48,000 (estimate) | 62,632 at synthesis (delay mapping, FIFO_DEPTH 6); 83,846 placed cells in sign-off's count | 584 instances added, 48 moved: 632 of at most 800; 84,430 placed cells |
| outline | rectangle 1.25:1, 52% starting utilization | 175.5 x 140.4 um core, 52.0% from the synthesized area with scan flops, 64.3% final | kept (sign-off frozen); 64.8% final |
| pins | records and credits west, output east, APB, scan, clocks south | as specified (`make check_floorplan` on the placed database passes) | as revision A (frozen) |
| routing layers | signals M1 to M7, M8 and M9 for power | routed on M1 to M7; sign-off's routing, DRC and LVS pass | sign-off's routing, DRC and LVS pass |
| slew | 0.32 ns | met at every corner (worst 0.309 ns at SS, scan_out_buffer_15/A) | met at every corner |
| SLVT | at most 35% of cells | 27.2% (22,565 of 82,990) | 28.5% (23,807 of 83,574) |
| clock gating | at least 90% of flops behind gates | 99.8%; 398 gates at synthesis (28 in the RTL, 370 inferred) | 99.8% (12,682 of 12,709 flops) |
| idle power | at most 15% of full load | 7.8% (standard cells, extracted, TT) | 7.9% (standard cells, extracted, TT) |
| power at full load | | 79.1 mW (macros at the specification's 2.0 mW estimate) | 79.2 mW (the same estimate) |
| static IR drop | within 3% per rail | VDD 2.42% (16.9 mV), VSS 2.83% (19.8 mV) | VDD 2.42% (16.9 mV), VSS 2.83% (19.8 mV) |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | 1.0 with the bit off and on |
| throughput, ties | at least 0.8 below one tie in 32 decisions, at every FIFO_DEPTH from 2 to 6 | current RTL (c22d206, `make bench_depths`): 0.8094 at FIFO_DEPTH 4, 5 and 6 (tie shares 0.0292 to 0.0304); **not met at 2 and 3** (0.7564, 0.7974), and fixed pairs below the root give 0.7817 at 4, pending. Run 033's RTL gave 0.7752 at 6 in the workload's new pair phases | run 035's RTL: 0.8094 with the bit off and on in sign-off's bench at the time, which had no phase of pairs at the root and below |
| resolver calls saved | | | 971 in the ties run (FIGURE shortcut_calls_saved) |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design (an output read of age 2 goes first); exact edges checked in the portwait run | as revision A |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,703 scan flops; shift and capture pass on the final netlist; no chain ends on a synchronizer's first stage (sign-off crossings) | 16 chains, 12,705 scan flops (the two new flops on existing chains); shift and capture pass on the final netlist |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, setup at SS open (99b17fa) | SIGNOFF OPEN, setup at SS open (49cfeec) |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (40 minutes on a clean clone of a2c7fd0
at 14 threads with an empty HOME, beside revision A's layout):

    make ci

It runs the reference model's self-test, the test of the marker repair's reader, `signoff
run` on the lock, design, bench, coverage and mutant checks, the probe bench on RTL
(clock-gate activity, counter wrap, a STATUS write meeting a drop), the bench's workload
and portwait runs at every FIFO_DEPTH from 2 to 6 (`make bench_depths`, which fails below
0.8 records a cycle with ties unless signoff/pending lists that depth), the port-level
cycle-identity check against commit c22d206,
synthesis through placement, `signoff run --early` on the placed database, and our
placement and floorplan checks.

`make` builds revision A's routed database and GDS from a clean checkout, at 14 threads
(runs up to 030 ran at 8) and up to 31 GB of memory at 8 threads. On the machine of run 031
the flow up to detailed routing took 1 h 56 min (1 h 8 min of it in global routing with
its repair), and the ECOs on the routed database are a stage of their own (`make eco`: SLVT
swap, the key read-clock move, which routes again, a second SLVT swap; then the test-port and hold stage, the marker repair, which
routes again the nets of shorts and cut rule markers, the port-clock stage and the marker
repair once more). On run 033's machine at 14 threads the ECOs after the first routing took
nearly 6 hours with their extractions, most of it in their routing; `make clock_eco` stops after the read-clock move. `make signoff` then runs the whole
sign-off and our own checks (`make own_checks`) on revision A (about 50 minutes), builds
revision B by its ECO (`make revb`, 14 threads), runs its sign-off and our checks on it
(`make revb_signoff`, `make revb_own_checks`) and writes both revisions' views. `make revb`
runs revision B's stages: the ECO with its routing, the marker repair, the marker repair
again in scope signal (markers on signal nets), extraction and SLVT swap, the finish
stages and the GDS. On the current design, runs 033 and 035 made each of these steps in
one clone, in several sittings (their records say where each resumed); no single `make
signoff` has run through on it. Single stages:
`make macro_views` (the macro's SS and FF views, which every layout stage reads),
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make clock_report` (insertion delay and skew, `CLOCK_STAGE=4_cts` or `6_final`),
`make routed_picture`, `make placement_picture` (cells by unit and the worst setup path)
`make depths` (synthesis at each accepted FIFO depth) and `make bench_pairs` (the bench's
fixed pairs of open ties at every FIFO_DEPTH from 2 to 6). `make views_a` writes the
hand-off views of revision A (GDS, netlists, LEF abstract, Liberty and SPEF at SS, TT and
FF, SDC by mode) to `build/views/revA`. `make revb_tree` applies the revision B patches in
`eco/` to a copy of the frozen sources in `build/revb/tree`. Everything is built under
`build/`.

Tools the project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, Icarus Verilog
for the four-state reset check, KLayout for the pictures, and Python 3 with its standard
library.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `firenze_msu.sv` is the top |
| macros/ | simulation model of the register-file macro |
| tb/ | self-checking top-level testbench and the probe bench around it |
| model/ | Python reference model and the generator of the directed cases |
| tests/ | directed cases, the port-trace harness of the identity check, planted faults |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | OpenROAD-flow-scripts configuration, our own stages, the view scripts and the analysis scripts that runs/ quotes |
| eco/ | revision B: patches to the frozen sources and the layout ECO script |
| scripts/ | our own checks |
| signoff/ | sign-off configuration, the locked limits, open items |
| doc/ | specification, interface, floorplan, integration notes, verification, design review |
| runs/ | table of runs and a record of each run that decided something |
