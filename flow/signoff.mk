# ----------------------------------------------------------------------
# signoff.mk                  Rebuild and sign-off of both levels
# ----------------------------------------------------------------------

SIGNOFF_RUN   = build/signoff_run
SIGNOFF_JOBS ?= 6

# After a change that moves the recorded figures, SIGNOFF_ARGS=--record
# writes this run's figures to runs/signoff.csv, to be committed with it
SIGNOFF_ARGS ?=

# Steps in the order they run, each with the steps that must pass first
SIGNOFF_STEPS = build-rf_slice build-mudlark_rf power-sources signoff-rf_slice signoff-mudlark_rf \
                check-targets check-scan sim-fourstate check-floorplan-rf_slice \
                equiv-rf_slice equiv-mudlark_rf

needs_build-mudlark_rf           = build-rf_slice
needs_signoff-rf_slice           = build-rf_slice
needs_signoff-mudlark_rf         = build-mudlark_rf power-sources signoff-rf_slice
needs_power-sources              = build-mudlark_rf
needs_check-targets              = build-rf_slice build-mudlark_rf
needs_check-scan                 = build-rf_slice build-mudlark_rf
needs_sim-fourstate              =
needs_check-floorplan-rf_slice   = build-rf_slice
needs_equiv-rf_slice             = build-rf_slice
needs_equiv-mudlark_rf           = build-mudlark_rf

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------
# Each step writes FAIL before it starts and its verdict at the end, so a
# step that stops halfway keeps FAIL. A step whose inputs were not built
# is not run, and fails.
signoff_verdict = $(SIGNOFF_RUN)/verdicts/$(1)

# $(1) step
define signoff_start
	@mkdir -p $(SIGNOFF_RUN)/verdicts $(SIGNOFF_RUN)/logs
	@echo "FAIL, stopped" > $(call signoff_verdict,$(1))
	@for need in $(needs_$(1)); do \
	    case "$$(cat $(call signoff_verdict,$$need) 2>/dev/null)" in \
	        PASS|"SIGNOFF PASS"|"SIGNOFF OPEN") ;; \
	        *) echo "FAIL, not run because $$need did not pass" | tee $(call signoff_verdict,$(1)); exit 1 ;; \
	    esac; \
	done
endef

# $(1) step
define signoff_pass
	@echo PASS > $(call signoff_verdict,$(1))
endef

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------
.PHONY: signoff signoff-summary $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# The partition's views are written by a make of their own, after the
# routed partition exists, because the Makefile picks their source
# database when it starts.
signoff-step-build-rf_slice:
	$(call signoff_start,build-rf_slice)
	$(MAKE) --no-print-directory LEVEL=rf_slice final
	$(MAKE) --no-print-directory LEVEL=rf_slice abstract
	$(call signoff_pass,build-rf_slice)

signoff-step-build-mudlark_rf:
	$(call signoff_start,build-mudlark_rf)
	$(MAKE) --no-print-directory LEVEL=mudlark_rf final
	$(call signoff_pass,build-mudlark_rf)

# The verdict is the last verdict line of the run. The testbench prints
# lines of its own that start with SIGNOFF too.
signoff-step-signoff-rf_slice signoff-step-signoff-mudlark_rf: signoff-step-signoff-%:
	$(call signoff_start,signoff-$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_RUN)/logs/signoff-$*.log; \
	    echo "exit $${PIPESTATUS[0]}" >> $(SIGNOFF_RUN)/logs/signoff-$*.log
	@verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)( |$$)' $(SIGNOFF_RUN)/logs/signoff-$*.log \
	    | tail -1 | cut -d' ' -f1,2); \
	status=$$(tail -1 $(SIGNOFF_RUN)/logs/signoff-$*.log); \
	case "$$verdict,$$status" in \
	    "SIGNOFF PASS,exit 0") echo "SIGNOFF PASS" ;; \
	    "SIGNOFF OPEN,exit 0") echo "SIGNOFF OPEN" ;; \
	    ,*) echo "FAIL, no verdict line ($$status)" ;; \
	    *) echo "FAIL, $$verdict ($$status)" ;; \
	esac > $(call signoff_verdict,signoff-$*)

signoff-step-check-targets signoff-step-check-scan signoff-step-sim-fourstate:
	$(call signoff_start,$(@:signoff-step-%=%))
	$(MAKE) --no-print-directory $(@:signoff-step-%=%)
	$(call signoff_pass,$(@:signoff-step-%=%))

