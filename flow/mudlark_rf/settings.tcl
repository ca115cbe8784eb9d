# ----------------------------------------------------------------------
# settings.tcl                Mudlark-RF top level flow settings
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# Flops other than DFFHQNx1 to x3 have no scan twin that the swap can use
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Spine width and channel height are derived in the Mudlark-RF block
# specification, section 6.3. The rows stop short of the north and south
# edges, so that the rails and their vias keep clear of the pins there.
set site_name          asap7sc7p5t
set spine_width        113.94
set channel_height     4.32
set edge_margin        1.08
set signal_layers      M2-M7
set clock_layers       M4-M7
set top_layer          M7

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Orientations for a master drawn, as for u_slice0, with its pins on the
# east edge. The channel holds no rows, since it is no wider than the two
# halos and rows that short would get no taps.
set slice_master       rf_slice
set slice_orient       {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
set macro_halo         2.16

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Pins use at most this share of the tracks of both layers together.
set pin_layers         {M5 M7}
set pin_track_use      0.6
set pin_corner_gap     1.08

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_pitch         0.54
set strap_pitch        5.4
set upper_pitch        10.8
set top_pitch          21.6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Chains 32 to 36 take the core-domain flops and chain 37 the AXI-domain
# ones. The reset synchronizers stay off the chains.
set scan_chains        {core_clk {32 33 34 35 36} axi_clk {37}}
set scan_chain_limit   1000
set scan_exclude       {u_core_reset_sync.* u_axi_reset_sync.*}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The issue register and AXI slave are kept in a box at the middle of the
# north edge, beside their pins.
set place_density      0.45
set north_box_width    24
set north_box_depth    16
set north_box_cells    {u_issue_broadcast.* u_axi_slave.*}
