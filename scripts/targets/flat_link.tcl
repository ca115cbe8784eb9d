# ----------------------------------------------------------------------
# flat_link.tcl               Both levels linked as one netlist
# ----------------------------------------------------------------------
foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mudlark_rf

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
