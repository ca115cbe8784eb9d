# ----------------------------------------------------------------------
# pins.tcl                    Port pins on the east edge
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Ports by bus, in ascending bit order
# ----------------------------------------------------------------------
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# Each group lists its pins in edge order. A port in no group is an error.
proc group_pins {group buses} {
    set names {}
    foreach bus $group {
        if {![dict exists $buses $bus]} {
            error "pins: no port $bus"
        }
        foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}
set lane    [group_pins $lane_pins $buses]
set control [group_pins $control_pins $buses]

set grouped [concat $lane_pins $control_pins]
set missing [lmap bus [dict keys $buses] {expr {$bus in $grouped ? [continue] : $bus}}]
if {[llength $missing] || [llength [lsort -unique $grouped]] != [llength $grouped]} {
    error "pins: every port must be in exactly one group, left out: $missing"
}

# ----------------------------------------------------------------------
# Tracks of the pin layer along the east edge
# ----------------------------------------------------------------------
set die    [$block getDieArea]
set layer  [$tech findLayer $pin_layer]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
set gap    [expr {round($pin_corner_gap * $dbu)}]
set tracks [lmap y $tracks {
    expr {$y >= [$die yMin] + $gap && $y <= [$die yMax] - $gap ? $y : [continue]}
}]

set lane_span    [expr {[llength $lane] * $lane_pin_pitch}]
set control_span [expr {[llength $control] * $control_pin_pitch}]
if {$lane_span + $control_span > [llength $tracks]} {
    error "pins: [llength $tracks] tracks on the edge, $lane_span + $control_span needed"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The lane group runs south from the north corner and the control group
# ends at the south corner.
set x [expr {double([$die xMax]) / $dbu}]
set top [expr {[llength $tracks] - 1}]
set index 0
foreach name $lane {
    set y [lindex $tracks [expr {$top - $index * $lane_pin_pitch}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {double($y) / $dbu}]] \
        -force_to_die_boundary
    incr index
}
set index 0
foreach name [lreverse $control] {
    set y [lindex $tracks [expr {$index * $control_pin_pitch}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {double($y) / $dbu}]] \
        -force_to_die_boundary
    incr index
}

puts [format "pins: %d lane pins from the north corner, %d control pins to the south corner" \
    [llength $lane] [llength $control]]

write_db $::env(OUTPUT)
