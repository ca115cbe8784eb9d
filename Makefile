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
include tools/sim.mk
include flow/$(LEVEL)/config.mk
include tools/scan.mk
include flow/targets.mk
include flow/handoff.mk
include flow/signoff.mk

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

# The kit's SRAMs have no layout and stay empty cells in the GDS
MACRO_GDS       ?=
GDS_ALLOW_EMPTY ?= fakeram.*

# A hardened block has a timing view for each corner (NAME_ss.lib and so
# on). A macro with a typical view only is read at every corner.
macro_libs    = $(subst _ss.lib,_$(1).lib,$(MACRO_LIBS))
SYNTH_LIBS    = $(strip $(call corner_libs,SS) $(MACRO_LIBS))
TYPICAL_LIBS  = $(strip $(call corner_libs,TT) $(call macro_libs,tt))
FAST_LIBS     = $(strip $(call corner_libs,FF) $(call macro_libs,ff))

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
MACRO_VIEWS   = $(sort $(MACRO_LEFS) $(MACRO_LIBS) $(call macro_libs,tt) $(call macro_libs,ff))

# A script with the flow scripts that it sources by name
sourced       = $(sort $(1) $(wildcard $(shell grep -ho 'flow/[A-Za-z0-9_/]*\.tcl' $(1) 2>/dev/null)))

# $(1) stamp, $(2) files, $(3) words that also count
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------
# A black box with a flow of its own is built first, in a make of its
# own level, up to its abstract views. Every stamp then hashes the views.
PARTITIONS    = $(foreach box,$(BLACKBOXES),$(if $(wildcard flow/$(box)/config.mk),$(box)))

# The views' source is named here, because a source given to this make on
# its command line would reach the partition's make too
.PHONY: partitions
partitions:
	@$(foreach box,$(PARTITIONS),$(MAKE) --no-print-directory LEVEL=$(box) BUILD=build/$(box) \
	    ABSTRACT_SOURCE=$(firstword $(wildcard build/$(box)/6_final.odb) build/$(box)/3_place.odb) abstract || exit 1;)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_INPUTS  = tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk $(FLOW_SETTINGS) $(RTL_FILES) \
                $(SDC_FUNC) $(wildcard constraints/$(LEVEL)_common.sdc)

$(STAMPS)/1_synth.sum: partitions FORCE
	$(call stamp,$@,$(SYNTH_INPUTS) $(MACRO_VIEWS),$(SYNTH_LIBS) $(LEF_FILES) $(SYNTH_PARAMS) $(BLACKBOXES) $(THREADS))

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

# $(1) output, $(2) script name, $(3) input, $(4) environment, $(5) other
# files that the stage reads
define layout_stage
$(STAMPS)/$(1).sum: $(3) partitions FORCE
	$$(call stamp,$$@,$(3) $(5) $$(call sourced,$(call stage_script,$(2))) $(COMMON_TCL) $(MACRO_VIEWS),$(LEF_FILES) $(LIB_FILES) $(4))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $$@
	INPUT=$(3) OUTPUT=$$@ STAGE=$(1) $(4) \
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

# The back end repairs hold at the slow and the fast corner together
BACK_END_ENV  = FAST_LIB_FILES="$(FAST_LIBS)" CTS_ARGS="$(PNR_CTS_ARGS)"

# The top repairs hold by the hook that the tools' include names
HOLD_ENV_mudlark_rf = HOLD_HOOK=$(HOLD_HOOK)
HOLD_FILES_mudlark_rf = $(HOLD_HOOK)

$(eval $(call layout_stage,4_cts,cts,$(BUILD)/3_place.odb,$(BACK_END_ENV) $(HOLD_ENV_$(LEVEL)),$(HOLD_FILES_$(LEVEL))))
$(eval $(call layout_stage,5_1_groute,global_route,$(BUILD)/4_cts.odb,$(BACK_END_ENV) $(HOLD_ENV_$(LEVEL)),$(HOLD_FILES_$(LEVEL))))
$(eval $(call layout_stage,5_route,route,$(BUILD)/5_1_groute.odb,$(BACK_END_ENV)))

