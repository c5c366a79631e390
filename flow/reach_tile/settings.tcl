# ==========================================================================
# settings.tcl   tile flow settings by stage
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================
set target_utilization 0.62
set core_margin        2.16
set outline_grid       2.16
set width_grid         0.054
set tap_distance       25
set pin_layers         {M3 M5}
set pin_edge_inset     1.0

# ==========================================================================
# Row bus
# ==========================================================================
# The top stacks three SRAMs in each column beside the tile, 0.096 um
# apart, above the tile's interface band.
set band_height        25.0
set sram_gap           0.096
set row_pin_layer      M4
set row_pin_length     0.24

# ==========================================================================
# Routing layers
# ==========================================================================
set signal_layers      M1-M6
set clock_layers       M4-M6

# ==========================================================================
# Placement
# ==========================================================================
set place_density      0.70

# ==========================================================================
# Power grid
# ==========================================================================
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     5.4
set m5_edge_band       1.4
set m5_track_pitch     0.048
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_pitch     5.4
set m6_strap_offset    0.513

# ==========================================================================
# Scan
# ==========================================================================
set scan_strip_width   6.0

# ==========================================================================
# Repair
# ==========================================================================
set setup_margin       0

# ==========================================================================
# Clock tree
# ==========================================================================
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew     25
set hold_margin        5

# ==========================================================================
# SRAM clocks
# ==========================================================================
set row_clock_buffer   BUFx8_ASAP7_75t_L
set row_clock_trim     BUFx2_ASAP7_75t_L
set row_clock_repeat   60.0
set row_clock_lead     40.0
set row_clock_aim      47.0
set root_delay_most    4

# ==========================================================================
# Routing
# ==========================================================================
# The tile is 25 um wide and 280 um tall, and about 1,100 signals cross
# its middle, as many as M3 and M5 have tracks there. M1 takes a share of
# them between the cells' pins, M3 and M5 are held back little, and the
# horizontal layers, which have room to spare, more.
set route_adjustment   {M1 0.50 M2 0.30 M3 0.05 M4 0.30 M5 0.05 M6 0.30}
set edge_band_report   3.0

# ==========================================================================
# Routed repair
# ==========================================================================
set eco_setup_margin   5
set eco_hold_margin    5

# ==========================================================================
# Fill and final
# ==========================================================================
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells     {TAPCELL* FILLER*}
set slvt_most          28.0
set clock_slew_most    60.0
set port_skew_most     37.0

