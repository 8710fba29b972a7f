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

**Neither revision is signed off.** Both sign-offs are SIGNOFF OPEN with 900 MHz at SS
the open item (revision A -62.2 ps, revision B -43.0 ps), and throughput with ties misses
0.8 at FIFO_DEPTH 2 (the delivered depth, 6, meets it).

Commit f3097e0 changed the RTL, the synthesis script and the constraints of the frozen
design at once, for three faults:

- A tie within one slot group could wait behind output reads that were late only because
  of the tie before it. With a lone winning run and each tie against a random run of its
  slot group, the unit gave 0.7847 records a cycle at FIFO_DEPTH 6, below the required
  0.8. A refused output read now holds the root's next push, and the bench's new tie
  phase gives 0.8094 at FIFO_DEPTH 2 and 6 (`make bench_depths`).
- Every clock gate's test pin was on test_mode, so in capture every gate was open and no
  enable was tested. SE is now on scan_en, and our scan capture check
  (`scripts/scan_capture_sim.sh`) judges the enables on the stitched netlist.
- The macro's slow and fast timing was its typical view stretched by 10%. Its SS and FF
  views are now the typical view scaled like the kit's own flop (1.4418 at SS, 0.7471 at
  FF, `make macro_views`), with the 10% derate on top. Every timing figure that rests on
  the macro's view is an estimate.

Two ties of one slot group open at the same time on the path of a run that wins alone
cost the output four cycles at FIFO_DEPTH 4 to 6, but five or six at depths 2 and 3, where
the FIFOs hold no record ahead of the tied nodes. The workload run's phase of such pairs
gives 0.7759 records a cycle at FIFO_DEPTH 2, below the required 0.8, and 0.8219 at 6
(`make bench_depths`; fixed pairs in `make bench_pairs`). Under the two-cycle bound on an
output read's wait, no order of the key port's reads brings such a pair down to four
cycles (run 034 has the reasoning and three changes tried on copies of the RTL), so the
RTL is unchanged and the miss at depth 2 stands in signoff/pending. The delivered depth
is 6.

Revision A was built again from a clean clone of f3097e0 at 14 threads (run 033). Its
sign-off then found what the new clock-gate wiring and the new layout had left, and three
routed stages were added, each a scripted stage of `make final`:

- 5_9_ports (`flow/scripts/eco_test_ports.tcl`): the pclk scan chain ended on a
  synchronizer's first stage, four input ports met logic without a buffer, and hold missed
  by 16.1 ps in shift (scan_en into the APB flops) and by 8.1 ps at FF in func (key macro
  write data). The shift constraints also applied the clock crossings' 1.111 ns bound to
  scan_en's paths; they are now bounded to the 10 ns shift cycle from the port.
- 5_11_port_clock (`flow/scripts/eco_port_clock.tcl`): slot group 0's 361 write-side port
  registers, behind one inferred clock gate, came up to 87.9 ps before the mean clock
  arrival at SS (the limit is 55.5 ps); two buffers after that gate bring them to 50.8 ps.
  The same routing took again the signal nets of nine M3 markers that sign-off confirmed.
- 5_12_markers: the marker repair again, for one V3 cut-spacing marker that the port-clock
  stage's routing left. Routed again without a keep-out, the net took its vias to the same
  place; with keep-outs over the marker's places (d787e26) its third round cleared it.

