# ----------------------------------------------------------------------
# scan.mk                     Scan shift simulation of both levels
# ----------------------------------------------------------------------

SCAN_DIR        = build/scan
SCAN_LEVELS     = rf_slice mudlark_rf
SCAN_SEED      ?= 1

# Partitions whose netlists are read under a level
SCAN_PARTITIONS_rf_slice   =
SCAN_PARTITIONS_mudlark_rf = rf_slice

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# The kit models its RVT cells only, so the LVT set is a renamed copy.
# Every flop and latch output is given 50 ps in the copy. Without it, a
# flop whose clock passes more buffers than its neighbour's could take
# the neighbour's new value in the same time step of a zero-delay run.
SCAN_CELLS      = $(SCAN_DIR)/cells.v
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(SCAN_CELLS): $(SCAN_KIT_MODELS) tools/scan.mk
	@test -n "$(SCAN_KIT_MODELS)" || { echo "scan: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; false; }
	@mkdir -p $(dir $@)
	for vt in R L; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.05 (\2,/' $(SCAN_KIT_MODELS); \
	done > $@.new
	@test $$(grep -c 'buf #0.05' $@.new) -eq $$(grep -c -E '^module (DFF|SDF|DHL|DLL)' $@.new) \
	    || { echo "scan: not every sequential model got its output delay"; false; }
	mv $@.new $@

# ----------------------------------------------------------------------
# Netlists and traced chains
# ----------------------------------------------------------------------
# A database is named by its real path, so that make takes it as a plain
# input and never rebuilds a layout from here
scan_database   = $(realpath build/$(1)/6_final.odb)
scan_need_db    = test -f build/$(1)/6_final.odb || { echo "scan: no routed database build/$(1)/6_final.odb"; false; }

define scan_netlist
$(SCAN_DIR)/$(1)/netlist.v: $(call scan_database,$(1)) scripts/scan/write_netlist.tcl
	@$(call scan_need_db,$(1))
	@mkdir -p $(SCAN_DIR)/$(1)
	rm -f $$@
	INPUT=build/$(1)/6_final.odb OUTPUT=$$@ $$(call pnr_run,scripts/scan/write_netlist.tcl,$(SCAN_DIR)/$(1)/netlist.log)
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_netlist,$(level))))

# ----------------------------------------------------------------------
# Shift run and check
# ----------------------------------------------------------------------
# $(1) level, $(2) netlist, $(3) folder of the run
define scan_simulate
	@mkdir -p $(3)
	@printf '%s\n' $(SCAN_CELLS) macros/fakeram7_64x256.sv \
	    $(foreach box,$(SCAN_PARTITIONS_$(1)),$(SCAN_DIR)/$(box)/netlist.v) $(2) \
	    scripts/scan/shift_tb.sv > $(3)/files.f
	rm -f $(3)/streams.txt
	$(SIM) sim --threads 1 -nospecify -f $(3)/files.f +incdir+$(SCAN_DIR)/$(1) --top shift_tb \
	    --seed $(SCAN_SEED) +streams=$(3)/streams.txt > $(3)/sim.log 2>&1 \
	    || { tail -20 $(3)/sim.log; false; }
endef

# $(1) level, $(2) folder of the run
scan_check = python3 scripts/scan/check_shift.py --level $(1) --streams $(2)/streams.txt \
    --chains $(SCAN_DIR)/$(1)/chains.txt --stitch-log build/$(1)/logs/3_2_stitch.log \
    $(foreach box,$(SCAN_PARTITIONS_$(1)),--partition $(box)=$(SCAN_DIR)/$(box)/chains.txt:build/$(box)/logs/3_2_stitch.log)

define scan_level
.PHONY: check-scan-$(1)
check-scan-$(1): $(SCAN_CELLS) $(foreach level,$(1) $(SCAN_PARTITIONS_$(1)),$(SCAN_DIR)/$(level)/netlist.v)
	@$(foreach level,$(1) $(SCAN_PARTITIONS_$(1)),$(call scan_need_db,$(level)) && ) true
	$$(call scan_simulate,$(1),$(SCAN_DIR)/$(1)/netlist.v,$(SCAN_DIR)/$(1))
	$$(call scan_check,$(1),$(SCAN_DIR)/$(1))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: check-scan
check-scan: $(SCAN_LEVELS:%=check-scan-%)

# ----------------------------------------------------------------------
# Spoiled netlist
# ----------------------------------------------------------------------
# The check must fail on a slice whose chain skips ten flops, on that
# chain alone and as a chain failure, not as an input it can't read
SCAN_BAD_CHAIN  = 3
SCAN_BAD_DIR    = $(SCAN_DIR)/bad

.PHONY: check-scan-bad
check-scan-bad: $(SCAN_CELLS) $(SCAN_DIR)/rf_slice/netlist.v
	@$(call scan_need_db,rf_slice)
	@mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan/bypass_flops.py --chain $(SCAN_BAD_CHAIN) $(SCAN_DIR)/rf_slice/netlist.v \
	    $(SCAN_DIR)/rf_slice/chain_flops.txt $(SCAN_BAD_DIR)/netlist.v
	$(call scan_simulate,rf_slice,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR))
	@$(call scan_check,rf_slice,$(SCAN_BAD_DIR)) > $(SCAN_BAD_DIR)/check.log; status=$$?; \
	grep -E '^Chain|FAIL' $(SCAN_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "check-scan-bad: check status $$status, not a chain failure"; false; \
	elif [ $$(grep -c FAIL $(SCAN_BAD_DIR)/check.log) -ne 1 ] \
	    || ! grep -Eq '^ +$(SCAN_BAD_CHAIN) .*FAIL' $(SCAN_BAD_DIR)/check.log; then \
	    echo "check-scan-bad: chain $(SCAN_BAD_CHAIN) was not the one chain to fail"; false; \
	else echo "check-scan-bad: the spoiled chain failed as it must"; fi
