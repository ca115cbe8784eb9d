# ----------------------------------------------------------------------
# check_floorplan.tcl         Floorplan and scan targets of a layout
# ----------------------------------------------------------------------
set load_constraints 0
source flow/common/load.tcl

# A spoiled copy of the layout, for the check's own test
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
    source $::env(SPOIL)
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
set utilization_range  {0.45 0.55}
set aspect_range       {1.8 2.2}
set least_halo         1.0
set least_row          14.0
set highest_layer      M6
set chain_target       8
set chain_length_limit 1000

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc layer_level {tech name} {
    [$tech findLayer $name] getRoutingLevel
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set micron [expr {double($dbu)}]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $low $high]
}
if {$core_utilization < $low || $core_utilization > $high} {
    fail "the flow sizes the core for a utilization of $core_utilization"
}
set aspect [expr {double([$core dy]) / [$core dx]}]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
    fail [format "core height over width is %.2f, outside %.1f to %.1f" $aspect $low $high]
}

# ----------------------------------------------------------------------
# SRAM columns and orientations
# ----------------------------------------------------------------------
# SRAM 0 of every bank stands at the west edge of the core mirrored (MY),
# SRAM 1 further east upright (R0), so that both face the logic column.
# Bank b is row b from the south.
set rows_y {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master} {
        fail "macro $name is no $sram_master"
        continue
    }
    if {![regexp $sram_name_pattern $name -> bank index]} {
        fail "macro $name has no bank and index in its name"
        continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$index == 0 && ($orient ne "MY" || [$box xMin] != [$core xMin])} {
        fail "SRAM 0 of bank $bank is $orient at x [expr {[$box xMin] / $micron}], not MY at the west edge"
    }
    if {$index == 1 && ($orient ne "R0" || [$box xMin] <= [$core xMin])} {
        fail "SRAM 1 of bank $bank is $orient, not R0 in the inner column"
    }
    dict lappend rows_y $bank [$box yMin]
}
set previous -1
foreach bank [lsort -integer [dict keys $rows_y]] {
    set ys [lsort -unique [dict get $rows_y $bank]]
    if {[llength $ys] != 1} {
        fail "the SRAMs of bank $bank are not in one row"
    }
    if {[lindex $ys 0] <= $previous} {
        fail "bank $bank is not north of bank [expr {$bank - 1}]"
    }
    set previous [lindex $ys 0]
}
if {[llength $macros] != 2 * $bank_count} {
    fail "[llength $macros] macros, expected [expr {2 * $bank_count}]"
}
if {$sram_orient ne {MY R0}} {
    fail "the flow sets SRAM orientations $sram_orient"
}

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------
if {$macro_halo_x < $least_halo || $macro_halo_y < $least_halo} {
    fail "the flow's halo $macro_halo_x x $macro_halo_y um is under $least_halo um"
}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in SRAM keep-outs"
}
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $least_row * $dbu} {
        incr short
    }
}
if {$short} {
    fail "$short rows are shorter than $least_row um and get no tap"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Every signal pin lies on the east edge, the lane group north of the
# control group, and each bus rises in bit order from north to south.
set pin_y {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] != [$die xMax]} {
            fail "pin $name is not on the east edge"
        }
        if {[layer_level $tech $layer] > [layer_level $tech $highest_layer]} {
            fail "pin $name is on $layer"
        }
        dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
proc bus_order {pin_y buses} {
    set order {}
    foreach bus $buses {
        set bits {}
        dict for {name y} $pin_y {
            if {$name eq $bus || [regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend bits [list [expr {$name eq $bus ? 0 : $bit}] $y $name]
            }
        }
        lappend order {*}[lsort -integer -index 0 $bits]
    }
    return $order
}
foreach group [list $lane_pins $control_pins] label {lane control} {
    set order [bus_order $pin_y $group]
    set last ""
    foreach item $order {
        lassign $item bit y name
        if {$last ne "" && $y >= $last} {
            fail "$label pin $name is not south of the pin before it"
            break
        }
        set last $y
    }
    dict set group_span $label [list [lindex $order 0 1] [lindex $order end 1]]
}
if {[lindex [dict get $group_span lane] 1] <= [lindex [dict get $group_span control] 0]} {
    fail "the lane pins do not all lie north of the control pins"
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
set top_level [layer_level $tech $highest_layer]
foreach range [list $signal_layers $clock_layers] {
    set high [lindex [split $range -] 1]
    if {[layer_level $tech $high] > $top_level} {
        fail "the flow routes up to $high"
    }
}
if {[layer_level $tech $supply_pin_layer] > $top_level} {
    fail "supply pins on $supply_pin_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# A chain is followed from scan_in[k] through buffers and inverters to
# the next scan input, and so on to scan_out[k].
proc scan_targets {net} {
    set targets {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend targets $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend targets $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $targets
}

set chain_numbers {}
foreach group $scan_chains {
    lassign $group first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend chain_numbers $chain
    }
}
if {[llength $chain_numbers] != $chain_target} {
    fail "the flow stitches [llength $chain_numbers] chains"
}
set on_chain 0
foreach chain $chain_numbers {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            fail "chain $chain forks or stops after $length flops"
            break
        }
        set target [lindex $targets 0]
        if {[string match *dbBTerm* $target]} {
            if {[$target getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$target getName]"
            }
            break
        }
        incr length
        set last $target
        if {[matches_any [$target getName] $scan_exclude]} {
            fail "chain $chain holds [$target getName], which stays off the chains"
        }
        set net [[$target findITerm QN] getNet]
        if {$length > 100000} break
    }
    if {$length > $chain_length_limit} {
        fail "chain $chain holds $length flops, over $chain_length_limit"
    }
    if {$last ne "" && [matches_any [$last getName] $scan_not_last]} {
        fail "chain $chain ends on [$last getName]"
    }
    incr on_chain $length
    puts "check_floorplan: chain $chain holds $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$on_chain != $scan_flops} {
    fail "$on_chain flops on chains of $scan_flops scan flops"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
}
puts [format "check_floorplan: %d failures, utilization %.3f, aspect %.2f, %d scan flops, %s" \
    [llength $failures] $utilization $aspect $scan_flops [file tail $::env(INPUT)]]
exit [expr {[llength $failures] > 0}]