The sign-off of the final database (commit 99b17fa) is SIGNOFF OPEN: its setup at SS in
func misses by 62.2 ps (the pending row), and every other check passes (routing, crossings,
electrical, clocks, hold in both modes at every corner, lvs, drc, ir, power, gatesim, equiv,
bench, mutants, faults). The worst path was -55.8 ps on a key
macro's tie answer before the port-clock stage; that stage moved accept_run[3:0], which
share the delayed gate, about 40 ps later, and the worst path now starts there. The key
macro's read is 345.7 ps at SS with the scaled view. This is the first attempt on the
scaled view, and the miss stands in signoff/pending with its figures and cause. The record
of run 033 has every stage and sign-off, and `make views_a` wrote revision A's views from
the final database. Trials on a copy of that database (run 036) point to a second attempt
without a rebuild from synthesis: the flow's SLVT stage run again gives -42.1 ps, a swap
over many paths an endpoint -31.8 ps, and the two halves of the tie loop around each key
read clock then sum to +3.5 to +53.5 ps, so a read-clock move after such a swap may close
the rest (for group 0's lane 0 the move must fall within 3.6 ps). That attempt, and
revision B's ECO again on its result, are not made yet.

Revision B's ECO ran on run 033's final database (run 035): 584 instances added and 48
moved, 632 of at most 800. Its routing left 23 markers (3 shorts between nets); the marker
repair's third round cleared the shorts, and a second repair stage in scope signal (commit
0fe976a) routed net23406 again with a keep-out over its spacing and end-of-line marker
against VSS, which every round had left and the first sign-off confirmed. The sign-off of
the final database (commit 49cfeec) is SIGNOFF OPEN: setup at SS misses by 43.0 ps on a key
macro's tie answer, as in revision A (revision B keeps revision A's clock tree), and every
other check that applies passes, routing, LVS and DRC among them. Our own checks on it
pass (idle power 7.9%, SLVT 28.5%, scan shift and capture, identity with f3097e0 with the
bit clear), and `make views_b` wrote its views.

## RTL

The RTL was frozen at commit 2ef1baf, and commit f3097e0 changed it for the repairs above:
`rtl/msu_output.sv` (the hold on a refused read), `rtl/msu_clock_gate.sv` and
`rtl/msu_sram.sv` (SE on scan_en) and their wiring in `rtl/firenze_msu.sv`. The identity
check now compares against f3097e0, and revision B with CONFIG.SHORTCUT clear matches it
cycle for cycle (20,000 cycles). Synthesized as `make` does it (run 033, f3097e0):

| item | value |
|---|---|
| standard cells at synthesis | 8,450.7 um2 (62,644 cells), 9,445.3 um2 with scan flops |
| macros | 3,370.8 um2 (12 x 8.36 x 33.6 um) |
| core at 52% and 1.25:1 | 175.500 x 140.400 um, (2.160, 2.160) to (177.660, 142.560) |
| die | 179.820 x 144.720 um |

The outline is the one that runs 015 to 032 were built from.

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
| throughput, ties | at least 0.8 below one tie in 32 decisions, at every FIFO_DEPTH from 2 to 6 | 0.8094 at FIFO_DEPTH 6 (tie shares 0.0296 to 0.0304); **not met at FIFO_DEPTH 2**: the tie-pair phase gives 0.7759 (0.8219 at 6), pending | 0.8094 with the bit off and on (sign-off's bench); the tie-pair phase 0.8219 with the bit off and on (`make revb_probe`) |
| resolver calls saved | | | 971 in the ties run (FIGURE shortcut_calls_saved) |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | as revision A |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,703 scan flops; shift and capture pass on the final netlist; no chain ends on a synchronizer's first stage (sign-off crossings) | 16 chains, 12,705 scan flops (the two new flops on existing chains); shift and capture pass on the final netlist |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, setup at SS open (99b17fa) | SIGNOFF OPEN, setup at SS open (49cfeec) |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (40 minutes on a clean clone of 0fe976a
at 14 threads with an empty HOME, beside revision B's stages and sign-off):

    make ci

It runs the reference model's self-test, the test of the marker repair's reader, `signoff
run` on the lock, design, bench, coverage and mutant checks, the probe bench on RTL
(clock-gate activity, counter wrap, a STATUS write meeting a drop), the bench's workload
and portwait runs at FIFO_DEPTH 2 and 6 (`make bench_depths`, which fails below 0.8
records a cycle with ties unless signoff/pending lists that depth), the port-level cycle-identity check against commit f3097e0,
synthesis through placement, `signoff run --early` on the placed database, and our
placement and floorplan checks.

`make` builds revision A's routed database and GDS from a clean checkout, at 14 threads
(runs up to 030 ran at 8) and up to 31 GB of memory at 8 threads. On the machine of run 031
the flow up to detailed routing took 1 h 56 min (1 h 8 min of it in global routing with
its repair), and the ECOs on the routed database are a stage of their own (`make eco`: SLVT
swap, the key read-clock move, a second SLVT swap, then the skew ECO in two rounds; each
clock move routes again; then the test-port and hold stage, the marker repair, which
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
fixed pairs of open ties at FIFO_DEPTH 2, 3, 4 and 6). `make views_a` writes the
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
