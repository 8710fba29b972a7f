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

# ORFS stages in revision B's own work folders, so nothing is written under build/flow
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

ORFS_REVB = $(call orfs_in,$(REVB_WORK))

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

# The ECO writes the routed database that the flow's finish stages start from.
$(REVB_RESULTS)/5_route.odb: $(REVB_RESULTS)/reva_final.odb eco/revb.tcl
	$(ORFS_REVB) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=5_5_revb
	cp $(REVB_RESULTS)/reva_final.sdc $(REVB_RESULTS)/5_route.sdc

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
# outline that the ECO keeps, and the patched tree for the identity with the new bit off
revb_own_checks: revb
	RESULTS=$(REVB_RESULTS) SYNTH_ODB=$(RESULTS)/1_synth.odb \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb IDENTITY_TREE=$(REVB_TREE) OWN_CHECKS_LOG=build/own_checks_revb \
	  IDENTITY_REFERENCE=$(IDENTITY_REFERENCE) bash scripts/own_checks.sh
