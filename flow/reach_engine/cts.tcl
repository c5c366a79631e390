# ==========================================================================
# cts.tcl   clock trees of the strip and the tiles, then repair
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Trees
# ==========================================================================
# One tree for clk reaches the strip's flops and the eight tile clock pins,
# and one for ring_clk the ring node. The builder takes each tile's own
# insertion delay from its timing view, so the tile pins are clocked early
# by that much and the tile registers share the strip's arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# ==========================================================================
# Port registers
# ==========================================================================
report_port_skew

# ==========================================================================
# Timing repair with the built trees
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_port_skew

report_stage cts
save_stage cts
