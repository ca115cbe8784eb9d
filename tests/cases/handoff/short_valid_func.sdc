# ----------------------------------------------------------------------
# short_valid_func.sdc        Partition SDC with opnd_valid budget cut back
# ----------------------------------------------------------------------
# The functional SDC with opnd_valid given the 500 ps of the other lane
# outputs instead of its own 800 ps
source constraints/rf_slice_func.sdc

set_output_delay {*}$core_clock -max 500 [get_ports opnd_valid]
