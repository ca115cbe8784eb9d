# ----------------------------------------------------------------------
# dropped_input_delay.tcl     Hand-off SDC without the issue max delay
# ----------------------------------------------------------------------
# The max input delay of the issue ports is left out of the text, so
# their setup paths are no longer timed
set spoiled [regsub -all -line {^set_input_delay [^\n]* -max [^\n]*issue_op[^\n]*\n} $sdc_text ""]
if {$spoiled eq $sdc_text} {
    error "dropped_input_delay: no max input delay of issue_op in the file"
}
set sdc_text $spoiled
