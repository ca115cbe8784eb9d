# ----------------------------------------------------------------------
# sources.tcl                 M9 supply points at the bump pitch
# ----------------------------------------------------------------------
# Prints the top's supply points for the sign-off configuration: one point
# on each supply's M9 strap nearest every node of a square grid at the
# bump pitch. The points stand for the bumps of the chip's upper grid.
set pitch 100.0

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {[$die xMax] / double($scale)}]
set height [expr {[$die yMax] / double($scale)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $straps]} {
        error "sources: $net_name has no M9 strap"
    }

    set points {}
    for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
            # Nearest strap centre line to the grid node
            set best ""
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set cx [expr {min(max($x * $scale, $x0), $x1)}]
                set cy [expr {min(max($y * $scale, $y0), $y1)}]
                if {$x1 - $x0 > $y1 - $y0} {
                    set cy [expr {($y0 + $y1) / 2.0}]
                } else {
                    set cx [expr {($x0 + $x1) / 2.0}]
                }
                set distance [expr {hypot($cx - $x * $scale, $cy - $y * $scale)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
            }
            lappend points [format {["M9", %.3f, %.3f]} \
                [expr {[lindex $best 1] / $scale}] [expr {[lindex $best 2] / $scale}]]
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
