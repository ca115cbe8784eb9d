# ----------------------------------------------------------------------
# macros.tcl                  SRAM columns, rows and taps
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# SRAMs by bank and index
# ----------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp $sram_name_pattern [$inst getName] -> bank index]} {
        error "no bank and SRAM index in the name [$inst getName]"
    }
    if {[dict exists $srams $bank $index]} {
        error "two SRAMs for bank $bank index $index"
    }
    dict set srams $bank $index $inst
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    foreach index {0 1} {
        if {![dict exists $srams $bank $index]} {
            error "SRAM $index of bank $bank not found"
        }
    }
}
if {[dict size $srams] != $bank_count} {
    error "found banks [dict keys $srams], expected $bank_count"
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------
set core        [$block getCoreArea]
set site_step   [$site getWidth]
set row_step    [$site getHeight]
set sram        [$db findMaster $sram_master]
set sram_width  [$sram getWidth]
set sram_height [$sram getHeight]
set halo_x      [expr {round($macro_halo_x * $dbu)}]
set strip       [expr {round($port_strip_width * $dbu)}]

# ----------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------
# The outer column lies flush with the west edge of the core, so no row
# piece is left beside it. The inner column leaves the port strip free.
set outer_x [$core xMin]
set inner_x [expr {[$core xMax] - $strip - $halo_x - $sram_width}]
set inner_x [expr {[$core xMin] + ($inner_x - [$core xMin]) / $site_step * $site_step}]
set column_x [list $outer_x $inner_x]

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------
# Each bank row is centred in its share of the core height, with its
# lower edge on a row boundary.
set share [expr {double([$core dy]) / $bank_count}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set y [expr {[$core yMin] + $bank * $share + ($share - $sram_height) / 2.0}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_step) * $row_step}]
    # place_macro moves each SRAM onto the grid of its pin layer's tracks,
    # without which the router finds no access to its pins
    foreach index {0 1} {
        set inst [dict get $srams $bank $index]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {double([lindex $column_x $index]) / $dbu}] [expr {double($y) / $dbu}]] \
            -orientation [lindex $sram_orient $index]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: bank %d SRAM %d %-40s %s at %.3f %.3f" $bank $index \
            [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
# Rows are cut around each SRAM with its halo, and taps go into the rest.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

write_db $::env(OUTPUT)
