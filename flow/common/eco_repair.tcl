# ----------------------------------------------------------------------
# eco_repair.tcl              Extracted timing, repair and change list
# ----------------------------------------------------------------------
set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)
set corners [lmap scene [sta::scenes] {$scene name}]

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_tree_constraints
}

# Worst slack and the ends under each margin, by corner
proc eco_figures {label} {
    set lines {}
    foreach corner $::corners {
        foreach {side check margin} [list max setup $::eco_setup_margin min hold $::eco_hold_margin] {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
            set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
            set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            lappend lines [format "%s: %-6s %-5s %-2s worst %s ps, %d ends under %s ps" \
                $::stage $label $check $corner $worst [llength $paths] $margin]
        }
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------
read_extracted $::env(BUILD_DIR)/${stage}_before.spef
# The bounds stay in the session, and are set once, on the parasitics
# that the repair starts from
if {[info exists eco_bounds]} {
    $eco_bounds
}
set before_lines [eco_figures before]
set before_cells [cell_list]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# The hold cells are freed for this stage alone, as in the stages before.
# The repair itself is the router's own, in the hook that the make
# include names, and it routes and extracts again after each round.
if {[info exists hold_cells]} {
    unset_dont_use [get_lib_cells $hold_cells]
}
source $::env(ECO_HOOK)
eco_repair $eco_setup_margin $eco_hold_margin $hold_buffer_limit
if {[info exists hold_cells]} {
    set_dont_use [get_lib_cells $hold_cells]
}
check_placement

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
read_extracted $::env(BUILD_DIR)/${stage}.spef
set after_lines [eco_figures after]
set after_cells [cell_list]

set added   {}
set removed {}
set resized {}
dict for {name master} $after_cells {
    if {![dict exists $before_cells $name]} {
        lappend added "$name $master"
    } elseif {[dict get $before_cells $name] ne $master} {
        lappend resized "$name [dict get $before_cells $name] -> $master"
    }
}
dict for {name master} $before_cells {
    if {![dict exists $after_cells $name]} {
        lappend removed "$name $master"
    }
}

set report [open $reports/${stage}_changes.rpt w]
puts $report [join [concat $before_lines $after_lines] \n]
puts $report [format "\n%d cells added, %d removed, %d resized" \
    [llength $added] [llength $removed] [llength $resized]]
foreach {title names} [list Added $added Removed $removed Resized $resized] {
    puts $report "\n$title:"
    foreach name [lsort $names] {
        puts $report "  $name"
    }
}
close $report
puts [format "%s: %d cells added, %d removed, %d resized" \
    $stage [llength $added] [llength $removed] [llength $resized]]

write_db $::env(OUTPUT)
