# ----------------------------------------------------------------------
# view_arcs.tcl               Timing view against flat timing, side by side
# ----------------------------------------------------------------------
source scripts/handoff/port_arcs.tcl

foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------
# One instance of the view, each of its pins on a port of the same name,
# so that the top's own SDC applies to the wrapper as it stands
set view_cell [get_lib_cells */mudlark_rf]
set widths [dict create]
set directions [dict create]
set ports [$view_cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set name [get_name $port]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name $direction
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
}
$ports finish

set wrapper [file join $::env(ARCS_DIR) mudlark_rf_wrapper.v]
set channel [open $wrapper w]
puts $channel "module mudlark_rf_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
puts $channel "  mudlark_rf u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design mudlark_rf_wrapper

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The SDC's derates stay. The view's delay arcs and clock tree delays are
# written without them, and the level above derates them as any cell.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
foreach port $input_ports {
    input_arcs $port [port_clock $port]
}
foreach port $output_ports {
    output_arcs $port [port_clock $port]
}
# The latency report adds the view's clock tree delay as written, without
# derates. The figures beside the flat ones carry the SDC's cell derates
# on that delay, as the flat design carries them on its tree.
set early_derate 0.95
set late_derate  1.05
foreach clock {core_clk axi_clk} {
    lassign [clock_latency $clock] pin_early pin_late
    lassign [clock_latency $clock -include_internal_latency] early late
    dict set arcs ${clock}_pin_early $pin_early
    dict set arcs ${clock}_pin_late  $pin_late
    dict set arcs ${clock}_tree_path_early [expr {$early - $pin_early}]
    dict set arcs ${clock}_tree_path_late  [expr {$late - $pin_late}]
    dict set arcs ${clock}_registers_early [expr {$pin_early + $early_derate * ($early - $pin_early)}]
    dict set arcs ${clock}_registers_late  [expr {$pin_late + $late_derate * ($late - $pin_late)}]
}

# ----------------------------------------------------------------------
# Side by side
# ----------------------------------------------------------------------
set flat [read_arcs $::env(FLAT_ARCS)]
set corner $::env(CORNER)
puts [format "view_arcs: %-6s %-34s %9s %9s %9s" corner figure flat view view-flat]
foreach name [lsort [dict keys [dict merge $flat $arcs]]] {
    set flat_value [expr {[dict exists $flat $name] ? [dict get $flat $name] : "--"}]
    set view_value [expr {[dict exists $arcs $name] ? [format %.1f [dict get $arcs $name]] : "--"}]
    set difference "--"
    if {$flat_value ne "--" && $view_value ne "--"} {
        set difference [format %+.1f [expr {$view_value - $flat_value}]]
    }
    puts [format "view_arcs: %-6s %-34s %9s %9s %9s" $corner $name $flat_value $view_value $difference]
}
