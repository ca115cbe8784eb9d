# ----------------------------------------------------------------------
# report_stage.tcl            Timing, clock and area figures of a stage
# ----------------------------------------------------------------------
set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)
set corners [lmap scene [sta::scenes] {$scene name}]

# ----------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} \
    -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt

# ----------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
        set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%s: %-5s %-2s worst slack %s, tns %.1f, %d failing ends" $stage $check $corner \
            $worst $total [llength $failing]]
    }
}

# ----------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------
# Latency at each register and SRAM clock pin, midway between the early
# and the late arrival, as the port budgets count it.
set sinks [get_pins -quiet [all_registers -clock_pins]]
foreach corner $corners {
    set low  1e9
    set high -1e9
    set macro_low  1e9
    set macro_high -1e9
    set count 0
    foreach pin $sinks {
        with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set time [expr {($early + $late) / 2.0}]
        incr count
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            set macro_low  [expr {min($macro_low, $time)}]
            set macro_high [expr {max($macro_high, $time)}]
        }
    }
    puts [format "%s: clock  %-2s %d sinks, latency %.1f to %.1f, skew %.1f, SRAM pins %.1f to %.1f" \
        $stage $corner $count $low $high [expr {$high - $low}] $macro_low $macro_high]
    report_clock_skew -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
}

# ----------------------------------------------------------------------
# Area, thresholds and hold buffers
# ----------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set hold_area  0.0
set hold_count 0
set cells      0
set vt_count   {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "%s: area   %d cells, %.1f um2 of cells and taps, utilization %.1f%%" $stage \
    $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "%s: hold   %d buffers, %.1f um2, %.1f%% of cell area" $stage \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $vt_count {
    puts [format "%s: vt     %-2s %6d cells, %.1f%%" $stage $vt $count [expr {100.0 * $count / $cells}]]
}
