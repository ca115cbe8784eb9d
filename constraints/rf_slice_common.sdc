# ----------------------------------------------------------------------
# rf_slice_common.sdc         Register file slice, common to both modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# A dispatch register may sit far from its pin, so the slice is held to
# edges at its outputs as sharp as those of its own nets.
set_max_transition 120 [all_outputs]

# The timing views are written with abstract_view set, because the model
# writer would add the clock driver's delay to every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Budgets count from the mean clock arrival at the slice's registers. Every
# input is registered at the slice edge and every output leaves a register.
# The -min of 0 on inputs puts the hold buffers of the spine-to-port paths
# inside the slice, where one netlist serves all four copies. The -min of
# -20 on outputs holds them 20 ps past the edge for the stations' hold.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# Issue interface, from the issue register at the north edge of the die
set_input_delay  {*}$core_clock -max 750 [get_ports {issue_valid issue_op*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {issue_valid issue_op*}]

# Credits and events, to the counters in the spine
set_output_delay {*}$core_clock -max 750 [get_ports {issue_credit evt_*}]
set_output_delay {*}$core_clock -min -20 [get_ports {issue_credit evt_*}]

# Lane interfaces, to and from the stations at the lane edge. The
# writeback data reaches the far copies through 520 ps of spine wire and
# buffers, so its budget is 625 ps.
set lane_inputs [get_ports {wb_valid wb_warp* wb_reg* wb_data*}]
set_input_delay  {*}$core_clock -max 625 $lane_inputs
set_input_delay  {*}$core_clock -min 0   $lane_inputs
set_output_delay {*}$core_clock -max 500 [get_ports {opnd_op* opnd_data*}]
set_output_delay {*}$core_clock -min -20 [get_ports {opnd_op* opnd_data*}]

# The station's load enable of 833 registers hangs on opnd_valid, and its
# buffer tree takes about 750 ps in the top, so the slice must drive it
# almost straight from its register.
set_output_delay {*}$core_clock -max 800 [get_ports opnd_valid]
set_output_delay {*}$core_clock -min -20 [get_ports opnd_valid]

# Bank reservations, an OR of all four writeback stations
set_input_delay  {*}$core_clock -max 750 [get_ports wb_reserve*]
set_input_delay  {*}$core_clock -min 0   [get_ports wb_reserve*]

# Reset and configuration, from registers beside the slice. These
# registers hang on the stations' branch of the top's tree, aimed 26 ps
# ahead of the port registers and landing within one delay step of about
# 10 ps, so they may be clocked up to 36 ps ahead of the slice's mean at
# FF. The minimum of -30 ps still holds, because their earliest arrival
# at FF lies about 80 ps above what the input registers need.
set_input_delay  {*}$core_clock -max 500 [get_ports {rst_n cfg_steal_en}]
set_input_delay  {*}$core_clock -min -30 [get_ports {rst_n cfg_steal_en}]

# Scan
set_input_delay  {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0                  [get_ports scan_en]
set_input_delay  {*}$core_clock -max $scan_input_delay  [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0                  [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$core_clock -min -20                [get_ports scan_out*]