# What is left after routing is repaired on the routed database, by the
# repair that the tools' include names. A level that lists its corners in
# ECO_CORNERS is repaired as the sign-off reads it instead (see Timing as
# the sign-off reads it, below).
ECO_ENV       = $(BACK_END_ENV) ECO_HOOK=$(ECO_HOOK)
ECO_INPUTS    = $(ECO_HOOK)
ifneq ($(ECO_CORNERS),)
ECO_BEFORE    = $(foreach corner,$(ECO_CORNERS),$(BUILD)/5_route_$(corner).sdc) $(BUILD)/5_route_rc.spef
ECO_AFTER     = $(foreach corner,$(ECO_CORNERS),$(BUILD)/5_2_eco_$(corner).sdc)
ECO_ENV       = $(BACK_END_ENV) HOLD_HOOK=$(HOLD_HOOK) ECO_SPEF=$(BUILD)/5_route_rc.spef \
                ECO_SDC="$(foreach corner,$(ECO_CORNERS),$(corner) $(BUILD)/5_route_$(corner).sdc)"
ECO_INPUTS    = $(HOLD_HOOK) $(ECO_BEFORE)
$(STAMPS)/5_2_eco.sum: $(ECO_BEFORE)
endif

$(eval $(call layout_stage,5_2_eco,eco,$(BUILD)/5_route.odb,$(ECO_ENV),$(ECO_INPUTS)))
$(eval $(call layout_stage,6_final,final,$(BUILD)/5_2_eco.odb,$(BACK_END_ENV)))

.PHONY: floorplan global_place place cts global_route route eco final
floorplan:    $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_2_stitch.odb
place:        $(BUILD)/3_place.odb
cts:          $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_groute.odb
route:        $(BUILD)/5_route.odb
eco:          $(BUILD)/5_2_eco.odb $(ECO_AFTER)
final:        $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.png \
              $(BUILD)/6_final_rc.spef $(ECO_AFTER)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# DEF and netlists of a stage, the abstract and timing views for the
# level above, and a picture. Each is stamped like a stage.

# $(1) output, $(2) script, $(3) input, $(4) runner, $(5) environment,
# $(6) other files that the view reads
define view
$(STAMPS)/$(notdir $(1)).sum: $(3) $(6) FORCE
	$$(call stamp,$$@,$(3) $(6) $$(call sourced,$(2)) $(COMMON_TCL),$(5) $(LEF_FILES))

$(1): $(STAMPS)/$(notdir $(1)).sum
	@mkdir -p $(dir $(1)) $(BUILD)/logs
	rm -f $$@
	INPUT=$(3) OUTPUT=$$@ $(5) $$(call $(4),$(2),$(BUILD)/logs/$(notdir $(1)).log)
endef

ABSTRACT = $(BUILD)/abstract
PICTURE  = $(call stage_script,picture)

$(foreach stage,3_place 6_final, \
    $(eval $(call view,$(BUILD)/$(stage).def,flow/common/export.tcl,$(BUILD)/$(stage).odb,pnr_run)) \
    $(eval $(call view,$(BUILD)/$(stage)_noscan.v,flow/common/export.tcl,$(BUILD)/$(stage).odb,pnr_run,DROP_PORTS=scan_out)) \
    $(eval $(call view,$(BUILD)/$(stage).png,$(PICTURE),$(BUILD)/$(stage).def,view_run)))

# The final layout extracted as the sign-off extracts it, which the flat
# checks and the hand-off read. The router's own extraction credits a wide
# wire with its width, while the sign-off takes every wire at the one
# width that the rules give its layer, so the router's file put the top's
# core insertion 33 ps under the sign-off's (run R21).
$(eval $(call view,$(BUILD)/6_final_rc.spef,flow/common/parasitics.tcl,$(BUILD)/6_final.def,timer_run))

# The layout of every cell is merged into the final DEF
GDS_FILES     = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
                $(MACRO_GDS)
# A level with partitions merges their GDS too, so their content counts
GDS_SCRIPT    = $(firstword $(wildcard flow/$(LEVEL)/gds.py) flow/common/gds.py)
GDS_ENV       = LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_FILES="$(strip $(GDS_FILES))" \
                GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" DESIGN_TOP=$(DESIGN_TOP)

$(STAMPS)/6_final.gds.sum: $(BUILD)/6_final.def FORCE
	$(call stamp,$@,$(BUILD)/6_final.def $(GDS_SCRIPT) $(COMMON_TCL) $(PARTITION_GDS),$(GDS_ENV) $(LEF_FILES))

$(BUILD)/6_final.gds: $(STAMPS)/6_final.gds.sum
	@mkdir -p $(BUILD)/logs
	rm -f $@
	INPUT=$(BUILD)/6_final.def OUTPUT=$@ $(GDS_ENV) $(call gds_run,$(GDS_SCRIPT),$(BUILD)/logs/6_final.gds.log)

