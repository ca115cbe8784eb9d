# ----------------------------------------------------------------------
# Makefile                    Mudlark-RF implementation flow
# ----------------------------------------------------------------------

LEVEL        ?= rf_slice
BUILD        ?= build/$(LEVEL)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL        := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

empty        :=
space        := $(empty) $(empty)
comma        := ,

include tools/tools.mk
include flow/$(LEVEL)/config.mk

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------
# SLVT stays out until a path needs it, to hold leakage down.
KIT_VTS      ?= RVT LVT
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag        = $(patsubst %VT,%,$(1))
corner_libs   = $(foreach vt,$(KIT_VTS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS     = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
LEF_FILES     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_LIBS    = $(strip $(call corner_libs,SS) $(MACRO_LIBS))
FAST_LIBS     = $(strip $(call corner_libs,FF) $(MACRO_LIBS))

# ----------------------------------------------------------------------
# Environment of the stage scripts
# ----------------------------------------------------------------------
export LEVEL DESIGN_TOP PLATFORM_DIR THREADS
export BUILD_DIR     = $(BUILD)
export LEF_FILES    := $(strip $(LEF_FILES))
export LIB_FILES    := $(SYNTH_LIBS)
export RTL_FILES    := $(strip $(RTL_FILES))
export SDC_FUNC SDC_SHIFT SYNTH_PARAMS BLACKBOXES
export FLOW_SETTINGS = flow/$(LEVEL)/settings.tcl

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage depends on a stamp that holds a checksum of its inputs and
# settings. The stamp is rewritten only when that sum changes, so a stage
# runs again only when the content of an input changes.
STAMPS       := $(BUILD)/stamps
COMMON_TCL    = flow/common/load.tcl $(FLOW_SETTINGS) flow/$(LEVEL)/config.mk \
                $(SDC_FUNC) $(wildcard constraints/$(LEVEL)_common.sdc)

# $(1) stamp, $(2) files, $(3) words that also count
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_INPUTS  = tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk $(FLOW_SETTINGS) $(RTL_FILES) \
                $(SDC_FUNC) $(wildcard constraints/$(LEVEL)_common.sdc)

$(STAMPS)/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_LIBS) $(LEF_FILES) $(SYNTH_PARAMS) $(BLACKBOXES) $(THREADS))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	@mkdir -p $(BUILD)/logs
	rm -rf $@ $(BUILD)/1_synth_stages
	SYNTH_OUTPUT=$@ SYNTH_STAGES=$(BUILD)/1_synth_stages SYNTH_REPORTS=$(BUILD)/reports \
	    $(call synth_run,tools/synth.tcl,$(BUILD)/logs/1_synth.log)

.PHONY: synth
synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own. The
# script is the level's own where it has one, else the common one.
stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)

# $(1) output, $(2) script name, $(3) input
define layout_stage
$(STAMPS)/$(1).sum: $(3) $(call stage_script,$(2)) $(COMMON_TCL) FORCE
	$$(call stamp,$$@,$(3) $(call stage_script,$(2)) $(COMMON_TCL),$(LEF_FILES) $(LIB_FILES))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $$@
	INPUT=$(3) OUTPUT=$$@ STAGE=$(1) \
	    $$(call pnr_run,$(call stage_script,$(2)),$(BUILD)/logs/$(1).log)
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(BUILD)/1_synth.v))
$(eval $(call layout_stage,2_2_macros,macros,$(BUILD)/2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pins,pins,$(BUILD)/2_2_macros.odb))
$(eval $(call layout_stage,2_4_pdn,pdn,$(BUILD)/2_3_pins.odb))
$(eval $(call layout_stage,2_floorplan,scan_swap,$(BUILD)/2_4_pdn.odb))
$(eval $(call layout_stage,3_1_global,global_place,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,3_2_stitch,scan_stitch,$(BUILD)/3_1_global.odb))
$(eval $(call layout_stage,3_place,place,$(BUILD)/3_2_stitch.odb))

