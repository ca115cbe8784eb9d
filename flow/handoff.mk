# ----------------------------------------------------------------------
# handoff.mk                  Views handed to chip integration
# ----------------------------------------------------------------------

HANDOFF_DIR   = build/handoff
HANDOFF_SLICE = $(HANDOFF_DIR)/rf_slice
HANDOFF_TOP   = $(HANDOFF_DIR)/mudlark_rf
HANDOFF_LOGS  = $(HANDOFF_DIR)/logs

include flow/handoff_sdc.mk

# A built file is named by its real path, so that make takes it as a plain
# input and never rebuilds a layout from here. The levels are built first
# by the handoff target, each in a make of its own level.
handoff_input = $(realpath build/$(1))
handoff_need  = test -f build/$(1) || { echo "handoff: build/$(1) is missing"; false; }

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE)/rf_slice, \
                        .gds .lef _ss.lib _tt.lib _ff.lib .v .spef _pins.txt _budgets.txt) \
                      $(call handoff_sdc_files,rf_slice)
HANDOFF_TOP_FILES   = $(addprefix $(HANDOFF_TOP)/mudlark_rf, \
                        .gds .lef _ss.lib _tt.lib _ff.lib .v .spef _pins.txt) \
                      $(call handoff_sdc_files,mudlark_rf)

# Built files that the hand-off reads
HANDOFF_INPUTS = $(foreach level,rf_slice mudlark_rf,$(addprefix $(level)/6_final,.odb .def .gds _rc.spef)) \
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
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level).spef,$(level)/6_final_rc.spef)) \
    $(foreach mode,func shift common, \
        $(eval $(call handoff_source,$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc,constraints/$(level)_$(mode).sdc))))

$(foreach view,.lef _ss.lib _tt.lib _ff.lib, \
    $(eval $(call handoff_copy,$(HANDOFF_SLICE)/rf_slice$(view),rf_slice/abstract/rf_slice$(view))))

include flow/handoff_views.mk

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
# Flat reports
# ----------------------------------------------------------------------
# Flat timing and clocks of the assembled design, one session a corner,
# from the netlists and parasitics of the hand-off itself
HANDOFF_FLAT_CORNERS  = ss ff
HANDOFF_REPORTS  = $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(addprefix $(HANDOFF_TOP)/mudlark_rf_, \
                       timing_$(corner).txt clocks_$(corner).txt)) \
                   $(HANDOFF_TOP)/mudlark_rf_targets.txt

HANDOFF_FLAT_INPUTS = $(HANDOFF_SLICE)/rf_slice.v $(HANDOFF_SLICE)/rf_slice.spef \
                      $(HANDOFF_TOP)/mudlark_rf.v $(HANDOFF_TOP)/mudlark_rf.spef \
                      $(addprefix scripts/targets/,flat_link.tcl flat_load.tcl verdict.tcl)

# $(1) corner. The later assignments replace those of the target checks.
handoff_flat_env = $(call flat_env,$(1)) \
                   SLICE_NETLIST=$(HANDOFF_SLICE)/rf_slice.v SLICE_SPEF=$(HANDOFF_SLICE)/rf_slice.spef \
                   TOP_NETLIST=$(HANDOFF_TOP)/mudlark_rf.v TOP_SPEF=$(HANDOFF_TOP)/mudlark_rf.spef

# $(1) corner
define handoff_flat_reports
$(HANDOFF_TOP)/mudlark_rf_timing_$(1).txt $(HANDOFF_TOP)/mudlark_rf_clocks_$(1).txt &: \
        $(HANDOFF_FLAT_INPUTS) scripts/handoff/flat_reports.tcl \
        constraints/mudlark_rf_func.sdc constraints/mudlark_rf_common.sdc
	@mkdir -p $(HANDOFF_LOGS)
	$$(call handoff_flat_env,$(1)) \
	    TIMING_OUTPUT=$(HANDOFF_TOP)/mudlark_rf_timing_$(1).txt CLOCK_OUTPUT=$(HANDOFF_TOP)/mudlark_rf_clocks_$(1).txt \
	    $$(call pnr_run,scripts/handoff/flat_reports.tcl,$(HANDOFF_LOGS)/flat_reports_$(1).log)
