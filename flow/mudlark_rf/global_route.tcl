# ----------------------------------------------------------------------
# global_route.tcl            Top level global route and repair
# ----------------------------------------------------------------------
source flow/common/load.tcl
source flow/mudlark_rf/clock_report.tcl
source flow/mudlark_rf/budgets.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

read_tree_constraints
estimate_parasitics -global_routing
report_clock_tree $reports/${stage}_tree_before.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
global_route -start_incremental
repair_design
bound_partition_ports
repair_timing -setup -setup_margin $setup_margin

unset_dont_use [get_lib_cells $hold_cells]
source $::env(HOLD_HOOK)
hold_repair $hold_margin $setup_margin $hold_buffer_limit
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
report_clock_tree $reports/${stage}_tree.rpt

write_db $::env(OUTPUT)
