# ----------------------------------------------------------------------
# targets.mk                  Target checks of the assembled design
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# The checks read the routed layouts as they stand and never rebuild
# them, so no layout file is a prerequisite here.
TARGETS_DIR      = build/targets
TARGET_CORNERS   = ss ff
TARGET_SLICE_DB  = build/rf_slice/6_final.odb
TARGET_TOP_DB    = build/mudlark_rf/6_final.odb
TARGET_SRAM_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Every threshold is read, so that a netlist links whatever cells it holds
target_libs = $(let KIT_VTS,RVT LVT SLVT,$(call corner_libs,$(subst ss,SS,$(subst ff,FF,$(1))))) \
              $(TARGET_SRAM_LIB)

# $(1) corner
flat_env = FLAT_LIB_FILES="$(strip $(call target_libs,$(1)))" CORNER=$(1) \
           SLICE_NETLIST=$(TARGETS_DIR)/rf_slice.v TOP_NETLIST=$(TARGETS_DIR)/mudlark_rf.v \
           SLICE_SPEF=build/rf_slice/6_final_rc.spef TOP_SPEF=build/mudlark_rf/6_final_rc.spef \
           SLICE_SDC=constraints/rf_slice_func.sdc TOP_SDC=constraints/mudlark_rf_func.sdc

# ----------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------
# Written again whenever the database is newer. A database newer than its
# parasitics is a level caught in the middle of a rebuild.
$(TARGETS_DIR)/%.v: FORCE
	@mkdir -p $(TARGETS_DIR)/logs
	@test -f build/$*/6_final.odb || { echo "targets: build/$*/6_final.odb is missing"; false; }
	@test -f build/$*/6_final_rc.spef || { echo "targets: build/$*/6_final_rc.spef is missing"; false; }
	@if [ build/$*/6_final.odb -nt build/$*/6_final_rc.spef ]; then \
	    echo "targets: build/$*/6_final.odb is newer than its parasitics"; false; fi
	@if [ ! -f $@ ] || [ build/$*/6_final.odb -nt $@ ]; then \
	    echo "targets: writing $@"; \
	    INPUT=build/$*/6_final.odb OUTPUT=$@ \
	        $(call pnr_run,flow/common/export.tcl,$(TARGETS_DIR)/logs/$*_export.log); fi

TARGET_NETLISTS = $(TARGETS_DIR)/rf_slice.v $(TARGETS_DIR)/mudlark_rf.v

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# $(1) check, $(2) log, $(3) environment. Prints the check's figures and
# keeps its exit status.
define target_run
	@mkdir -p $(TARGETS_DIR)/logs
	@$(3) $(call pnr_try,scripts/targets/$(1).tcl,$(2)); status=$$?; \
	    grep -E '^(TARGET|$(1):)' $(2) || tail -20 $(2); exit $$status
endef

# $(1) check, $(2) bad input, $(3) figure that must fail, $(4) environment
define target_bad_run
	@mkdir -p $(TARGETS_DIR)/logs
	@log=$(TARGETS_DIR)/logs/bad_$(basename $(notdir $(2))).log; \
	if $(4) $(call pnr_try,scripts/targets/$(1).tcl,$$log); then \
	    echo "targets: $(1) passed the bad input $(2)"; false; \
	elif grep -q '^TARGET $(3) .* FAIL$$' $$log; then \
	    echo "targets: $(1) fails on $(2) as it must"; grep '^TARGET $(3) ' $$log; \
	else \
	    echo "targets: $(1) failed on $(2), but not at $(3)"; tail -20 $$log; false; fi
endef

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
TARGET_CHECKS = flat_timing port_budgets clock_tree utilization partition_placement \
                hold_buffers threshold_mix

.PHONY: check-targets check-targets-bad $(addprefix target-,$(TARGET_CHECKS))

# Every check runs, and the target fails at the end if any of them did
check-targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do \
	    $(MAKE) --no-print-directory target-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets: failing checks:$$failed"; false; fi

# Flat timing, one corner a session
target-flat_timing target-port_budgets target-clock_tree: $(TARGET_NETLISTS)
	@failed=0; \
	for corner in $(TARGET_CORNERS); do \
	    $(MAKE) --no-print-directory target-corner CHECK=$(@:target-%=%) CORNER=$$corner || failed=1; \
	done; \
	exit $$failed

.PHONY: target-corner
target-corner:
	$(call target_run,$(CHECK),$(TARGETS_DIR)/logs/$(CHECK)_$(CORNER).log,$(call flat_env,$(CORNER)))

target-utilization:
	$(call target_run,utilization,$(TARGETS_DIR)/logs/utilization.log,INPUT=$(TARGET_SLICE_DB))

target-partition_placement:
	$(call target_run,partition_placement,$(TARGETS_DIR)/logs/partition_placement.log,INPUT=$(TARGET_TOP_DB))

target-hold_buffers target-threshold_mix: $(TARGET_NETLISTS)
	$(call target_run,$(@:target-%=%),$(TARGETS_DIR)/logs/$(@:target-%=%).log,$(call flat_env,ss))

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each check must fail on a layout or constraint spoiled on purpose, at
# the figure that the spoil breaks
BAD = tests/cases/targets

check-targets-bad: $(TARGET_NETLISTS)
	$(call target_bad_run,flat_timing,$(BAD)/late_dispatch.tcl,u_slice1_to_top_setup_ss, \
	    $(call flat_env,ss) SPOIL=$(BAD)/late_dispatch.tcl)
	$(call target_bad_run,flat_timing,$(BAD)/empty_partition.spef,unannotated_drivers_ss, \
	    $(call flat_env,ss) SLICE_SPEF=$(BAD)/empty_partition.spef)
	$(call target_bad_run,port_budgets,$(BAD)/late_writeback.tcl,u_slice2_wb_data_max_ss, \
	    $(call flat_env,ss) SPOIL=$(BAD)/late_writeback.tcl)
	$(call target_bad_run,clock_tree,$(BAD)/early_sram.tcl,core_skew_ss, \
	    $(call flat_env,ss) SPOIL=$(BAD)/early_sram.tcl)
	$(call target_bad_run,clock_tree,$(BAD)/slow_trunk.tcl,core_insertion_ss, \
	    $(call flat_env,ss) SPOIL=$(BAD)/slow_trunk.tcl)
	$(call target_bad_run,utilization,$(BAD)/logic_removed.tcl,utilization_pct, \
	    INPUT=$(TARGET_SLICE_DB) SPOIL=$(BAD)/logic_removed.tcl)
	$(call target_bad_run,partition_placement,$(BAD)/partitions_moved.tcl,channel_west_um, \
	    INPUT=$(TARGET_TOP_DB) SPOIL=$(BAD)/partitions_moved.tcl)
	$(call target_bad_run,hold_buffers,$(BAD)/extra_hold_buffers.tcl,hold_share_mudlark_rf_pct, \
	    $(call flat_env,ss) SPOIL=$(BAD)/extra_hold_buffers.tcl)
	$(call target_bad_run,threshold_mix,$(BAD)/slvt_swap.tcl,slvt_share_assembled_pct, \
	    $(call flat_env,ss) SPOIL=$(BAD)/slvt_swap.tcl)
