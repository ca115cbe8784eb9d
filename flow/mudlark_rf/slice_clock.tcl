# ----------------------------------------------------------------------
# slice_clock.tcl             Partition clock pins timed ahead of stations
# ----------------------------------------------------------------------
# A partition's view counts its own clock insertion into every arc. The
# top's tree will bring each slice's clock pin that much ahead of the
# stations, so while clocks are ideal the pins are timed ahead by the
# insertion of the partition's port registers.
source flow/mudlark_rf/clock_report.tcl

set insertion [expr {[dict get $slice_latency ss max] + [dict get $slice_port_offset ss]}]
puts [format "slice_clock: %s clock pins timed %.1f ps ahead" $slice_master $insertion]
set_clock_latency [expr {-$insertion}] [get_pins u_slice*/clk]