signoff-step-check-floorplan-rf_slice:
	$(call signoff_start,check-floorplan-rf_slice)
	$(MAKE) --no-print-directory LEVEL=rf_slice CHECK_DB=build/rf_slice/6_final.odb check-floorplan
	$(call signoff_pass,check-floorplan-rf_slice)

signoff-step-equiv-rf_slice signoff-step-equiv-mudlark_rf: signoff-step-equiv-%:
	$(call signoff_start,equiv-$*)
	$(MAKE) --no-print-directory LEVEL=$* CHECK_DB=build/$*/6_final.odb equiv
	$(call signoff_pass,equiv-$*)

# ----------------------------------------------------------------------
# Run and summary
# ----------------------------------------------------------------------
# Every step runs, in order, whatever the one before gave. The top's
# sign-off takes each partition's power and verdict from the partition's
# own report, so it starts once the partition's run has passed. Run side
# by side, the top's power check looked for that report 3 minutes before
# it was written (run R22). Any failure makes the exit status non-zero.
# An open sign-off is not signed off, but it is no failure.
signoff:
	@rm -rf $(SIGNOFF_RUN)
	-$(MAKE) --no-print-directory signoff-step-build-rf_slice
	-$(MAKE) --no-print-directory signoff-step-build-mudlark_rf
	-$(MAKE) --no-print-directory signoff-step-power-sources
	-$(MAKE) --no-print-directory signoff-step-signoff-rf_slice
	-$(MAKE) --no-print-directory signoff-step-signoff-mudlark_rf
	-$(MAKE) --no-print-directory signoff-step-check-targets
	-$(MAKE) --no-print-directory signoff-step-check-scan
	-$(MAKE) --no-print-directory signoff-step-sim-fourstate
	-$(MAKE) --no-print-directory signoff-step-check-floorplan-rf_slice
	-$(MAKE) --no-print-directory signoff-step-equiv-rf_slice
	-$(MAKE) --no-print-directory signoff-step-equiv-mudlark_rf
	$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@mkdir -p $(SIGNOFF_RUN)
	@for step in $(SIGNOFF_STEPS); do \
	    verdict=$$(cat $(call signoff_verdict,$$step) 2>/dev/null || echo "FAIL, no verdict"); \
	    printf '%-26s %s\n' $$step "$$verdict"; \
	done > $(SIGNOFF_RUN)/verdicts.txt
	@{ printf '%-26s %s\n' Check Verdict ----- -------; cat $(SIGNOFF_RUN)/verdicts.txt; echo; \
	    if grep -qvE '^[^ ]+ +(SIGNOFF )?PASS$$' $(SIGNOFF_RUN)/verdicts.txt; then \
	        echo "Mudlark-RF is not signed off"; else echo "Mudlark-RF is signed off"; fi; \
	} | tee $(SIGNOFF_RUN)/summary.txt
	@! grep -qvE '^[^ ]+ +(PASS|SIGNOFF PASS|SIGNOFF OPEN)$$' $(SIGNOFF_RUN)/verdicts.txt

# ----------------------------------------------------------------------
# Supply points of the top
# ----------------------------------------------------------------------
# The sign-off configuration includes the top's supply points, generated
# from its grid into the build folder. 'make power-sources' writes them
# there and 'make power-sources-commit' copies them to the committed file,
# which the sign-off run compares with the built one ([[rebuilt]]).
POWER_SOURCES     = signoff/mudlark_rf.sources.toml
POWER_SOURCES_NEW = build/power/mudlark_rf.sources.toml

$(POWER_SOURCES_NEW): build/mudlark_rf/2_4_pdn.odb scripts/power/sources.tcl
	@mkdir -p $(dir $@)
	INPUT=$< OUTPUT=$@ $(call pnr_run,scripts/power/sources.tcl,build/power/sources.log)

.PHONY: power-sources power-sources-commit
power-sources: $(POWER_SOURCES_NEW)

power-sources-commit: $(POWER_SOURCES_NEW)
	cp $< $(POWER_SOURCES)

signoff-step-power-sources:
	$(call signoff_start,power-sources)
	$(MAKE) --no-print-directory power-sources
	$(call signoff_pass,power-sources)
