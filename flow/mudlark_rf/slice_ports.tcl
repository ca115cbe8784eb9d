# ----------------------------------------------------------------------
# slice_ports.tcl             Clock latency of the partition's port registers
# ----------------------------------------------------------------------
# Run in the partition's own session on its latest database. The offsets
# of the port registers from the latest register go to the file named by
# SLICE_PORTS_OUTPUT, which the top's stages read.
source flow/common/load.tcl

# A partition that is only placed has no parasitics and an ideal clock
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_tree_constraints
} else {
    estimate_parasitics -placement
}

proc clock_arrival {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "slice_ports: no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
set outputs {}
foreach port [get_ports {opnd_* issue_credit evt_*}] {
    lappend outputs {*}[get_fanin -to $port -startpoints_only -flat]
}
set inputs {}
foreach port [get_ports {wb_* issue_* cfg_steal_en}] {
    lappend inputs {*}[get_fanout -from $port -endpoints_only -flat]
}

proc clock_pins {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        lappend names [get_full_name [get_property $pin instance]]
    }
    set clocks {}
    foreach name [lsort -unique $names] {
        lappend clocks {*}[get_pins -quiet $name/CLK]
    }
    return $clocks
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set groups [list outputs [clock_pins $outputs] inputs [clock_pins $inputs] \
                 ports [clock_pins [concat $outputs $inputs]] all [all_registers -clock_pins]]
set offsets {}
foreach corner {ss ff} {
    foreach {group pins} $groups {
        set times [lsort -real [lmap pin $pins {clock_arrival $corner $pin}]]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "slice_ports: %s %-7s %5d registers, %.1f to %.1f ps, mean %.1f ps" \
            $corner $group [llength $times] [lindex $times 0] [lindex $times end] $mean]
        dict set means $group $mean
        dict set latest $group [lindex $times end]
    }
    dict set offsets $corner [format %.1f [expr {[dict get $means ports] - [dict get $latest all]}]]
}

# ----------------------------------------------------------------------
# Offsets for the top
# ----------------------------------------------------------------------
if {[info exists ::env(SLICE_PORTS_OUTPUT)]} {
    set channel [open $::env(SLICE_PORTS_OUTPUT) w]
    puts $channel "set slice_port_offset {$offsets}"
    close $channel
    puts "slice_ports: offsets $offsets written to $::env(SLICE_PORTS_OUTPUT)"
}
