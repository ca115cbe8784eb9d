# ----------------------------------------------------------------------
# flat_reports.tcl            Flat timing and clock reports of one corner
# ----------------------------------------------------------------------
set check_name flat_reports
source scripts/targets/verdict.tcl
source scripts/targets/flat_load.tcl

set top_name [current_design]
set inputs   "netlists $::env(SLICE_NETLIST), $::env(TOP_NETLIST); parasitics $::env(SLICE_SPEF),\
    $::env(TOP_SPEF) (each copy); constraints $::env(TOP_SDC)"

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------
set top_registers {}
set slice_registers {}
foreach cell [all_registers] {
    if {[regexp {^(u_slice\d)/} [get_full_name $cell] -> slice]} {
        dict lappend slice_registers $slice $cell
    } else {
        lappend top_registers $cell
    }
}

# Each class is a name and the options of find_timing_paths
set classes [list all {} top [list -from $top_registers -to $top_registers]]
foreach slice $slices {
    lappend classes $slice [list -from [dict get $slice_registers $slice] -to [dict get $slice_registers $slice]]
}
lappend classes inputs  [list -from [all_inputs]] \
                outputs [list -to [all_outputs]] \
                core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
                axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]]
foreach slice $slices {
    set inside [dict get $slice_registers $slice]
    lappend classes top_to_$slice [list -from $top_registers -to $inside] \
                    ${slice}_to_top [list -from $inside -to $top_registers]
}

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set rows {}
set details {}
foreach {class options} $classes {
    set row [list $class]
    foreach side {max min} {
        set path [worst_path {*}$options -path_delay $side]
        if {$path eq ""} {
            lappend row none - -
            continue
        }
        set from [get_full_name [get_property $path startpoint]]
        set to   [get_full_name [get_property $path endpoint]]
        lappend row [format %.1f [get_property $path slack]] $from $to
        with_output_to_variable text {
            report_checks -from $from -to $to -path_delay $side -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
        }
        lappend details "$class, [expr {$side eq "max" ? "setup" : "hold"}]" $text
    }
    lappend rows $row
}

# ----------------------------------------------------------------------
# Paths through each port group of each copy
# ----------------------------------------------------------------------
set port_rows {}
foreach slice $slices {
    set groups {}
    foreach pin [get_pins -of_objects [get_cells $slice]] {
        set port [file tail [get_full_name $pin]]
        if {$port eq "clk"} continue
        dict lappend groups [regsub {\[\d+\]$} $port ""] $pin
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
        set pins [dict get $groups $group]
        set row [list $slice $group [get_property [lindex $pins 0] direction]]
        foreach side {max min} {
            set path [worst_path -through $pins -path_delay $side]
            lappend row [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        lappend port_rows $row
    }
}

# ----------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------
set width [tcl::mathfunc::max {*}[lmap {class options} $classes {string length $class}]]
set file [open $::env(TIMING_OUTPUT) w]
puts $file "# Flat timing of $top_name with its four rf_slice copies at $corner, from $inputs"
puts $file "# Slack in ps of the worst setup and hold path of each class. A class without a"
puts $file "# constrained path reads none. Stations are the top's registers, so top_to_u_sliceN"
puts $file "# holds the paths from the stations into copy N and u_sliceN_to_top the way back."
puts $file ""
puts $file [format "%-${width}s %9s %9s  %s" class setup_ps hold_ps "worst setup path; worst hold path"]
foreach row $rows {
    lassign $row class setup setup_from setup_to hold hold_from hold_to
    puts $file [format "%-${width}s %9s %9s  %s -> %s; %s -> %s" $class $setup $hold \
        $setup_from $setup_to $hold_from $hold_to]
}
puts $file ""
puts $file "# Worst slack in ps of the paths through each port group of each copy. Paths through"
puts $file "# an input run from the stations into the copy, and through an output the way back. A group"
puts $file "# held constant by case analysis (scan_en in the functional mode) has no path and reads none."
puts $file [format "%-9s %-13s %-9s %9s %9s" copy group direction setup_ps hold_ps]
foreach row $port_rows {
    puts $file [format "%-9s %-13s %-9s %9s %9s" {*}$row]
}
foreach {title text} $details {
    puts $file ""
    puts $file "# ----------------------------------------------------------------------"
    puts $file "# $title"
    puts $file "# ----------------------------------------------------------------------"
    puts $file [string trim $text]
}
close $file
puts "$check_name: [llength $rows] classes written to $::env(TIMING_OUTPUT)"

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# Arrivals are taken midway between early and late for skew, as the port
# budgets count them. Clock gates are no sinks.
set arrival_cache {}
proc midway {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::arrival_cache $name]} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            dict set ::arrival_cache $name {}
        } else {
            dict set ::arrival_cache $name [list [expr {($early + $late) / 2.0}] $early $late]
        }
    }
    dict get $::arrival_cache $name
}

# A sink of the top belongs to the branch whose buffer drives its clock
# net, by the name that the tree builder gives that buffer
proc top_branch {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {clk_(stations\d|spine)} $cell -> branch]} {
            return $branch
        }
        if {[string match *axi_clk* $cell]} {
            return axi
        }
        return "other"
    }
    return "undriven"
}

