# ==========================================================================
# detail_route.tcl   detailed route and routed timing
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==========================================================================
# Detailed route
# ==========================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# The database is written ahead of extraction, which drops the router's
# patches from the wires that it reads.
save_stage detail_route

set drc_report [open $report_dir/detail_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

# ==========================================================================
# Routed timing
# ==========================================================================
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the wires are extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage detail_route
puts "router markers: $markers"
if {$markers > 0} { error "detail_route: $markers router markers, in $report_dir/detail_route_drc.rpt" }
