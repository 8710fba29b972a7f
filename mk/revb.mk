# Revision B: the layout ECO on revision A's final database, its GDS and netlists

REVB_TREE ?= build/revb/tree
REVB_WORK := $(CURDIR)/build/revb/flow
REVB_RESULTS := $(REVB_WORK)/results/asap7/firenze_msu/base
REVB_ODB := $(REVB_RESULTS)/6_final.odb
REVB_GDS := $(REVB_RESULTS)/6_final.gds
REVB_NETLIST := $(REVB_RESULTS)/6_final.v
REVB_SYNTH_WORK := $(CURDIR)/build/revb/synth
REVB_SYNTH := $(REVB_SYNTH_WORK)/results/asap7/firenze_msu/base/1_2_yosys.v
REVB_SIGNOFF_CONFIG := signoff/firenze_msu_eco.toml

# ORFS stages in revision B's own work folders, so nothing is written under build/flow;
# the second argument, when given, is the thread count
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(1) \
	NUM_CORES=$(or $(2),$(NUM_CORES)) \
	DONT_USE_CELLS="$(DONT_USE)"

# Revision B's stages read the patched tree's flow constraints (eco/constraints.patch).
REVB_FLOW_SDC := $(CURDIR)/$(REVB_TREE)/constraints/flow.sdc
# Revision B's layout stages run alone, after revision A's, and are pinned at 14 threads
# (of 15 cores), so that they repeat exactly; its detailed routing is most of their time.
REVB_NUM_CORES := 14
ORFS_REVB = $(call orfs_in,$(REVB_WORK),$(REVB_NUM_CORES)) PROJECT_SDC=$(REVB_FLOW_SDC)

.PHONY: revb revb_synth revb_signoff revb_own_checks

revb: $(REVB_GDS) $(REVB_NETLIST) $(REVB_SYNTH)

# revision A's final database, from the main flow when it is missing
$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory final

