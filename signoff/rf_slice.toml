# ----------------------------------------------------------------------
# rf_slice.toml               Register file slice sign-off configuration
# ----------------------------------------------------------------------
include = "signoff/rf_slice.limits.toml"
design  = "designs/rf_slice.json"

[files]
synth = "build/rf_slice/1_synth.v"
def   = "build/rf_slice/6_final.def"
gds   = "build/rf_slice/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rf_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
[[timing.port]]
name     = ["issue_valid", "issue_op", "wb_reserve"]
input_ns = [0.0, 0.75]

[[timing.port]]
name     = ["wb_valid", "wb_warp", "wb_reg", "wb_data"]
input_ns = [0.0, 0.625]

[[timing.port]]
name     = ["rst_n", "cfg_steal_en"]
input_ns = [-0.03, 0.5]

[[timing.port]]
name      = ["issue_credit", "evt_conflict", "evt_steal"]
output_ns = [-0.02, 0.75]

[[timing.port]]
name      = ["opnd_op", "opnd_data"]
output_ns = [-0.02, 0.5]

[[timing.port]]
name      = "opnd_valid"
output_ns = [-0.02, 0.8]

[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [-0.02, 0.75]

[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [-0.02, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------
[[extra_bench]]
top      = "rf_slice_tb"
files    = ["model/mudlark_rf_model_pkg.sv", "tb/rf_slice_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=no_steal +seed=2", "+test=own_write +seed=3", "+test=reset +seed=4"]
