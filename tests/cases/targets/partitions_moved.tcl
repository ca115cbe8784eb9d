# ----------------------------------------------------------------------
# partitions_moved.tcl        North-west copy raised, north-east one unmirrored
# ----------------------------------------------------------------------
set micron [$block getDbUnitsPerMicron]
set inst [$block findInst u_slice0]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 10 * $micron}]
set inst [$block findInst u_slice1]
$inst setPlacementStatus PLACED
$inst setOrient R0
