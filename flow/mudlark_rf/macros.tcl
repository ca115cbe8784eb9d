# ----------------------------------------------------------------------
# macros.tcl                  Partitions and taps
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Pin edge of the master
# ----------------------------------------------------------------------
set master [$db findMaster $slice_master]
set slice_width  [$master getWidth]
set slice_height [$master getHeight]
set pin_low  $slice_width
set pin_high 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set pin_low  [expr {min($pin_low,  [$box xMin])}]
    set pin_high [expr {max($pin_high, [$box xMax])}]
}

# A master drawn with its pins on the west edge takes the mirrored turns
if {$pin_low > $slice_width / 2} {
    set mirror {}
} elseif {$pin_high < $slice_width / 2} {
    set mirror {R0 MY MY R0 MX R180 R180 MX}
} else {
    error "macros: $slice_master has signal pins on both vertical edges"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set die     [$block getDieArea]
set east_x  [expr {[$die xMax] - $slice_width}]
set north_y [expr {[$die yMax] - $slice_height}]
set corners [dict create \
    u_slice0 [list 0       $north_y] \
    u_slice1 [list $east_x $north_y] \
    u_slice2 [list 0       0] \
    u_slice3 [list $east_x 0]]

dict for {name orientation} $slice_orient {
    if {[llength $mirror]} {
        set orientation [dict get $mirror $orientation]
    }
    # The copies reach past the rows to the die edge, where place_macro
    # refuses them, so they are placed directly
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation {*}[dict get $corners $name]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Each copy must lie on the placement grid, and every signal pin within a
# micron of the spine.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spine_west [expr {[$die xMin] + $slice_width}]
set spine_east $east_x

dict for {name orientation} $slice_orient {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    if {[$box xMin] % $site_width || [$box yMin] % $row_height} {
        error "macros: $name at [$box xMin] [$box yMin] is off the placement grid"
    }
    set farthest 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set distance [expr {min(abs($x - $spine_west), abs($x - $spine_east))}]
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest > $dbu} {
        error "macros: $name has a pin [expr {double($farthest) / $dbu}] um from the spine"
    }
    puts [format "macros: %-8s %-4s at %8.3f %8.3f, pins within %.3f um of the spine" \
        $name [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double($farthest) / $dbu}]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUTPUT)
