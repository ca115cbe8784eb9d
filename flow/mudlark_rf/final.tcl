# ----------------------------------------------------------------------
# final.tcl                   Top level fill, checks and final figures
# ----------------------------------------------------------------------
source flow/common/final.tcl

source flow/mudlark_rf/clock_report.tcl
report_clock_tree $reports/${stage}_tree.rpt
