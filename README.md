# Firenze-MSU

Firenze-MSU is a 16-way merge-sort unit for a database sort offload chip. It merges up
to sixteen sorted runs of records (256-bit key, 64-bit payload, offset-value code) from
one 384-bit AXI4-Stream into one sorted stream, one record a cycle at 900 MHz. Records are
parked in twelve 128x64 register-file macros, and only slot numbers and codes travel
through a tree of fifteen two-input nodes; two tie resolvers read the keys when two codes
are equal. The block is one flat level, `firenze_msu`, in ASAP7, implemented with
OpenROAD-flow-scripts and our own Tcl stages.

![placement](doc/images/placement.png)

## Status

The RTL, testbench, reference model, constraints and the flow through placement are in
place, and the design is **not signed off**: timing does not close after the clock tree,
and detailed routing, GDS and the full sign-off run have not been done. Figures below name their
source. The current placement figures come from the CI run of commit 8ce7099 (the log of
`make ci` on a clean clone), which gave the same placement as run 009 in `runs/`; run
004 is the placement before the last two RTL restructures.

- Function: every testbench run passes on the RTL; coverage and mutants meet their bars.
- The first passing RTL revision is tagged `rtl-first-pass` (commit e397ec6). Later RTL
  has been restructured for timing three times and stays cycle-for-cycle identical to it
  at the ports (`make identity`). The RTL is not frozen yet.
- Placement at 900 MHz: WNS -48.2 ps at the slow corner with ideal clocks, within 5% of
  the period (-56 ps).
- Clock tree and global route: runs 005 to 010 in `runs/`. With the tree built (flop
  skew 85 ps at the slow corner) setup misses by 151.7 ps, and by 204.9 ps with global-route
  parasitics (TNS -856.9 ns, hold -11.4 ps, no overflow). The worst path runs from a key
  macro through the resolver compare into a node head register whose clock arrives about
  120 ps before the macro's. Detailed routing was not started.
- Open: closing the clock tree, routing, GDS, the full sign-off run in both modes with
  power and IR, the scan shift simulation and idle-power check on a final netlist, RTL
  freeze, and revision B.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | WNS -48.2 ps, TNS -68.1 ns after placement, ideal clocks; not closed after the clock tree | CI placement of 8ce7099 (run 009); runs 005 to 010 |
| hold, FF and SS | 8 ps uncertainty | -11.4 ps at global route, hold repair stalled on scan inputs | run 010 |
| APB, scan shift | 100 MHz, asynchronous | constraints written, early check passes | CI early check |
| port budgets | records in 500 ps, ready 445 ps, records out 445 ps, credits 555 ps, APB 4 ns | constraints pass the early check; slack not run | CI early check |
| cells | about 48,000 (estimate) | 48,165 at the first synthesis with FIFO_DEPTH 6 (the sizing point); 53,074 at synthesis and 58,681 placed after the timing restructures | run 002; CI placement of 8ce7099 |
| outline | rectangle 1.25:1, 52% starting utilization | 170.1 x 136.08 um core (1.250), 52% sized, 55.9% placed | CI placement of 8ce7099 |
| pins | records and credits west, output east, APB, scan, clocks south | as specified | `make check_floorplan` |
| routing layers | signals M1 to M7, M8 and M9 for power | settings M2 to M7 for signals | `make check_floorplan` |
| SLVT | at most 35% of cells | 2.9% after placement | CI placement of 8ce7099 |
| clock gating | at least 90% of flops behind gates | 99.8% (12,679 of 12,706) | CI placement of 8ce7099 |
| idle power | at most 15% of full load | 2.3% (0.180 of 7.900 mW, standard cells), on the placed design with ideal clocks and estimated parasitics, so an estimate | `scripts/idle_power.sh` on run 004's database |
| static IR drop | within 3% per rail | not run yet | |
| throughput, no ties | one record a cycle | 1.0 (bench_rate_noties) | CI function check, 2ef1baf |
| throughput, ties | at least 0.8 below one tie in 32 decisions | 0.8258 at a tie share of 0.0297 | CI function check, 2ef1baf |
| slot release | within 5 cycles of the root decision | 2 nominal, 4 at most by design; exact edges checked in the portwait run | bench |
| full scan | every flop but the four reset-synchronizer flops | 16 chains, 12,702 scan flops | CI placement of 8ce7099, `make check_floorplan` |
| sign-off | SIGNOFF PASS at every level | not run | |

## Using the repository

The test command, which CI runs on every landing (about 20 minutes on 8 threads):

    make ci

It runs the reference model's self-test, `signoff run` on the lock, design, bench,
coverage and mutant checks, the port-level cycle-identity check against the first passing
RTL revision, synthesis through placement, `signoff run --early` on the placed database,
and our placement and floorplan checks.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, and `make depths` (synthesis at each accepted FIFO depth). Everything is
built under `build/`.

Tools the project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, OpenSTA, Verilator 5, KLayout for the
pictures, and Python 3 with its standard library.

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
