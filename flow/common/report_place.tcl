# ----------------------------------------------------------------------
# report_place.tcl            Placement figures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Area and thresholds
# ----------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set cells      0
set vt_count   {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "place: %d cells, %.1f um2 of cells and taps, %.1f um2 of macros" \
    $cells $cell_area $macro_area]
puts [format "place: utilization %.1f%% of %.1f um2" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]
dict for {vt count} $vt_count {
    puts [format "place: %-2s threshold %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------
set level    0
set nets     [list [[$block findBTerm scan_en] getNet]]
set sinks    0
set fanout   0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    set nets $next
    incr level
}
puts "place: scan_en reaches $sinks pins through $level levels, largest fanout $fanout"
