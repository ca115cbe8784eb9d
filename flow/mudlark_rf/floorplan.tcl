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
set die_width  [expr {2 * $slice_width + $spine}]
set die_height [expr {2 * $slice_height + $channel}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_width $die_height $slice_width $slice_height $spine $channel]

write_db $::env(OUTPUT)
