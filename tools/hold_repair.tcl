# ----------------------------------------------------------------------
# hold_repair.tcl             Hold repair of the top, layout tool's own
# ----------------------------------------------------------------------
# laypnr's repair_timing -hold also pads ends that already meet the margin
# (RSZ-9495, "for coupling and variation") wherever the rows have room.
# On the narrower top, where the rows near the stations are no longer
# packed, that took the hold buffers from 6.6% to 11.4% of the top's cell
# area at global route. -hold_missed_only keeps the repair to the ends
# that miss the margin, and the routed database is repaired on extracted
# wires later.
proc hold_repair {hold_margin setup_margin buffer_limit} {
    repair_timing -hold -hold_missed_only \
        -hold_margin  $hold_margin \
        -setup_margin $setup_margin \
        -max_buffer_percent $buffer_limit
}
