# ==========================================================================
# settings.tcl   tile flow settings by stage
# ==========================================================================

# ==========================================================================
# Floorplan
# ==========================================================================
set target_utilization 0.62
set band_height        25.0
set repair_share       0.06
set port_buffer_area   0.087
set core_margin        2.16
set outline_grid       2.16
set width_grid         0.432
set sram_halo          1.5
set sram_gap           0.096
set tap_distance       25
set pin_layers         {M3 M5}
set pin_edge_inset     2.0

# ==========================================================================
# Routing layers
# ==========================================================================
set signal_layers      M2-M6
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
set m5_strap_offset    0.3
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
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set root_delay_most    4
set hold_margin        5
set sram_lead          30
set sram_lead_margin   5

# ==========================================================================
# Routing
# ==========================================================================
set route_adjustment   0.25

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

