# ----------------------------------------------------------------------
# mudlark_rf_shift.sdc        Mudlark-RF top level, scan shift mode
# ----------------------------------------------------------------------
set core_period        10000
set axi_period         20000
set scan_en_value      free

# The tester and its pads take 40% of the shift cycle on each side. The
# 2 ns left inside covers the route from the north pins to the chain
# heads and tails of the south partitions. The enable is driven by the
# tester like a scan input and takes the same share.
set scan_enable_delay  4000
set scan_input_delay   4000
set scan_output_delay  4000

source [file join [file dirname [info script]] mudlark_rf_common.sdc]