# The views come from the latest stage that exists, the placement until
# the slice is routed. One session a corner, so that each view holds its
# own corner's delays.
ABSTRACT_SOURCE ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/3_place.odb)

# The top's timing views are timed on its final layout as the sign-off
# extracts it, which its hand-off SPEF and flat timing read too. On the
# router's own extraction its port arcs lay up to 16 ps from flat timing
# (run R23). The partition's views keep their own extraction, as released.
VIEW_SPEF_mudlark_rf = $(BUILD)/6_final_rc.spef
VIEW_SPEF            = $(VIEW_SPEF_$(LEVEL))
VIEW_ENV             = $(if $(VIEW_SPEF),VIEW_SPEF=$(VIEW_SPEF))

$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP).lef,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),pnr_run))
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP)_ss.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),pnr_run,LIB_FILES="$(SYNTH_LIBS)" $(VIEW_ENV),$(VIEW_SPEF)))
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP)_tt.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),pnr_run,LIB_FILES="$(TYPICAL_LIBS)" $(VIEW_ENV),$(VIEW_SPEF)))
$(eval $(call view,$(ABSTRACT)/$(DESIGN_TOP)_ff.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),pnr_run,LIB_FILES="$(FAST_LIBS)" $(VIEW_ENV),$(VIEW_SPEF)))

.PHONY: abstract picture
abstract: $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(ABSTRACT)/$(DESIGN_TOP)$(view))
picture:  $(BUILD)/3_place.png $(if $(wildcard $(BUILD)/6_final.odb),$(BUILD)/6_final.png)

# ----------------------------------------------------------------------
# Timing as the sign-off reads it
# ----------------------------------------------------------------------
# The routed layout before and after the repair is extracted as the
# sign-off extracts it and timed one corner a session by the timer of the
# hand-off constraints. Each session writes the worst slacks of its corner
# and the constraints with the port budgets as numbers, counted from the
# register nearest that corner's mean clock arrival. The repair times
# each corner by that corner's file, on those parasitics.
ifneq ($(ECO_CORNERS),)
CORNER_SDC_SCRIPTS = flow/common/corner_sdc.tcl scripts/handoff/write_sdc.tcl scripts/handoff/sdc_checks.tcl
CORNER_SDC_FILES   = $(SDC_FUNC) $(wildcard constraints/$(LEVEL)_common.sdc)
timing_libs        = $(if $(filter ff,$(1)),$(FAST_LIBS),$(SYNTH_LIBS))

# $(1) stage, $(2) corner
define corner_timing
$(STAMPS)/$(1)_$(2).sdc.sum: $(BUILD)/$(1).def $(BUILD)/$(1)_rc.spef FORCE
	$$(call stamp,$$@,$(BUILD)/$(1).def $(BUILD)/$(1)_rc.spef $(CORNER_SDC_FILES) $(CORNER_SDC_SCRIPTS),$(call timing_libs,$(2)) $(LEF_FILES))

$(BUILD)/$(1)_$(2).sdc: $(STAMPS)/$(1)_$(2).sdc.sum
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $$@
	LIB_FILES="$(call timing_libs,$(2))" INPUT=$(BUILD)/$(1).def SPEF=$(BUILD)/$(1)_rc.spef \
	    SDC=$(SDC_FUNC) MODE=func CORNER=$(2) OUTPUT=$$@ SLACKS=$(BUILD)/reports/$(1)_$(2).slacks \
	    $$(call timer_run,flow/common/corner_sdc.tcl,$(BUILD)/logs/$(1)_$(2).sdc.log)
	@echo "$(1) $(2):" $$$$(tr -s ' ' < $(BUILD)/reports/$(1)_$(2).slacks | paste -sd ' ')
endef

$(foreach stage,5_route 5_2_eco, \
    $(eval $(call view,$(BUILD)/$(stage).def,flow/common/export.tcl,$(BUILD)/$(stage).odb,pnr_run)) \
    $(eval $(call view,$(BUILD)/$(stage)_rc.spef,flow/common/parasitics.tcl,$(BUILD)/$(stage).def,timer_run)) \
    $(foreach corner,$(ECO_CORNERS),$(eval $(call corner_timing,$(stage),$(corner)))))
endif

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The checks read the placement unless CHECK_DB names another stage, such
# as $(BUILD)/6_final.odb, and equiv reads that stage's netlist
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

