# ----------------------------------------------------------------------
# settings.tcl                Register file slice flow settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# The fractional drives crowd the pins of M1 and M2. Flops other than
# DFFHQNx1 to x3 have no scan twin that the swap can use, and clock gates
# come only from the RTL's own wrappers.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set core_utilization   0.50
set core_aspect        2.0
set core_margin        1.08
set site_name          asap7sc7p5t
set signal_layers      M2-M6
set clock_layers       M4-M6

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Bank b sits in row b counted from the south. SRAM 0 of a bank is in the
# outer column at the west edge, mirrored so that its pins face east, and
# SRAM 1 in the inner column facing west. The strip east of the inner
# column holds the port registers and must stay over 14 um wide to get taps.
set sram_master        fakeram7_64x256
set sram_name_pattern  {g_bank\\?\[(\d+)\\?\].*g_sram\\?\[(\d+)\\?\]}
set sram_orient        {MY R0}
set bank_count         4
set macro_halo_x       3.24
set macro_halo_y       1.08
set port_strip_width   15.12
set logic_column_min   20.0

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Pins run from the north end of the east edge in this order, each bus in
# ascending bit order. The lane group starts at the north corner and the
# control group ends at the south corner. Pitches are in M4 tracks.
set pin_layer          M4
set pin_corner_gap     2.0
set lane_pins          {opnd_valid opnd_op opnd_data wb_valid wb_warp wb_reg wb_data}
set control_pins       {wb_reserve issue_valid issue_op issue_credit cfg_steal_en
                        evt_conflict evt_steal rst_n clk scan_en scan_in scan_out}
set lane_pin_pitch     3
set control_pin_pitch  4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set supply_pin_layer   M6
set strap_pitch        5.4

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Chain groups as first chain, number of chains and flop patterns. A flop
# joins the first group that it matches.
set scan_chains        {{0 8 {*}}}
set scan_chain_limit   1000
set scan_exclude       {}
set scan_not_last      {}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density      0.60

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, since the
# platform's clock value has about 2.7 times the resistance of M5. The
# tree is built of LVT buffers to keep the insertion delay down.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_sink_cluster 32
set clock_cluster_span 40

# The SRAM clock gates are moved beside their SRAMs and fed from the tree
# net that clocks the SRAM this much ahead of the mean register. The lead
# gives the SRAM inputs part of their 55 ps of hold without breaking the
# skew. Every gate hung after the tree gets a feed buffer of its own. Taps
# are ranked with a stub costing the given ps per um, and the best ranked
# are timed.
set sram_gate_master   ICGx3_ASAP7_75t_R
set clock_feed_buffer  BUFx16f_ASAP7_75t_L
set sram_clock_lead    10
set sram_stub_cost     0.5
set clock_hang_trials  24

# Gated branches and leaves of the main tree whose mean arrival is further
# than this from that of all registers are fed anew in the same way
set clock_branch_tolerance 8

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Sign-off times each corner alone, and a slice inside the top reads 4 to
# 6 ps worse on hold, so 15 ps are kept in the slice. Repair works on
# estimated wires, which read up to 7 ps better than sign-off on hold, and
# 3 ps better on the short hops between scan flops, which get a margin of
# their own. The scan inputs run far into the slice and read up to 14 ps
# better, so they get a larger one. The buffer limit counts cells, not area.
set setup_margin       10
set hold_margin        22
set scan_hold_margin   18
set scan_port_hold_margin 32
set hold_buffer_limit  40

# The routed database is repaired on extracted wires to the margins that
# the slice keeps at sign-off
set eco_setup_margin   10
set eco_hold_margin    15

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route_layer_adjustment 0.2
set route_iterations   64
set route_time_limit   2400

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Plain fillers only, since decaps added after routing can break the
# spacing to wires
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
