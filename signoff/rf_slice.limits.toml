# ----------------------------------------------------------------------
# rf_slice.limits.toml        Register file slice sign-off limits
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[goal]]
figure = "bench_slice_operand_bits_per_cycle"
min = 768

# Outline at RTL freeze: 132.084 x 261.9 um from 50% utilization
[[goal]]
figure = "die_area_um2"
max = 34593
