# ----------------------------------------------------------------------
# route.tcl                   Detailed route
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# The route stops at the time limit with its violations left, so that a
# run that does not converge ends and shows where it is stuck.
detailed_route \
    -output_drc $reports/${stage}_drc.rpt \
    -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit \
    -verbose 1

detailed_route -check_only -output_drc $reports/${stage}_drc_check.rpt
set report [open $reports/${stage}_drc_check.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "$stage: $markers router markers"

write_db $::env(OUTPUT)
