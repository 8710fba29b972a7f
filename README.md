# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![routed layout](doc/images/routed.png)

The picture is the routed revision A (run 015), drawn by `make routed_picture` with M2 to
M7 in colour and the macro band along the north edge.

## Status

The design is **not signed off**. Revision A, the RTL of commit 2ef1baf, was built by
`make` from a clean build folder to a routed database and GDS with the flow of commit
5fe814c (run 015, synthesis mapped for delay) and run through the whole sign-off in func
and shift at SS, TT and FF. The verdict is SIGNOFF FAIL: 26 checks pass, and two checks
fail only because the hold and IR rows that run 013 left in `signoff/pending` now pass and
had to be removed. With them removed, `signoff run --only slack,ir,electrical` gives ir
PASS and slack and electrical OPEN, so the full verdict stands at SIGNOFF OPEN. What is
open, with three rows in `signoff/pending`:

- setup at SS, -30.2 ps after extraction on 45 endpoints (TNS -0.38 ns), in the tie loop
  through the key macros;
- reset removal in shift mode, -85.3 ps at SS, on rst_n into the reset synchronizers;
- slew, 30 pins at FF and 19 at SS and TT up to 0.365 ns against 0.32 ns, all on one net.

Hold now meets at every corner in both modes, and static IR drop is 2.43% on VDD and 2.83%
on VSS. DRC, LVS, routing, the grid, equivalence with the synthesized netlist and the RTL,
the gate-level runs, crossings, clocks and constraints pass. Our own checks all pass on
that database (scan shift through all 16 chains, four-state reset check, idle power 7.7%
with 99.8% of flops gated, 26.1% SLVT, utilization, identity, floorplan). Run 013 is the
earlier full pass with area mapping (setup -116.0 ps). Revision B has not been started.

## RTL freeze

The RTL is frozen at commit 2ef1baf: `rtl/`, `macros/` and `design.json` have not
changed since. Neither full pass (runs 013 and 015) called for an RTL change. Its one RTL-level
question, whether the key-macro loop can be shortened while staying cycle for cycle
identical to the first passing revision, was tried and gained less than the scatter
between syntheses (run 013). The frozen RTL, synthesized as `make` now does it, gives:

| item | value |
|---|---|
| standard cells at synthesis | 8,489.6 um2 (63,295 cells), 9,484.1 um2 with scan flops |
| macros | 3,370.8 um2 (12 x 8.36 x 33.6 um) |
| core at 52% and 1.25:1 | 175.500 x 140.400 um, (2.160, 2.160) to (177.660, 142.560) |
| die | 179.820 x 144.720 um |

Run 015 was built from exactly this outline. Run 013 used area mapping: 7,760.4 um2 of standard cells (8,754.9 um2 with
scan flops), a core of 170.100 x 136.080 um and a die of 174.420 x 140.400 um.

## Targets and results

Figures are from run 015 (commit 5fe814c) and its sign-off run unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | -30.2 ps (45 of 26,712 endpoints, TNS -0.38 ns) | sign-off slack, run 015 |
| hold, every corner | 8 ps uncertainty | met in func and shift at SS, TT and FF | sign-off slack, run 015 |
| removal, shift | not negative | -85.3 ps at SS on rst_n | sign-off slack, run 015 |
| APB, scan shift | 100 MHz | setup and hold met apart from the rows above | sign-off slack, run 015 |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | met; constraints pass | sign-off sdc and slack, run 015 |
| cells | about 48,000 (estimate) | 48,165 at the first synthesis with FIFO_DEPTH 6 (the sizing point); 63,295 at synthesis with delay mapping (63,283 as sign-off counts them) | runs 002, 014, 015 |
| outline | rectangle 1.25:1, 52% starting utilization | 175.5 x 140.4 um core, 52.2% at the floorplan, 64.3% final | run 015, `scripts/check_utilization.tcl` |
| pins | records and credits west, output east, APB, scan, clocks south | as specified | `make check_floorplan` |
| routing layers | signals M1 to M7, M8 and M9 for power | as specified, no overflow, 0 DRC after detailed routing | run 015, sign-off routing and drc |
| slew | 0.32 ns | 30 pins over at FF, worst 0.365 ns, one net | sign-off electrical, run 015 |
| SLVT | at most 35% of cells | 26.1% (21,694 of 83,254) | `scripts/check_slvt.tcl`, run 015 |
| clock gating | at least 90% of flops behind gates | 99.8% | `scripts/idle_power.sh`, run 015 |
| idle power | at most 15% of full load | 7.7% (1.82 of 23.6 mW, standard cells, extracted, TT) | `scripts/idle_power.sh`, run 015 |
| power at full load | | 79.1 mW (sign-off, macros at the specification's 2.0 mW estimate) | sign-off power, run 015 |
| static IR drop | within 3% per rail | VDD 2.43%, VSS 2.83% | sign-off ir, run 015 |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | sign-off bench |
| throughput, ties | at least 0.8 below one tie in 32 decisions | 0.8258 at a tie share of 0.0297 | sign-off bench |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | bench |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,702 scan flops, shift passes on the final netlist | `make check_floorplan`, `scripts/scan_shift_sim.sh` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN once two stale pending rows were removed: setup, removal and slew open | run 015 |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (15 minutes on 8 threads for a clean
clone of 1fc1c1f):

    make ci

It runs the reference model's self-test, `signoff run` on the lock, design, bench,
coverage and mutant checks, the port-level cycle-identity check against the first passing
RTL revision, synthesis through placement, `signoff run --early` on the placed database,
and our placement and floorplan checks.

`make` builds the routed database and GDS from a clean checkout (about 3 h on 8 threads
and 28 GB of memory, half of it in detailed routing), with the timing ECO on the
routed database as a stage of its own (`make eco`). `make signoff` then runs the whole
sign-off and our own checks (`make own_checks`), about 20 minutes more. Single stages:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make clock_report` (insertion delay and skew, `CLOCK_STAGE=4_cts` or `6_final`),
`make routed_picture` and `make depths` (synthesis at each accepted FIFO depth). Everything
is built under `build/`.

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
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the generator of the directed cases |
| tests/ | directed cases, the port-trace harness of the identity check, planted faults |
| constraints/ | SDC by mode (func, shift) and for the flow |
| flow/ | OpenROAD-flow-scripts configuration and our own stages |
| scripts/ | our own checks |
| signoff/ | sign-off configuration, the locked limits, open items |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
