# ----------------------------------------------------------------------
# place.tcl                   Timing-driven placement and repair
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The stitched chains keep the places of the first run, which this one
# refines for timing.
global_placement -timing_driven -density $place_density -skip_initial_place

# Every input that switches gets a buffer of its own at the pin, so the
# level above drives one known load. The clock is left to the tree.
buffer_ports -inputs

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/3_place_setup_internal.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt

source flow/common/report_place.tcl

write_db $::env(OUTPUT)
