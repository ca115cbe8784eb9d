# ----------------------------------------------------------------------
# floorplan.tcl               Top level die, rows and tracks
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------
set site       [[$db findMaster $tap_master] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set master [$db findMaster $slice_master]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

proc snap_up {value pitch} {
    expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}
}

# Every copy sits flush with the die, so the outline must be on the grids
if {[snap_up $slice_width $site_width] != $slice_width
    || [snap_up $slice_height $row_height] != $slice_height} {
    error "floorplan: $slice_master is $slice_width x $slice_height um, off the placement grid"
}

set spine      [snap_up $spine_width $site_width]
set channel    [snap_up $channel_height $row_height]
set margin     [snap_up $edge_margin $row_height]

# ----------------------------------------------------------------------
# Channel on the pin grid
# ----------------------------------------------------------------------
# The partition is not a whole number of M4 pitches tall, so the pins of
# a mirrored copy fall a quarter pitch off the grid that the upright copy
# keeps. The top's M4 grid is laid through the pins of the south pair,
# and the channel grows two rows at a time, which keeps the rails of the
# south pair right, until the north pair's pins lie on it too.
set pin_layer [$tech findLayer $slice_pin_layer]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $pin_layer} {
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
set pin_pitch [$pin_layer getPitch]
set height    [$master getHeight]
set pin_grid  [expr {($height - $pin_y) % $pin_pitch}]

set rows [expr {round($channel / $row_height)}]
for {set tries 0} {$tries < 16} {incr tries} {
    set north_pin [expr {$height + round($rows * $row_height * $dbu) + $pin_y}]
    if {($north_pin - $pin_grid) % $pin_pitch == 0} break
    incr rows 2
}
if {$tries == 16} {
    error "floorplan: no channel puts the pins of both pairs on the $slice_pin_layer grid"
}
set channel [expr {$rows * $row_height}]

set die_width  [expr {2 * $slice_width + $spine}]
set die_height [expr {2 * $slice_height + $channel}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set old_grid [$block findTrackGrid $pin_layer]
lassign [$old_grid getGridPatternX 0] x_origin x_count x_step
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block $pin_layer]
$grid addGridPatternX $x_origin $x_count $x_step
set y_origin [expr {$pin_grid ? $pin_grid : $pin_pitch}]
$grid addGridPatternY $y_origin [expr {([[$block getDieArea] yMax] - $y_origin) / $pin_pitch + 1}] $pin_pitch

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $slice_width $slice_height $spine $channel]
puts [format "floorplan: %s grid from %.3f um every %.3f um" $slice_pin_layer \
    [expr {double($y_origin) / $dbu}] [expr {double($pin_pitch) / $dbu}]]

write_db $::env(OUTPUT)
