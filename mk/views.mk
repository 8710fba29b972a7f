# Hand-off views of a routed database for chip integration

# revision A's final files unless named
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(RESULTS)/6_final.gds
VIEW_NAME ?= revA
# the mode constraints: revision B's are those of its patched tree (eco/constraints.patch)
VIEW_CONSTRAINTS ?= constraints

VIEW_DIR := build/views/$(VIEW_NAME)
VIEW_STEM := $(VIEW_DIR)/firenze_msu
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# platform files
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_RCX_RULES := $(VIEW_PLATFORM)/rcx_patterns.rules

# The NLDM libraries of the three flavours that the flow uses, named as the platform names them.
view_libs = $(foreach vt,LVT SLVT RVT,$(addprefix $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(macro_view_$(1))

# the macro's own view at TT, and at SS and FF the views scaled from it (make macro_views)
macro_view_TT := $(VIEW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
macro_view_SS := $(CURDIR)/build/macros/fakeregfile_128x64_ss.lib
macro_view_FF := $(CURDIR)/build/macros/fakeregfile_128x64_ff.lib

export VIEW_LIBS_ss := $(call view_libs,SS)
export VIEW_LIBS_tt := $(call view_libs,TT)
export VIEW_LIBS_ff := $(call view_libs,FF)

# one session at a time, four threads each
VIEW_OPENROAD = VIEW_ODB=$(VIEW_ODB) VIEW_STEM=$(VIEW_STEM) openroad -no_init -exit -threads 4

VIEW_FILES := $(VIEW_STEM).gds $(VIEW_STEM).v $(VIEW_STEM)_pg.v $(VIEW_STEM).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef $(VIEW_STEM)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(mode)_$(corner).sdc))

.PHONY: views views_a views_b
.NOTPARALLEL: views

views: $(VIEW_FILES)

views_a:
	$(MAKE) --no-print-directory views VIEW_NAME=revA VIEW_ODB=$(RESULTS)/6_final.odb VIEW_GDS=$(RESULTS)/6_final.gds

# Revision B's files come from the ECO's make file, which sets REVB_ODB to its final database
# and REVB_GDS to its GDS.
views_b:
	@test -n "$(REVB_ODB)" -a -n "$(REVB_GDS)" || \
	  { echo "views_b: REVB_ODB and REVB_GDS must name revision B's final database and GDS"; exit 1; }
	$(MAKE) --no-print-directory revb_tree
	$(MAKE) --no-print-directory views VIEW_NAME=revB VIEW_ODB=$(REVB_ODB) VIEW_GDS=$(REVB_GDS) \
	  VIEW_CONSTRAINTS=$(REVB_TREE)/constraints

$(VIEW_DIR)/logs:
	mkdir -p $@

# layout
$(VIEW_STEM).gds: $(VIEW_GDS) | $(VIEW_DIR)/logs
	cp $< $@

$(VIEW_STEM).v $(VIEW_STEM)_pg.v &: $(VIEW_ODB) flow/views/netlist.tcl | $(VIEW_DIR)/logs
	$(VIEW_OPENROAD) -log $(VIEW_DIR)/logs/netlist.log flow/views/netlist.tcl

$(VIEW_STEM).lef: $(VIEW_ODB) flow/views/abstract.tcl | $(VIEW_DIR)/logs
	$(VIEW_OPENROAD) -log $(VIEW_DIR)/logs/abstract.log flow/views/abstract.tcl

# parasitics, one extraction for every corner
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)

$(VIEW_SPEFS) &: $(VIEW_ODB) flow/views/spef.tcl | $(VIEW_DIR)/logs
	VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(VIEW_OPENROAD) -log $(VIEW_DIR)/logs/spef.log flow/views/spef.tcl

# timing models, one session a corner
$(VIEW_STEM)_%.lib: $(VIEW_STEM)_%.spef flow/views/liberty.tcl flow/views/corner.tcl flow/views/views.sdc \
  constraints/clocks.sdc
	VIEW_CORNER=$* $(VIEW_OPENROAD) -log $(VIEW_DIR)/logs/liberty_$*.log flow/views/liberty.tcl

# mode constraints, one session a mode and corner (the stem is MODE_CORNER)
$(VIEW_STEM)_%.sdc: $(VIEW_SPEFS) flow/views/sdc.tcl flow/views/corner.tcl $(wildcard $(VIEW_CONSTRAINTS)/*.sdc)
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_CONSTRAINTS=$(VIEW_CONSTRAINTS) \
	  $(VIEW_OPENROAD) -log $(VIEW_DIR)/logs/sdc_$*.log flow/views/sdc.tcl
