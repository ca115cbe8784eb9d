# ----------------------------------------------------------------------
# port_arcs.tcl               Port arcs measured against a clock pin
# ----------------------------------------------------------------------
# Both the flat design and the timing view are measured the same way,
# with no delay outside the block, so that the figures are those of the
# view's arcs: setup and hold at an input, late and early clock to output.

proc worst_end {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "port arcs: no path for $args"
    }
    return $worst
}

proc end_arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}

proc input_arcs {port clock} {
    set pins [get_ports $port]
    unset_input_delay -clock [get_clocks $clock] $pins
    set_input_delay 0 -clock [get_clocks $clock] $pins

    set period [get_property [get_clocks $clock] period]
    set late  [worst_end -from $pins -path_delay max]
    set early [worst_end -from $pins -path_delay min]
    dict set ::arcs ${port}_setup [expr {$period - [get_property $late slack]}]
    dict set ::arcs ${port}_hold  [expr {-[get_property $early slack]}]
    return [get_full_name [get_property $late endpoint]]
}

proc output_arcs {port clock} {
    set pins [get_ports $port]
    unset_output_delay -clock [get_clocks $clock] $pins
    set_output_delay 0 -clock [get_clocks $clock] $pins

    dict set ::arcs ${port}_late  [end_arrival [worst_end -to $pins -path_delay max]]
    dict set ::arcs ${port}_early [end_arrival [worst_end -to $pins -path_delay min]]
}

# Earliest early and latest late arrival of the rising edge at the
# register clock pins, from the first latency line of the report
proc clock_latency {clock args} {
    with_output_to_variable text {report_clock_latency -clock [get_clocks $clock] -digits 2 {*}$args}
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> early late]} {
        error "port arcs: no rising latency of $clock in '$text'"
    }
    return [list $early $late]
}

# The figures, one a line: name value
proc write_arcs {file} {
    set channel [open $file w]
    dict for {name value} $::arcs {
        puts $channel [format "%s %.1f" $name $value]
    }
    close $channel
}

proc read_arcs {file} {
    set channel [open $file]
    set figures [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

set arcs [dict create]
set input_ports  {issue_valid {issue_op[0]} {wb0_data[0]} {axi_wdata[0]}}
set output_ports {{opnd0_data[0]} {opnd3_data[767]} issue_ready {axi_rdata[0]}}
proc port_clock {port} {
    expr {[string match axi_* $port] ? "axi_clk" : "core_clk"}
}