EQUIV_NETLIST = $(patsubst %.odb,%_noscan.v,$(CHECK_DB))
equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	$(equiv_recipe)

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
.PHONY: ci ci-place ci-top ci-function-rf_slice ci-function-mudlark_rf
ci-place:
	$(MAKE) LEVEL=rf_slice check-design check-floorplan check-floorplan-bad equiv signoff-early

# The top is placed too, so that its constraints are judged on a layout
ci-top: ci-place
	$(MAKE) LEVEL=mudlark_rf THREADS=4 place signoff-early

# Sign-off of the sources at each level, with coverage from the RTL
# freeze on and mutants
CI_FUNCTION = lock,design,bench,coverage,mutants
ci-function-rf_slice ci-function-mudlark_rf:
	signoff run signoff/$(@:ci-function-%=%).toml --only $(CI_FUNCTION) --out build/ci/$(@:ci-function-%=%)_function

ci:
	$(MAKE) -j3 --output-sync=target ci-function-rf_slice ci-function-mudlark_rf ci-top
	$(MAKE) sim-fourstate

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------
# make run SCRIPT=x.tcl [CHECK_DB=...] runs a script in the flow's environment
.PHONY: run
run:
	INPUT=$(CHECK_DB) $(call pnr_session,$(SCRIPT))

# The ends that scan_en reaches and their worst slack in the shift mode,
# from the level's final database and the parasitics of its sign-off run,
# which must have read the same layout
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

.PHONY: report-scan-enable
report-scan-enable:
	@mkdir -p $(BUILD)/reports
	@for corner in ss ff; do \
	    spef=$(SIGNOFF_OUT)/parasitics/$${corner^^}.spef; \
	    test -f $$spef || { echo "scan enable: $$spef is missing"; exit 1; }; \
	    if [ $$corner = ss ]; then libs="$(SYNTH_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    INPUT=$(BUILD)/6_final.odb SPEF=$$spef SDC=$(SDC_SHIFT) CORNER=$$corner LIB_FILES="$$libs" \
	        $(call pnr_try,scripts/scan/enable_timing.tcl,$(BUILD)/reports/scan_enable_$$corner.log) \
	        || { tail -20 $(BUILD)/reports/scan_enable_$$corner.log; exit 1; }; \
	    grep '^ENABLE' $(BUILD)/reports/scan_enable_$$corner.log; \
	done

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------
# The top's GDS takes in each hardened partition's own GDS
PARTITION_GDS = $(foreach box,$(PARTITIONS),build/$(box)/6_final.gds)
export PARTITION_GDS

# A session of make run with the slow and the fast corner loaded
ifdef BACK_END_SESSION
export FAST_LIB_FILES = $(FAST_LIBS)
endif

# Clock offsets of the partition's port registers, measured on its latest
# database. A new partition changes its views too, so the stamps of the
# stages that read the offsets change with it.
SLICE_DB     ?= $(firstword $(wildcard build/rf_slice/6_final.odb) build/rf_slice/3_place.odb)
SLICE_PORTS   = $(BUILD)/slice_ports.tcl
SLICE_STAGES  = 3_1_global 3_place 4_cts 5_1_groute 6_final

ifneq ($(PARTITIONS),)
$(SLICE_PORTS): $(SLICE_DB) $(wildcard $(SLICE_DB:.odb=.spef)) flow/mudlark_rf/slice_ports.tcl | partitions
	@mkdir -p $(BUILD)/logs
	SLICE_PORTS_OUTPUT=$(abspath $@) $(MAKE) --no-print-directory LEVEL=rf_slice BUILD=build/rf_slice \
	    BACK_END_SESSION=1 run SCRIPT=flow/mudlark_rf/slice_ports.tcl CHECK_DB=$(SLICE_DB) \
	    > $(BUILD)/logs/slice_ports.log 2>&1 || { tail -20 $(BUILD)/logs/slice_ports.log; false; }

$(foreach stage,$(SLICE_STAGES),$(STAMPS)/$(stage).sum): $(SLICE_PORTS)

.PHONY: slice-ports
slice-ports: $(SLICE_PORTS)
	@grep '^slice_ports:' $(BUILD)/logs/slice_ports.log
endif

# Sign-off checks of the routed top that need no simulation or decks
SIGNOFF_BACK_END = slack,electrical,clocks,sdc,constrained,exceptions,placement,routing,macros,grid

.PHONY: signoff-back-end
signoff-back-end: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_BACK_END) --out build/signoff_backend/$(LEVEL)
