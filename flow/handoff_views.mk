# ----------------------------------------------------------------------
# handoff_views.mk            Abstract and timing views of the top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# The top's views are written by the level's own view rules, in a make of
# that level, from the routed top named by its real path. No layout stage
# is then rebuilt from here, and each view is written again only when its
# stamp changes.
HANDOFF_TOP_VIEWS = .lef _ss.lib _tt.lib _ff.lib

define handoff_top_view
$(HANDOFF_TOP)/mudlark_rf$(1): FORCE
	@$$(call handoff_need,mudlark_rf/6_final.odb)
	@$$(MAKE) --no-print-directory LEVEL=mudlark_rf \
	    ABSTRACT_SOURCE=$$(call handoff_input,mudlark_rf/6_final.odb) build/mudlark_rf/abstract/mudlark_rf$(1)
	@mkdir -p $$(dir $$@)
	cp build/mudlark_rf/abstract/mudlark_rf$(1) $$@
endef
$(foreach view,$(HANDOFF_TOP_VIEWS),$(eval $(call handoff_top_view,$(view))))

# ----------------------------------------------------------------------
# View against flat timing
# ----------------------------------------------------------------------
# A few port arcs and the clock insertion of each timing view, beside the
# flat timing of both levels at the same corner. Each corner takes two
# sessions, the flat design first.
ARCS_DIR     ?= $(HANDOFF_LOGS)/arcs
ARCS_VIEWS   ?= $(HANDOFF_TOP)
ARCS_CORNERS ?= ss tt ff

corner_upper  = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(1) corner
arcs_env = FLAT_LIB_FILES="$(strip $(call target_libs,$(call corner_upper,$(1))))" CORNER=$(1) \
           SLICE_NETLIST=$(TARGETS_DIR)/rf_slice.v TOP_NETLIST=$(TARGETS_DIR)/mudlark_rf.v \
           SLICE_SPEF=build/rf_slice/6_final_rc.spef TOP_SPEF=build/mudlark_rf/6_final_rc.spef \
           TOP_SDC=constraints/mudlark_rf_func.sdc ARCS_DIR=$(ARCS_DIR) \
           FLAT_ARCS=$(ARCS_DIR)/flat_$(1).txt VIEW_LIB=$(ARCS_VIEWS)/mudlark_rf_$(1).lib

.PHONY: handoff-view-arcs
handoff-view-arcs: $(TARGET_NETLISTS)
	@mkdir -p $(ARCS_DIR)
	@for corner in $(ARCS_CORNERS); do \
	    test -f $(ARCS_VIEWS)/mudlark_rf_$$corner.lib || { echo "view arcs: $(ARCS_VIEWS)/mudlark_rf_$$corner.lib is missing"; exit 1; }; \
	done
	@$(foreach corner,$(ARCS_CORNERS), \
	    $(call arcs_env,$(corner)) ARCS_OUTPUT=$(ARCS_DIR)/flat_$(corner).txt \
	        $(call pnr_run,scripts/handoff/flat_arcs.tcl,$(ARCS_DIR)/flat_$(corner).log) || exit 1; \
	    $(call arcs_env,$(corner)) \
	        $(call pnr_run,scripts/handoff/view_arcs.tcl,$(ARCS_DIR)/view_$(corner).log) || exit 1; \
	    grep '^view_arcs:' $(ARCS_DIR)/view_$(corner).log;)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Pins on the north and south edges, blockages on the signal layers, the
# supply grid as the pins above them, and every port timed in each view.
# The check must fail on an abstract with a supply layer blocked.
VIEW_CHECK_DIR ?= $(HANDOFF_TOP)
VIEW_CHECK_LOG  = $(HANDOFF_LOGS)/view_check
view_check_env  = TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEW_CHECK_DIR)/mudlark_rf.lef \
                  VIEW_LIBS="$(foreach corner,ss tt ff,$(VIEW_CHECK_DIR)/mudlark_rf_$(corner).lib)"

.PHONY: handoff-view-check handoff-view-check-bad
handoff-view-check:
	@mkdir -p $(VIEW_CHECK_LOG)
	@$(view_check_env) $(call pnr_try,scripts/handoff/check_views.tcl,$(VIEW_CHECK_LOG)/check.log); status=$$?; \
	    grep -E '^(TARGET|view_check:)' $(VIEW_CHECK_LOG)/check.log || tail -20 $(VIEW_CHECK_LOG)/check.log; \
	    exit $$status

handoff-view-check-bad:
	@mkdir -p $(VIEW_CHECK_LOG)
	@log=$(VIEW_CHECK_LOG)/bad_blocked_m8.log; \
	if $(view_check_env) SPOIL=tests/cases/handoff/top_view_blocked_m8.tcl \
	    $(call pnr_try,scripts/handoff/check_views.tcl,$$log); then \
	    echo "view check: passed an abstract with M8 blocked"; false; \
	elif grep -q '^TARGET lef_blocked_layers .* FAIL$$' $$log; then \
	    echo "view check: fails on the abstract with M8 blocked as it must"; grep '^TARGET lef_blocked_layers ' $$log; \
	else echo "view check: failed, but not at the blocked layers"; tail -20 $$log; false; fi
