# ----------------------------------------------------------------------
# config.mk                   Register file slice design files
# ----------------------------------------------------------------------
DESIGN_TOP    = rf_slice
RTL_FILES     = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
CLOCK_PORTS   = clk

SDC_FUNC      = constraints/rf_slice_func.sdc
SDC_SHIFT     = constraints/rf_slice_shift.sdc

# The SRAM is a library cell of the kit, timed by its typical view
BLACKBOXES    =
MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Top-level parameter overrides, as NAME=VALUE
SYNTH_PARAMS ?=
