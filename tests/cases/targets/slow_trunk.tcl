# ----------------------------------------------------------------------
# slow_trunk.tcl              Core and AXI trunks 150 ps slower
# ----------------------------------------------------------------------
set_clock_latency -source 150 [get_clocks {core_clk axi_clk}]