endef
$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(eval $(call handoff_flat_reports,$(corner))))

# ----------------------------------------------------------------------
# Target table
# ----------------------------------------------------------------------
# Figures come from the target checks and sign-off runs in the build
# folder, which must be those of the run named by HANDOFF_RUN (make
# handoff HANDOFF_RUN=R15). A target without a figure fails the rule.
HANDOFF_RUN         ?=
HANDOFF_TARGETS      = scripts/handoff/targets.txt
HANDOFF_TARGET_LOGS ?= $(TARGETS_DIR)/logs
HANDOFF_SIGNOFF     ?= build/signoff

$(HANDOFF_TOP)/mudlark_rf_targets.txt: $(HANDOFF_TARGETS) scripts/handoff/target_table.py \
        $(HANDOFF_TOP)/mudlark_rf_clocks_ff.txt FORCE
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run of the figures, as in HANDOFF_RUN=R15"; false; }
	python3 scripts/handoff/target_table.py --targets $(HANDOFF_TARGETS) --run $(HANDOFF_RUN) \
	    --logs $(HANDOFF_TARGET_LOGS) --signoff $(HANDOFF_SIGNOFF) --handoff $(HANDOFF_DIR) --output $@

# ----------------------------------------------------------------------
# Coverage of the pin-order and budget files
# ----------------------------------------------------------------------
# Every pin in the order of the integration notes, at the partition and
# in each placed copy, and every budget of the specification, measured
# in each copy at both corners in both modes
HANDOFF_MODES       = func shift
HANDOFF_DOCS        = doc/interface.rst doc/integration.rst doc/specification.rst
HANDOFF_PLACED      = $(HANDOFF_LOGS)/mudlark_rf_placed_pins.txt
HANDOFF_BUDGET_LOGS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS), \
                          $(HANDOFF_LOGS)/port_budgets_$(mode)_$(corner).log))

$(HANDOFF_PLACED): $(call handoff_input,mudlark_rf/6_final.odb) scripts/handoff/placed_pins.tcl
	@$(call handoff_need,mudlark_rf/6_final.odb)
	@mkdir -p $(dir $@)
	INPUT=build/mudlark_rf/6_final.odb OUTPUT=$@ \
	    $(call pnr_run,scripts/handoff/placed_pins.tcl,$(HANDOFF_LOGS)/mudlark_rf_placed_pins.log)

# The session's own exit status is not used, because the coverage check
# reads every figure of the log and fails on a missing or failing one
# $(1) mode, $(2) corner
define handoff_budget_session
$(HANDOFF_LOGS)/port_budgets_$(1)_$(2).log: $(HANDOFF_FLAT_INPUTS) \
        scripts/targets/port_budgets.tcl scripts/handoff/sdc_budgets.tcl \
        constraints/rf_slice_$(1).sdc constraints/mudlark_rf_$(1).sdc
	@mkdir -p $$(dir $$@)
	$$(call handoff_flat_env,$(2)) SLICE_SDC=constraints/rf_slice_$(1).sdc TOP_SDC=constraints/mudlark_rf_$(1).sdc \
	    $$(call pnr_try,scripts/targets/port_budgets.tcl,$$@) || true
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS), \
    $(eval $(call handoff_budget_session,$(mode),$(corner)))))

# $(1) pin-order file, $(2) placed pins, $(3) budget file, $(4) budget logs
handoff_coverage = python3 scripts/handoff/check_coverage.py --interface doc/interface.rst \
                       --integration doc/integration.rst --specification doc/specification.rst \
                       --pins $(1) --placed $(2) --budgets $(3) --budget-logs $(4)

