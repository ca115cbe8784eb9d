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

# Hold is repaired in three passes. The scan inputs come first, alone,
# because each runs from its pin in the south corner to the head of a
# chain far into the slice, and such long wires read up to 14 ps better
# on hold before extraction than after it. Functional and port paths then
# get the full margin while the hops between scan flops are set aside,
# and the hops get their own last. Case analysis on scan_en would not set
# the hops aside, because the scan flop's Liberty checks hold on SI
# without a condition.
proc repair_hold {} {
    global hold_margin scan_hold_margin scan_port_hold_margin hold_buffer_limit
    set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" *] \
        -filter "name == SI"]
    set scan_ports  [get_ports -quiet scan_in*]
    set other_ports {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_in* [get_full_name $port]]} {
            lappend other_ports $port
        }
    }

    if {[llength $scan_ports]} {
        set_false_path -hold -from [all_registers]
        set_false_path -hold -from $other_ports
        repair_timing -hold -hold_margin $scan_port_hold_margin -max_buffer_percent $hold_buffer_limit
        unset_path_exceptions -hold -from [all_registers]
        unset_path_exceptions -hold -from $other_ports
    }

    if {[llength $scan_inputs]} {
        set_false_path -hold -from [all_registers] -to $scan_inputs
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
    if {[llength $scan_inputs]} {
        unset_path_exceptions -hold -from [all_registers] -to $scan_inputs
        repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent $hold_buffer_limit
    }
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
