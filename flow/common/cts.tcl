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

# Clock pins of the registers and SRAMs behind a gate
proc branch_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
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

proc branch_mean {gate} {
    set total 0.0
    set count 0
    foreach pin [branch_sinks $gate] {
        set time [clock_arrival $pin ss]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# Moves a gate to the tree net that brings its branch closest to the
# target. The delay behind the gate is read on its present net, or on
# the nearest if it has none, and each micron of stub is priced too.
proc hang_gate {gate target} {
    global taps dbu sram_stub_cost
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set near [lsort -real -index 4 [lmap tap $taps {
        lassign $tap net x y
        lappend tap [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    }]]
    set present [lindex $near 0]
    if {[$clock_pin getNet] eq "NULL"} {
        $clock_pin connect [lindex $present 0]
        estimate_parasitics -placement
    } else {
        set present [lsearch -inline -index 0 $near [$clock_pin getNet]]
    }
    set delay [expr {[branch_mean $gate] - [lindex $present 3]}]

    set best [lindex [lsort -real -index 0 [lmap tap $near {
        list [expr {abs([lindex $tap 3] + $delay - $target) + $sram_stub_cost * [lindex $tap 4]}] $tap
    }]] 0 1]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    estimate_parasitics -placement
    return [branch_mean $gate]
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

set register_mean [register_mean]
foreach {gate sram} $sram_gates {
    set time [hang_gate $gate [expr {$register_mean - $sram_clock_lead}]]
    puts [format "cts: %s on %s, SRAM clock at %.1f ps, registers at %.1f ps" [$gate getName] \
        [[[$gate findITerm CLK] getNet] getName] $time $register_mean]
}

# The tree builder balances gated branches coarsely. A branch whose mean
# is off by more than the tolerance is moved like the SRAM gates.
set register_mean [register_mean]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || $net ni $tree_nets} continue
    set before [branch_mean $inst]
    if {$before eq "" || abs($before - $register_mean) <= $clock_branch_tolerance} continue
    set after [hang_gate $inst $register_mean]
    puts [format "cts: %s moved to %s, branch from %.1f to %.1f ps, registers at %.1f ps" \
        [$inst getName] [[[$inst findITerm CLK] getNet] getName] $before $after $register_mean]
}

report_clock_skew -digits 1 > $reports/${stage}_skew_tree.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
read_tree_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/report_stage.tcl

write_db $::env(OUTPUT)
