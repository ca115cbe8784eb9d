# ----------------------------------------------------------------------
# clock_report.tcl            Clock and timing figures of a top stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Partition clock insertion
# ----------------------------------------------------------------------
# Each timing view states the delay from its clock pin to its own
# registers as min_clock_tree_path and max_clock_tree_path, either as one
# value or as a table over the edge at the pin. A table is read at the
# edge that the top's branch gives the pin.
proc view_insertion {lib type slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pattern [string map [list TYPE $type] \
        {timing_type\s*:\s*TYPE_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
        error "clock_report: $lib gives no ${type}_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] \
        {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
    if {![regexp $pattern $text -> index]} {
        error "clock_report: $lib has no template $template"
    }
    set index [split [string map {" " ""} $index] ,]
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    lassign [lrange $index [expr {$at - 1}] $at] x0 x1
    lassign [lrange $values [expr {$at - 1}] $at] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Port-register offsets, measured on the partition by slice_ports.tcl
set offsets_file $::env(BUILD_DIR)/slice_ports.tcl
if {![file exists $offsets_file]} {
    error "clock_report: $offsets_file is missing, make slice-ports writes it"
}
source $offsets_file

set slice_latency {}
foreach corner {ss ff} variable {LIB_FILES FAST_LIB_FILES} {
    if {![info exists ::env($variable)]} continue
    set lib [lsearch -inline -glob $::env($variable) *${slice_master}_$corner.lib]
    foreach type {min max} {
        dict set slice_latency $corner $type [view_insertion $lib $type $slice_pin_slew]
    }
    puts [format "clock_report: %s insertion at %s %.1f to %.1f ps" $slice_master $corner \
        [dict get $slice_latency $corner min] [dict get $slice_latency $corner max]]
}

# Rising clock arrival at a pin: early, late or midway between them
proc clock_arrival {corner pin {kind mid}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "clock_report: no rising arrival at [get_full_name $pin]"
    }
    switch $kind {
        early   { return $early }
        late    { return $late }
        default { return [expr {($early + $late) / 2.0}] }
    }
}

# Register and partition clock pins below a net, through its buffers
proc branch_pins {net_name} {
    set pins {}
    set nets [list [$::block findNet $net_name]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend pins [sta::db_to_sta_pin $iterm]
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

# ----------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------
# A partition's registers are taken at its clock pin plus the view's
# insertion range, and its port registers at the largest insertion less
# the measured offset.
proc report_clock_tree {file} {
    set groups [dict create]
    for {set slice 0} {$slice < 4} {incr slice} {
        set pins [branch_pins clk_slice$slice]
        dict set groups slice$slice [lsearch -all -inline -not -glob \
            [lmap pin $pins {get_full_name $pin}] u_slice*]
    }
    dict set groups spine [lmap pin [branch_pins clk_spine] {get_full_name $pin}]
    dict set groups axi [lmap pin [all_registers -clock axi_clk -clock_pins] {get_full_name $pin}]

    set channel [open $file w]
    puts $channel [format "%-6s %-12s %6s %9s %9s %9s %9s" corner group pins early_min late_max mid_mean skew]
    foreach corner {ss ff} {
        set core_low  1e9
        set core_high -1e9
        set core_late -1e9
        set lmin [dict get $::slice_latency $corner min]
        set lmax [dict get $::slice_latency $corner max]
        dict for {group names} $groups {
            set mids {}
            set low 1e9
            set high -1e9
            foreach name $names {
                set pin [get_pins $name]
                lappend mids [clock_arrival $corner $pin]
                set low  [expr {min($low,  [clock_arrival $corner $pin early])}]
                set high [expr {max($high, [clock_arrival $corner $pin late])}]
            }
            set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
            set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
            puts $channel [format "%-6s %-12s %6d %9.1f %9.1f %9.1f %9.1f" \
                $corner $group [llength $names] $low $high $mean $spread]
            if {$group ne "axi"} {
                set core_low  [expr {min($core_low,  [tcl::mathfunc::min {*}$mids])}]
                set core_high [expr {max($core_high, [tcl::mathfunc::max {*}$mids])}]
                set core_late [expr {max($core_late, $high)}]
            } else {
                set axi_late $high
            }
            dict set means $corner $group $mean
            dict set ranges $corner $group [list [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
        }
        for {set slice 0} {$slice < 4} {incr slice} {
            set pin  [get_pins u_slice$slice/clk]
            set mid  [clock_arrival $corner $pin]
            set late [clock_arrival $corner $pin late]
            set core_low  [expr {min($core_low,  $mid + $lmin)}]
            set core_high [expr {max($core_high, $mid + $lmax)}]
            set core_late [expr {max($core_late, $late + $lmax * 1.05)}]
            lassign [dict get $ranges $corner slice$slice] first last
            set port [expr {$mid + $lmax + [dict get $::slice_port_offset $corner]}]
            set station_skew [expr {max(abs($first - $port), abs($last - $port))}]
            set offset [expr {[dict get $means $corner slice$slice] - $port}]
            puts $channel [format "%-6s %-12s %6s %9.1f %9.1f %9.1f %9.1f  clock pin %.1f, port registers %.1f, stations %+.1f" \
                $corner u_slice$slice - [expr {$mid + $lmin}] [expr {$late + $lmax * 1.05}] \
                $port $station_skew $mid $port $offset]
        }
        puts $channel [format "%-6s core insertion %.1f ps, skew %.1f ps, axi insertion %.1f ps" \
            $corner $core_late [expr {$core_high - $core_low}] $axi_late]
    }
    close $channel
    puts "clock_report: [file tail $file]"
    puts [exec cat $file]
}
