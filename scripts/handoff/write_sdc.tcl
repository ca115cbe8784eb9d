# ----------------------------------------------------------------------
# write_sdc.tcl               Stand-alone SDC of one mode and corner
# ----------------------------------------------------------------------
source scripts/handoff/sdc_checks.tcl

# ----------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------
# As the sign-off reads a level: one corner's Liberty, the flat layout,
# fresh parasitics, the project's SDC with the tree built, clocks
# propagated and on-chip variation. The parasitics are read again after
# the SDC, because a load set after the first arrivals is not seen until
# then. The layout is read as DEF, because this session's timer can't
# read the router's database.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

set output  $::env(OUTPUT)
set level   $::env(DESIGN_TOP)
set mode    $::env(MODE)
set corner  $::env(CORNER)

# ----------------------------------------------------------------------
# Slacks with the project's SDC
# ----------------------------------------------------------------------
set reference [open $::env(SLACKS) w]
dict for {item slack} [worst_slacks] {
    puts $reference [format "%-13s %12.4f" $item $slack]
}
close $reference

# ----------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------
set raw [file rootname $::env(SLACKS)].raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set stream [open $raw]
set text [regsub -all {\\\n\s*} [read $stream] " "]
close $stream

# A list of single ports becomes one query
set lines {}
foreach line [split [string trim $text] \n] {
    while {[regexp {\[list ((?:\[get_ports \{[^\}]+\}\] *)+)\]} $line whole inner]} {
        set names [lmap {match name} [regexp -all -inline {\{([^\}]+)\}} $inner] {set name}]
        set line [string map [list $whole "\[get_ports {[join $names]}\]"] $line]
    }
    lappend lines $line
}

# ----------------------------------------------------------------------
# Reference pins as numbers
# ----------------------------------------------------------------------
# A budget against a reference pin counts from that register's clock
# arrival, the late one for a max and the early one for a min, at outputs
# too. The arrival is added to an input delay and taken from an output
# delay, so that the port counts from the clock's edge.
proc clock_arrival {pin side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
        error "write_sdc: no clock arrives at $pin"
    }
    return [sta::time_sta_ui [$path arrival]]
}

set arrivals {}
set numeric {}
foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command delay options pin objects]} {
        set side [expr {[regexp {(^| )-max( |$)} $options] ? "max" : "min"}]
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
        if {![dict exists $arrivals $clock $pin $side]} {
            dict set arrivals $clock $pin $side [clock_arrival $pin $side]
        }
        set arrival [dict get $arrivals $clock $pin $side]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s %s" $command $delay $options $objects]
    }
    lappend numeric $line
}

# ----------------------------------------------------------------------
# One command for all ports that share it
# ----------------------------------------------------------------------
# Lines that differ only in their last port are merged, and a bus whose
# every bit is listed is named as NAME[*].
set bus_width {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict incr bus_width $bus
    }
}

proc port_list {names} {
    global bus_width
    set bits {}
    set single {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend bits $bus $name
        } else {
            lappend single $name
        }
    }
    set listed $single
    dict for {bus members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $bus_width $bus]} {
            lappend listed "$bus\[*\]"
        } else {
            lappend listed {*}[lsort -dictionary $members]
        }
    }
    return "\[get_ports {[join $listed]}\]"
}

set mergeable {
    set_load set_driving_cell set_input_transition set_max_transition set_max_capacitance
    set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay set_min_delay
}
set commands {}
set ports {}
foreach line $numeric {
    if {$line eq "" || [string match "#*" $line]} continue
    regexp {^(\S+)} $line -> command
    if {$command in $mergeable && [regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head name]} {
        if {![dict exists $ports $head]} {
            lappend commands [list merged $head]
        }
        dict lappend ports $head $name
    } else {
        lappend commands [list line $line]
    }
}

# ----------------------------------------------------------------------
# File
# ----------------------------------------------------------------------
set stream [open $output w]
set name [file tail $output]
puts $stream "# [string repeat - 70]"
puts $stream [format "# %-27s %s" $name "$level, $mode mode, corner $corner"]
puts $stream "# [string repeat - 70]"
puts $stream "# Written from the routed layout [file tail $::env(INPUT)], the parasitics"
puts $stream "# [file tail $::env(SPEF)] and [file tail $::env(SDC)]. Times are in ps and loads in fF."
puts $stream "# Clocks are propagated. Port budgets count from the clock's edge at the"
puts $stream "# port, with the arrival at the register nearest the mean already added:"
dict for {clock pins} $arrivals {
    dict for {pin sides} $pins {
        set early [expr {[dict exists $sides min] ? [format %.4f [dict get $sides min]] : "-"}]
        set late  [expr {[dict exists $sides max] ? [format %.4f [dict get $sides max]] : "-"}]
        puts $stream [format "#   %-9s early %10s  late %10s  at %s" $clock $early $late $pin]
    }
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
foreach entry $commands {
    lassign $entry kind text
    if {$kind eq "merged"} {
        puts $stream "$text [port_list [dict get $ports $text]]"
    } else {
        puts $stream $text
    }
}
close $stream

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
set counts [plain_sdc_check $output]
puts "write_sdc: $name is plain SDC: [join [lmap {command count} $counts {string cat $command " " $count}] {, }]"
if {![dict size $arrivals]} {
    puts "write_sdc: no port budget had a reference pin"
}
