# ----------------------------------------------------------------------
# port_budgets.tcl            Partition port budgets in all four contexts
# ----------------------------------------------------------------------
set check_name port_budgets
source scripts/targets/verdict.tcl
source scripts/targets/flat_load.tcl

# ----------------------------------------------------------------------
# Budgets of the partition SDC
# ----------------------------------------------------------------------
source scripts/handoff/sdc_budgets.tcl
set constraints [read_sdc_budgets $::env(SLICE_SDC)]
set period      [dict get $constraints period]
set held        [dict get $constraints held]
set clock_ports [dict get $constraints clock_ports]
set budgets     [dict get $constraints budgets]
array set uncertainty [dict get $constraints uncertainty]

puts [format "%s: partition period %s ps, uncertainty %s ps setup, %s ps hold, %d budgets" \
    $check_name $period $uncertainty(setup) $uncertainty(hold) [llength $budgets]]

# The last budget that names a port wins, as in the SDC
proc port_budget {port direction side} {
    set found ""
    foreach budget $::budgets {
        lassign $budget budget_direction budget_side delay patterns
        if {$budget_direction ne $direction || $budget_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $delay
            }
        }
    }
    return $found
}

proc named_in {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Clock reference of each copy
# ----------------------------------------------------------------------
# Budgets count from the mean clock arrival at the copy's registers,
# midway between early and late, with SRAMs and clock gates left out as
# the partition's own SDC leaves them out.
set register_cells {}
foreach cell [all_registers] {
    dict set register_cells [get_full_name $cell] [get_property $cell ref_name]
}
foreach slice $slices {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $slice/* $name]} continue
        set cell [dict get $register_cells [file dirname $name]]
        if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        lappend times [expr {($early + $late) / 2.0}]
    }
    if {![llength $times]} {
        error "$check_name: no clock arrival at the registers of $slice"
    }
    set mean($slice) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %s mean clock arrival %.1f ps over %d registers" $check_name $slice $mean($slice) [llength $times]]
}

# ----------------------------------------------------------------------
# Margins at the pins
# ----------------------------------------------------------------------
# Input, late:   budget - (arrival - mean)
# Input, early:  (arrival - mean) - budget
# Output, late:  required - (mean + period - setup uncertainty - budget)
# Output, early: (mean + hold uncertainty - budget) - required
# An input is timed at the partition's own loads of its port net and an
# output at the partition's driver, so the wire on both sides of the pin
# counts as outside. That is the safe side for the late margins, while
# the early ones read high by the delay of the wire inside (about 1 ps)
# and of the budget's driving cell, which is not taken off.
proc extreme {function values} {
    set numbers [lsearch -all -inline -not -exact $values ""]
    if {![llength $numbers]} {
        return ""
    }
    tcl::mathfunc::$function {*}$numbers
}

set skipped {}
foreach slice $slices {
    set worst {}
    set unmeasured {}
    foreach pin [get_pins -of_objects [get_cells $slice]] {
        set port [file tail [get_full_name $pin]]
        if {[named_in $port $clock_ports]} continue
        if {[named_in $port $held]} {
            dict set skipped $port 1
            continue
        }
        set group [regsub {\[\d+\]$} $port ""]
        set direction [get_property $pin direction]
        foreach side {max min} {
            set budget [port_budget $port $direction $side]
            if {$budget eq ""} {
                lappend unmeasured "$port has no $side budget"
                continue
            }
            if {$direction eq "input"} {
                set times {}
                foreach load [get_pins -quiet -of_objects [get_nets -quiet $slice/$port] -filter "direction == input"] {
                    lappend times [get_property $load arrival_${side}_rise] [get_property $load arrival_${side}_fall]
                }
                set arrival [extreme $side $times]
                if {$arrival eq ""} {
                    lappend unmeasured "$port has no arrival"
                    continue
                }
                set outside [expr {$arrival - $mean($slice)}]
                set margin [expr {$side eq "max" ? $budget - $outside : $outside - $budget}]
            } else {
                set required [extreme [expr {$side eq "max" ? "min" : "max"}] \
                    [list [get_property $pin required_${side}_rise] [get_property $pin required_${side}_fall]]]
                if {$required eq ""} {
                    lappend unmeasured "$port has no required time"
                    continue
                }
                if {$side eq "max"} {
                    set margin [expr {$required - ($mean($slice) + $period - $uncertainty(setup) - $budget)}]
                } else {
                    set margin [expr {$mean($slice) + $uncertainty(hold) - $budget - $required}]
                }
            }
            set key [list $group $direction $side]
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $margin $port]
            }
        }
    }

    foreach reason [lsort -unique $unmeasured] {
        puts "$check_name: $slice $reason"
    }
    if {[llength $unmeasured]} {
        target_unmeasured ${slice}_unmeasured_ports_$corner 0 "[llength $unmeasured] port sides"
    }
    set copy_worst {}
    foreach key [lsort [dict keys $worst]] {
        lassign $key group direction side
        lassign [dict get $worst $key] margin port
        if {$margin < 0} {
            puts [format "%s: %s %s %s margin %.1f ps at %s" $check_name $slice $direction $side $margin $port]
        }
        target_at_least ${slice}_${group}_${side}_$corner $margin 0
        dict lappend copy_worst $side $margin
    }
    foreach side {max min} {
        if {[dict exists $copy_worst $side]} {
            target_at_least ${slice}_worst_${side}_$corner [tcl::mathfunc::min {*}[dict get $copy_worst $side]] 0
        } else {
            target_unmeasured ${slice}_worst_${side}_$corner ">=0" "no port measured"
        }
    }
}
foreach port [dict keys $skipped] {
    puts "$check_name: $port not checked, held constant by case analysis in the functional mode"
}

finish_targets
