# ----------------------------------------------------------------------
# slice_clock.tcl             Partition clock pins timed ahead of stations
# ----------------------------------------------------------------------
# A partition's view counts its own clock insertion into every arc, and
# states it as the max_clock_tree_path of its clock pin. The top's tree will
# bring each slice's clock pin that much ahead of the stations, so while
# clocks are ideal the pins are timed that far ahead.
set slice_lib [lsearch -inline -glob $::env(LIB_FILES) *$slice_master*]
set channel [open $slice_lib]
set text [read $channel]
close $channel

if {![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} \
        $text -> insertion]} {
    error "slice_clock: $slice_lib gives no max_clock_tree_path"
}
puts [format "slice_clock: %s clock pins timed %.1f ps ahead" $slice_master $insertion]
set_clock_latency [expr {-$insertion}] [get_pins u_slice*/clk]
