# ==========================================================================
# v0_repair.tcl   routed M1 kept off the cells' V0 cuts
# ==========================================================================
# The router does not check the kit's rule that the M1 over a V0 is as
# wide as the cut in one direction. The release run at the top found one
# such cut in the strip, so the top repairs them as the tile does. The
# repair runs after detailed route and ahead of the routed ECO: routing
# again adds the router's patches on many nets, clock nets among them,
# which moved the port registers' spread by 0.4 ps when it ran after the
# ECO. The search streams the strip with the tiles left empty: their
# layout is searched in the tile's own stage, and the top routes no M1
# over them.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules

# Run R4's one cut lay at the end of a pin finger, and with only its own
# net routed again the router found no other way into the pin (an open,
# more nets than tracks). So the top routes the cells around each cut as
# well from the first try.
source flow/common/v0_repair.tcl
v0_repair_rounds $route_bottom_layer $route_top_layer {0.6 1.2 2.4}

# ==========================================================================
# Checks
# ==========================================================================
set markers [router_violations $report_dir/v0_repair_check.rpt]
set faults  [check_wiring]
puts "router violations: $markers, wiring faults: $faults"

# Written ahead of extraction, which drops the router's patches.
save_stage v0_repair
if {$markers || $faults} {
    error "v0 repair left $markers router violations and $faults wiring faults"
}

# ==========================================================================
# Routed timing
# ==========================================================================
# The router's extraction, as after detailed route. The final stage
# reports port skew and slack on the sign-off extraction.
extract_parasitics -for_timing
report_stage v0_repair
