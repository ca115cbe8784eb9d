# ----------------------------------------------------------------------
# mudlark_rf_common.sdc       Mudlark-RF top level, shared by all modes
# ----------------------------------------------------------------------
# Sourced by the mode files, which set the periods, the value of scan_en
# and the scan port budgets. Times are in ps and loads in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# axi_clk is divided from clk outside the block and rises with every
# other rising edge of clk at the ports, so the two clocks share time zero
# and paths between them are timed as ordinary synchronous paths.
create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk  -period $axi_period \
    -waveform [list 0 [expr {$axi_period / 2.0}]]  [get_ports axi_clk]

set_clock_uncertainty -setup 40 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
# Functional and capture cycles run with scan_en held low. The shift
# mode sets scan_en_value to free, so that the enable's tree to every scan
# flop and clock gate is timed at the shift period, setup and hold, at
# every corner. The layout flow sets scan_en_free to 1 before reading this
# file, so that repair sees the enable's paths beside the functional ones.
set scan_en_held [expr {$scan_en_value ne "free" \
    && !([info exists ::scan_en_free] && $::scan_en_free)}]
if {$scan_en_held} {
    # scan_en is 0 in every functional and capture cycle
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------
# The timing views are written with abstract_view set and no driver on the
# clocks, because the model writer would add the driver's delay to every
# arc of the view.
if {[info exists ::abstract_view] && $::abstract_view} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs are timed only inside the partitions. At this level the four
# slices are timed by their own slow and fast views, so no instance here
# has only a typical view and no 10% derate applies.

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival core_clk]
set axi_clock  [at_mean_arrival axi_clk]

# Issue interface
set_input_delay  {*}$core_clock -max 500 [get_ports {issue_valid issue_op*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {issue_valid issue_op*}]

# The scheduler uses issue_ready to advance its own issue register in the
# same cycle, so half the period is left outside. rf_ready changes only
# around a core reset and takes the same budget.
set_output_delay {*}$core_clock -max 625 [get_ports {issue_ready rf_ready}]
set_output_delay {*}$core_clock -min 0   [get_ports {issue_ready rf_ready}]

# Lane interfaces
set_input_delay  {*}$core_clock -max 625 [get_ports wb*]
set_input_delay  {*}$core_clock -min 0   [get_ports wb*]
set_output_delay {*}$core_clock -max 560 [get_ports opnd*]
set_output_delay {*}$core_clock -min 0   [get_ports opnd*]

# AXI4-Lite slave
set axi_inputs [get_ports {
    axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
    axi_bready  axi_arvalid axi_araddr* axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
    axi_rvalid  axi_rdata* axi_rresp*
}]
set_input_delay  {*}$axi_clock -max 1250 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1250 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# Scan. Chains 0 to 36 shift on core_clk and chain 37 on axi_clk. In the
# functional mode the enable is held low and its budget of 0 gives its tree
# across the die a whole core cycle in the layout flow. In the shift mode
# it is timed at the shift period against the tester's share of the cycle.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set axi_scan_in   [get_ports {scan_in[37]}]
set axi_scan_out  [get_ports {scan_out[37]}]

set_input_delay  {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_en]
set_input_delay  {*}$core_clock -max $scan_input_delay  $core_scan_in
set_input_delay  {*}$core_clock -min 0                  $core_scan_in
set_output_delay {*}$core_clock -max $scan_output_delay $core_scan_out
set_output_delay {*}$core_clock -min 0                  $core_scan_out
set_input_delay  {*}$axi_clock  -max $scan_input_delay  $axi_scan_in
set_input_delay  {*}$axi_clock  -min 0                  $axi_scan_in
set_output_delay {*}$axi_clock  -max $scan_output_delay $axi_scan_out
set_output_delay {*}$axi_clock  -min 0                  $axi_scan_out

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n and axi_rst_n change at any time and each reaches only the first
# stage of its own two-flop synchronizer. Bound the wire to half a core
# cycle so that the reset timing in edges holds, and drop the hold check,
# which has no meaning for an asynchronous edge.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                    -from [get_ports rst_n]
set_max_delay 625 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold                    -from [get_ports axi_rst_n]
