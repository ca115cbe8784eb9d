# ----------------------------------------------------------------------
# global_place.tcl            First placement, for the scan stitch
# ----------------------------------------------------------------------
source flow/common/load.tcl

global_placement -density $place_density

write_db $::env(OUTPUT)
