# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![routed layout](doc/images/routed.png)

The picture is the routed revision A (run 017), drawn by `make routed_picture` with M2 to
M7 in colour and the macro band along the north edge. `doc/floorplan.rst` has the
placement by unit.

## Status

The design is **not signed off**. Revision A, the RTL of commit 2ef1baf, was built by
`make` from an empty build folder to a routed database and GDS (run 017, flow of commit
692105e with the routed ECO of f9747e4) and run through the whole sign-off in func and
shift at SS, TT and FF: SIGNOFF FAIL only because the removal and slew rows that run 015 left in `signoff/pending` now pass and had to be removed; with them removed, `signoff run --only slack,electrical` gives electrical PASS and slack OPEN, so the verdict stands at SIGNOFF OPEN with one open item. What is open, in `signoff/pending`:

- setup at SS, -32.4 ps after extraction on 41 of 26,712 endpoints (TNS -0.34 ns) in run
  017, in the tie loop through the key macros; -16.5 ps on 13 endpoints in run 020.

Reset removal in shift mode (-85.3 ps in run 015) and slew (0.365 ns on one net in run
015) are closed: the flow now times reset release as sign-off does, and global routing
repairs slew to 75% of the limit. Hold meets at every corner in both modes (+5.2 ps at FF),
static IR drop is 2.43% on VDD and 2.83% on VSS, and DRC, LVS, routing, the grid,
equivalence, the gate-level runs, crossings, clocks and constraints pass. Our own checks
all pass on that database (scan shift through all 16 chains, four-state reset check, idle
power 7.7% with 99.8% of flops gated, 26.0% SLVT, 64.3% utilization, identity, floorplan).

Setup has missed in four full attempts, each with another fix (runs 013, 015, 017 and
020), so it stays open with its best figure while the work goes on. Run 016 located the
first cause: the answer half of the tie loop (key read data to the node heads) missed while
the request half into the same macros had time to spare. Run 020 moves seven key read gates
onto earlier tree nets as a clock ECO on the routed database, now a stage of `make final`:
on that database sign-off's slack check reads -16.5 ps on 13 endpoints (hold +4.9 ps), and
its routing, DRC and electrical checks pass; the rest of sign-off and our own checks have
not run on it yet, so the figures below stay run 017's.

Revision B (the full-match shortcut as an ECO) is specified, patched, and passes its bench,
coverage, mutants and the bit-off identity check on RTL. Its layout ECO adds 520 instances
to run 017's database, and every path through the new logic has +2.8 ps or more on the
placement estimate, with revision A's own -32.4 ps path the worst (run 021). It has not been
routed or signed off. `make signoff` now runs both revisions and their views, but has not
run in one piece.

## RTL freeze

The RTL is frozen at commit 2ef1baf: `rtl/`, `macros/` and `design.json` have not
changed since. No full pass (runs 013, 015 and 017) called for an RTL change. Its one RTL-level
question, whether the key-macro loop can be shortened while staying cycle for cycle
identical to the first passing revision, was tried and gained less than the scatter
between syntheses (run 013). The frozen RTL, synthesized as `make` now does it, gives:

| item | value |
|---|---|
| standard cells at synthesis | 8,489.6 um2 (63,295 cells), 9,484.1 um2 with scan flops |
| macros | 3,370.8 um2 (12 x 8.36 x 33.6 um) |
| core at 52% and 1.25:1 | 175.500 x 140.400 um, (2.160, 2.160) to (177.660, 142.560) |
| die | 179.820 x 144.720 um |

Runs 015 and 017 were built from exactly this outline. Run 013 used area mapping: 7,760.4 um2 of standard cells (8,754.9 um2 with
scan flops), a core of 170.100 x 136.080 um and a die of 174.420 x 140.400 um.

## Targets and results

