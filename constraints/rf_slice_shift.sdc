# ----------------------------------------------------------------------
# rf_slice_shift.sdc          Register file slice, scan shift mode
# ----------------------------------------------------------------------
set core_period        10000
set scan_en_value      free

# The top gives the tester 40% of the shift cycle at its own pins. One
# nanosecond more covers the spine between those pins and the slice.
set scan_enable_delay  5000
set scan_input_delay   5000
set scan_output_delay  5000

source [file join [file dirname [info script]] rf_slice_common.sdc]
