# ----------------------------------------------------------------------
# check_views.tcl             Top's LEF abstract and timing views
# ----------------------------------------------------------------------
set check_name view_check
source scripts/targets/verdict.tcl

# ----------------------------------------------------------------------
# Expected
# ----------------------------------------------------------------------
# Outline and pins from the Mudlark-RF block specification, sections 6.3
# and 7, and the Mudlark-RF integration notes, section 5.1
set die_um            {332.424 529.2}
set pin_layers        {M3 M5 M7}
set blocked_layers    {M1 M2 M3 M4 M5 M6 M7}
set supply_layers     {M8 M9}
set strap_width_um    1.8
set strap_spacing_um  1.2
set strap_pitch_um    6.0
set clock_pins        {clk axi_clk}

# The resets reach only their synchronizers, whose hold the SDC cuts, so
# they carry a setup arc alone. axi_bresp[0] and axi_rresp[0] are tied low
# in the AXI slave and carry no arc.
set setup_only        {rst_n axi_rst_n}
set constant_outputs  {{axi_bresp[0]} {axi_rresp[0]}}

# The AXI slave reads word addresses, the lowest data bit and the lowest
# strobe only. The other bits load nothing and carry no arc.
proc unloaded_input {name} {
    expr {[regexp {^axi_a[rw]addr\[[01]\]$} $name] || [regexp {^axi_w(data|strb)\[[1-9][0-9]*\]$} $name]}
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set master [$db findMaster mudlark_rf]
if {$master eq "NULL"} {
    target_unmeasured lef_macro mudlark_rf "no macro mudlark_rf in $::env(VIEW_LEF)"
    finish_targets
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}
apply_spoil

set width  [um [$master getWidth]]
set height [um [$master getHeight]]
target_equal lef_size_um "$width x $height" "[lindex $die_um 0] x [lindex $die_um 1]"

# Signal pins lie on the north or south edge, on the pin layers
set lef_pins [dict create]
set off_edge 0
set off_layer 0
set supply_boxes [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_boxes [[$box getTechLayer] getName] \
                    [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMin] != 0 && [$box yMax] != [$master getHeight]} {
                incr off_edge
                puts "view_check: $name lies off the north and south edges"
            }
            if {[[$box getTechLayer] getName] ni $pin_layers} {
                incr off_layer
                puts "view_check: $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "view_check: [dict size $lef_pins] signal pins in the LEF"
target_at_most lef_pins_off_north_south $off_edge 0
target_at_most lef_pins_off_pin_layers $off_layer 0

# Blockages cover the signal layers alone
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend blocked [$layer getName]
    }
}
target_equal lef_blocked_layers [lsort $blocked] [lsort $blocked_layers]

# Supply straps: both nets on each upper layer, at the width, spacing and
# pitch of the grid
target_equal lef_supply_layers [lsort [dict keys $supply_boxes]] [lsort $supply_layers]
set strap_faults 0
dict for {layer boxes} $supply_boxes {
    set straps {}
    foreach box $boxes {
        lassign $box net x0 y0 x1 y1
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        if {$vertical} {
            lappend straps [list $x0 $x1 $net]
        } else {
            lappend straps [list $y0 $y1 $net]
        }
    }
    set straps [lsort -real -index 0 $straps]
    set previous ""
    foreach strap $straps {
        lassign $strap low high net
        if {abs($high - $low - $strap_width_um) > 0.0005} {
            puts "view_check: $net strap on $layer at $low is [format %.3f [expr {$high - $low}]] um wide"
            incr strap_faults
        }
        if {$previous ne ""} {
            lassign $previous previous_low previous_high previous_net
            if {$net eq $previous_net || abs($low - $previous_high - $strap_spacing_um) > 0.0005} {
                puts "view_check: $previous_net and $net straps on $layer at $previous_low and $low break the grid"
                incr strap_faults
            }
        }
        set previous $strap
    }
    foreach net {VDD VSS} {
        set lows [lmap strap $straps {expr {[lindex $strap 2] eq $net ? [lindex $strap 0] : [continue]}}]
        puts "view_check: $layer carries [llength $lows] $net straps"
        foreach low [lrange $lows 0 end-1] next [lrange $lows 1 end] {
            if {abs($next - $low - $strap_pitch_um) > 0.0005} {
                puts "view_check: $net straps on $layer at $low and $next are not $strap_pitch_um um apart"
                incr strap_faults
            }
        }
    }
}
target_at_most lef_supply_strap_faults $strap_faults 0

# ----------------------------------------------------------------------
# Liberty, one view a corner
# ----------------------------------------------------------------------
foreach view $::env(VIEW_LIBS) {
    set library [file rootname [file tail $view]]
    set corner [lindex [split $library _] end]
    read_liberty $view
    set cell [get_lib_cells -quiet $library/mudlark_rf]
    if {$cell eq ""} {
        target_unmeasured liberty_cell_$corner mudlark_rf "no cell mudlark_rf in $view"
        continue
    }

    # Pins against the LEF
    set lib_pins [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [sta::liberty_port_direction $port]
        if {$direction in {input output}} {
            dict set lib_pins [get_name $port] $direction
        }
    }
    $ports finish
    set mismatches 0
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
        set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
        set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "none"}]
        if {$in_lef ne $in_lib} {
            puts "view_check: $name is $in_lef in the LEF and $in_lib in $view"
            incr mismatches
        }
    }
    target_at_most liberty_pin_mismatches_$corner $mismatches 0

    # Arcs by pin and kind
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend roles [get_name [$arc_set to]] [$arc_set role]
    }
    set missing 0
    dict for {name direction} $lib_pins {
        set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
        if {$name in $clock_pins} {
            set need {{min clock tree path} {max clock tree path}}
        } elseif {$name in $setup_only} {
            set need {setup}
        } elseif {[unloaded_input $name]} {
            set need {}
        } elseif {$direction eq "input"} {
            set need {setup hold}
        } elseif {$name in $constant_outputs} {
            set need {}
        } else {
            set need {{Reg Clk to Q}}
        }
        foreach role $need {
            if {$role ni $have} {
                puts "view_check: $name has no $role arc in $view"
                incr missing
            }
        }
    }
    target_at_most liberty_missing_arcs_$corner $missing 0

    set area [get_property $cell area]
    puts [format "view_check: %s area %.1f um2" $view $area]
    target_at_least liberty_area_um2_$corner $area 1
}

finish_targets
