# ----------------------------------------------------------------------
# partial_budgets.sdc         Partition SDC with most ports unbudgeted
# ----------------------------------------------------------------------
# Only the issue inputs get a budget, and issue_op[5] a later one than
# the rest of its bus
create_clock -name core_clk -period 1250 [get_ports clk]

set_input_delay -clock core_clk -max 750 [get_ports {issue_valid issue_op*}]
set_input_delay -clock core_clk -min 0   [get_ports {issue_valid issue_op*}]
set_input_delay -clock core_clk -max 900 [get_ports {issue_op[5]}]
