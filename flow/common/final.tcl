# ----------------------------------------------------------------------
# final.tcl                   Fill, checks and extracted timing
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Every threshold in the rows needs its own fillers (DPL-0050), so the
# twins of the listed cells are taken too
filler_placement [lsort -unique [lmap cell $fill_cells {regsub {_[A-Z]+$} $cell {_*}}]]
global_connect
check_placement

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/${stage}_drc.rpt
set report [open $reports/${stage}_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "$stage: $markers router markers"
check_antennas -report_file $reports/${stage}_antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Extraction drops the router's patches, so the database is written first
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------
set spef $::env(BUILD_DIR)/${stage}.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $spef
}
read_tree_constraints

source flow/common/report_stage.tcl
