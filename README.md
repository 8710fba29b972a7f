# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![routed layout](doc/images/routed.png)

The picture is the routed revision A (run 013), drawn by `make routed_picture` with M2 to
M7 in colour and the macro band along the north edge.

## Status

The design is **not signed off**. Revision A, the RTL of commit 2ef1baf, was built by
`make` from a clean checkout to a routed database and GDS (run 013, flow of commit
a3950de) and run through the whole sign-off in func and shift at SS, TT and FF, with the
sign-off configuration of commit 29f138d. The
verdict is SIGNOFF OPEN: 26 checks pass, and slack, ir and electrical are open with five
rows in `signoff/pending`:

- setup at SS, -116.0 ps after extraction (TNS -337.9 ns), in the tie loop through the
  key macros;
- hold, -13.8 ps at FF, on scan inputs that hold repair did not reach;
- reset removal in shift mode, -82.9 ps at SS, on rst_n into the reset synchronizers;
- static IR drop, 3.11% on VDD and 3.29% on VSS against 3%, at the north and east edges;
- slew at FF, 13 pins at up to 0.327 ns against 0.32 ns, on one net.

DRC, LVS, routing, the grid, equivalence with the synthesized netlist and the RTL, the
gate-level runs from random starts, crossings, clocks and constraints pass. Our own checks
all pass on that database (scan shift through all 16 chains, four-state reset check,
idle power 8.1% with 99.8% of flops gated, 27.7% SLVT, utilization, identity, floorplan).

Since run 013, synthesis maps for delay (ABC_AREA = 1 in flow/config.mk, after run 014).
With that, setup meets after the clock tree (+1.2 ps) and misses by 28.4 ps at global route
(run 014), so `make` now builds a different netlist, with a larger core, than the one that
went through sign-off as revision A. The full run with this setting, the other fixes that
run 013 calls for, and revision B are the open work.

## RTL freeze

The RTL is frozen at commit 2ef1baf: `rtl/`, `macros/` and `design.json` have not
changed since. The full pass of run 013 called for no RTL change. Its one RTL-level
question, whether the key-macro loop can be shortened while staying cycle for cycle
identical to the first passing revision, was tried and gained less than the scatter
between syntheses (run 013). The frozen RTL, synthesized as `make` now does it, gives:

| item | value |
|---|---|
| standard cells at synthesis | 8,489.6 um2 (63,295 cells), 9,484.1 um2 with scan flops |
| macros | 3,370.8 um2 (12 x 8.36 x 33.6 um) |
| core at 52% and 1.25:1 | 175.500 x 140.400 um, (2.160, 2.160) to (177.660, 142.560) |
| die | 179.820 x 144.720 um |

Revision A's run 013 used area mapping: 7,760.4 um2 of standard cells (8,754.9 um2 with
scan flops), a core of 170.100 x 136.080 um and a die of 174.420 x 140.400 um.

## Targets and results

Figures are from run 013 (commit a3950de) and its sign-off run unless named otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | -116.0 ps (5,206 of 26,712 endpoints); with delay mapping +0.5 ps after placement and -28.4 ps at global route | sign-off slack, run 013; CI placement of 50a3d0a; run 014 |
| hold, every corner | 8 ps uncertainty | -13.8 ps at FF (103 endpoints, scan inputs) | sign-off slack, run 013 |
| removal, shift | not negative | -82.9 ps at SS on rst_n | sign-off slack, run 013 |
| APB, scan shift | 100 MHz | setup and hold met apart from the rows above | sign-off slack, run 013 |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | met; constraints pass | sign-off sdc and slack, run 013 |
| cells | about 48,000 (estimate) | 48,165 at the first synthesis with FIFO_DEPTH 6 (the sizing point); 53,062 at synthesis in run 013; 63,295 with delay mapping | runs 002, 013, 014 |
| outline | rectangle 1.25:1, 52% starting utilization | 170.1 x 136.08 um core, 52.4% at the floorplan, 62.0% final | run 013, `scripts/check_utilization.tcl` |
| pins | records and credits west, output east, APB, scan, clocks south | as specified | `make check_floorplan` |
| routing layers | signals M1 to M7, M8 and M9 for power | as specified, no overflow, 0 DRC after detailed routing | run 013, sign-off routing and drc |
| SLVT | at most 35% of cells | 27.7% (18,205 of 65,671) | `scripts/check_slvt.tcl`, run 013 |
| clock gating | at least 90% of flops behind gates | 99.8% (12,679 of 12,706) | `scripts/idle_power.sh`, run 013 |
| idle power | at most 15% of full load | 8.1% (1.81 of 22.4 mW, standard cells, extracted, TT) | `scripts/idle_power.sh`, run 013 |
| power at full load | | 78.0 mW (sign-off, macros at the specification's 2.0 mW estimate) | sign-off power, run 013 |
| static IR drop | within 3% per rail | VDD 3.11%, VSS 3.29% | sign-off ir, run 013 |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | sign-off bench |
| throughput, ties | at least 0.8 below one tie in 32 decisions | 0.8258 at a tie share of 0.0297 | sign-off bench |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | bench |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,702 scan flops, shift passes on the final netlist | `make check_floorplan`, `scripts/scan_shift_sim.sh` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN: slack, ir and electrical open | run 013 |

The design is one level, so the sign-off command's timing is the flat timing, and no own
flat-timing script runs.

## Using the repository

The test command, which CI runs on every landing (16 minutes on 8 threads for a clean
clone of 50a3d0a):

    make ci

It runs the reference model's self-test, `signoff run` on the lock, design, bench,
coverage and mutant checks, the port-level cycle-identity check against the first passing
RTL revision, synthesis through placement, `signoff run --early` on the placed database,
and our placement and floorplan checks.

`make` builds the routed database and GDS from a clean checkout (about 2 h 45 min on 8
threads and 26 GB of memory, most of it in detailed routing), with the timing ECO on the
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
