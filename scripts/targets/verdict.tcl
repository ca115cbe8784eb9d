# ----------------------------------------------------------------------
# verdict.tcl                 Figure lines and exit status of a check
# ----------------------------------------------------------------------
set target_failures 0

# One line a figure: TARGET name value limit PASS|FAIL
proc report_target {name value limit passed} {
    puts [format "TARGET %-34s %10s %8s %s" $name $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        incr ::target_failures
    }
}

# Counts print as they are, other figures to a tenth
proc figure {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    format %.1f $value
}

proc target_at_most {name value limit} {
    report_target $name [figure $value] "<=$limit" [expr {$value <= $limit}]
}

proc target_below {name value limit} {
    report_target $name [figure $value] "<$limit" [expr {$value < $limit}]
}

proc target_at_least {name value limit} {
    report_target $name [figure $value] ">=$limit" [expr {$value >= $limit}]
}

proc target_within {name value low high} {
    report_target $name [figure $value] "$low..$high" [expr {$value >= $low && $value <= $high}]
}

proc target_equal {name value expected} {
    report_target $name $value $expected [expr {$value eq $expected}]
}

# A figure that could not be measured fails
proc target_unmeasured {name limit reason} {
    puts "$::check_name: $name not measured, $reason"
    report_target $name none $limit 0
}

proc finish_targets {} {
    puts "$::check_name: $::target_failures failing figures"
    exit [expr {$::target_failures > 0}]
}

# A spoiled copy of the design, for the check's own test
proc apply_spoil {} {
    if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
        puts "$::check_name: spoiled by $::env(SPOIL)"
        uplevel #0 [list source $::env(SPOIL)]
    }
}
