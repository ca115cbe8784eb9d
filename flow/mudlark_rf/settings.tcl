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
set spine_width        68.256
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
set slice_pin_layer    M4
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
# Pins use at most this share of the tracks of the three layers together.
set pin_layers         {M3 M5 M7}
set pin_track_use      0.6
set pin_corner_gap     1.08

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_pitch         0.54
set strap_pitch        5.4
set upper_pitch        10.8
# M8 and M9 carry only supply. Their straps are as wide as the deck's
# rules allow without a second cut rule (1.8 um, under the 1.805 um width
# where the technology asks for two cuts) at the least spacing for wide
# metal (1.0 um, taken as 1.2), so that the thin top metal spreads the
# bumps' current with the least sheet resistance.
set top_pitch          6.0
set top_width          1.8
set top_spacing        1.2

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Chains 32 to 36 take the core-domain flops and chain 37 the AXI-domain
# ones. The reset synchronizers stay off the chains.
set scan_chains        {core_clk {32 33 34 35 36} axi_clk {37}}
set scan_chain_limit   1000
set scan_exclude       {u_core_reset_sync.* u_axi_reset_sync.*}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Each slice has its own branch, which feeds its partition clock pin and
# the registers that talk to that partition (%d is the slice). The trunk
# runs from the clk pin down the middle of the spine to the branch roots
# at the die centre. Trunk and branch roots are LVT. The trunk is two hops
# of wire of the least width between three buffers. One hop of wide wire
# read 15 ps faster in the router's own extraction (run R15), but the
# sign-off extracts every wire at the one width that the rules give its
# layer, and there the wide hop was the slower by 3.8 ps (run R21).
# The delay buffers are LVT like the partition's own tree. RVT ones slowed
# down more from FF to SS than the partition did, so stations matched at
# FF came out up to 75 ps late at SS.
set branch_members     {g_lane[%d]. slice_reset_n[%d] u_core_config.cfg_steal_en[%d]}
set trunk_buffer       BUFx24_ASAP7_75t_L
set trunk_hop          135
set branch_buffer      BUFx12f_ASAP7_75t_L
set delay_buffer       BUFx4_ASAP7_75t_L
set delay_sizes        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set clock_wire_layer   M5

# The trunk nets and the spine's branch root are routed at the least width
# with wide spacing, so that their delay follows neither the routing
# beside them nor the run.
set trunk_wire_width   {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set trunk_wire_spacing {M4 0.072 M5 0.072 M6 0.1 M7 0.1}

# The partition views give the insertion over the edge at the clock pin,
# which the branch root keeps near 20 ps. The port registers sit below the
# view's largest insertion by slice_port_offset, which make slice-ports
# measures on the partition and the stages read from the build.
set slice_pin_slew     20

# Stations are set this far (ps) ahead of the port registers. The output
# hold budget counts from the partition's mean, so a late station eats it
# first, while an early one only takes setup margin from the output paths
# and hold margin from the input paths, which keep over 50 ps of both. The
# lead covers the latest registers of a station tree, up to 15 ps after
# the tree's mean once routed, and the step of about 10 ps in which the
# delay chain lands from its aim at one of the two corners.
set station_lead       26

# Extraction gives the top's clock trees less delay than the global-route
# estimate that the tree delays are set on, by 9.5% at SS and 12% at FF
# from the branch roots to the stations. The partition's share of each
# target is scaled up by the inverse.
set clock_estimate_scale {ss 0.905 ff 0.88}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# The buffer limit counts cells, not area. At about 0.08 um2 a buffer,
# 15% of the cells is near the budget of a tenth of the top's own cell
# area. The hold buffers (HB*) are freed for hold repair alone, since a
# port path into a late register needs about 50 ps at the slow corner.
# Hold is repaired to 3 ps, because 5 ps took the top's hold buffers over
# a tenth of its cell area, and extraction read only about 2 ps below the
# global-route estimate at FF.
set setup_margin       10
set hold_margin        3
set hold_buffer_limit  15

# The routed database is repaired on extracted wires. Hold is taken to
# 10 ps there. The routed top of run R12 had 13 ends under 10 ps at FF and
# 328 under 15, each of which costs about a hold buffer, and the top's hold
# buffers already stood at 8.7% of its cells against 10%.
set eco_setup_margin   10
set eco_hold_margin    10
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routes to and from the partitions are held to the partition's port
# budgets less this margin, which covers the wire inside the partition
# and the estimate's error against extraction (up to 10 ps).
set slice_sdc          constraints/rf_slice_func.sdc
set route_budget_margin 20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route_layer_adjustment 0.25
set route_iterations   64
set route_time_limit   2400

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Plain fillers only, since decaps added after routing can break the
# spacing to wires
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The issue register and AXI slave are kept in a box at the middle of the
# north edge, beside their pins.
set place_density      0.45
set north_box_width    24
set north_box_depth    16
set north_box_cells    {u_issue_broadcast.* u_axi_slave.*}

# Port buffers move from the pins towards the cells that they serve by at
# most this far (um), see place.tcl
set port_buffer_reach  30