.PHONY: floorplan global_place place
floorplan:    $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_2_stitch.odb
place:        $(BUILD)/3_place.odb

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# DEF and netlists of a stage, the abstract and timing views for the
# level above, and a picture. Each is stamped like a stage.

# $(1) output, $(2) script, $(3) input, $(4) runner, $(5) environment
define view
$(STAMPS)/$(notdir $(1)).sum: $(3) $(2) $(COMMON_TCL) FORCE
	$$(call stamp,$$@,$(3) $(2) $(COMMON_TCL),$(5) $(LEF_FILES))

$(1): $(STAMPS)/$(notdir $(1)).sum
	@mkdir -p $(dir $(1)) $(BUILD)/logs
	rm -f $$@
	INPUT=$(3) OUTPUT=$$@ $(5) $$(call $(4),$(2),$(BUILD)/logs/$(notdir $(1)).log)
endef

ABSTRACT = $(BUILD)/abstract

$(eval $(call view,$(BUILD)/3_place.def,flow/common/export.tcl,$(BUILD)/3_place.odb,pnr_run))
$(eval $(call view,$(BUILD)/3_place_noscan.v,flow/common/export.tcl,$(BUILD)/3_place.odb,pnr_run,DROP_PORTS=scan_out))
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP).lef,flow/common/abstract.tcl,$(BUILD)/3_place.odb,pnr_run))
$(eval $(call view,$(BUILD)/3_place.png,flow/common/picture.tcl,$(BUILD)/3_place.def,view_run))

# One session a corner, so that each view holds its own corner's delays
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP)_ss.lib,flow/common/abstract.tcl,$(BUILD)/3_place.odb,pnr_run,LIB_FILES="$(SYNTH_LIBS)"))
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP)_ff.lib,flow/common/abstract.tcl,$(BUILD)/3_place.odb,pnr_run,LIB_FILES="$(FAST_LIBS)"))

.PHONY: abstract picture
abstract: $(ABSTRACT)/$(DESIGN_TOP).lef $(ABSTRACT)/$(DESIGN_TOP)_ss.lib $(ABSTRACT)/$(DESIGN_TOP)_ff.lib
picture:  $(BUILD)/3_place.png

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
CHECK_DB     ?= $(BUILD)/3_place.odb

# Unconstrained ends, constraints that match nothing, macros and supplies
.PHONY: check-design check-floorplan check-floorplan-bad equiv signoff-early
check-design: $(CHECK_DB)
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    log=$(BUILD)/logs/check_design_$$(basename $$sdc .sdc).log; \
	    INPUT=$< CHECK_SDC=$$sdc $(call pnr_run,flow/common/check_design.tcl,$$log); \
	    status=$$?; grep '^check_design' $$log; test $$status -eq 0 || exit 1; \
	done

# Floorplan and scan targets
check-floorplan: $(CHECK_DB)
	INPUT=$< $(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log)
	@grep '^check_floorplan' $(BUILD)/logs/check_floorplan.log

# The check must fail on a layout that breaks the targets on purpose
check-floorplan-bad: $(CHECK_DB)
	@if INPUT=$< SPOIL=tests/cases/floorplan_spoiled.tcl \
	    $(call pnr_try,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan_bad.log); \
	then echo "check_floorplan passed a spoiled layout"; false; \
	else grep '^check_floorplan' $(BUILD)/logs/check_floorplan_bad.log; fi

EQUIV_NETLIST = $(BUILD)/3_place_noscan.v
equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	$(equiv_recipe)

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
.PHONY: ci-place
ci-place:
	$(MAKE) LEVEL=rf_slice check-design check-floorplan check-floorplan-bad equiv signoff-early

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
# make run SCRIPT=x.tcl [CHECK_DB=...] runs a script in the flow's environment
.PHONY: run
run:
	INPUT=$(CHECK_DB) $(call pnr_session,$(SCRIPT))

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)
