# ----------------------------------------------------------------------
# handoff.mk                  Views handed to chip integration
# ----------------------------------------------------------------------

HANDOFF_DIR   = build/handoff
HANDOFF_SLICE = $(HANDOFF_DIR)/rf_slice
HANDOFF_TOP   = $(HANDOFF_DIR)/mudlark_rf
HANDOFF_LOGS  = $(HANDOFF_DIR)/logs

# A built file is named by its real path, so that make takes it as a plain
# input and never rebuilds a layout from here. The levels are built first
# by the handoff target, each in a make of its own level.
handoff_input = $(realpath build/$(1))
handoff_need  = test -f build/$(1) || { echo "handoff: build/$(1) is missing"; false; }

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE)/rf_slice, \
                        .gds .lef _ss.lib _tt.lib _ff.lib .v .spef \
                        _func.sdc _shift.sdc _common.sdc _pins.txt _budgets.txt)
HANDOFF_TOP_FILES   = $(addprefix $(HANDOFF_TOP)/mudlark_rf, \
                        .gds .v .spef _func.sdc _shift.sdc _common.sdc _pins.txt)

# Built files that the hand-off reads
HANDOFF_INPUTS = $(foreach level,rf_slice mudlark_rf,$(addprefix $(level)/6_final,.odb .gds .spef)) \
                 $(addprefix rf_slice/abstract/rf_slice,.lef _ss.lib _tt.lib _ff.lib)

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------
# $(1) hand-off file, $(2) built file under build/
define handoff_copy
$(1): $(call handoff_input,$(2))
	@$(call handoff_need,$(2))
	@mkdir -p $(dir $(1))
	cp build/$(2) $(1)
endef

# $(1) hand-off file, $(2) source file of the project
define handoff_source
$(1): $(2)
	@mkdir -p $(dir $(1))
	cp $(2) $(1)
endef

$(foreach level,rf_slice mudlark_rf, \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).gds,$(level)/6_final.gds)) \
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).spef,$(level)/6_final.spef)) \
    $(foreach mode,func shift common, \
        $(eval $(call handoff_source,$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))

$(foreach view,.lef _ss.lib _tt.lib _ff.lib, \
    $(eval $(call handoff_copy,$(HANDOFF_SLICE)/rf_slice$(view),rf_slice/abstract/rf_slice$(view))))

# ----------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------
# Netlists leave out taps and fill, as the export of the flow does
define handoff_generated
$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_input,$(1)/6_final.odb) flow/common/export.tcl
	@$$(call handoff_need,$(1)/6_final.odb)
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS)
	INPUT=build/$(1)/6_final.odb OUTPUT=$$@ \
	    $$(call pnr_run,flow/common/export.tcl,$(HANDOFF_LOGS)/$(1)_netlist.log)

$(HANDOFF_DIR)/$(1)/$(1)_pins.txt: $(call handoff_input,$(1)/6_final.odb) scripts/handoff/pin_order.tcl
	@$$(call handoff_need,$(1)/6_final.odb)
	@mkdir -p $$(dir $$@) $(HANDOFF_LOGS)
	INPUT=build/$(1)/6_final.odb OUTPUT=$$@ \
	    $$(call pnr_run,scripts/handoff/pin_order.tcl,$(HANDOFF_LOGS)/$(1)_pins.log)
endef
$(foreach level,rf_slice mudlark_rf,$(eval $(call handoff_generated,$(level))))

HANDOFF_BUDGET_SDC = constraints/rf_slice_func.sdc constraints/rf_slice_shift.sdc

$(HANDOFF_SLICE)/rf_slice_budgets.txt: $(call handoff_input,rf_slice/6_final.odb) \
        $(HANDOFF_BUDGET_SDC) constraints/rf_slice_common.sdc \
        scripts/handoff/budgets.tcl scripts/handoff/sdc_budgets.tcl
	@$(call handoff_need,rf_slice/6_final.odb)
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	INPUT=build/rf_slice/6_final.odb SDC_FILES="$(HANDOFF_BUDGET_SDC)" OUTPUT=$@ \
	    $(call pnr_run,scripts/handoff/budgets.tcl,$(HANDOFF_LOGS)/rf_slice_budgets.log)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: handoff handoff-views handoff-inputs handoff-consistency

# Partition first, its views from the routed database, then the top
handoff:
	$(MAKE) --no-print-directory LEVEL=rf_slice final
	$(MAKE) --no-print-directory LEVEL=rf_slice abstract
	$(MAKE) --no-print-directory LEVEL=mudlark_rf final
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-consistency

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    test -f build/$$file || { echo "handoff: build/$$file is missing"; missing=1; }; \
	done; \
	exit $$missing

handoff-views: handoff-inputs $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)
	@cd $(HANDOFF_DIR) && ls -l rf_slice mudlark_rf

# The views of one level must come from the layout of the other that is
# handed off with them. A top routed before the partition's last views
# were written holds another partition.
handoff-consistency: handoff-inputs
	@failed=0; \
	for view in $(addprefix build/rf_slice/abstract/rf_slice,.lef _ss.lib _tt.lib _ff.lib); do \
	    if [ build/rf_slice/6_final.odb -nt $$view ]; then \
	        echo "handoff: $$view is older than the routed partition"; failed=1; fi; \
	    if [ $$view -nt build/mudlark_rf/6_final.odb ]; then \
	        echo "handoff: $$view is newer than the routed top"; failed=1; fi; \
	done; \
	if [ build/rf_slice/6_final.gds -nt build/mudlark_rf/6_final.gds ]; then \
	    echo "handoff: build/rf_slice/6_final.gds is newer than the top GDS that merges it"; failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "handoff: both levels are consistent"; fi; \
	exit $$failed

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Neither file may be written from a layout or an SDC that can't give
# every pin its place or every port its budget
HANDOFF_BAD = $(HANDOFF_LOGS)/bad

.PHONY: handoff-bad
handoff-bad:
	@$(call handoff_need,rf_slice/6_final.odb)
	@mkdir -p $(HANDOFF_BAD)
	@log=$(HANDOFF_BAD)/pin_inside.log; \
	if INPUT=build/rf_slice/6_final.odb SPOIL=tests/cases/handoff/pin_inside.tcl OUTPUT=$(HANDOFF_BAD)/pins.txt \
	    $(call pnr_try,scripts/handoff/pin_order.tcl,$$log); then \
	    echo "handoff: pin order written with a pin off the edge"; false; \
	elif grep -q 'opnd_valid lies inside the die' $$log; then \
	    echo "handoff: pin order refused the pin off the edge as it must"; \
	else echo "handoff: pin order failed, but not at the moved pin"; tail -20 $$log; false; fi
	@log=$(HANDOFF_BAD)/partial_budgets.log; \
	if INPUT=build/rf_slice/6_final.odb SDC_FILES=tests/cases/handoff/partial_budgets.sdc \
	    OUTPUT=$(HANDOFF_BAD)/budgets.txt $(call pnr_try,scripts/handoff/budgets.tcl,$$log); then \
	    echo "handoff: budgets written from a partial SDC"; false; \
	elif grep -q 'wb_data has no max budget' $$log && grep -q 'issue_op has 2 different max budgets' $$log; then \
	    echo "handoff: budgets refused the partial SDC as they must"; \
	else echo "handoff: budgets failed, but not at the unbudgeted ports"; tail -20 $$log; false; fi
