# ----------------------------------------------------------------------
# late_dispatch.tcl           Dispatch register of u_slice1 clocked late
# ----------------------------------------------------------------------
# opnd_valid of u_slice1 launches 900 ps after the edge, so its path to
# the operand stations misses setup
set pins [get_pins u_slice1/u_dispatch.opnd_valid*/CLK]
set_clock_latency 900 $pins