handoff-coverage: $(HANDOFF_SLICE)/rf_slice_pins.txt $(HANDOFF_PLACED) $(HANDOFF_SLICE)/rf_slice_budgets.txt \
        $(HANDOFF_BUDGET_LOGS) $(HANDOFF_DOCS) scripts/handoff/check_coverage.py
	@$(call handoff_coverage,$(HANDOFF_SLICE)/rf_slice_pins.txt,$(HANDOFF_PLACED), \
	    $(HANDOFF_SLICE)/rf_slice_budgets.txt,$(HANDOFF_BUDGET_LOGS))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: handoff handoff-views handoff-inputs handoff-consistency handoff-coverage handoff-reports

# Partition first, its views from the routed database, then the top
handoff:
	$(MAKE) --no-print-directory LEVEL=rf_slice final
	$(MAKE) --no-print-directory LEVEL=rf_slice abstract
	$(MAKE) --no-print-directory LEVEL=mudlark_rf final
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-consistency
	$(MAKE) --no-print-directory handoff-coverage
	$(MAKE) --no-print-directory handoff-reports

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    test -f build/$$file || { echo "handoff: build/$$file is missing"; missing=1; }; \
	done; \
	exit $$missing

handoff-views: handoff-inputs $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)
	@cd $(HANDOFF_DIR) && ls -l rf_slice mudlark_rf

handoff-reports: $(HANDOFF_REPORTS)
	@cd $(HANDOFF_TOP) && ls -l $(notdir $(HANDOFF_REPORTS))

# The views of one level must come from the layout of the other that is
# handed off with them. Each level's stamps are summed again from the
# files as they stand and compared with the stored ones, so that file
# dates play no part. The top's database stamp holds the partition's
# views and its GDS stamp the partition's GDS, while the partition's view
# and GDS stamps hold its routed database.
HANDOFF_SLICE_BUILD ?= build/rf_slice
HANDOFF_TOP_BUILD   ?= build/mudlark_rf

handoff-consistency: handoff-inputs
	@failed=0; \
	$(MAKE) --no-print-directory LEVEL=rf_slice BUILD=$(HANDOFF_SLICE_BUILD) handoff-stamps-partition || failed=1; \
	$(MAKE) --no-print-directory LEVEL=mudlark_rf BUILD=$(HANDOFF_TOP_BUILD) handoff-stamps-top || failed=1; \
	if [ $$failed -eq 0 ]; then echo "handoff: both levels are consistent"; fi; \
	exit $$failed

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------
# The files and words of each stamp are those of its rule in the
# Makefile, and a change there must be made here too. A stamp that can't
# be summed, or differs, fails. Nothing is written.

# $(1) stamp, $(2) files, $(3) words
handoff_stamp_same = \
    if [ ! -f $(1) ]; then echo "handoff: $(1) is missing"; failed=1; \
    elif { echo '$(strip $(3))'; sha256sum $(2); } | sha256sum | cmp -s - $(1); then \
        echo "handoff: $(1) matches its inputs"; \
    else echo "handoff: $(1) differs from the sum of its inputs as they stand"; failed=1; fi;

# $(1) view, $(2) script, $(3) input, $(4) words of the view's own
handoff_view_same = $(call handoff_stamp_same,$(STAMPS)/$(notdir $(1)).sum, \
                      $(3) $(call sourced,$(2)) $(COMMON_TCL),$(4) $(LEF_FILES))

handoff_gds_same  = $(call handoff_stamp_same,$(STAMPS)/6_final.gds.sum, \
                      $(BUILD)/6_final.def $(GDS_SCRIPT) $(COMMON_TCL) $(PARTITION_GDS),$(GDS_ENV) $(LEF_FILES))

