# ----------------------------------------------------------------------
# corner_sdc.tcl              Numeric constraints and slacks of one corner
# ----------------------------------------------------------------------
# The repair sees the shift paths too, as in the stages before, so
# scan_en is left free. The hand-off writer gives each port budget as the
# number that the sign-off reads at this corner.
set ::scan_en_free 1
source scripts/handoff/write_sdc.tcl
