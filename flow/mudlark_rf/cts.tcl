# ----------------------------------------------------------------------
# cts.tcl                     Top level clock trunk, branches and repair
# ----------------------------------------------------------------------
source flow/common/load.tcl
source flow/mudlark_rf/clock_report.tcl
source flow/mudlark_rf/budgets.tcl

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
# A hop a few percent over trunk_hop is kept rather than split
set hops [expr {max(1, int(ceil(($port_y - $centre_y) / $trunk_hop - 0.05)))}]
set trunk $clock_net
for {set hop 0} {$hop <= $hops} {incr hop} {
    set y [expr {$port_y - 2.0 - ($port_y - 2.0 - $centre_y) * $hop / $hops}]
    set trunk [add_clock_buffer clk_trunk_$hop $trunk_buffer $trunk $centre_x $y]
}

create_ndr -name clock_trunk -width $trunk_wire_width -spacing $trunk_wire_spacing
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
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
assign_ndr -ndr clock_trunk -net clk_spine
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
# port registers, and the spine registers go to the middle of the
# partition's own registers. Both are set at the slow and the fast corner
# together, since the SS figures bound skew and insertion and the FF ones
# hold.
proc group_mean {corner pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $corner $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# Mean signed distance of a group from its target at each corner, and the
# largest miss
proc group_offset {pins targets} {
    set sum 0.0
    dict for {corner target} $targets {
        set sum [expr {$sum + [group_mean $corner $pins] - $target}]
    }
    expr {$sum / [dict size $targets]}
}

proc group_miss {pins targets} {
    set worst 0.0
    dict for {corner target} $targets {
        set worst [expr {max($worst, abs([group_mean $corner $pins] - $target))}]
    }
    return $worst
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

# The size of a delay buffer that brings the group nearest its targets
proc size_buffer {inst pins targets} {
    set best {}
    foreach cell $::delay_sizes {
        $inst swapMaster [$::db findMaster $cell]
        estimate_routes
        set miss [group_miss $pins $targets]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $cell]
        }
    }
    $inst swapMaster [$::db findMaster [lindex $best 1]]
    estimate_routes
    return [lindex $best 0]
}

# Delay buffers go in after the root's driver while the next one, as long
# as the last, brings the group nearer. The last is then sized, and one
# more, also sized, stays only if it comes nearer still.
proc pad_clock {root pins targets} {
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

    set offset [group_offset $pins $targets]
    set before [group_miss $pins $targets]
    set miss   $before
    set step   0.0
    set count  0
    set last   ""
    while {-$offset > $step / 2.0} {
        set last [insert_buffer -net $root -buffer_cell $::delay_buffer \
            -buffer_name ${root}_delay -net_name ${root}_delayed -location $location]
        estimate_routes
        set next [group_offset $pins $targets]
        set step [expr {$next - $offset}]
        set offset $next
        incr count
        if {$step <= 0 || $count > 40} {
            error "cts: $root gains nothing from more delay"
        }
    }
    if {$last ne ""} {
        set miss [size_buffer [sta::sta_to_db_inst $last] $pins $targets]
        if {$count == 1 && $miss > $before} {
            drop_buffer [sta::sta_to_db_inst $last]
            estimate_routes
            set miss  $before
            set count 0
        }
    }

    set extra [insert_buffer -net $root -buffer_cell $::delay_buffer \
        -buffer_name ${root}_delay -net_name ${root}_delayed -location $location]
    if {[size_buffer [sta::sta_to_db_inst $extra] $pins $targets] < $miss} {
        incr count
    } else {
        drop_buffer [sta::sta_to_db_inst $extra]
        estimate_routes
    }
    set figures {}
    dict for {corner target} $targets {
        lappend figures [format "%.1f ps at %s for %.1f" [group_mean $corner $pins] $corner $target]
    }
    puts [format "cts: %-14s %2d delay buffers, mean arrival %s" $root $count [join $figures ", "]]
}

set corners [dict keys $slice_latency]
for {set slice 0} {$slice < 4} {incr slice} {
    set targets {}
    foreach corner $corners {
        set pin_arrival [clock_arrival $corner [get_pins u_slice$slice/clk]]
        set port [expr {[dict get $slice_latency $corner max] + [dict get $slice_port_offset $corner] - $station_lead}]
        dict set targets $corner [expr {$pin_arrival + $port / [dict get $clock_estimate_scale $corner]}]
    }
    pad_clock clk_stations$slice [branch_pins clk_stations$slice] $targets
}

set targets {}
foreach corner $corners {
    set slice_mid [expr {([dict get $slice_latency $corner min] + [dict get $slice_latency $corner max]) / 2.0}]
    set pin_arrival [group_mean $corner [get_pins u_slice*/clk]]
    dict set targets $corner [expr {$pin_arrival + $slice_mid / [dict get $clock_estimate_scale $corner]}]
}
pad_clock clk_spine [branch_pins clk_spine] $targets

# The AXI delay chain is nearly all cell delay, which extraction leaves as
# it is, so it aims at the spine's arrival after extraction
set targets {}
foreach corner $corners {
    dict set targets $corner [expr {[group_mean $corner [branch_pins clk_spine]] * [dict get $clock_estimate_scale $corner]}]
}
pad_clock axi_clk [all_registers -clock axi_clk -clock_pins] $targets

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
estimate_routes
bound_partition_ports
repair_timing -setup -setup_margin $setup_margin

# The buffer limit stands in for the area budget. Where it is reached the
# stage goes on, and the misses left show in the reports.
unset_dont_use [get_lib_cells $hold_cells]
source $::env(HOLD_HOOK)
if {[catch {hold_repair $hold_margin $setup_margin $hold_buffer_limit} message]} {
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
