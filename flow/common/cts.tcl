# ----------------------------------------------------------------------
# cts.tcl                     Clock tree, repair and legalization
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# Midpoint of the early and late arrival of the clock at a pin, or empty
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------
# The tree builder clocks a gate that feeds only an SRAM from the root,
# about 250 ps ahead of the registers. These gates are taken off the
# clock before the tree is built and hung on a tree net after it.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set net  [[$inst findITerm clk] getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] comes from no clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    set root_net  [$clock_pin getNet]
    $clock_pin disconnect
    lappend sram_gates $gate $inst

    # A stronger gate beside the SRAM's clock pin, out of the halo on the
    # side that the pins face
    $gate swapMaster [$db findMaster $sram_gate_master]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set clearance [expr {round(($macro_halo_x + 0.5) * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $clearance - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $clearance}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}
detailed_placement
puts "cts: [expr {[llength $sram_gates] / 2}] SRAM clock gates held back"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_cluster_span \
    {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock gates on the tree
# ----------------------------------------------------------------------
# Tree nets are found from the root through buffers and inverters alone.
set tree_nets {}
set next [list $root_net]
while {[llength $next]} {
    set nets $next
    set next {}
    foreach net $nets {
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
}

# Each net is known by its driver's output pin and place
set taps {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set time [clock_arrival $pin ss]
        if {$time ne ""} {
            lappend taps [list $net $x $y $time]
        }
    }
}

# Clock input and output of a branch head, a gate or a leaf buffer
proc head_pin {head direction} {
    foreach iterm [$head getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {ENA SE}} {
            return $iterm
        }
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Clock pins of the registers and SRAMs behind a gate or leaf buffer
proc branch_sinks {gate} {
    set sinks {}
    set nets [list [[head_pin $gate out] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# A sample of 32 sinks is enough for the mean of a branch
proc branch_mean {gate} {
    set sinks [branch_sinks $gate]
    set step  [expr {max(1, [llength $sinks] / 32)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set time [clock_arrival [lindex $sinks $index] ss]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
        set time [clock_arrival $pin ss]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# One register clock pin of every leaf net, and every SRAM pin counted
# with its lead, stand for the whole tree when a move is judged
proc tree_sample {} {
    global block sram_clock_lead
    set sample {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sample [list [get_pins [$inst getName]/clk] $sram_clock_lead]
        }
    }
    set leaves {}
    foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $leaves $net]} {
            dict set leaves $net 1
            lappend sample [list $pin 0]
        }
    }
    return $sample
}

# Sum of the spreads at both corners, since a long stub that suits the
# slow corner can leave its branch late at the fast one
proc tree_spread {} {
    global tree_sample
    set spread 0.0
    foreach corner {ss ff} {
        set low  1e9
        set high -1e9
        foreach item $tree_sample {
            lassign $item pin offset
            set time [clock_arrival $pin $corner]
            if {$time eq ""} continue
            set time [expr {$time + $offset}]
            set low  [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
        }
        set spread [expr {$spread + $high - $low}]
    }
    return $spread
}

# Hangs a gate through a feed buffer of its own on the tree net that
# brings its branch closest to the target. The buffer stands beside the
# tap's driver, because a long stub hung straight on a shared tree net
# made every branch on that net late. Taps are ranked by the delay behind
# the buffer as it stands, with each micron of stub priced. The best
# ranked are tried, and a move is judged by the spread of the whole tree
# and, less, by the branch's distance from the target at the slow corner.
proc hang_gate {gate target} {
    global taps dbu db block sram_stub_cost clock_hang_trials clock_feed_buffer feed_count
    set clock_pin [head_pin $gate in]
    # A net may not share its name with a cell in the netlist
    set name clock_feed_[incr feed_count]
    set feed     [odb::dbInst_create $block [$db findMaster $clock_feed_buffer] $name]
    set feed_net [odb::dbNet_create $block ${name}_out]
    $feed_net setSigType CLOCK
    set present [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed_net
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $feed_net
        } elseif {[$iterm isInputSignal]} {
            set pin $iterm
        }
    }
    $feed setPlacementStatus PLACED

    # A leaf buffer's own net is no tap for it
    set own [[head_pin $gate out] getNet]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set near [lsort -real -index 4 [lmap tap $taps {
        lassign $tap net x y
        if {$net eq $own} continue
        lappend tap [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    }]]
    set best [lindex $near 0]
    if {$present ne "NULL"} {
        set best [lsearch -inline -index 0 $near $present]
    }
    hang_on $pin $best $feed
    set best_time  [branch_mean $gate]
    set best_score [expr {[tree_spread] + 0.25 * abs($best_time - $target)}]
    set tried      [list [lindex $best 0]]

    # The second round ranks again from the best tap of the first, which
    # corrects the price of the stub where it was far off
    foreach round {1 2} {
        set delay [expr {$best_time - [lindex $best 3] - $sram_stub_cost * [lindex $best 4]}]
        set ranked [lsort -real -index 0 [lmap tap $near {
            if {[lindex $tap 0] in $tried} continue
            list [expr {abs([lindex $tap 3] + $delay + $sram_stub_cost * [lindex $tap 4] - $target)}] $tap
        }]]
        foreach item [lrange $ranked 0 [expr {$clock_hang_trials / 2 - 1}]] {
            set tap [lindex $item 1]
            lappend tried [lindex $tap 0]
            hang_on $pin $tap $feed
            set time  [branch_mean $gate]
            set score [expr {[tree_spread] + 0.25 * abs($time - $target)}]
            if {$score < $best_score} {
                set best_score $score
                set best_time  $time
                set best $tap
            }
        }
    }
    hang_on $pin $best $feed
    return [list $best_time [[lindex $best 0] getName]]
}

proc hang_on {pin tap feed} {
    global dbu
    $pin disconnect
    $pin connect [lindex $tap 0]
    $feed setLocation [expr {[lindex $tap 1] + round(1.0 * $dbu)}] [lindex $tap 2]
    estimate_parasitics -placement
}

set feed_count    0
set tree_sample   [tree_sample]
set register_mean [register_mean]
foreach {gate sram} $sram_gates {
    lassign [hang_gate $gate [expr {$register_mean - $sram_clock_lead}]] time tap
    puts [format "cts: %s fed from %s, SRAM clock at %.1f ps, registers at %.1f ps, spread of both corners %.1f ps" \
        [$gate getName] $tap $time $register_mean [tree_spread]]
}

# The tree builder balances gated branches against the rest of the tree.
# A branch that is still off by more than the tolerance is moved too.
set register_mean [register_mean]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} continue
    set net [[head_pin $inst in] getNet]
    if {$net eq "NULL" || $net ni $tree_nets} continue
    set before [branch_mean $inst]
    if {$before eq "" || abs($before - $register_mean) <= $clock_branch_tolerance} continue
    lassign [hang_gate $inst $register_mean] after tap
    puts [format "cts: %s fed from %s, branch from %.1f to %.1f ps, registers at %.1f ps, spread of both corners %.1f ps" \
        [$inst getName] $tap $before $after $register_mean [tree_spread]]
}

# Leaf buffers of the main tree that clock a few registers far from the
# rest come out off the mean too, and are moved the same way
set register_mean [register_mean]
foreach net $tree_nets {
    set head ""
    set leaf 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set head [$iterm getInst]
        } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]] || [$master isBlock]} {
            set leaf 0
        }
    }
    if {!$leaf || $head eq "" || ![string match BUF* [[$head getMaster] getName]]} continue
    set before [branch_mean $head]
    if {$before eq "" || abs($before - $register_mean) <= $clock_branch_tolerance} continue
    lassign [hang_gate $head $register_mean] after tap
    puts [format "cts: %s fed from %s, leaf from %.1f to %.1f ps, registers at %.1f ps, spread of both corners %.1f ps" \
        [$head getName] $tap $before $after $register_mean [tree_spread]]
}
detailed_placement

report_clock_skew -digits 1 > $reports/${stage}_skew_tree.rpt

# ----------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------
source flow/common/scan_order.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
read_tree_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl

write_db $::env(OUTPUT)
