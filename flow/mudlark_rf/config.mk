# ----------------------------------------------------------------------
# config.mk                   Mudlark-RF top level design files
# ----------------------------------------------------------------------
DESIGN_TOP    = mudlark_rf
RTL_FILES     = rtl/lib/rf_reset_sync.sv rtl/lib/rf_clock_gate.sv $(sort $(wildcard rtl/top/*.sv))
CLOCK_PORTS   = clk axi_clk

SDC_FUNC      = constraints/mudlark_rf_func.sdc
SDC_SHIFT     = constraints/mudlark_rf_shift.sdc

# The partition is hardened and read by its abstract and timing view
SLICE_DIR    ?= build/rf_slice/abstract
BLACKBOXES    = rf_slice
MACRO_LEFS    = $(SLICE_DIR)/rf_slice.lef
MACRO_LIBS    = $(SLICE_DIR)/rf_slice_ss.lib

SYNTH_PARAMS ?=

# The repair after routing times each corner as the sign-off reads it
ECO_CORNERS   = ss ff
