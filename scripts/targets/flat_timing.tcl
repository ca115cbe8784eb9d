# ----------------------------------------------------------------------
# flat_timing.tcl             Flat setup and hold across both levels
# ----------------------------------------------------------------------
set check_name flat_timing
source scripts/targets/verdict.tcl
source scripts/targets/flat_load.tcl

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A driver with no parasitics is timed as a bare pin, so every driver on a
# net with other pins must be annotated. Dangling outputs are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
set section ""
set sections {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        lappend sections $section
        continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        puts "$check_name: unparsed line '$line'"
        incr missing
        continue
    }
    set others [lsearch -all -inline -not -exact \
        [lmap pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]]] {get_full_name $pin}] $name]
    if {[llength $others] || $section eq "partially unannotated"} {
        puts "$check_name: $section driver $name"
        incr missing
    }
}
if {[lsort $sections] ne {{partially unannotated} unannotated}} {
    puts "$check_name: the annotation report lacks a section"
    incr missing
}
target_at_most unannotated_drivers_$corner $missing 0

# ----------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc check_slack {name args} {
    set path [worst_path {*}$args]
    if {$path eq ""} {
        target_unmeasured $name ">=0" "no constrained path"
        return
    }
    puts [format "%s: %s from %s to %s" $::check_name $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    target_at_least $name [get_property $path slack] 0
}

check_slack setup_$corner -path_delay max
check_slack hold_$corner   -path_delay min

# ----------------------------------------------------------------------
# Stations and partition port registers
# ----------------------------------------------------------------------
set top_registers {}
set slice_registers {}
foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[regexp {^(u_slice\d)/} $name -> slice]} {
        dict lappend slice_registers $slice $cell
    } else {
        lappend top_registers $cell
    }
}
foreach slice $slices {
    set inside [dict get $slice_registers $slice]
    foreach {label from to} [list top_to_$slice $top_registers $inside ${slice}_to_top $inside $top_registers] {
        check_slack ${label}_setup_$corner -from $from -to $to -path_delay max
        check_slack ${label}_hold_$corner  -from $from -to $to -path_delay min
    }
}

finish_targets
