# ----------------------------------------------------------------------
# export.tcl                  DEF or netlist of a stage
# ----------------------------------------------------------------------
read_db $::env(INPUT)
set block [ord::get_db_block]

# Ports that the netlist copy leaves out, for the equivalence check
if {[info exists ::env(DROP_PORTS)]} {
    foreach pattern $::env(DROP_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match "$pattern*" [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
    }
}

# Taps and fill carry no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}

switch [file extension $::env(OUTPUT)] {
    .def    { write_def $::env(OUTPUT) }
    .v      { write_verilog -remove_cells $physical $::env(OUTPUT) }
    default { error "export: no writer for $::env(OUTPUT)" }
}
