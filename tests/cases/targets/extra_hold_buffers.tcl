# ----------------------------------------------------------------------
# extra_hold_buffers.tcl      Top level with 3,000 more hold buffers
# ----------------------------------------------------------------------
set buffer [get_lib_cells */BUFx4_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    make_instance hold[expr {900000 + $index}] $buffer
}
