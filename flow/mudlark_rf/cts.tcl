# ----------------------------------------------------------------------
# cts.tcl                     Top level clock trunk, branches and repair
# ----------------------------------------------------------------------
source flow/common/load.tcl
source flow/mudlark_rf/clock_report.tcl

set reports $::env(BUILD_DIR)/reports
set_wire_rc -clock -layer $clock_wire_layer

proc micron {value} {
    expr {round($value * $::dbu)}
}

# A clock buffer on a new net, placed for legalization later. Buffer and
# net never share a name, since a SPEF reader then takes the net's nodes
# for pins of the buffer and drops its parasitics.
proc add_clock_buffer {name master input x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [micron $x] [micron $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set port     [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set port_y   [expr {double($port_y) / $dbu}]

set clock_net  [$port getNet]
set root_loads [$clock_net getITerms]
set hops [expr {max(1, int(ceil(($port_y - $centre_y) / $trunk_hop)))}]
set trunk $clock_net
for {set hop 0} {$hop <= $hops} {incr hop} {
    set y [expr {$port_y - 2.0 - ($port_y - 2.0 - $centre_y) * $hop / $hops}]
    set trunk [add_clock_buffer clk_trunk_$hop $trunk_buffer $trunk $centre_x $y]
}

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------
# A slice branch starts beside the partition's clock pin and drives that
# pin and the root of the slice's station tree. Every other core register
# goes on the spine branch, which starts at the same trunk end.
set members {}
foreach iterm $root_loads {
    set name   [string map {\\ ""} [[$iterm getInst] getName]]
    set branch spine
    for {set slice 0} {$slice < 4} {incr slice} {
        foreach member $branch_members {
            if {[string first [format $member $slice] $name] == 0} {
                set branch $slice
            }
        }
    }
    if {![string match u_slice* $name]} {
        dict lappend members $branch $iterm
    }
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

set tree_nets {}
for {set slice 0} {$slice < 4} {incr slice} {
    set clock_pin [[$block findInst u_slice$slice] findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set x [expr {$x < $centre_x ? $x + 3.0 : $x - 3.0}]
    set y [expr {double($y) / $dbu}]
    set branch [add_clock_buffer clk_slice$slice $branch_buffer $trunk $x $y]
    move_loads [list $clock_pin] $branch

    set stations [add_clock_buffer clk_stations$slice $branch_buffer $branch $x $y]
    move_loads [dict get $members $slice] $stations
    lappend tree_nets clk_stations$slice
    puts [format "cts: branch clk_slice%d, %d station registers" $slice [llength [dict get $members $slice]]]
}

set spine [add_clock_buffer clk_spine $branch_buffer $trunk $centre_x $centre_y]
move_loads [dict get $members spine] $spine
lappend tree_nets clk_spine axi_clk
puts [format "cts: branch clk_spine, %d registers" [llength [dict get $members spine]]]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# Only the register nets get a tree. The trunk and the branch roots stay
# as built, so that a slice's pin and stations share all but the last
# stage.
clock_tree_synthesis -clk_nets $tree_nets \
    {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
estimate_parasitics -placement

# The tree delays below are set on global routes. Extraction gives the
# trees less delay than either estimate, which the targets allow for.
proc estimate_routes {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
estimate_routes

# ----------------------------------------------------------------------
# Tree delays
# ----------------------------------------------------------------------
# Each station tree is delayed until its registers meet the partition's
# port registers at the fast corner, where hold between them is tightest.
# The spine registers go to the middle of the partition's own registers
# at the slow corner, and the AXI tree to the spine.
proc group_mean {corner pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $corner $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# A delay buffer taken out again. The net that the insertion made goes,
# and the other one, which keeps its name, takes over its pins.
proc drop_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[string match *_delayed* [$input getName]]} {
        lassign [list $input $output] gone kept
    } else {
        lassign [list $output $input] gone kept
    }
    foreach iterm [$gone getITerms] {
        $iterm disconnect
        $iterm connect $kept
    }
    foreach bterm [$gone getBTerms] {
        $bterm disconnect
        $bterm connect $kept
    }
    odb::dbNet_destroy $gone
}

# The size of a delay buffer that brings the mean nearest the target
proc size_buffer {inst corner pins target} {
    set best {}
    foreach cell $::delay_sizes {
        $inst swapMaster [$::db findMaster $cell]
        estimate_routes
        set error [expr {abs([group_mean $corner $pins] - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $cell]
        }
    }
    $inst swapMaster [$::db findMaster [lindex $best 1]]
    estimate_routes
    return [lindex $best 0]
}

# Delay buffers go in after the root's driver while the next one, as long
# as the last, brings the mean nearer. The last is then sized, and one
# more, also sized, stays only if it comes nearer still.
proc pad_clock {root corner pins target} {
    set net [$::block findNet $root]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        lassign [[lindex $bterms 0] getFirstPinLocation] found x y
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
            }
        }
    }
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]

    set mean   [group_mean $corner $pins]
    set before [expr {abs($mean - $target)}]
    set error  $before
    set step   0.0
    set count 0
    set last  ""
    while {$target - $mean > $step / 2.0} {
        set last [insert_buffer -net $root -buffer_cell $::delay_buffer \
            -buffer_name ${root}_delay -net_name ${root}_delayed -location $location]
        estimate_routes
        set next [group_mean $corner $pins]
        set step [expr {$next - $mean}]
        set mean $next
        incr count
        if {$step <= 0 || $count > 40} {
            error "cts: $root gains nothing from more delay"
        }
    }
    if {$last ne ""} {
        set error [size_buffer [sta::sta_to_db_inst $last] $corner $pins $target]
        if {$count == 1 && $error > $before} {
            drop_buffer [sta::sta_to_db_inst $last]
            estimate_routes
            set error $before
            set count 0
        }
    }

    set extra [insert_buffer -net $root -buffer_cell $::delay_buffer \
        -buffer_name ${root}_delay -net_name ${root}_delayed -location $location]
    if {[size_buffer [sta::sta_to_db_inst $extra] $corner $pins $target] < $error} {
        incr count
    } else {
        drop_buffer [sta::sta_to_db_inst $extra]
        estimate_routes
    }
    puts [format "cts: %-14s %2d delay buffers, mean arrival %.1f ps at %s for %.1f" \
        $root $count [group_mean $corner $pins] $corner $target]
}

for {set slice 0} {$slice < 4} {incr slice} {
    set pin_arrival [clock_arrival ff [get_pins u_slice$slice/clk]]
    set port   [expr {[dict get $slice_latency ff max] + [dict get $slice_port_offset ff]}]
    set target [expr {$pin_arrival + $port / $clock_estimate_scale}]
    pad_clock clk_stations$slice ff [branch_pins clk_stations$slice] $target
}

set slice_mid [expr {([dict get $slice_latency ss min] + [dict get $slice_latency ss max]) / 2.0}]
set pin_arrival [group_mean ss [get_pins u_slice*/clk]]
pad_clock clk_spine ss [branch_pins clk_spine] [expr {$pin_arrival + $slice_mid / $clock_estimate_scale}]
pad_clock axi_clk ss [all_registers -clock axi_clk -clock_pins] [group_mean ss [branch_pins clk_spine]]

# Repair must not rebuild the trunk, branch roots and delay chains
set_dont_touch [get_cells {clk_*_buffer *_delay*}]
detailed_placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree stands.
read_tree_constraints
estimate_routes
report_clock_tree $reports/4_cts_tree_before.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin

# The buffer limit stands in for the area budget. Where it is reached the
# stage goes on, and the misses left show in the reports.
unset_dont_use [get_lib_cells $hold_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
        -max_buffer_percent $hold_buffer_limit} message]} {
    puts "cts: hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_routes
source flow/common/report_stage.tcl
report_clock_tree $reports/4_cts_tree.rpt
report_checks -path_delay min -scenes ss -to [get_pins u_slice0/clk] -unconstrained \
    -format full_clock -digits 1 > $reports/4_cts_trunk.rpt

write_db $::env(OUTPUT)
