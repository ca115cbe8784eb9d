# ----------------------------------------------------------------------
# eco.tcl                     Repair on the routed database
# ----------------------------------------------------------------------
source flow/common/load.tcl
source flow/common/eco_repair.tcl
