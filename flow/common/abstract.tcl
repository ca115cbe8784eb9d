# ----------------------------------------------------------------------
# abstract.tcl                LEF abstract or timing view of a block
# ----------------------------------------------------------------------
set load_constraints 0
source flow/common/load.tcl

# The view is written without the clock port's driver and with scan_en
# free, so that the level above sees the shift arcs too.
set ::abstract_view 1
set ::scan_en_free  1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set output $::env(OUTPUT)
switch [file extension $output] {
    .lef {
        write_abstract_lef -bloat_occupied_layers $output
    }
    .lib {
        set name [file rootname [file tail $output]]
        write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $output
    }
    default {
        error "abstract: no writer for $output"
    }
}
