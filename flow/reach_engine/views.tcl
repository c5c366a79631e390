# ==========================================================================
# views.tcl   top timing view of one corner
# ==========================================================================
# One session per corner, because with several corners loaded every view
# gets the slow corner's clock-to-output.

set view_corner     $::env(VIEW_CORNER)
set timing_corners  [list $view_corner]
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_engine/settings.tcl
set tile_libs [dict create $view_corner $tile_copy_dir/reach_tile_$view_corner.lib]
source flow/reach_engine/tile_views.tcl

read_db $build_dir/final.odb

# The views are written without the ports' driving cells, which the model
# would otherwise count into every arc, the clock's included. The SPEF is
# read again after the constraints, because their loads change its nets.
set ::clock_tree_built 1
set ::timing_view 1
signoff_timer
read_spef $build_dir/final.spef
read_sdc constraints/reach_engine/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# ==========================================================================
# Timing view
# ==========================================================================
# The model's arcs count from the clk and ring_clk pins, so they carry the
# top's own tree and the tiles' clock latency.
write_timing_model -corner $view_corner -library_name reach_engine_$view_corner \
    $build_dir/reach_engine_$view_corner.lib
