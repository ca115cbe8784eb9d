# ----------------------------------------------------------------------
# mudlark_rf.limits.toml      Mudlark-RF top level sign-off limits
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.01, 0.04]
optional = true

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

[[timing.port]]
name = ["issue_valid", "issue_op"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "wb*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "opnd*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_operand_bits_per_cycle"
min = 3072

[[goal]]
figure = "bench_max_issue_latency_cycles"
max = 11

# Outline at RTL freeze: 378.108 x 529.2 um, four partitions and the spine
[[goal]]
figure = "die_area_um2"
max = 200095
