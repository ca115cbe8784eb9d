# ----------------------------------------------------------------------
# sim.mk                      Four-state simulation of the testbenches
# ----------------------------------------------------------------------
# Every run of the top and partition testbenches in the four-state
# simulator, from reset asserted at time zero. The benches fail a run on
# any unknown control output, so a pass here is the project's check that
# no control output is unknown after reset.

SIM_DIR      = build/sim
SIM_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Top bench, from its design file
SIM_TOP_PY   = import json; d = json.load(open('designs/mudlark_rf.json')); b = d['bench']
SIM_TOP      = $(shell python3 -c "$(SIM_TOP_PY); print(b['top'])")
SIM_TOP_F    = $(shell python3 -c "$(SIM_TOP_PY); print(' '.join(d['files'] + b['files']))")
SIM_TOP_RUNS = $(shell python3 -c "$(SIM_TOP_PY); [print(r.replace(' ', ',')) for r in b['plusargs']]")

# Partition bench, from the sign-off configuration
SIM_PART_PY   = import json, tomllib; d = json.load(open('designs/rf_slice.json')); \
                b = tomllib.load(open('signoff/rf_slice.toml', 'rb'))['extra_bench'][0]
SIM_PART      = $(shell python3 -c "$(SIM_PART_PY); print(b['top'])")
SIM_PART_F    = $(shell python3 -c "$(SIM_PART_PY); print(' '.join(d['files'] + b['files']))")
SIM_PART_RUNS = $(shell python3 -c "$(SIM_PART_PY); [print(r.replace(' ', ',')) for r in b['plusargs']]")

# $(1) log folder, $(2) bench top, $(3) sources, $(4) runs
define sim_runs
	@mkdir -p $(SIM_DIR)/$(1)
	@printf '%s\n' $(SIM_CELLS) macros/fakeram7_64x256.sv $(3) > $(SIM_DIR)/$(1)/files.f
	@failed=0; \
	for run in $(4); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(SIM_DIR)/$(1)/$$name.log; \
	    $(SIM) sim --threads 1 -f $(SIM_DIR)/$(1)/files.f --top $(2) --seed 1 $$args +period_ns=1.25 \
	        > $$log 2>&1; status=$$?; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS  $(2) $$args"; \
	    else echo "FAIL  $(2) $$args (exit $$status, $${last:-no verdict}), see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: sim-fourstate sim-fourstate-top sim-fourstate-partition
sim-fourstate: sim-fourstate-top sim-fourstate-partition

sim-fourstate-top:
	$(call sim_runs,mudlark_rf,$(SIM_TOP),$(SIM_TOP_F),$(SIM_TOP_RUNS))

sim-fourstate-partition:
	$(call sim_runs,rf_slice,$(SIM_PART),$(SIM_PART_F),$(SIM_PART_RUNS))