handoff_final_files = $(BUILD)/5_2_eco.odb $(call sourced,$(call stage_script,final)) $(COMMON_TCL) $(MACRO_VIEWS)
handoff_final_words = $(LEF_FILES) $(LIB_FILES) $(BACK_END_ENV)

.PHONY: handoff-stamps-partition handoff-stamps-top

# Run with LEVEL and BUILD of the partition
handoff-stamps-partition:
	@failed=0; \
	$(call handoff_view_same,$(ABSTRACT)/$(DESIGN_TOP).lef,flow/common/abstract.tcl,$(ABSTRACT_SOURCE)) \
	$(call handoff_view_same,$(ABSTRACT)/$(DESIGN_TOP)_ss.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),LIB_FILES="$(SYNTH_LIBS)") \
	$(call handoff_view_same,$(ABSTRACT)/$(DESIGN_TOP)_tt.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),LIB_FILES="$(TYPICAL_LIBS)") \
	$(call handoff_view_same,$(ABSTRACT)/$(DESIGN_TOP)_ff.lib,flow/common/abstract.tcl,$(ABSTRACT_SOURCE),LIB_FILES="$(FAST_LIBS)") \
	$(call handoff_view_same,$(BUILD)/6_final.def,flow/common/export.tcl,$(BUILD)/6_final.odb) \
	$(call handoff_gds_same) \
	exit $$failed

# Run with LEVEL and BUILD of the top
handoff-stamps-top:
	@failed=0; \
	$(call handoff_stamp_same,$(STAMPS)/6_final.sum,$(handoff_final_files),$(handoff_final_words)) \
	$(call handoff_view_same,$(BUILD)/6_final.def,flow/common/export.tcl,$(BUILD)/6_final.odb) \
	$(call handoff_gds_same) \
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
	@$(MAKE) --no-print-directory handoff-coverage-bad handoff-consistency-bad handoff-table-bad

# Every pin in the documented order and every budget held in every copy,
# shown failing on a pin order, a placement, an SDC and a copy's timing
# that each break one of them
HANDOFF_CASES = tests/cases/handoff

# $(1) case, $(2) text that the check must print, $(3) pin-order file,
# $(4) placed pins, $(5) budget file, $(6) budget logs
define handoff_coverage_bad
	@log=$(HANDOFF_BAD)/coverage_$(1).log; \
	if $(call handoff_coverage,$(3),$(4),$(5),$(6)) > $$log 2>&1; then \
	    echo "handoff: coverage passed the bad input $(1)"; false; \
	elif grep -q '$(2)' $$log; then \
	    echo "handoff: coverage fails on $(1) as it must"; grep '$(2)' $$log; \
	else echo "handoff: coverage failed on $(1), but not at the bad input"; tail -20 $$log; false; fi
endef

