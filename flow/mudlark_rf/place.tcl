# ----------------------------------------------------------------------
# place.tcl                   Port buffers, repair and legal placement
# ----------------------------------------------------------------------
source flow/common/load.tcl

set reports $::env(BUILD_DIR)/reports
source flow/mudlark_rf/slice_clock.tcl

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports

# ----------------------------------------------------------------------
# Port buffers into the stations
# ----------------------------------------------------------------------
# The port buffers land in a dense band under the pins, where the pin
# wires of every layer dive to M1 and overflow the edge. Each buffer is
# moved towards the cell on its far side, by at most port_buffer_reach,
# so that the dives spread over the stations' rows.
set reach [expr {round($port_buffer_reach * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $buffers] != 1} continue
    set buffer [lindex $buffers 0]
    if {![[$buffer getMaster] isCore] || [llength [$buffer getITerms]] > 4} continue

    set far {}
    foreach iterm [$buffer getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
        foreach peer [$other getITerms] {
            if {[$peer getInst] ne $buffer} {
                lappend far [$peer getInst]
            }
        }
    }
    if {![llength $far]} continue

    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set sum_x 0
    set sum_y 0
    foreach inst $far {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set dx [expr {double($sum_x) / [llength $far] - $pin_x}]
    set dy [expr {double($sum_y) / [llength $far] - $pin_y}]
    set length [expr {hypot($dx, $dy)}]
    if {$length < 1} continue
    set scale [expr {min(1.0, $reach / $length)}]
    $buffer setLocation [expr {round($pin_x + $dx * $scale)}] [expr {round($pin_y + $dy * $scale)}]
    incr moved
}
puts "place: $moved port buffers moved towards their stations"

repair_design

detailed_placement
improve_placement
check_placement

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 \
    > $reports/3_place_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt

# ----------------------------------------------------------------------
# Register places
# ----------------------------------------------------------------------
# Stations belong at the lane edge of their slice, and the issue register
# and AXI slave at the north edge.
set groups {
    g_lane[0].u_operand_station   g_lane[1].u_operand_station
    g_lane[2].u_operand_station   g_lane[3].u_operand_station
    g_lane[0].u_writeback_station g_lane[1].u_writeback_station
    g_lane[2].u_writeback_station g_lane[3].u_writeback_station
    u_issue_broadcast             u_axi_slave
    u_core_config                 u_event_counters
}
set places {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach group $groups {
        if {[string first $group. $name] == 0} {
            lassign [$inst getLocation] x y
            dict lappend places $group [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            break
        }
    }
}

set report [open $reports/3_place_registers.rpt w]
puts $report [format "%-30s %6s %8s %8s %8s %8s" group flops x_mean y_min y_mean y_max]
foreach group $groups {
    if {![dict exists $places $group]} {
        error "place: no registers of $group"
    }
    set xs [lmap place [dict get $places $group] {lindex $place 0}]
    set ys [lmap place [dict get $places $group] {lindex $place 1}]
    puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $ys] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::min {*}$ys] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [tcl::mathfunc::max {*}$ys]]
}
close $report

source flow/common/report_place.tcl

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
