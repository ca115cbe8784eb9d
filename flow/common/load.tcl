# ----------------------------------------------------------------------
# load.tcl                    Libraries, design and constraints
# ----------------------------------------------------------------------
source $::env(FLOW_SETTINGS)

# The back end repairs hold at the fast corner too
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# A database holds its own LEF
if {[file extension $::env(INPUT)] eq ".odb"} {
    read_db $::env(INPUT)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(INPUT)
    link_design $::env(DESIGN_TOP)
}

# The scan swap brings in SDFH cells, which repair may resize
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Repair must see the shift paths too, so scan_en stays free in the flow.
# A check that reads the constraints itself sets load_constraints to 0.
if {![info exists load_constraints] || $load_constraints} {
    set ::scan_en_free 1
    read_sdc $::env(SDC_FUNC)
}

source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree's parasitics in place.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    set ::scan_en_free 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# Instance names against the glob patterns of a setting
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Routing layers need the tracks of the floorplan
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
