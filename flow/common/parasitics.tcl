# ----------------------------------------------------------------------
# parasitics.tcl              Parasitics of a stage as the sign-off extracts
# ----------------------------------------------------------------------
# The sign-off extracts the layout afresh with the kit's rules and via
# resistances, and its extractor reads every wire at the one width that
# the rules give for its layer. The router's own extraction reads wide
# wires by their width, and put the top's wide clock trunk at a quarter
# to a third of the sign-off's resistance. This session extracts as the
# sign-off does. The kit's values need the units that Liberty brings.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