$(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb ;

$(REVB_RESULTS)/reva_final.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc
	mkdir -p $(REVB_RESULTS)
	cp $(RESULTS)/6_final.sdc $(REVB_RESULTS)/reva_final.sdc
	cp $(RESULTS)/6_final.spef $(REVB_RESULTS)/reva_final.spef
	cp $(RESULTS)/6_final.odb $@

# The ECO and its incremental routing, then revision A's SLVT swap on the paths that the
# extraction shows failing (a swap keeps footprint and pins, so the wires stay), within 34%
# of the cells, below the specification's 35%, with its rounds over many paths an endpoint. The swap's result is the routed database
# that the flow's finish stages start from. Those read the SDC beside it, which is revision
# B's flow constraints (with the two-cycle paths from CONFIG.SHORTCUT): with revision A's
# there, the finish report read -51.9 ps at SS on such a path (run 029).
REVB_SWAP_SHARE := 0.34

$(REVB_FLOW_SDC): $(REVB_PATCHES) $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory revb_tree

$(REVB_RESULTS)/5_5_revb.odb: $(REVB_RESULTS)/reva_final.odb eco/revb.tcl $(REVB_FLOW_SDC)
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=5_5_revb

# the nets in the markers that the ECO's routing left, routed again (flow/scripts/eco_markers.tcl)
$(REVB_RESULTS)/5_5_revb_markers.odb: $(REVB_RESULTS)/5_5_revb.odb flow/scripts/eco_markers.tcl flow/scripts/markers_read.tcl
	$(call markers_rounds,$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_markers.tcl \
	  MARKERS_INPUT=5_5_revb.odb MARKERS_SDC=reva_final.sdc MARKERS_OUTPUT=5_5_revb_markers MARKERS_SCOPE=all \
	  MARKERS_REPORTS=5_revb_drc.rpt,$(REVB_RESULTS)/5_5_revb_markers.odb,5_5_revb_markers)

# The repair again, in scope signal, on the markers that its last round left on signal
# nets: run 035's three rounds each left a spacing and end-of-line marker of net23406 against
# VSS on M3 in the same place, which they route again but keep no keep-out over, and sign-off's
# routing check confirmed it. Keep-outs over those places, and a round that leaves such a
# marker routes again.
$(REVB_RESULTS)/5_5_revb_rules.odb: $(REVB_RESULTS)/5_5_revb_markers.odb flow/scripts/eco_markers.tcl flow/scripts/markers_read.tcl
	$(call markers_rounds,$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_markers.tcl \
	  MARKERS_INPUT=5_5_revb_markers.odb MARKERS_SDC=reva_final.sdc MARKERS_OUTPUT=5_5_revb_rules \
	  MARKERS_SCOPE=signal MARKERS_CHECK_SCOPE=signal \
	  MARKERS_REPORTS=5_5_revb_markers_drc.rpt,$(REVB_RESULTS)/5_5_revb_rules.odb,5_5_revb_rules)

$(REVB_RESULTS)/5_route.odb: $(REVB_RESULTS)/5_5_revb_rules.odb flow/scripts/eco_slvt.tcl flow/scripts/vt_swap.tcl
	cp $(REVB_RESULTS)/5_5_revb_rules.odb $(REVB_RESULTS)/5_route.odb
	cp $(REVB_FLOW_SDC) $(REVB_RESULTS)/5_route.sdc
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_revb_extract
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slvt.tcl RUN_LOG_NAME_STEM=5_6_revb_slvt \
	  ECO_SLVT_OUTPUT=5_6_revb_slvt.odb ECO_SWAP_SHARE=$(REVB_SWAP_SHARE) \
	  ECO_SWAP_PATHS=$(ECO_SWAP_PATHS) ECO_SWAP_PATHS_MARGIN=$(ECO_SWAP_PATHS_MARGIN)
	cp $(REVB_RESULTS)/5_6_revb_slvt.odb $(REVB_RESULTS)/5_route.odb

# fill, final report, netlist and parasitics, then the merged GDS, as the flow's finish makes them
$(REVB_ODB): $(REVB_RESULTS)/5_route.odb
	$(ORFS_REVB) do-finish

$(REVB_NETLIST): $(REVB_ODB) ;

$(REVB_GDS): $(REVB_ODB)
	$(ORFS_REVB) do-gds

# Sign-off's equivalence compares the final netlist with the patched RTL synthesized by the
# flow's own script. The file list is read when the patched tree exists, so in the shell.
REVB_VERILOG = $$(python3 -c "import json; \
  print(' '.join('$(CURDIR)/$(REVB_TREE)/' + f for f in json.load(open('$(REVB_TREE)/design.json'))['files']))")

revb_synth: $(REVB_SYNTH)

$(REVB_SYNTH): $(wildcard eco/*.patch) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	$(MAKE) --no-print-directory revb_tree
	$(call orfs_in,$(REVB_SYNTH_WORK)) VERILOG_FILES="$(REVB_VERILOG)" $@

# Sign-off reads build/revb/design.json, which revb_tree writes with paths into the patched
# tree from the project's root.
revb_signoff: revb
	signoff run $(REVB_SIGNOFF_CONFIG) --out build/signoff/firenze_msu_eco

# our own checks on revision B: revision A's synthesis and floorplan, which sized and drew the
# outline that the ECO keeps, and the patched tree for the identity with the new bit off; and
# the probe behind the two-cycle paths from CONFIG.SHORTCUT
revb_own_checks: revb revb_probe
	RESULTS=$(REVB_RESULTS) SYNTH_ODB=$(RESULTS)/1_synth.odb \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb IDENTITY_TREE=$(REVB_TREE) OWN_CHECKS_LOG=build/own_checks_revb \
	  IDENTITY_REFERENCE=$(IDENTITY_REFERENCE) bash scripts/own_checks.sh

# A trial of the ECO on any database of revision A (TRIAL_ODB, with its .sdc beside it and
# TRIAL_SPEF if it has extracted parasitics): it stops before routing and compares the worst
# setup endpoints before and after the edit (eco/README.rst). Its own folder, so a trial runs
# beside the main flow.
TRIAL_WORK := $(CURDIR)/build/revb_trial
TRIAL_RESULTS := $(TRIAL_WORK)/results/asap7/firenze_msu/base

.PHONY: revb_trial
revb_trial: $(REVB_FLOW_SDC)
	@test -n "$(TRIAL_ODB)" || { echo "revb_trial needs TRIAL_ODB"; exit 1; }
	rm -rf $(TRIAL_WORK)
	mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_ODB) $(TRIAL_RESULTS)/reva_final.odb
	cp $(basename $(TRIAL_ODB)).sdc $(TRIAL_RESULTS)/reva_final.sdc
	$(if $(TRIAL_SPEF),cp $(TRIAL_SPEF) $(TRIAL_RESULTS)/reva_final.spef)
	REVB_TRIAL=1 $(call orfs_in,$(TRIAL_WORK)) PROJECT_SDC=$(REVB_FLOW_SDC) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl \
	  RUN_LOG_NAME_STEM=5_5_revb_trial

# The probe behind revision B's two-cycle paths from CONFIG.SHORTCUT (scripts/revb_probe.sh)
.PHONY: revb_probe
revb_probe: $(REVB_FLOW_SDC)
	bash scripts/revb_probe.sh $(REVB_TREE) build/revb_probe

# the marker reader of the repair stage on the reports in tests/cases/markers
.PHONY: markers_test
markers_test:
	mkdir -p build
	openroad -exit -no_init -no_splash -threads 1 tests/eco/read_markers_test.tcl > build/markers_test.log 2>&1 \
	  || { tail -20 build/markers_test.log; exit 1; }
	grep -q "TEST PASS read_markers" build/markers_test.log
