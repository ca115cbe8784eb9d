# ----------------------------------------------------------------------
# scan_stitch.tcl             Top level chains, one clock domain each
# ----------------------------------------------------------------------
source flow/common/load.tcl

# A port's net, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Removes the buffers, inverters and ties that drove a net nothing reads
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------
set domains {}
dict for {clock chains} $scan_chains {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    dict set domains $port {}
}

foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[excluded $name]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan_stitch: $name is clocked from '$root', which no chain takes"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Chains in placement order
# ----------------------------------------------------------------------
# A domain's flops are cut into bands of equal count from south to north,
# one band a chain. Inside a band they are taken in strips of about 10 um,
# from east to west and back, so that each hop is short.
set strip [expr {round(10.0 * $dbu)}]
set tie_net [$block findNet scan_tie_low]

dict for {clock chains} $scan_chains {
    set port  [get_full_name [get_property [get_clocks $clock] sources]]
    set flops [lsort -integer -index 2 [dict get $domains $port]]
    set count [llength $flops]
    set width [llength $chains]
    if {$count < $width || $count > $width * $scan_chain_limit} {
        error "scan_stitch: $count $clock flops for $width chains of at most $scan_chain_limit"
    }

    for {set index 0} {$index < $width} {incr index} {
        set band [lrange $flops [expr {$index * $count / $width}] \
                                [expr {($index + 1) * $count / $width - 1}]]
        set low  [lindex $band 0 2]
        set order {}
        foreach flop $band {
            set row [expr {([lindex $flop 2] - $low) / $strip}]
            set x   [lindex $flop 1]
            lappend order [list $row [expr {$row % 2 ? $x : -$x}] [lindex $flop 0]]
        }
        # lsort is stable, so the second sort keeps the order inside a strip
        set order [lsort -integer -index 1 $order]
        set order [lsort -integer -index 0 $order]

        # SDFH has only QN, so every hop inverts the shifted data
        set chain    [lindex $chains $index]
        set previous [port_net "scan_in\[$chain\]"]
        foreach item $order {
            set inst [lindex $item 2]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $qn connect $previous
            }
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL"} {
            error "scan_stitch: no port scan_out\[$chain\]"
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$old ne "NULL"} {
            drop_dead_drivers $old
        }
        puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
    }
}

# The tie that held the scan inputs until now has no flop left, but
# placement may have buffered it
proc drop_unread_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            error "scan_stitch: [$inst getName] still on the scan tie"
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set branch [$output getNet]
                drop_unread_tree $branch
                odb::dbNet_destroy $branch
            }
        }
        odb::dbInst_destroy $inst
    }
}

if {$tie_net ne "NULL"} {
    drop_unread_tree $tie_net
    drop_dead_drivers $tie_net
}

write_db $::env(OUTPUT)
