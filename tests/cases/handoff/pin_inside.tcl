# ----------------------------------------------------------------------
# pin_inside.tcl              Partition pin pulled off the die edge
# ----------------------------------------------------------------------
# The shape of opnd_valid is redrawn 10 um inside the east edge, where no
# edge and no position along it can be given
set bterm [$block findBTerm opnd_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x_min - 10000}] $y_min [expr {$x_max - 10000}] $y_max
$bpin setPlacementStatus PLACED
