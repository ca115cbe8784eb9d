# ----------------------------------------------------------------------
# handoff_sdc.mk              Stand-alone SDC of each mode and corner
# ----------------------------------------------------------------------

HANDOFF_LEVELS   ?= rf_slice mudlark_rf
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = ss tt ff
HANDOFF_SDC_LOGS  = $(HANDOFF_LOGS)/sdc
HANDOFF_SDC_STAMPS = $(HANDOFF_LOGS)/stamps
HANDOFF_TOLERANCE ?= 0.5

# The port budgets count from the registers' mean clock arrival, which
# differs by corner, so each mode gets one file for each corner
handoff_sdc_name  = $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_name,$(1),$(mode),$(corner))))
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdc_files,$(level)))

HANDOFF_SDC_SCRIPTS = scripts/handoff/write_sdc.tcl scripts/handoff/sdc_checks.tcl
upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# ----------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------
# The layout is read as DEF. A level without a DEF of its own can be
# given one by HANDOFF_DEF_LEVEL. HANDOFF_SIGNOFF_LEVEL names a sign-off
# run of the same layout: its parasitics then replace the level's own,
# and its report gives the slacks that the read-back must meet.
HANDOFF_DEF_rf_slice   ?= build/rf_slice/6_final.def
HANDOFF_DEF_mudlark_rf ?= build/mudlark_rf/6_final.def
HANDOFF_SIGNOFF_rf_slice   ?=
HANDOFF_SIGNOFF_mudlark_rf ?=

handoff_sdc_spef = $(if $(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_SIGNOFF_$(1))/parasitics/$(call upper_corner,$(2)).spef,build/$(1)/6_final_rc.spef)

# The SRAM has a typical view only, and the top reads the partitions by
# their own view of each corner
HANDOFF_MACRO_LEFS_rf_slice   = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
HANDOFF_MACRO_LEFS_mudlark_rf = build/rf_slice/abstract/rf_slice.lef
handoff_macro_libs_rf_slice   = $(LIB_DIR)/fakeram7_64x256.lib
handoff_macro_libs_mudlark_rf = $(LIB_DIR)/fakeram7_64x256.lib build/rf_slice/abstract/rf_slice_$(1).lib

handoff_sdc_lefs = $(TECH_LEF) $(CELL_LEFS) $(HANDOFF_MACRO_LEFS_$(1))
handoff_sdc_libs = $(call corner_libs,$(call upper_corner,$(2))) $(call handoff_macro_libs_$(1),$(2))

# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------
# The writer must count from the register that the sign-off picks. The
# router's timer picked another one on the partition of R08 at FF, which
# put output setup 0.58 ps off the sign-off's, so this session runs in
# the open timer that the tools' include draws the pictures with.

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(HANDOFF_SDC_STAMPS)/$(1)_$(2)_$(3).sum: FORCE
	@for file in $$(HANDOFF_DEF_$(1)) $$(call handoff_sdc_spef,$(1),$(3)); do \
	    test -f $$$$file || { echo "handoff-sdc: $$$$file is missing"; exit 1; }; done
	$$(call stamp,$$@,$$(HANDOFF_DEF_$(1)) $$(call handoff_sdc_spef,$(1),$(3)) \
	    constraints/$(1)_$(2).sdc constraints/$(1)_common.sdc $(HANDOFF_SDC_SCRIPTS),$$(call handoff_sdc_libs,$(1),$(3)))

