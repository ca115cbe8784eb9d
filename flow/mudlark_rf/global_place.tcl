# ----------------------------------------------------------------------
# global_place.tcl            First placement, for the scan stitch
# ----------------------------------------------------------------------
source flow/common/load.tcl

source flow/mudlark_rf/slice_clock.tcl

# ----------------------------------------------------------------------
# North edge box
# ----------------------------------------------------------------------
# Timing alone pulls the issue register towards the slices' issue pins in
# the middle of the spine. The box keeps it and the AXI slave beside their
# pins, and is small because placement keeps all other cells out of it.
set top    [[$block getDieArea] yMax]
set middle [expr {([[[$block findInst u_slice0] getBBox] xMax]
                  + [[[$block findInst u_slice1] getBBox] xMin]) / 2}]
set half   [expr {round($north_box_width * $dbu / 2)}]
set depth  [expr {round($north_box_depth * $dbu)}]

set region [odb::dbRegion_create $block north_edge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half}] [expr {$top - $depth}] \
                          [expr {$middle + $half}] $top
set group [odb::dbGroup_create $region north_edge]

set members 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $north_box_cells {
        if {[string match $pattern $name]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {!$members} {
    error "global_place: no cell matches $north_box_cells"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
global_placement -timing_driven -density $place_density

write_db $::env(OUTPUT)
