# ----------------------------------------------------------------------
# floorplan.tcl               Slice outline, rows and tracks
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area / $core_aspect)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The width has to hold both SRAM columns, their halos, the logic column
# and the port strip.
set sram        [$db findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set least_width [expr {2 * $sram_width + 3 * $macro_halo_x + $logic_column_min + $port_strip_width}]
if {$core_width < $least_width} {
    error "core width [format %.2f $core_width] um is under the $least_width um that the columns need"
}
if {$core_height < $bank_count * ($sram_height + 2 * $macro_halo_y)} {
    error "core height [format %.2f $core_height] um does not hold $bank_count SRAM rows"
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: %d flops, cells %.1f um2, macros %.1f um2" $flop_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]

write_db $::env(OUTPUT)
