# ----------------------------------------------------------------------
# check_design.tcl            Constraints, macros and supplies
# ----------------------------------------------------------------------
set load_constraints 0
source flow/common/load.tcl

set failures {}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------
# Each query of the constraints is wrapped, so that every pattern that
# finds nothing is listed, also inside a list where others match.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        set patterns [lindex $args end]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
            set options [lrange $args 0 end-1]
            foreach pattern $patterns {
                if {![llength [::unchecked_QUERY {*}$options -quiet $pattern]]} {
                    lappend ::failures "constraint QUERY $pattern matches nothing"
                }
            }
        } elseif {![llength $found]} {
            lappend ::failures "constraint QUERY $args matches nothing"
        }
        return $found
    }]
}

# Read as the sign-off reads it, with scan_en held by case analysis
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------
# Unconstrained ends
# ----------------------------------------------------------------------
if {![check_setup -verbose]} {
    lappend failures "check_setup found unconstrained or unclocked paths"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set core   [$block getCoreArea]
set step_x [$site getWidth]
set step_y [$site getHeight]
set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set boxes  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    # A macro sits on the site columns. Its height follows the tracks of
    # its pin layer, which place_macro snaps it to, not the rows.
    if {([$box xMin] - [$core xMin]) % $step_x} {
        lappend failures "macro $name is off the site grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 10} {
    lappend failures "[expr {$open - 10}] more supply pins are not connected"
}
# Before detailed placement the cells are off the rails, so only the
# grid itself is checked then.
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
    lassign [$inst getOrigin] x y
    if {($x - [$core xMin]) % $step_x || ($y - [$core yMin]) % $step_y} {
        set legal 0
        break
    }
}
set stage [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage} message]} {
        lappend failures "grid of $net is not in one piece: $message"
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
foreach failure $failures {
    puts "check_design: FAIL $failure"
}
puts "check_design: [llength $failures] failures, [file tail $::env(CHECK_SDC)], [file tail $::env(INPUT)]"
exit [expr {[llength $failures] > 0}]
