# ----------------------------------------------------------------------
# threshold_mix.tcl           SLVT share of cells per level
# ----------------------------------------------------------------------
set check_name threshold_mix
source scripts/targets/verdict.tcl
source scripts/targets/flat_link.tcl
apply_spoil

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
# Shares count standard cells of the final netlists, taps, fill and SRAMs
# left out. The assembled design is the top with its four copies.
set slvt_limit 35

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------
set levels [list mudlark_rf {*}$slices assembled]
foreach level $levels {
    set cells($level) 0
    set slvt($level) 0
}
set unknown 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
        puts "$check_name: [get_full_name $cell] is a $master of no known threshold"
        incr unknown
        continue
    }
    set level [expr {[regexp {^(u_slice\d)/} [get_full_name $cell] -> slice] ? $slice : "mudlark_rf"}]
    foreach counted [list $level assembled] {
        incr cells($counted)
        if {$threshold eq "SL"} {
            incr slvt($counted)
        }
    }
}
foreach level $levels {
    if {$unknown || $cells($level) == 0} {
        target_unmeasured slvt_share_${level}_pct "<=$slvt_limit" "cells of unknown threshold"
        continue
    }
    puts [format "%s: %s %d SLVT of %d cells" $check_name $level $slvt($level) $cells($level)]
    target_at_most slvt_share_${level}_pct [expr {100.0 * $slvt($level) / $cells($level)}] $slvt_limit
}

finish_targets
