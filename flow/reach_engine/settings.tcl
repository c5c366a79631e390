# ==========================================================================
# settings.tcl   top flow settings by stage
# ==========================================================================

# ==========================================================================
# Tile views
# ==========================================================================
# The flow reads the copy of the tile's views that make keeps in this
# level's build folder, which changes only when a view's content does.
set tile_master    reach_tile
set tile_copy_dir  $::env(BUILD_DIR)/tile
set tile_lef       $tile_copy_dir/reach_tile.lef
set tile_libs      [dict create ss $tile_copy_dir/reach_tile_ss.lib ff $tile_copy_dir/reach_tile_ff.lib]

# ==========================================================================
# Floorplan
# ==========================================================================
# Each unit is a west column of SRAMs 0 to 2, the tile and an east column
# of SRAMs 3 to 5, with a gap on each side of the tile that holds only the
# straight M4 wires of the row bus.
set tile_count         8
set srams_per_tile     6
set west_srams         3
set column_gap         2.16
set channel_limit      12.0
set channel_least      2.16
set strip_least        45.0
set side_least         5.0
set north_least        4.32
set core_margin        2.16
set height_grid        2.16
set place_grid         0.432

# A tile's lower edge lies on this grid, a multiple of the 0.048 um M4
# pitch, so that its row-bus pins and the SRAM pins facing them lie on the
# top's M4 tracks.
set tile_grid          2.16
set tile_halo          2.16
set tap_distance       25

# ==========================================================================
# Pins
# ==========================================================================
set edge_inset         2.16
set side_layers        {M4 M6}
set south_layers       {M5}
set south_pin_step     0.432

# ==========================================================================
# Routing layers
# ==========================================================================
set signal_layers      M2-M7
set clock_layers       M4-M7

# ==========================================================================
# Placement
# ==========================================================================
set place_density      0.60

# ==========================================================================
# Scan
# ==========================================================================
set scan_strip_width   6.0
set core_chains        16
set ring_chain         16

# ==========================================================================
# Repair
# ==========================================================================
# The flow's extraction read the worst update input path 7 ps faster
# than sign-off's, so setup repair keeps 10 ps in hand.
set setup_margin       10

# Targets of the routed ECO on the update inputs. It reads the layout as
# sign-off does, to within about 2 ps, but flat timing, whose reference
# register lies in a tile, read the window up to 7 ps narrower: 5.6 ps at
# SS setup and 4.6 ps at FF hold in the layout with the test_mbist
# synchronizer. The floors stand just above those readings.
set eco_update_setup_target 9
set eco_update_setup_floor  6
set eco_update_hold_target  7
set eco_update_hold_floor   5
set eco_hold_buffer         BUFx2_ASAP7_75t_SL
set eco_leaf_buffers        {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set eco_port_skew_margin    7
set eco_reroute_margin      3

# ==========================================================================
# Clock tree
# ==========================================================================
# The strip's tree is padded to the tiles' insertion, and in SLVT its
# delay shrinks from SS to FF as little as the tiles' own LVT tree with its
# long wires. In LVT the strip's flops came 11 ps ahead of the tiles'
# registers at FF when they met at SS.
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_max_skew     25
set tile_clock_buffers {}
foreach size {4 6f 8 10 12 12f 16f 24} {
    foreach flavour {L SL} { lappend tile_clock_buffers BUFx${size}_ASAP7_75t_$flavour }
}
set port_skew_limit    37

# The tile pins' own branch gets a repeater on every link longer than this
# (um), which keeps wire delay, the same at both corners, small.
set tile_branch_span   110.0
set tile_branch_slew_most 45.0

# The update capture registers are aimed ahead of the strip flops' mean
# on the tree's estimates. Routed, they came 27 ps later against that
# mean than aimed, so the aim is 20 ps of lead plus that drift.
set update_clock_lead  47
set sram_lead_least    40
set hold_margin        5

# ==========================================================================
# Power grid
# ==========================================================================
# Straps on M8 and M9 sit in VDD and VSS pairs under every bump row and
# column, so each bump lands on its own net whatever its place in the
# checkerboard.
set bump_pitch         50.0
set bump_size          16.0
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_strap_offset    0.3
set m7_strap_width     0.544
set m7_strap_pitch     4.32
set m8_strap_width     2.0
set m8_pair_spacing    5.0
set m8_strap_pitch     10.0
set m9_strap_width     1.44
set m9_pair_spacing    2.5
set m9_strap_pitch     5.0

# Straps over each SRAM column, sized for about 9 mA a rail per SRAM
set sram_m5_width      0.216
set sram_m5_pitch      1.536
set sram_m6_width      0.288
set sram_m6_pitch      2.16
set sram_m7_width      0.544
set sram_m7_pitch      4.32

# ==========================================================================
# Routing
# ==========================================================================
set route_adjustment   0.25
set route_bottom_layer M1
set route_top_layer    M7

# ==========================================================================
# Fill
# ==========================================================================
# Each gap takes a filler of its neighbours' threshold flavour.
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells     {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
