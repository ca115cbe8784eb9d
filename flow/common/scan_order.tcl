# ----------------------------------------------------------------------
# scan_order.tcl              Scan chains reordered by clock leaf
# ----------------------------------------------------------------------
# Sourced by the clock tree stage once the tree is built. Each chain
# keeps its flops, head and tail.

# Scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# Buffers left driving nothing are removed, back to the flop
proc drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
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
# Chains as stitched
# ----------------------------------------------------------------------
set chain_list {}
foreach group $scan_chains {
    lassign $group first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set head  ""
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                error "scan_order: chain $chain forks or stops after [llength $flops] flops"
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} break
            if {$head eq ""} {
                set head [$load getNet]
            }
            set inst [$load getInst]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        lappend chain_list $chain $head $flops $load
    }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# A hop between two leaf nets of the tree sees the early and late derates
# on every clock cell below their common point, which can take 15 ps of
# its hold slack. The flops of a chain are therefore taken leaf net by
# leaf net, so that only one hop a leaf leaves it. Leaf nets follow strips
# of 20 um by the middle of their flops, and inside a leaf the flops follow
# strips of 5 um, each from east to west and back, to keep the hops short.
proc snake {items strip} {
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? $x : -$x}] $item]
    }
    # lsort is stable, so the second sort keeps the order inside a strip
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

set leaf_strip [expr {round(20.0 * $dbu)}]
set flop_strip [expr {round(5.0 * $dbu)}]
set hops     0
set leaving  0
set length   0.0
foreach {chain head flops tail} $chain_list {
    set leaves {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set order {}
    foreach centre [snake $centres $leaf_strip] {
        set leaf [lindex $centre 0]
        foreach member [snake [dict get $leaves $leaf] $flop_strip] {
            lappend order [list $leaf {*}$member]
        }
    }

    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        if {![matches_any [[lindex $order $at 1] getName] $scan_not_last]} break
    }
    if {$at < 0} {
        error "scan_order: chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]

    # Restitch from the head net, which the scan input buffer drives
    set previous $head
    set last ""
    set old_nets {}
    foreach item $order {
        lassign $item leaf inst x y
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $previous
        if {$last ne ""} {
            incr hops
            if {$leaf ne [lindex $last 0]} {
                incr leaving
            }
            set length [expr {$length + double(abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])) / $dbu}]
        }
        set last [list $leaf $x $y]
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $previous
        }
    }
    lappend old_nets [$tail getNet]
    $tail connect $previous
    foreach net [lsort -unique $old_nets] {
        if {$net ne $previous && $net ne $head} {
            drop_unread $net
        }
    }
}
puts [format "scan_order: %d hops, %d between leaf nets, %.0f um of hops" $hops $leaving $length]