set groups {}
foreach clock {core_clk axi_clk} {
    set gates {}
    foreach cell [all_registers -clock $clock] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            dict set gates [get_full_name $cell] 1
        }
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $gates [file dirname $name]]} continue
        if {[regexp {^(u_slice\d)/} $name -> slice]} {
            set group $slice
        } else {
            set group [top_branch $pin]
        }
        dict lappend groups [list $clock $group] $pin
        dict lappend groups [list $clock assembled] $pin
    }
}

proc arrival_row {clock group pins} {
    set times {}
    set missing 0
    foreach pin $pins {
        set time [midway $pin]
        if {$time eq ""} {
            incr missing
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [list $clock $group [llength $pins] $missing none none none]
    }
    set mid   [lsort -real [lmap time $times {lindex $time 0}]]
    set early [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
    set late  [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]
    list $clock $group [llength $pins] $missing [format %.1f $early] [format %.1f $late] \
        [format %.1f [expr {[lindex $mid end] - [lindex $mid 0]}]]
}

set clock_rows {}
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key clock group
    lappend clock_rows [arrival_row $clock $group [dict get $groups $key]]
}

# ----------------------------------------------------------------------
# Stations and port registers
# ----------------------------------------------------------------------
# Each signal pin of a copy pairs the registers that drive it with those
# that it reaches, on either side of the pin. Pins held by case analysis
# or reached from a port of the top pair nothing and are left out.
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -quiet -of_objects $cell -filter "is_clock == true"] {
        return $candidate
    }
    return ""
}

set pair_rows {}
set unpaired {}
foreach slice $slices {
    set differences {}
    set pairs 0
    foreach pin [get_pins -of_objects [get_cells $slice]] {
        set port [file tail [get_full_name $pin]]
        if {$port in {clk}} continue
        set starts {}
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            if {[get_property $start is_clock]} {
                lappend starts $start
            }
        }
        set ends {}
        foreach end [get_fanout -from $pin -flat -endpoints_only] {
            set clock_pin [clock_pin_of $end]
            if {$clock_pin ne ""} {
                lappend ends $clock_pin
            }
        }
        if {![llength $starts] || ![llength $ends]} {
            dict lappend unpaired $slice $port
            continue
        }
        set outward [expr {[get_property $pin direction] eq "output"}]
        foreach start $starts {
            foreach end $ends {
                set start_time [midway $start]
                set end_time [midway $end]
                if {$start_time eq "" || $end_time eq ""} continue
                # station minus port register
                set difference [expr {[lindex $start_time 0] - [lindex $end_time 0]}]
                if {$outward} {
                    set difference [expr {-$difference}]
                }
                lappend differences $difference
                incr pairs
            }
        }
    }
    if {![llength $differences]} {
        lappend pair_rows [list $slice 0 none none none]
        continue
    }
    set lowest  [tcl::mathfunc::min {*}$differences]
    set highest [tcl::mathfunc::max {*}$differences]
    lappend pair_rows [list $slice $pairs [format %.1f $lowest] [format %.1f $highest] \
        [format %.1f [tcl::mathfunc::max [expr {abs($lowest)}] [expr {abs($highest)}]]]]
}

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------
set file [open $::env(CLOCK_OUTPUT) w]
puts $file "# Clock arrivals of $top_name with its four rf_slice copies at $corner, from $inputs"
puts $file "# Times in ps from the clock edge at the port, propagated through both levels. Earliest is"
puts $file "# the least early arrival and latest (the insertion delay) the greatest late arrival of"
puts $file "# the group. Skew is the spread of arrivals taken midway between early and late."
puts $file "# Sinks are flop and SRAM clock pins, clock gates left out. A top sink is grouped by the"
puts $file "# tree branch that drives it (stationsN feeds the stations of copy N, spine the broadcast,"
puts $file "# credit, event and reset logic, axi the AXI domain)."
puts $file ""
puts $file [format "%-9s %-10s %6s %8s %12s %10s %8s" clock group sinks missing earliest_ps latest_ps skew_ps]
foreach row $clock_rows {
    puts $file [format "%-9s %-10s %6d %8d %12s %10s %8s" {*}$row]
}
puts $file ""
puts $file "# Station minus port register, midway arrivals in ps, over every pair joined through a"
puts $file "# signal pin of the copy. A negative figure is a station clocked ahead of its port register."
puts $file [format "%-9s %6s %10s %10s %10s" copy pairs lowest_ps highest_ps worst_abs_ps]
foreach row $pair_rows {
    puts $file [format "%-9s %6d %10s %10s %10s" {*}$row]
}
dict for {slice ports} $unpaired {
    puts $file "# $slice pins without a register on both sides: [join [lsort -dictionary $ports] { }]"
}
puts $file ""

# The limit binds a station clocked after its port register, at FF. It
# is given as the target checks give theirs, for the table of targets.
if {$corner eq "ff"} {
    set measured [lsearch -all -inline -not -exact [lmap row $pair_rows {lindex $row 3}] none]
    if {[llength $measured] < [llength $pair_rows]} {
        puts $file "TARGET station_late_ff none <=15 FAIL"
    } else {
        set latest [tcl::mathfunc::max {*}$measured]
        puts $file [format "TARGET station_late_ff %.1f <=15 %s" $latest \
            [expr {$latest <= 15 ? "PASS" : "FAIL"}]]
    }
}
close $file
puts "$check_name: [llength $clock_rows] clock groups and [llength $pair_rows] copies written to $::env(CLOCK_OUTPUT)"