Revision A's figures are from run 017 (commit f9747e4 for its last stage) and its sign-off
run unless named otherwise. Revision B's are from its RTL bench on the patched sources
(commit c9c1951) and the layout trials of run 021 (commit 7d02468) on run 017's database.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | -32.4 ps at SS (41 of 26,712 endpoints, TNS -0.34 ns); TT +171.9 ps, FF +268.1 ps | -32.4 ps on the placement estimate (revision A's own path), +2.8 ps through the new logic; not routed (run 021) |
| hold, every corner | 8 ps uncertainty | met in func and shift: +6.4 ps SS, +8.3 ps TT, +5.2 ps FF; 11,221 hold cells | +5.1 ps on the placement estimate after the ECO's hold repair (run 021) |
| removal, shift | not negative | met (within the hold figures above) | not measured |
| APB, scan shift | 100 MHz | setup +487.0 ps at SS, hold as above | not measured |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | met; constraints pass | not measured |
| cells | about 48,000 (estimate) | 48,165 at the first synthesis with FIFO_DEPTH 6 (the sizing point); 63,295 at synthesis with delay mapping | 520 instances added, 0 moved, of at most 800 (run 021) |
| outline | rectangle 1.25:1, 52% starting utilization | 175.5 x 140.4 um core, 52.2% at the floorplan, 64.3% final | outline frozen (sign-off frozen, run 019) |
| pins | records and credits west, output east, APB, scan, clocks south | as specified (`make check_floorplan`) | frozen with their order (run 019) |
| routing layers | signals M1 to M7, M8 and M9 for power | no overflow, 0 violations after detailed routing (run 017) | not routed |
| slew | 0.32 ns | met at every corner | not measured |
| SLVT | at most 35% of cells | 26.0% (21,655 of 83,270) | not measured |
| clock gating | at least 90% of flops behind gates | 99.8% (12,679 of 12,706) | not measured |
| idle power | at most 15% of full load | 7.7% (1.82 of 23.6 mW, standard cells, extracted, TT) | not measured |
| power at full load | | 79.1 mW (macros at the specification's 2.0 mW estimate) | not measured |
| static IR drop | within 3% per rail | VDD 2.43%, VSS 2.83% | not measured |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | 1.0 with the bit off and on |
| throughput, ties | at least 0.8 below one tie in 32 decisions | 0.8258 at a tie share of 0.0297 | 0.8258 with the bit off and on |
| resolver calls saved | | | 971 in the ties run (FIGURE shortcut_calls_saved) |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | as revision A |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,702 scan flops, shift passes on the final netlist | two flops added to existing chains; shift not run |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN once the two passing rows were removed: setup open | not run as a whole |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (15 minutes on 8 threads for a clean
clone of 4df863c):

    make ci

It runs the reference model's self-test, `signoff run` on the lock, design, bench,
coverage and mutant checks, the probe bench on RTL (clock-gate activity, counter wrap, a
STATUS write meeting a drop), the port-level cycle-identity check against the first
passing RTL revision, synthesis through placement, `signoff run --early` on the placed
database, and our placement and floorplan checks.

`make` builds revision A's routed database and GDS from a clean checkout (about 3.5 h on
8 threads and 28 GB of memory, half of it in detailed routing), with the ECOs on the
routed database as a stage of their own (`make eco`: SLVT swap, the key read-clock move,
which routes again for about 45 minutes, and a second SLVT swap; `make clock_eco` stops
after the clock move). `make signoff` then runs the whole sign-off and our own checks
(`make own_checks`) on revision A, builds revision B by its ECO (`make revb`), runs its
sign-off and our checks on it (`make revb_signoff`, `make revb_own_checks`) and writes both
revisions' views; it has not yet run in one piece. Single stages:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make clock_report` (insertion delay and skew, `CLOCK_STAGE=4_cts` or `6_final`),
`make routed_picture`, `make placement_picture` (cells by unit and the worst setup path)
and `make depths` (synthesis at each accepted FIFO depth). `make views_a` writes the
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
