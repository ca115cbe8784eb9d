# ----------------------------------------------------------------------
# late_writeback.tcl          Writeback station of lane 2 clocked late
# ----------------------------------------------------------------------
# The station registers that feed wb_data of u_slice2 launch 800 ps after
# the edge, beyond the partition's input budget
set pins [get_pins {g_lane[2].u_writeback_station.slice_data*/CLK}]
set_clock_latency 800 $pins
