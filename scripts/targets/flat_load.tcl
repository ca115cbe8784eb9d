# ----------------------------------------------------------------------
# flat_load.tcl               Flat design with parasitics and constraints
# ----------------------------------------------------------------------
source scripts/targets/flat_link.tcl

# Parasitics
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Constraints
# The top's functional SDC with the tree built. The SRAMs are timed here,
# unlike at the top alone, so their typical view gets the partition's 10%.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set corner $::env(CORNER)
apply_spoil