.PHONY: handoff-coverage-bad
handoff-coverage-bad: $(HANDOFF_SLICE)/rf_slice_pins.txt $(HANDOFF_PLACED) $(HANDOFF_SLICE)/rf_slice_budgets.txt \
        $(HANDOFF_BUDGET_LOGS)
	@mkdir -p $(HANDOFF_BAD)
	INPUT=build/rf_slice/6_final.odb SPOIL=$(HANDOFF_CASES)/pins_swapped.tcl OUTPUT=$(HANDOFF_BAD)/pins_swapped.txt \
	    $(call pnr_run,scripts/handoff/pin_order.tcl,$(HANDOFF_BAD)/pins_swapped.log)
	INPUT=build/mudlark_rf/6_final.odb SPOIL=$(HANDOFF_CASES)/copy_flipped.tcl OUTPUT=$(HANDOFF_BAD)/copy_flipped.txt \
	    $(call pnr_run,scripts/handoff/placed_pins.tcl,$(HANDOFF_BAD)/copy_flipped.log)
	INPUT=build/rf_slice/6_final.odb SDC_FILES="$(HANDOFF_CASES)/short_valid_func.sdc constraints/rf_slice_shift.sdc" \
	    OUTPUT=$(HANDOFF_BAD)/short_valid.txt $(call pnr_run,scripts/handoff/budgets.tcl,$(HANDOFF_BAD)/short_valid.log)
	$(call handoff_flat_env,ss) SPOIL=tests/cases/targets/late_writeback.tcl \
	    $(call pnr_try,scripts/targets/port_budgets.tcl,$(HANDOFF_BAD)/port_budgets_func_ss.log) || true
	$(call handoff_coverage_bad,pins_swapped,R0 order from the lane end departs, \
	    $(HANDOFF_BAD)/pins_swapped.txt,$(HANDOFF_PLACED),$(HANDOFF_SLICE)/rf_slice_budgets.txt,$(HANDOFF_BUDGET_LOGS))
	$(call handoff_coverage_bad,copy_flipped,u_slice3 is placed .*MX.* the documents give R180,$(HANDOFF_SLICE)/rf_slice_pins.txt, \
	    $(HANDOFF_BAD)/copy_flipped.txt,$(HANDOFF_SLICE)/rf_slice_budgets.txt,$(HANDOFF_BUDGET_LOGS))
	$(call handoff_coverage_bad,short_valid,opnd_valid in func is output 500 -20,$(HANDOFF_SLICE)/rf_slice_pins.txt, \
	    $(HANDOFF_PLACED),$(HANDOFF_BAD)/short_valid.txt,$(HANDOFF_BUDGET_LOGS))
	$(call handoff_coverage_bad,late_writeback,u_slice2_wb_data_max_ss is .* the budget does not hold, \
	    $(HANDOFF_SLICE)/rf_slice_pins.txt,$(HANDOFF_PLACED),$(HANDOFF_SLICE)/rf_slice_budgets.txt, \
	    $(HANDOFF_BAD)/port_budgets_func_ss.log)

# The stamps of both levels are written into a scratch folder by the
# Makefile's own stamp rules, with every layout file marked old so that
# nothing is built, and checked. One byte of the scratch copy of a
# partition view, then of the partition GDS, is changed, and the top's
# database stamp, then its GDS stamp, must no longer match.
HANDOFF_SCRATCH = $(HANDOFF_BAD)/consistency
HANDOFF_SCRATCH_SLICE = $(HANDOFF_SCRATCH)/rf_slice
HANDOFF_SCRATCH_TOP   = $(HANDOFF_SCRATCH)/mudlark_rf

handoff_scratch_slice = LEVEL=rf_slice BUILD=$(HANDOFF_SCRATCH_SLICE)
handoff_scratch_top   = LEVEL=mudlark_rf BUILD=$(HANDOFF_SCRATCH_TOP) SLICE_DIR=$(HANDOFF_SCRATCH_SLICE)/abstract \
                        PARTITION_GDS=$(HANDOFF_SCRATCH_SLICE)/6_final.gds

# $(1) case, $(2) stamp that must differ
define handoff_consistency_bad
	@log=$(HANDOFF_BAD)/consistency_$(1).log; \
	{ $(MAKE) --no-print-directory $(handoff_scratch_slice) handoff-stamps-partition && \
	  $(MAKE) --no-print-directory $(handoff_scratch_top) handoff-stamps-top; } > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "handoff: consistency passed the bad input $(1)"; false; \
	elif grep -q '^handoff: $(2) differs' $$log; then \
	    echo "handoff: consistency fails on $(1) as it must"; grep 'differs' $$log; \
	else echo "handoff: consistency failed on $(1), but not at $(2)"; cat $$log; false; fi
endef

