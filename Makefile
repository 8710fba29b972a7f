# Firenze-MSU build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/firenze_msu/base
REPORTS := $(WORK_HOME)/reports/asap7/firenze_msu/base

# Runs repeat exactly only at a fixed thread count. 14 of the machine's 15 cores: at 8, run 030
# reached the first skew ECO's routing after 5 hours, with two routings, the finish and
# sign-off of revision A still ahead, and detailed routing, which scales with threads, is the
# largest part.
NUM_CORES := 14

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list goes on
# the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs from the project root, because the constraints find their common files from it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all macro_views synth floorplan place cts route eco clock_eco final routed_picture placement_picture check_floorplan place_report clock_report depths clean

all: final

# slow and fast views of the register-file macro, scaled from its typical view
MACRO_TYPICAL := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
MACRO_VIEWS := build/macros/fakeregfile_128x64_ss.lib build/macros/fakeregfile_128x64_ff.lib

macro_views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: scripts/macro_corners.py
	python3 scripts/macro_corners.py $(MACRO_TYPICAL) $(FLOW_HOME)/platforms/asap7/lib/NLDM build/macros

synth: $(MACRO_VIEWS)
	$(ORFS) synth

floorplan: $(MACRO_VIEWS)
	$(ORFS) floorplan

place: $(MACRO_VIEWS)
	$(ORFS) place
	$(MAKE) --no-print-directory place_report

