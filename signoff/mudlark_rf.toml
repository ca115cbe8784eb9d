# ----------------------------------------------------------------------
# mudlark_rf.toml             Mudlark-RF top level sign-off configuration
# ----------------------------------------------------------------------
include        = ["signoff/mudlark_rf.limits.toml", "signoff/mudlark_rf.sources.toml"]
design         = "designs/mudlark_rf.json"
related_clocks = [["core_clk", "axi_clk"]]
patience       = 3

[files]
synth = "build/mudlark_rf/1_synth.v"
def   = "build/mudlark_rf/6_final.def"
gds   = "build/mudlark_rf/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mudlark_rf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mudlark_rf_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------
# The shift mode keeps the functional port delays, held to the same budgets
[[timing.port]]
name     = ["issue_valid", "issue_op"]
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "wb*"
modes    = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name      = "opnd*"
modes     = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["issue_ready", "rf_ready"]
output_ns = [0.0, 0.625]

[[timing.port]]
name     = ["scan_en"]
modes    = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Outline of release 1.1: 332.424 x 529.2 um with the spine of 68.256 um
# that the Mudlark-RF block specification derives in section 6.3
[[goal]]
figure = "die_area_um2"
max    = 175919

# ----------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name   = "rf_slice"
lef    = "build/rf_slice/abstract/rf_slice.lef"
gds    = "build/rf_slice/6_final.gds"
lib    = { slow = "build/rf_slice/abstract/rf_slice_ss.lib", typical = "build/rf_slice/abstract/rf_slice_tt.lib", fast = "build/rf_slice/abstract/rf_slice_ff.lib" }
report = "build/signoff/rf_slice/report.json"

# ----------------------------------------------------------------------
# Ports that the register map leaves unused
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
          "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]",
          "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
          "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
          "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]"]
reason = "address bits 1:0 are ignored and every writable register bit lies in bit 0, so the upper data bits and their strobes have no register behind them"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), whose low bit is 0"

# ----------------------------------------------------------------------
# Inserted logic and crossings
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the ports and pass two-flop synchronizers"

# scan_en is free in the shift mode, so each synchronizer's first stage
# takes its reset port through the scan flop's data input there too
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in the shift mode the resets pass the same two-flop synchronizers as in the functional mode"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The top's supply points stand for the bump sites that the specification
# states (section 7). They are generated from the top's grid by
# scripts/power/sources.tcl ('make power-sources') into the build folder,
# and the committed copy, which the configuration includes, must equal it.
# The partitions' power is each one's own sign-off run, so no macro power
# is given for rf_slice.
[[rebuilt]]
committed = "signoff/mudlark_rf.sources.toml"
built     = "build/power/mudlark_rf.sources.toml"

