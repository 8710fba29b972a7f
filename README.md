# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![routed layout](doc/images/routed.png)

The picture is the routed revision A of run 032 (commit 0ede83e, after the marker repair),
drawn by `make routed_picture` with M2 to M7 in colour and the macro band along the north
edge.
`doc/floorplan.rst` has the placement by unit.

## Status

**Revision A is not signed off on this machine's build.** Run 025's build read SIGNOFF PASS
(commit 98d23fc) and went with an earlier machine. Run 031, `make signoff` from a clean
clone of a8a1abb pulled to 8f7626f at 14 threads, built revision A again from an empty
build folder: synthesis, placement, tree, routing, the routed ECOs (SLVT swap, key
read-clock move, second SLVT swap, skew ECO in two rounds) and the finish stages. Its
sign-off passed slack at every mode and corner and failed lvs on one short that the first
skew round's routing had left. Revision A's flow now ends its routed ECOs with a marker
repair (`flow/scripts/eco_markers.tcl`, make stage 5_9_markers): the nets of shorts between
nets and of cut rule markers are routed again, with a keep-out over each short's place, in
rounds of their own. Run 032 ran it in run 031's folder. With the short's clock net alone
routed again (commit 6ffe6d2), sign-off passed every check but routing, lvs included (0
shorts), and slack at every mode and corner: setup +4.0 ps at SS in func, hold +1.1 ps at
FF. Routing failed on two V5 cut-spacing markers of delaynet_30_clk, the net that the first
skew round moved group 0 lane 0's read gate onto. Routed again with that net (commit
0ede83e), the router put the two markers back at the same places, so the repair stands as
it is and revision A's routing item stays in signoff/pending; that database's sign-off
read SIGNOFF FAIL on the same two markers alone (runs/032). Still open for revision A: those two
markers, our own checks on run 032's database, and the hold cells (about 11,000) not
halved (run 018's scan reorder saved 13% and is not wired in).

**Revision B is not signed off.** It is specified, patched, and passes its bench, coverage,
mutants and the bit-off identity check on RTL. Its ECO (eco/revb.tcl as at 34c1ddc) ran on
run 025's closed revision A in run 029: 577 instances added and 53 moved (630 of at most
800), revision A's worst setup (+4.7 ps) and hold (+2.2 ps) kept before routing, and four
routing iterations that left 26 router markers. Its first sign-off (commit bade2ff) read
SIGNOFF FAIL on routing and lvs only: ten of those markers (one short of a signal net to
VDD, end-of-line and spacing rules on M2 and M3); slack, frozen, equivalence, gate-level
simulation, DRC, IR and the instance goal passed, and our own checks all passed on it. The
marker repair (then eco/revb_markers.tcl, at e02930f; now the shared
flow/scripts/eco_markers.tcl) routed the nine nets of those markers again; the machine was
shut down after it, before the second sign-off. Revision B has not been built on run 032's
revision A. Revision B's routing, lvs and record rows stand in signoff/pending. Release 1.0
is not named: it needs both revisions signed off from one clean run.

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

