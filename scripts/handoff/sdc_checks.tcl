# ----------------------------------------------------------------------
# sdc_checks.tcl              Plain SDC and worst slacks of a session
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------
# The file is evaluated in an interpreter that knows only the SDC
# commands below. A variable, a source, a proc or any other Tcl command
# stops it, and so does a budget given against a reference pin.
set plain_sdc_commands {
    current_design set_units
    create_clock create_generated_clock set_propagated_clock
    set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
    set_input_delay set_output_delay
    set_driving_cell set_input_transition set_load
    set_max_transition set_max_capacitance set_max_fanout
    set_timing_derate set_operating_conditions
    set_case_analysis set_disable_timing
    set_false_path set_max_delay set_min_delay set_multicycle_path
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}

# Returns {command count ...} for the commands that the file gives
proc plain_sdc_check {file} {
    global plain_sdc_commands
    set reader [interp create]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    foreach command $plain_sdc_commands {
        $reader alias $command plain_sdc_call $command
    }
    set ::plain_sdc_counts {}
    if {[catch {$reader invokehidden source $file} message]} {
        interp delete $reader
        error "plain_sdc: [file tail $file] is not plain SDC: $message"
    }
    interp delete $reader
    return $::plain_sdc_counts
}

proc plain_sdc_call {command args} {
    if {[string match get_* $command] || [string match all_* $command]} {
        return "$command:[join $args]"
    }
    if {"-reference_pin" in $args} {
        error "$command counts from a reference pin"
    }
    if {$command in {set_input_delay set_output_delay} && ![string is double -strict [lindex $args 0]]} {
        error "$command gives '[lindex $args 0]' where a number must stand"
    }
    dict incr ::plain_sdc_counts $command
    return ""
}

# ----------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------
# Setup and hold, with the ends at ports apart, as the sign-off lists them
proc worst_slacks {} {
    set worst {}
    foreach {side check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            set item [expr {[get_property [get_property $path endpoint] is_port] ? "output_$check" : $check}]
            set slack [get_property $path slack]
            if {![dict exists $worst $item] || $slack < [dict get $worst $item]} {
                dict set worst $item $slack
            }
        }
    }
    return $worst
}
