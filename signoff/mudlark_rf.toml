# ----------------------------------------------------------------------
# mudlark_rf.toml             Mudlark-RF top level sign-off configuration
# ----------------------------------------------------------------------
include        = "signoff/mudlark_rf.limits.toml"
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
input_ns = [0.0, 0.0]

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
