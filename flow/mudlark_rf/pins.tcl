# ----------------------------------------------------------------------
# pins.tcl                    Top level pins on the north and south edges
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Ports by bus
# ----------------------------------------------------------------------
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# The pins of a list of buses, each in ascending bit order
proc bus_pins {names} {
    set pins {}
    foreach bus $names {
        if {![dict exists $::buses $bus]} {
            error "pins: no port $bus"
        }
        foreach bit [lsort -integer -index 0 [dict get $::buses $bus]] {
            lappend pins [lindex $bit 1]
        }
    }
    return $pins
}

# The lane block takes every slice's buses in the same order from west to
# east, so the mirrored east copies cross their buses between the
# partition pins and the stations.
proc lane_pins {slice} {
    bus_pins [list opnd${slice}_valid opnd${slice}_op opnd${slice}_data \
                   wb${slice}_valid wb${slice}_warp wb${slice}_reg wb${slice}_data]
}

set control [bus_pins {
    rf_ready issue_ready issue_valid issue_op rst_n clk axi_clk axi_rst_n
    axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
    axi_rvalid axi_rready axi_rdata axi_rresp scan_en scan_in scan_out
}]
set north [concat [lane_pins 0] $control [lane_pins 1]]
set south [concat [lane_pins 2] [lane_pins 3]]

set placed [concat $north $south]
set missing {}
foreach name [lsort [dict keys $buses]] {
    foreach bit [dict get $buses $name] {
        if {[lindex $bit 1] ni $placed} {
            lappend missing [lindex $bit 1]
        }
    }
}
if {[llength $missing] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins: every port must be on one edge exactly once, left out: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Both edges use the spine's stretch of the die only, since horizontal
# layers are blocked over the partitions.
set die        [$block getDieArea]
set gap        [expr {round($pin_corner_gap * $dbu)}]
set spine_west [expr {[[[$block findInst u_slice0] getBBox] xMax] + $gap}]
set spine_east [expr {[[[$block findInst u_slice1] getBBox] xMin] - $gap}]

set tracks {}
foreach layer_name $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    foreach x [$grid getGridX] {
        if {$x >= $spine_west && $x <= $spine_east} {
            lappend tracks [list $x $layer_name]
        }
    }
}
set tracks [lsort -integer -index 0 $tracks]

# Pins are given on the die line and pulled inside by the placer
suppress_message PPL 70

foreach {edge names y} [list north $north [$die yMax] south $south [$die yMin]] {
    set share [expr {double([llength $names]) / [llength $tracks]}]
    puts [format "pins: %-5s %4d pins on %4d tracks, %.0f%%" \
        $edge [llength $names] [llength $tracks] [expr {100 * $share}]]
    if {$share > $pin_track_use} {
        error "pins: the $edge edge needs more than [expr {100 * $pin_track_use}]% of its tracks"
    }
    set step [expr {1.0 / $share}]
    set index 0
    foreach name $names {
        lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] x layer_name
        place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
}

write_db $::env(OUTPUT)
