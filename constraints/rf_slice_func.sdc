# ----------------------------------------------------------------------
# rf_slice_func.sdc           Register file slice, functional mode
# ----------------------------------------------------------------------
set core_period        1250
set scan_en_value      0

# The scan ports carry no functional data. They take the budgets of the
# issue and credit ports, which run the same length of spine. The enable
# leaves the top's pin 250 ps after the edge and has a buffer tree over
# the whole slice still to pass, so it gets a tighter budget.
set scan_enable_delay  500
set scan_input_delay   750
set scan_output_delay  750

source [file join [file dirname [info script]] rf_slice_common.sdc]
