# ----------------------------------------------------------------------
# tools.mk                    Tool names and command lines
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------
THREADS      ?= 8

SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck
SIM          ?= poppy
VIEWER       ?= openroad
TIMER        ?= openroad
GDS_MERGE    ?= klayout

# ----------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------
# $(1) is the script and $(2) the log. A run prints the end of its log
# when it fails, but pnr_try leaves the verdict to its caller.
PNR_CMD      = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
VIEWER_CMD   = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit
TIMER_CMD    = $(TIMER) -threads $(THREADS) -no_init -no_splash -exit

synth_run    = $(SYNTH) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }
pnr_session  = $(PNR_CMD) $(1)
pnr_try      = $(PNR_CMD) $(1) > $(2) 2>&1
pnr_run      = $(PNR_CMD) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }
view_run     = $(VIEWER_CMD) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }
timer_run    = $(TIMER_CMD) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }
gds_run      = $(GDS_MERGE) -zz -r $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

# ----------------------------------------------------------------------
# Options of the layout tool's own
# ----------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it
PNR_CTS_ARGS ?= -max_skew 30

# Repair of the routed database by laypnr's own command
ECO_HOOK     ?= tools/eco_repair.tcl

# Hold repair of the top before routing, with laypnr's own option
HOLD_HOOK    ?= tools/hold_repair.tcl

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The reference is the RTL without scan_out, and the netlist copy loses
# the same ports. scan_en is held low, so the chains are compared in
# functional mode only. With several clocks the control rule is off, and
# glitches and crossings are then left to other checks. The checker refuses
# paths through the build link and inputs in its own folder, so it runs in
# the real folder of $(EQUIV_DIR) with its inputs one level below, and reads
# the Liberty files by their real paths (the partition's view lies in the
# build folder).
EQUIV_DIR     = $(realpath $(BUILD))/equiv
EQUIV_BUDGET ?= 3600

define equiv_recipe
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    $(foreach box,$(BLACKBOXES),--blackbox $(box)) $(foreach param,$(SYNTH_PARAMS),-G $(param)) \
	    --remove-port scan_out --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v \
	    --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; false; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(CLOCK_PORTS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(word 2,$(CLOCK_PORTS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -8 run.log; test $$status -eq 0 || { echo "not proved, exit $$status"; false; }; }
endef