.PHONY: handoff-consistency-bad
handoff-consistency-bad:
	rm -rf $(HANDOFF_SCRATCH) && mkdir -p $(HANDOFF_SCRATCH_SLICE)/abstract $(HANDOFF_SCRATCH_TOP)
	for file in 6_final.odb 6_final.def; do \
	    ln -s $(abspath $(HANDOFF_SLICE_BUILD))/$$file $(HANDOFF_SCRATCH_SLICE)/$$file || exit 1; done
	for file in 5_2_eco.odb 6_final.odb 6_final.def slice_ports.tcl; do \
	    ln -s $(abspath $(HANDOFF_TOP_BUILD))/$$file $(HANDOFF_SCRATCH_TOP)/$$file || exit 1; done
	cp $(HANDOFF_SLICE_BUILD)/6_final.gds $(HANDOFF_SCRATCH_SLICE)/
	cp $(HANDOFF_SLICE_BUILD)/abstract/rf_slice.lef $(HANDOFF_SLICE_BUILD)/abstract/rf_slice_*.lib \
	    $(HANDOFF_SCRATCH_SLICE)/abstract/
	$(MAKE) --no-print-directory $(handoff_scratch_slice) \
	    $(addprefix -o $(HANDOFF_SCRATCH_SLICE)/,6_final.odb 6_final.def) \
	    $(addprefix $(HANDOFF_SCRATCH_SLICE)/stamps/,rf_slice.lef.sum rf_slice_ss.lib.sum rf_slice_tt.lib.sum \
	        rf_slice_ff.lib.sum 6_final.def.sum 6_final.gds.sum) > $(HANDOFF_SCRATCH)/stamps.log
	$(MAKE) --no-print-directory $(handoff_scratch_top) -o partitions \
	    $(addprefix -o $(HANDOFF_SCRATCH_TOP)/,5_2_eco.odb 6_final.odb 6_final.def slice_ports.tcl) \
	    $(addprefix $(HANDOFF_SCRATCH_TOP)/stamps/,6_final.sum 6_final.def.sum 6_final.gds.sum) >> $(HANDOFF_SCRATCH)/stamps.log
	$(MAKE) --no-print-directory $(handoff_scratch_slice) handoff-stamps-partition
	$(MAKE) --no-print-directory $(handoff_scratch_top) handoff-stamps-top
	python3 $(HANDOFF_CASES)/one_byte.py $(HANDOFF_SCRATCH_SLICE)/abstract/rf_slice_ss.lib
	$(call handoff_consistency_bad,view_byte,$(HANDOFF_SCRATCH_TOP)/stamps/6_final.sum)
	cp $(HANDOFF_SLICE_BUILD)/abstract/rf_slice_ss.lib $(HANDOFF_SCRATCH_SLICE)/abstract/
	python3 $(HANDOFF_CASES)/one_byte.py $(HANDOFF_SCRATCH_SLICE)/6_final.gds
	$(call handoff_consistency_bad,gds_byte,$(HANDOFF_SCRATCH_TOP)/stamps/6_final.gds.sum)

# The table must not be written while a target lacks its figure
.PHONY: handoff-table-bad
handoff-table-bad:
	@mkdir -p $(HANDOFF_BAD)
	@log=$(HANDOFF_BAD)/unmeasured_targets.log; \
	if python3 scripts/handoff/target_table.py --targets $(HANDOFF_CASES)/unmeasured_targets.txt --run R0 \
	    --logs $(HANDOFF_TARGET_LOGS) --signoff $(HANDOFF_SIGNOFF) --handoff $(HANDOFF_DIR) \
	    --output $(HANDOFF_BAD)/unmeasured_targets.txt > $$log 2>&1; then \
	    echo "handoff: target table written without a figure"; false; \
	elif grep -q 'clock_tree_tt.log is missing' $$log && grep -q 'has no figure core_insertion_tt' $$log && \
	    [ ! -f $(HANDOFF_BAD)/unmeasured_targets.txt ]; then \
	    echo "handoff: target table refused the unmeasured target as it must"; grep '^target_table' $$log; \
	else echo "handoff: target table failed, but not at the unmeasured target"; cat $$log; false; fi
