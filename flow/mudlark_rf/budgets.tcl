# ----------------------------------------------------------------------
# budgets.tcl                 Partition port budgets as top path bounds
# ----------------------------------------------------------------------
# A partition view times a port by the partition's own paths, so the top
# sees none of the budget that the partition's constraints give it, and
# repair leaves slow routes to and from the partitions alone. Where a
# port group's margin against its budget is below its timing slack, its
# paths get a maximum delay whose slack equals that margin. The bound is
# found by trying a bound of zero first, which reads the offset between
# the two.
source scripts/handoff/sdc_budgets.tcl

proc slice_budget {budgets port direction} {
    set found ""
    foreach budget $budgets {
        lassign $budget budget_direction side delay patterns
        if {$budget_direction ne $direction || $side ne "max"} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $delay
            }
        }
    }
    return $found
}

proc worst_slack_through {pins} {
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

proc pin_extreme {function pins property} {
    set values {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_$edge]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$function {*}$values
}

proc bound_partition_ports {} {
    global slice_sdc route_budget_margin slice_latency slice_port_offset
    set constraints [read_sdc_budgets $slice_sdc]
    set budgets  [dict get $constraints budgets]
    set period   [dict get $constraints period]
    set setup    [dict get [dict get $constraints uncertainty] setup]
    set register [expr {[dict get $slice_latency ss max] + [dict get $slice_port_offset ss]}]

    for {set slice 0} {$slice < 4} {incr slice} {
        set mean [expr {[clock_arrival ss [get_pins u_slice$slice/clk]] + $register}]
        set groups {}
        foreach pin [get_pins u_slice$slice/*] {
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            set port [get_property $pin lib_pin_name]
            dict lappend groups [list [regsub {\[\d+\]$} $port ""] $direction] $pin
        }

        dict for {key pins} $groups {
            lassign $key group direction
            set budget [slice_budget $budgets [get_property [lindex $pins 0] lib_pin_name] $direction]
            if {$budget eq ""} continue
            if {$direction eq "input"} {
                set arrival [pin_extreme max $pins arrival_max]
                if {$arrival eq ""} continue
                set margin [expr {$budget - ($arrival - $mean)}]
                set points [list -to $pins]
            } else {
                set required [pin_extreme min $pins required_max]
                if {$required eq ""} continue
                set margin [expr {$required - ($mean + $period - $setup - $budget)}]
                set points [list -through $pins]
            }
            set slack [worst_slack_through $pins]
            if {$slack eq "" || $margin - $route_budget_margin >= $slack} continue

            set_max_delay 0 -ignore_clock_latency {*}$points
            set offset [worst_slack_through $pins]
            unset_path_exceptions -setup {*}$points
            set bound [expr {$margin - $route_budget_margin - $offset}]
            set_max_delay $bound -ignore_clock_latency {*}$points
            puts [format "budgets: u_slice%d %-13s %-6s margin %6.1f ps, slack %6.1f ps, bound %6.1f ps" \
                $slice $group $direction $margin $slack $bound]
        }
    }
}
