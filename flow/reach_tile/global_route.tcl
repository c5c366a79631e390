# ==========================================================================
# global_route.tcl   global route and repair on routed estimates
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
report_stage global_route_unrepaired

# ==========================================================================
# Repair on routed wires
# ==========================================================================
# Long nets to the far SRAMs and the south pins detour once routed, so the
# placement repair is run again with the router's wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
