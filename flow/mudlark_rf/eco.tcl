# ----------------------------------------------------------------------
# eco.tcl                     Top level repair on the routed database
# ----------------------------------------------------------------------
source flow/common/load.tcl
source flow/mudlark_rf/clock_report.tcl
source flow/mudlark_rf/budgets.tcl

# Setup repair keeps the routes to and from the partitions within their
# budgets, as in the stages before
set eco_bounds bound_partition_ports
source flow/common/eco_repair.tcl
