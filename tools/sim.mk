# ----------------------------------------------------------------------
# sim.mk                      Four-state simulation of the testbench
# ----------------------------------------------------------------------
# Every run of the testbench in the four-state simulator, from both
# resets asserted at time zero. The bench fails a run on any unknown
# control output, so a pass here is the project's check that no control
# output is unknown after reset.

SIM_DIR      = build/sim
SIM_DESIGN   = designs/mudlark_rf.json
SIM_CELLS    = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUNS     = $(shell python3 -c "import json; [print(r.replace(' ', ',')) for r in json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']]")

.PHONY: sim-fourstate
sim-fourstate:
	@mkdir -p $(SIM_DIR)
	@python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); \
	    print('\n'.join(['$(SIM_CELLS)', 'macros/fakeram7_64x256.sv'] + d['files'] + d['bench']['files']))" \
	    > $(SIM_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	    log=$(SIM_DIR)/$$name.log; \
	    $(SIM) sim --threads 1 -f $(SIM_DIR)/files.f --top mudlark_rf_tb --seed 1 $$args +period_ns=1.25 \
	        > $$log 2>&1; status=$$?; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS  $$args"; \
	    else echo "FAIL  $$args (exit $$status, $${last:-no verdict}), see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
