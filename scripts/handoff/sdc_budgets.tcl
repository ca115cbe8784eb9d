# ----------------------------------------------------------------------
# sdc_budgets.tcl             Clocks and port budgets recorded from an SDC
# ----------------------------------------------------------------------

# The SDC is run in an interpreter of its own, in which the constraint
# commands only record their arguments. get_ports gives back its patterns,
# so each budget keeps the ports it names. A command missing from both
# lists stops the reading.
proc sdc_record {path} {
    set parser [interp create]
    set ::sdc_recorded {}
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_case_analysis} {
        $parser alias $command sdc_record_command $command
    }
    foreach command {set_driving_cell set_load set_max_transition set_timing_derate
                     get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
        $parser alias $command sdc_ignore
    }
    $parser alias get_ports concat
    $parser eval [list source $path]
    interp delete $parser
    return $::sdc_recorded
}

proc sdc_record_command {command args} {
    lappend ::sdc_recorded [list $command $args]
    return ""
}

proc sdc_ignore {args} {
    return ""
}

# Words other than options and their values
proc sdc_plain_words {words} {
    set plain {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        if {$word in {-clock -reference_pin -period -waveform -name -from -to}} {
            incr at
        } elseif {![string match -* $word] || [string is double -strict $word]} {
            lappend plain $word
        }
    }
    return $plain
}

proc sdc_option {words option} {
    set at [lsearch -exact $words $option]
    if {$at < 0} {
        return ""
    }
    return [lindex $words $at+1]
}

# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------
# A dict with the last clock's period and uncertainty, the clock ports,
# the ports held by case analysis, and the budgets in SDC order as
# {direction side delay patterns clock}. Where several budgets name one
# port, the last one holds, as in the SDC.
proc read_sdc_budgets {path} {
    set budgets {}
    set held {}
    set case_values {}
    set clocks {}
    set clock_ports {}
    set period ""
    set uncertainty {}
    foreach entry [sdc_record $path] {
        lassign $entry command words
        switch $command {
            create_clock {
                set period [sdc_option $words -period]
                set ports [lindex [sdc_plain_words $words] end]
                lappend clock_ports {*}$ports
                dict set clocks [sdc_option $words -name] [list $period $ports]
            }
            set_clock_uncertainty {
                foreach side {setup hold} {
                    if {"-$side" in $words || ("-setup" ni $words && "-hold" ni $words)} {
                        dict set uncertainty $side [lindex [sdc_plain_words $words] 0]
                    }
                }
            }
            set_case_analysis {
                lassign [sdc_plain_words $words] value ports
                lappend held {*}$ports
                lappend case_values [list $value $ports]
            }
            set_input_delay - set_output_delay {
                set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
                set side [expr {"-min" in $words ? "min" : "max"}]
                lassign [sdc_plain_words $words] delay patterns
                lappend budgets [list $direction $side $delay $patterns [sdc_option $words -clock]]
            }
        }
    }
    dict create period $period uncertainty $uncertainty clocks $clocks clock_ports $clock_ports \
        held $held case_values $case_values budgets $budgets
}
