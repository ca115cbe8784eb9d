# ----------------------------------------------------------------------
# flat_arcs.tcl               Port arcs and insertion of the flat design
# ----------------------------------------------------------------------
set check_name flat_arcs
source scripts/targets/verdict.tcl
source scripts/targets/flat_load.tcl
source scripts/handoff/port_arcs.tcl

# ----------------------------------------------------------------------
# Port arcs
# ----------------------------------------------------------------------
foreach port $input_ports {
    set register($port) [input_arcs $port [port_clock $port]]
}
foreach port $output_ports {
    output_arcs $port [port_clock $port]
}

# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------
# The issue register is the one that issue_valid reaches. The partition
# register is the one that the slice's own issue_valid pin reaches.
proc clock_pin_of {data_pin} {
    set cell [get_cells -of_objects [get_pins $data_pin]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "flat arcs: $data_pin has no clock pin beside it"
}

set issue_clock [clock_pin_of $register(issue_valid)]
set slice_end [get_property [worst_end -through [get_pins u_slice0/issue_valid] -path_delay max] endpoint]
set slice_clock [clock_pin_of [get_full_name $slice_end]]
puts "flat_arcs: issue register clock pin [get_full_name $issue_clock]"
puts "flat_arcs: partition register clock pin [get_full_name $slice_clock]"

dict set arcs clk_issue_register_late  [get_property $issue_clock arrival_max_rise]
dict set arcs clk_issue_register_early [get_property $issue_clock arrival_min_rise]
dict set arcs clk_slice_register_late  [get_property $slice_clock arrival_max_rise]
dict set arcs clk_slice_register_early [get_property $slice_clock arrival_min_rise]
foreach clock {core_clk axi_clk} {
    lassign [clock_latency $clock] early late
    dict set arcs ${clock}_registers_early $early
    dict set arcs ${clock}_registers_late  $late
}

write_arcs $::env(ARCS_OUTPUT)
puts "flat_arcs: [dict size $arcs] figures written to $::env(ARCS_OUTPUT)"