# summary of the placed design, with a layout picture in build/flow/place.png
place_report: $(MACRO_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

cts: $(MACRO_VIEWS)
	$(ORFS) cts
	$(MAKE) --no-print-directory clock_report

# insertion delay and skew of the tree, from the CTS database or the final one once routed
CLOCK_STAGE ?= 4_cts

clock_report: $(MACRO_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clocks \
	  CLOCK_REPORT_ODB=$(CLOCK_STAGE).odb CLOCK_REPORT_SDC=$(CLOCK_STAGE).sdc

route: $(MACRO_VIEWS)
	$(ORFS) route

# ECOs on the routed database, each from its own extraction, ahead of fill and GDS: SLVT on
# the paths that fail, then earlier read clocks for the key macros whose answer half is
# short, then SLVT again on what the clock move leaves, and last the marker repair, which
# routes again the nets of the markers that the last routing left (a short there fails
# sign-off's LVS). A swap keeps the wires, so the clock ECO times the swapped database on
# the extraction before the swap. After its rounds on one path an endpoint, each swap takes
# up to ECO_SWAP_PATHS paths an endpoint within ECO_SWAP_PATHS_MARGIN of failing, because a
# key macro's 64 read-data bits have their own first cells and one path an endpoint reaches
# few of them (run 036: -31.8 ps after such rounds, against -42.1 ps before them).
# The two clock-skew rounds of run 033 (flow/scripts/eco_skew.tcl) lost slack where their
# estimates promised a gain, and are no longer made.
ECO_SWAP_PATHS := 200
ECO_SWAP_PATHS_MARGIN := 5
ECO_ODB := $(RESULTS)/5_4_eco.odb
CLOCK_ODB := $(RESULTS)/5_5_clock.odb
SLVT2_ODB := $(RESULTS)/5_6_eco.odb
PORTS_ODB := $(RESULTS)/5_9_ports.odb
MARKERS_ODB := $(RESULTS)/5_10_markers.odb
PORT_CLOCK_ODB := $(RESULTS)/5_11_port_clock.odb
FINAL_ECO_ODB := $(RESULTS)/5_12_markers.odb

eco: $(FINAL_ECO_ODB)

$(RESULTS)/5_3_fillcell.odb: | $(MACRO_VIEWS)
	$(ORFS) route

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slvt.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SLVT_OUTPUT=5_4_eco.odb \
	  ECO_SWAP_PATHS=$(ECO_SWAP_PATHS) ECO_SWAP_PATHS_MARGIN=$(ECO_SWAP_PATHS_MARGIN)
	cp $(ECO_ODB) $(RESULTS)/5_route.odb

clock_eco: $(CLOCK_ODB)

$(CLOCK_ODB): $(ECO_ODB)
	cp $(ECO_ODB) $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_read_clock.tcl RUN_LOG_NAME_STEM=5_5_clock

$(SLVT2_ODB): $(CLOCK_ODB)
	cp $(CLOCK_ODB) $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slvt.tcl RUN_LOG_NAME_STEM=5_6_eco ECO_SLVT_OUTPUT=5_6_eco.odb \
	  ECO_SWAP_PATHS=$(ECO_SWAP_PATHS) ECO_SWAP_PATHS_MARGIN=$(ECO_SWAP_PATHS_MARGIN)

# scan chain ends, port buffers and hold, on their own extraction (flow/scripts/eco_test_ports.tcl)
$(PORTS_ODB): $(SLVT2_ODB)
	cp $(SLVT2_ODB) $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_ports_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_test_ports.tcl RUN_LOG_NAME_STEM=5_9_ports ECO_PORTS_OUTPUT=5_9_ports

# The marker repair's rounds (flow/scripts/eco_markers.tcl), each an openroad session of its
# own, until one writes the database ($(2)); $(1) is the stage's command and $(3) its log
# stem. MARKERS_FIRST_ROUND resumes a stopped repair at a later round, from the reports of
# the earlier rounds in the same folder.
MARKERS_ROUNDS := 3
MARKERS_FIRST_ROUND ?= 1
define markers_rounds
rm -f $(2); \
for round in $$(seq $(MARKERS_FIRST_ROUND) $(MARKERS_ROUNDS)); do \
  $(1) MARKERS_ROUND=$$round MARKERS_ROUNDS=$(MARKERS_ROUNDS) RUN_LOG_NAME_STEM=$(3)_$$round || exit 1; \
  if test -f $(2); then break; fi; \
done; \
test -f $(2)
endef

# the reports of the routings since the detailed route
$(MARKERS_ODB): $(PORTS_ODB)
	$(call markers_rounds,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_markers.tcl \
	  MARKERS_INPUT=5_9_ports.odb MARKERS_SDC=5_route.sdc MARKERS_OUTPUT=5_10_markers MARKERS_SCOPE=confirmed \
	  MARKERS_REPORTS="5_9_ports_drc.rpt 5_5_clock_drc.rpt 5_route_drc.rpt",$(MARKERS_ODB),5_10_markers)

# port registers' clocks and the nets of the router's markers above M2, on their own
# extraction (flow/scripts/eco_port_clock.tcl)
$(PORT_CLOCK_ODB): $(MARKERS_ODB)
	cp $(MARKERS_ODB) $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_port_clock_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_clock.tcl RUN_LOG_NAME_STEM=5_11_port_clock \
	  ECO_PORT_CLOCK_OUTPUT=5_11_port_clock ECO_PORT_CLOCK_REPORT=5_10_markers_drc.rpt \
	  ECO_PORT_CLOCK_EARLY=25 ECO_PORT_CLOCK_STEP=20

# the marker repair again, on the port-clock stage's routing (run 033: one V3 cut-spacing
# marker on a net that it had routed again, which sign-off confirmed)
$(FINAL_ECO_ODB): $(PORT_CLOCK_ODB)
	$(call markers_rounds,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_markers.tcl \
	  MARKERS_INPUT=5_11_port_clock.odb MARKERS_SDC=5_route.sdc MARKERS_OUTPUT=5_12_markers MARKERS_SCOPE=confirmed \
	  MARKERS_REPORTS="5_11_port_clock_drc.rpt 5_10_markers_drc.rpt",$(FINAL_ECO_ODB),5_12_markers)
	cp $(FINAL_ECO_ODB) $(RESULTS)/5_route.odb

final: eco
	$(ORFS) finish
	$(MAKE) --no-print-directory clock_report CLOCK_STAGE=6_final

# routed layout picture for the documents, from the final DEF
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef,$\
$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef,$\
$(LAYOUT_LEF_DIR)/fakeregfile_128x64.lef

routed_picture:
	klayout -zz -r flow/scripts/layout_image.py -rd layout=$(RESULTS)/6_final.def \
	  -rd lefs=$(LAYOUT_LEFS) -rd png=doc/images/routed.png -rd style=routed

# placement picture by unit, with the worst setup path at the slow corner
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_SPEF ?= $(RESULTS)/6_final.spef
PICTURE_DUMP := $(WORK_HOME)/placement_picture.csv

# KLayout's Qt draws text only with a GUI platform, so the drawing runs under -z with the
# offscreen platform. Under -zz it crashes at the first text.
placement_picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_dump.tcl RUN_LOG_NAME_STEM=6_picture \
	  PICTURE_ODB=$(PICTURE_ODB) PICTURE_SPEF=$(PICTURE_SPEF) PICTURE_DUMP=$(PICTURE_DUMP)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/scripts/placement_image.py \
	  -rd dump=$(PICTURE_DUMP) -rd png=doc/images/placement.png

check_floorplan:
	PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Restart from any ORFS step, for example "make orfs-do-3_3_place_gp".
orfs-%: $(MACRO_VIEWS)
	$(ORFS) $*

# Synthesis at each accepted FIFO depth, for sizing. Each depth is its own flow variant.
DEPTHS := 2 3 4 5 6

depths: $(addprefix depth-,$(DEPTHS))
	@for depth in $(DEPTHS); do \
	  printf 'FIFO_DEPTH %s: ' $$depth; \
	  grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(WORK_HOME)/reports/asap7/firenze_msu/depth$$depth/synth_stat.txt; \
	done | tee $(WORK_HOME)/depths.txt

depth-%:
	$(ORFS) FLOW_VARIANT=depth$* VERILOG_TOP_PARAMS="FIFO_DEPTH $*" synth

clean:
	rm -rf $(WORK_HOME)
include mk/ci.mk
include mk/signoff.mk
include mk/eco.mk
include mk/views.mk
include mk/revb.mk
