# ----------------------------------------------------------------------
# enable_held.sdc             Shift mode with scan_en held at 1
# ----------------------------------------------------------------------
# The shift constraints as they stood before the enable was timed, with
# scan_en held by case analysis. make report-scan-enable must fail on it.
set core_period        10000
set scan_en_value      1
set scan_enable_delay  5000
set scan_input_delay   5000
set scan_output_delay  5000

source constraints/rf_slice_common.sdc
