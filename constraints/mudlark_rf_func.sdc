# ----------------------------------------------------------------------
# mudlark_rf_func.sdc         Mudlark-RF top level, functional mode
# ----------------------------------------------------------------------
set core_period        1250
set axi_period         2500
set scan_en_value      0
set scan_enable_delay  0

# The scan ports carry no functional data, so they only need a bound here.
# A fifth of the cycle outside leaves room for the route between the north
# pins and the chains of the south partitions.
set scan_input_delay   250
set scan_output_delay  250

source [file join [file dirname [info script]] mudlark_rf_common.sdc]
