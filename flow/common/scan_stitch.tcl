# ----------------------------------------------------------------------
# scan_stitch.tcl             Scan chains stitched by location
# ----------------------------------------------------------------------
source flow/common/load.tcl

# A port's net, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes the buffers, inverters and ties that drove a net nothing reads
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
            break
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
# Flops in placement order
# ----------------------------------------------------------------------
# Each flop joins the first chain group whose patterns it matches. The
# flops of a group are cut into bands of equal count from south to north,
# one band a chain. Inside a band they are taken in strips of about 10 um,
# from east to west and back, so that each hop is short.
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[matches_any $name $scan_exclude]} continue
    set group [lsearch -exact [lmap chains $scan_chains {matches_any $name [lindex $chains 2]}] 1]
    if {$group < 0} {
        error "scan_stitch: $name is in no chain group"
    }
    set box [$inst getBBox]
    dict lappend groups $group [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set strip  [expr {round(10.0 * $dbu)}]
set chains {}
dict for {group flops} $groups {
    lassign [lindex $scan_chains $group] first_chain count
    set flop_count [llength $flops]
    if {$flop_count < $count || $flop_count > $count * $scan_chain_limit} {
        error "scan_stitch: $flop_count flops for $count chains of at most $scan_chain_limit"
    }
    set flops [lsort -integer -index 2 $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $flop_count / $count}]
        set last  [expr {($band + 1) * $flop_count / $count - 1}]
        set members [lrange $flops $first $last]
        set low [lindex $members 0 2]
        set order {}
        foreach flop $members {
            set row [expr {([lindex $flop 2] - $low) / $strip}]
            set x   [lindex $flop 1]
            lappend order [list $row [expr {$row % 2 ? $x : -$x}] [lindex $flop 0]]
        }
        # lsort is stable, so the second sort keeps the order inside a strip
        set order [lsort -integer -index 1 $order]
        set order [lsort -integer -index 0 $order]
        set order [lmap item $order {lindex $item 2}]

        # No chain ends on a synchronizer's first stage
        for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
            if {![matches_any [[lindex $order $at] getName] $scan_not_last]} break
        }
        if {$at < 0} {
            error "scan_stitch: chain [expr {$first_chain + $band}] has no flop that may end it"
        }
        set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
        dict set chains [expr {$first_chain + $band}] $order
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
# SDFH has only QN, so every hop inverts the shifted data.
set tie_net [$block findNet scan_tie_low]
dict for {chain order} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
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
    $scan_out connect $previous
    if {$old ne "NULL"} {
        drop_dead_drivers $old
    }
    puts "scan_stitch: chain $chain, [llength $order] flops"
}

# The temporary tie has no loads left
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_stitch: [[$iterm getInst] getName] still on the scan tie"
        }
    }
    drop_dead_drivers $tie_net
}

write_db $::env(OUTPUT)
