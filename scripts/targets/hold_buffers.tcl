# ----------------------------------------------------------------------
# hold_buffers.tcl            Hold-buffer share of cell area per level
# ----------------------------------------------------------------------
set check_name hold_buffers
source scripts/targets/verdict.tcl
source scripts/targets/flat_link.tcl
apply_spoil

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
# A hold buffer is a cell that hold repair added, which it names hold<N>.
# Port and setup buffers that it only resized to HB delay cells are
# counted apart and not charged, since they would stand there anyway.
# Cell area is that of the final netlist with SRAMs, taps and fill left
# out, which reads a little higher than a share of all placed cells.
set hold_limit 10

# ----------------------------------------------------------------------
# Areas by level
# ----------------------------------------------------------------------
# The top's own cells, and each partition copy alone
set levels [list mudlark_rf {*}$slices]
foreach level $levels {
    set area($level) 0.0
    set hold($level) 0.0
    set count($level) 0
    set resized($level) 0
}
set unknown 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} continue
    set level [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "mudlark_rf"}]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr unknown
        continue
    }
    set area($level) [expr {$area($level) + $cell_area}]
    if {[regexp {^hold\d+$} [file tail $name]]} {
        set hold($level) [expr {$hold($level) + $cell_area}]
        incr count($level)
    } elseif {[string match HB* $master]} {
        incr resized($level)
    }
}
if {$unknown} {
    puts "$check_name: $unknown cells have no area in the libraries"
}
foreach level $levels {
    if {$unknown || $area($level) == 0} {
        target_unmeasured hold_share_${level}_pct "<$hold_limit" "cell areas missing"
        continue
    }
    puts [format "%s: %s %d hold buffers, %.1f of %.1f um2, %d other HB cells" $check_name $level \
        $count($level) $hold($level) $area($level) $resized($level)]
    target_below hold_share_${level}_pct [expr {100.0 * $hold($level) / $area($level)}] $hold_limit
}

finish_targets