$(call handoff_sdc_name,$(1),$(2),$(3)): $(HANDOFF_SDC_STAMPS)/$(1)_$(2)_$(3).sum
	@mkdir -p $$(dir $$@) $(HANDOFF_SDC_LOGS)
	LEF_FILES="$$(call handoff_sdc_lefs,$(1))" LIB_FILES="$$(call handoff_sdc_libs,$(1),$(3))" \
	    INPUT=$$(HANDOFF_DEF_$(1)) SPEF=$$(call handoff_sdc_spef,$(1),$(3)) SDC=constraints/$(1)_$(2).sdc \
	    DESIGN_TOP=$(1) MODE=$(2) CORNER=$(3) OUTPUT=$$@ SLACKS=$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).slacks \
	    $$(call timer_run,scripts/handoff/write_sdc.tcl,$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3)_write.log)
	@grep '^write_sdc' $(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3)_write.log

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------
# A new session reads the hand-off netlist, the parasitics and the file
# alone. Its worst slacks must meet those of the sign-off run where one
# is named, else those of the writer's session with the project's SDC.
.PHONY: handoff-sdc-check-$(1)_$(2)_$(3)
handoff-sdc-check-$(1)_$(2)_$(3): $(call handoff_sdc_name,$(1),$(2),$(3)) $(HANDOFF_DIR)/$(1)/$(1).v
	@reference=$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).reference; \
	if [ -n "$$(HANDOFF_SIGNOFF_$(1))" ]; then \
	    python3 scripts/handoff/signoff_slacks.py $$(HANDOFF_SIGNOFF_$(1))/report.json $(2) $(call upper_corner,$(3)) \
	        > $$$$reference || exit 1; \
	    echo "handoff-sdc: $(1) $(2) $(3) against the sign-off run $$(HANDOFF_SIGNOFF_$(1))"; \
	else \
	    cp $(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3).slacks $$$$reference; \
	    echo "handoff-sdc: $(1) $(2) $(3) against the project's SDC, no sign-off run named"; \
	fi; \
	log=$(HANDOFF_SDC_LOGS)/$(1)_$(2)_$(3)_readback.log; \
	LEF_FILES="$$(call handoff_sdc_lefs,$(1))" LIB_FILES="$$(call handoff_sdc_libs,$(1),$(3))" \
	    NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v DESIGN_TOP=$(1) SPEF=$$(call handoff_sdc_spef,$(1),$(3)) \
	    HANDOFF_SDC=$(call handoff_sdc_name,$(1),$(2),$(3)) REFERENCE=$$$$reference TOLERANCE=$(HANDOFF_TOLERANCE) \
	    $$(call pnr_try,scripts/handoff/sdc_readback.tcl,$$$$log); \
	status=$$$$?; grep '^sdc_readback' $$$$log || tail -20 $$$$log; exit $$$$status
endef

$(foreach level,rf_slice mudlark_rf,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                       $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-check-$(level)_$(mode)_$(corner))))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad
handoff-sdc: $(HANDOFF_SDC_FILES)

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# The read-back must fail on a file that lost one input delay, and on the
# project's own SDC, which no reader takes without the project
HANDOFF_SDC_BAD = $(HANDOFF_LOGS)/bad
HANDOFF_BAD_SDC = $(call handoff_sdc_name,rf_slice,func,ss)

handoff-sdc-bad: $(HANDOFF_BAD_SDC) $(HANDOFF_SLICE)/rf_slice.v
	@mkdir -p $(HANDOFF_SDC_BAD)
	@log=$(HANDOFF_SDC_BAD)/dropped_input_delay.log; \
	if LEF_FILES="$(call handoff_sdc_lefs,rf_slice)" LIB_FILES="$(call handoff_sdc_libs,rf_slice,ss)" \
	    NETLIST=$(HANDOFF_SLICE)/rf_slice.v DESIGN_TOP=rf_slice SPEF=$(call handoff_sdc_spef,rf_slice,ss) \
	    HANDOFF_SDC=$(HANDOFF_BAD_SDC) REFERENCE=$(HANDOFF_SDC_LOGS)/rf_slice_func_ss.slacks \
	    SPOIL=tests/cases/handoff/dropped_input_delay.tcl WORK=$(HANDOFF_SDC_BAD) \
	    $(call pnr_try,scripts/handoff/sdc_readback.tcl,$$log); then \
	    echo "handoff-sdc: read-back passed a file without the issue input delay"; false; \
	elif grep -q 'setup .*differs by more than' $$log; then \
	    grep '^sdc_readback' $$log; echo "handoff-sdc: read-back refused the dropped input delay as it must"; \
	else echo "handoff-sdc: read-back failed, but not at the setup slack"; tail -20 $$log; false; fi
	@log=$(HANDOFF_SDC_BAD)/project_sdc.log; \
	if LEF_FILES="$(call handoff_sdc_lefs,rf_slice)" LIB_FILES="$(call handoff_sdc_libs,rf_slice,ss)" \
	    NETLIST=$(HANDOFF_SLICE)/rf_slice.v DESIGN_TOP=rf_slice SPEF=$(call handoff_sdc_spef,rf_slice,ss) \
	    HANDOFF_SDC=constraints/rf_slice_func.sdc REFERENCE=$(HANDOFF_SDC_LOGS)/rf_slice_func_ss.slacks \
	    $(call pnr_try,scripts/handoff/sdc_readback.tcl,$$log); then \
	    echo "handoff-sdc: read-back took the project's SDC as plain"; false; \
	elif grep -q 'is not plain SDC' $$log; then \
	    grep 'is not plain SDC' $$log; echo "handoff-sdc: read-back refused the project's SDC as it must"; \
	else echo "handoff-sdc: read-back failed, but not at the plain SDC check"; tail -20 $$log; false; fi
