# ----------------------------------------------------------------------
# pins_swapped.tcl            Two writeback data pins in each other's place
# ----------------------------------------------------------------------
# wb_data[3] and wb_data[4] trade shapes, so that the order along the
# edge departs from the integration notes at those two bits
set boxes {}
foreach name {wb_data[3] wb_data[4]} {
    set bterm [$block findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
}
foreach name {wb_data[4] wb_data[3]} shape $boxes {
    lassign $shape layer x_min y_min x_max y_max
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
}
