# ----------------------------------------------------------------------
# eco_repair.tcl              Routed-database repair, layout tool's own
# ----------------------------------------------------------------------
# laypnr's repair_routed_timing repairs on extracted parasitics, routes
# and extracts again after each round, and takes back a round that makes
# timing worse. Long nets keep their layers, and hold repair pads only the
# ends under the margin (-hold_missed_only), so that the repair stays a
# small patch on the routed database. Without it, one end under the margin
# brought 555 buffers into the partition.
proc eco_repair {setup_margin hold_margin buffer_limit} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -hold_args    [list -max_buffer_percent $buffer_limit -hold_missed_only] \
        -route_args   [list -droute_end_iter $::route_iterations -droute_time_limit $::route_time_limit] \
        -skip_layers
}
