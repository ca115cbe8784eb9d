# ----------------------------------------------------------------------
# partition_placement.tcl     Partition places and the channel between them
# ----------------------------------------------------------------------
set check_name partition_placement
source scripts/targets/verdict.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
apply_spoil

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
# Quadrant and orientation of each copy, for a master drawn with its pins
# on the east edge, and the north-south channel in um
set plan {
    u_slice0 {NW R0}
    u_slice1 {NE MY}
    u_slice2 {SW MX}
    u_slice3 {SE R180}
}
set channel_limit 12

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set boxes {}
dict for {name expected} $plan {
    lassign $expected quadrant orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        target_unmeasured ${name}_quadrant $quadrant "no such instance"
        target_unmeasured ${name}_orientation $orient "no such instance"
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found [expr {$centre_y > $middle_y ? "N" : "S"}][expr {$centre_x > $middle_x ? "E" : "W"}]
    puts [format "%s: %s (%s) at (%.3f, %.3f) %s" $check_name $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [$inst getOrient]]
    target_equal ${name}_quadrant $found $quadrant
    target_equal ${name}_orientation [$inst getOrient] $orient
    dict set boxes $quadrant $box
}

# ----------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------
# The gap between each north partition and the south one below it. An
# overlap reads as a negative width and fails as well.
foreach side {W E} label {west east} {
    if {![dict exists $boxes N$side] || ![dict exists $boxes S$side]} {
        target_unmeasured channel_${label}_um "0..$channel_limit" "a partition of the $label pair is missing"
        continue
    }
    set gap [expr {([[dict get $boxes N$side] yMin] - [[dict get $boxes S$side] yMax]) / $micron}]
    target_within channel_${label}_um $gap 0 $channel_limit
}

finish_targets
