# ----------------------------------------------------------------------
# global_route.tcl            Global route and repair on its wires
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

global_route -congestion_report_file $reports/${stage}_congestion.rpt -verbose

estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion_repair.rpt

check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/common/report_stage.tcl

write_db $::env(OUTPUT)
