# ==========================================================================
# detail_route.tcl   detailed route and repair on extracted wires
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# ==========================================================================
# Route
# ==========================================================================
# M1 is open to the router for pin access only, and M8 and M9 stay with
# the power mesh.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/detail_route_drc.rpt -verbose 1

extract_parasitics -for_timing
report_stage detail_route_unrepaired

# ==========================================================================
# Repair on extracted wires
# ==========================================================================
lift_test_pins
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
restore_test_pins

# ==========================================================================
# Checks
# ==========================================================================
set markers [router_violations $report_dir/detail_route_drc.rpt]
set faults  [check_wiring]
puts "router violations: $markers, wiring faults: $faults"

extract_parasitics -for_timing
report_port_skew
report_stage detail_route
save_stage detail_route
if {$markers || $faults} {
    error "detailed route left $markers violations and $faults wiring faults"
}
