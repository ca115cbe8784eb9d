# ----------------------------------------------------------------------
# early_sram.tcl              One SRAM of u_slice3 clocked at its clock pin
# ----------------------------------------------------------------------
# The SRAM clock pin is moved from the partition's tree to the net at the
# partition's clock pin, so it leads the other sinks by the partition's
# own insertion while the latest sink, in the spine, stays put
set pin [lindex [get_pins u_slice3/*u_ram/clk] 0]
disconnect_pin [get_nets -of_objects $pin] $pin
connect_pin [get_nets -of_objects [get_pins u_slice3/clk]] $pin
