# Firenze-MSU on OpenROAD-flow-scripts, ASAP7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM    = asap7
export DESIGN_NAME = firenze_msu

# design
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
# ORFS drops SDC_FILE after floorplan, so our own hooks find the constraints under this name.
export PROJECT_SDC := $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries: LVT first, SLVT for repair, RVT for the clock-gate cell that the RTL names
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
# The macro has a typical view only, so its slow and fast views are scaled from it like the
# kit's own flop (make macro_views, scripts/macro_corners.py).
export MACRO_VIEWS = $(PROJECT_DIR)/build/macros
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeregfile_128x64_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)/fakeregfile_128x64_ff.lib

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
# Despite its name, ABC_AREA = 1 picks the ABC script that maps against the delay target.
# The other one ignores it, and the key-macro loop then misses by 105 ps more at global
# route (run 014).
export ABC_AREA = 1
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SKIP_REPORT_METRICS = 1

# floorplan: outline from the synthesized area, macros, pins, taps and grid
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 1.25
export FLOORPLAN_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_CHANNEL_MIN = 8.0
export MACRO_HALO = 0.54
export MACRO_CHANNEL_DENSITY = 0.5
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# routing layers: signals and clocks on M2 to M7, M8 and M9 carry only the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_SETUP_MARGIN = 0
export PLACE_REPAIR_TNS = 100
# Slew is repaired to 90% of the 320 ps limit, because the flow's estimates read lower than
# extraction, and one placement-repair net missed the limit at FF (run 013).
export SLEW_MARGIN = 10

# clock tree: our own preparation before it and repair after it, with the tree's own repair off
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# The builder clocks the gates of each net as a tree of their own, by default in clusters of
# four within 67 um. Clusters of eight within 25 um took 85 ps off the worst slack and left
# 82 ps of flop skew at the slow corner. The flops of a gate form clusters of 20 within 30 um.
# Every clock buffer is SLVT, to shorten insertion and with it the on-chip variation.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# Setup repair after the tree is off: in 8 minutes it took the worst slack only from -111
# to -96 ps.
export CTS_REPAIR_TNS = 0
# Cells on paths within 30 ps of failing move to SLVT, worst paths first, up to 28% of the
# cells. The rest of the specification's 35% is left to the timing ECO after routing.
export SLVT_SWAP_MARGIN = 30
export SLVT_SWAP_SHARE = 0.28
export HOLD_SLACK_MARGIN = 15
# Hold repair runs in rounds of 1% of the instances, up to 8%. At a single 4% limit both
# repairs stopped with the fast corner still short, and sign-off read hold 10 ps worse than
# the global-route estimate (runs 013 and 014).
export HOLD_BUFFER_PERCENT = 8

# global route: our own repair in place of the stage's. Setup repair is off: bounded to 400
# endpoint rounds it took the worst slack from -54.4 to -50.8 ps and then stopped on an
# assertion in the resizer's journal (run 015).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export GRT_REPAIR_TNS = 0
export GRT_REPAIR_ITERATIONS = 400
# Extraction read one net's slew 24% above the global-route estimate (357 ps at SS against at
# most 288, run 015), so slew is repaired here to 75% of the limit.
export GRT_SLEW_MARGIN = 25

# clock ECO on the routed database: a key macro whose answer half of the tie loop has under
# 30 ps takes its read gate's clock from higher up the tree (eco_read_clock.tcl)
export ECO_READ_CLOCK_MARGIN = 30
# Detailed routing run again on the routed database, edited or not, starts from about 2,670
# spacing markers on M1 and M2 that the first routing did not leave and that did not fall in
# later iterations (run 020), so an ECO's routing stops after its first iteration, which
# routes the changed nets, and sign-off's routing and DRC checks judge the result.
export ECO_ROUTE_END_ITERATION = 1
# Revision B's ECO adds some 520 cells: after two iterations the router still read 2,825
# markers (167 over the clock ECO's) and sign-off's LVS found 104 shorts (run 023), so its
# routing runs two iterations more.
export REVB_ROUTE_END_ITERATION = 3
# The marker repair (eco_markers.tcl) routes as the ECOs do: a third iteration stopped on a
# pin without access point (DRT-1231, run 032's first repair), as revision B's ECO routing
# did in run 028.
export MARKERS_ROUTE_END_ITERATION = 1

# skew ECO on the routed database after the second SLVT swap (eco_skew.tcl): the endpoints
# still under 3 ps get earlier launch clocks from higher up their own branch (registers) or
# for their read gate (key macros), keeping 8 ps beyond sign-off's uncertainty on the setup
# into what moves and the hold at the fast corner out of it, for the estimate of the new
# clock wires
export ECO_SKEW_TARGET = 3
export ECO_SKEW_MARGIN = 8

# timing ECO on the routed database: SLVT within 20 ps of failing, up to 33% of the cells,
# except where a cell's output has under 5 ps of hold slack, in up to six rounds that each
# read the extracted parasitics again
export ECO_SWAP_ROUNDS = 6
export ECO_SWAP_MARGIN = 20
export ECO_SWAP_SHARE = 0.33
export ECO_HOLD_FLOOR = 5

# finish: slack from the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
