# ----------------------------------------------------------------------
# utilization.tcl             Partition utilization of the routed slice
# ----------------------------------------------------------------------
set check_name utilization
source scripts/targets/verdict.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
apply_spoil

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
# The die cost rests on a utilization of 50%, counted as standard cells,
# taps included, and SRAMs over the core. Fill is left out. The routed
# slice may stray 5 points from it either way, the range that the
# floorplan check allows for the placement, because the tree, repair and
# hold buffers add cells after the outline is fixed.
set utilization_low  45
set utilization_high 55

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
if {$core_area <= 0} {
    target_unmeasured utilization_pct "$utilization_low..$utilization_high" "the block has no core"
    finish_targets
}
puts [format "%s: %s, cells %.1f um2, SRAMs %.1f um2, core %.1f um2" $check_name \
    [$block getName] $cell_area $macro_area $core_area]
target_within utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    $utilization_low $utilization_high

finish_targets
