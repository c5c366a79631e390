# ==========================================================================
# global_route.tcl   global route and timing on routed estimates
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
