# ----------------------------------------------------------------------
# abstract.tcl                LEF abstract or timing view of a block
# ----------------------------------------------------------------------
set load_constraints 0
source flow/common/load.tcl

# The view is written without the clock port's driver and with scan_en
# free, so that the level above sees the shift arcs too.
set ::abstract_view 1
set ::scan_en_free  1

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A routed block is extracted. A placed one is estimated, with ideal
# clocks until its tree is built.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clock_driver [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set tree_built [string match BUF* [[$clock_driver getMaster] getName]]

set timing_view [expr {[file extension $::env(OUTPUT)] eq ".lib"}]
# The parasitics stay in the build folder, so that the abstract folder
# holds only what the level above reads
if {$routed && $timing_view} {
    set spef [file join $::env(BUILD_DIR) [file rootname [file tail $::env(OUTPUT)]].spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$tree_built} {
    read_tree_constraints
} else {
    read_sdc $::env(SDC_FUNC)
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
set output $::env(OUTPUT)
switch [file extension $output] {
    .lef {
        write_abstract_lef -bloat_occupied_layers $output
    }
    .lib {
        set name [file rootname [file tail $output]]
        write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $output
    }
    default {
        error "abstract: no writer for $output"
    }
}
