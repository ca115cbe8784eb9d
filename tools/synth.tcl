# ----------------------------------------------------------------------
# synth.tcl                   Synthesis of one level
# ----------------------------------------------------------------------
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# The first library sets the time unit, so the macros' views come last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

source $::env(FLOW_SETTINGS)
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the
# sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set options [list -top $::env(DESIGN_TOP)]
foreach param $::env(SYNTH_PARAMS) {
    lappend options -parameter $param
}
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)

file mkdir $::env(SYNTH_REPORTS)
report_results
report_results > $::env(SYNTH_REPORTS)/1_synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/1_synth_cells.rpt
report_checks -path_count 10 > $::env(SYNTH_REPORTS)/1_synth_setup.rpt

write_netlist $::env(SYNTH_OUTPUT)