Revision A's figures are from run 025 (`make signoff` in a clean clone pulled to 98d23fc)
and equal run 022's (commit 1834eaf), unless named otherwise. Revision B's are from its RTL
bench on the patched sources (commit c9c1951, run again in run 024 on the RTL of 3c5ed31
with the same figures) and from run 029: its ECO on run 025's closed revision A
(eco/revb.tcl as at 34c1ddc), the first sign-off of that database (commit bade2ff, which
failed on routing and lvs) and our own checks on it.

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | met: +4.7 ps at SS, +198.4 ps TT, +274.4 ps FF | +5.0 ps at SS, +197.8 ps TT, +274.0 ps FF (run 029) |
| hold, every corner | 8 ps uncertainty | met in func and shift: +6.4 ps SS, +8.3 ps TT, +2.2 ps FF; 11,221 hold cells | +7.3 ps SS, +9.2 ps TT, +3.0 ps FF in func and shift (run 029) |
| removal, shift | not negative | met: +68.9 ps SS, +42.2 ps TT, +23.1 ps FF | +68.6 ps SS, +42.0 ps TT, +22.9 ps FF (run 029) |
| APB, scan shift | 100 MHz | setup +487.0 ps at SS, hold as above | setup +465.4 ps at SS, hold as above (run 029) |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | met; constraints pass | constraints pass (run 029) |
| cells | about 48,000 (estimate) | 48,165 at the first synthesis with FIFO_DEPTH 6 (the sizing point); 63,295 at synthesis with delay mapping | 577 instances added, 53 moved: 630 of at most 800 (run 029) |
| outline | rectangle 1.25:1, 52% starting utilization | 175.5 x 140.4 um core, 52.2% at the floorplan, 64.3% final | outline, pins, pin order and clock tree kept (sign-off frozen, run 029); 64.8% final |
| pins | records and credits west, output east, APB, scan, clocks south | as specified (`make check_floorplan`) | as revision A (frozen, run 029) |
| routing layers | signals M1 to M7, M8 and M9 for power | sign-off routing and DRC pass; the router's own count is 2,067 markers, which sign-off does not confirm (runs 020, 022) | fails: 6 of 10 routing rule items and 1 short in LVS, from 26 router markers; DRC passes (run 029); the repair's sign-off not reached |
| slew | 0.32 ns | met at every corner | met at every corner (run 029) |
| SLVT | at most 35% of cells | 26.1% (21,727 of 83,270) | 26.6% (22,330 of 83,847) (run 029) |
| clock gating | at least 90% of flops behind gates | 99.8% | 99.8% (run 029) |
| idle power | at most 15% of full load | 7.7% (standard cells, extracted, TT) | 7.8% (run 029) |
| power at full load | | 79.1 mW (macros at the specification's 2.0 mW estimate) | 79.2 mW (run 029) |
| static IR drop | within 3% per rail | VDD 2.43%, VSS 2.91% | VDD 2.43% (17.0 mV), VSS 2.91% (20.4 mV) (run 029) |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | 1.0 with the bit off and on |
| throughput, ties | at least 0.8 below one tie in 32 decisions | 0.8258 at a tie share of 0.0297 | 0.8258 with the bit off and on |
| resolver calls saved | | | 971 in the ties run (FIGURE shortcut_calls_saved) |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | as revision A |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,702 scan flops, shift passes on the final netlist | two flops added to existing chains; shift passes on the ECO netlist (run 029) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (runs 022 and 025); this machine's build (run 032, 6ffe6d2): SIGNOFF FAIL on routing alone, 2 V5 cut markers of delaynet_30_clk | SIGNOFF FAIL: routing, lvs (run 029, first sign-off); the repaired database's sign-off not reached |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (37 minutes on a clean clone of 8f7626f
at 14 threads on the machine of run 031, beside that run's clock tree stage):

    make ci

It runs the reference model's self-test, the test of the marker repair's reader, `signoff
run` on the lock, design, bench, coverage and mutant checks, the probe bench on RTL
(clock-gate activity, counter wrap, a STATUS write meeting a drop), the bench's workload
and portwait runs at FIFO_DEPTH 2 and 6 (`make bench_depths`, which fails below 0.8
records a cycle with ties), the port-level cycle-identity check against commit f3097e0,
synthesis through placement, `signoff run --early` on the placed database, and our
placement and floorplan checks.

`make` builds revision A's routed database and GDS from a clean checkout, at 14 threads
(runs up to 030 ran at 8) and up to 31 GB of memory at 8 threads. On the machine of run 031
the flow up to detailed routing took 1 h 56 min (1 h 8 min of it in global routing with
its repair), and the ECOs on the routed database are a stage of their own (`make eco`: SLVT
swap, the key read-clock move, a second SLVT swap, then the skew ECO in two rounds; each
clock move routes again; then the marker repair, which routes again the nets of shorts and
cut rule markers); on the machine of run 025 at 8 threads they took about 7 hours; `make clock_eco` stops after the read-clock move. `make signoff` then runs the whole
sign-off and our own checks (`make own_checks`) on revision A (about 50 minutes), builds
revision B by its ECO (`make revb`, 14 threads), runs its sign-off and our checks on it
(`make revb_signoff`, `make revb_own_checks`) and writes both revisions' views. `make revb`
runs revision B's stages: the ECO with its routing, the marker repair, extraction and SLVT
swap, the finish stages and the GDS. Run 025 has run `make signoff` through revision A's
sign-off and checks, and run 029 revision B's ECO, its first sign-off, our checks and both
revisions' views in the same folder; the second sign-off after the marker repair was not
reached. Single stages:
`make macro_views` (the macro's SS and FF views, which every layout stage reads),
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
