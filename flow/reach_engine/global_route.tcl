# ==========================================================================
# global_route.tcl   global route of the strip and repair on its wires
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==========================================================================
# Route
# ==========================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_unrepaired

# ==========================================================================
# Repair on routed wires
# ==========================================================================
# Hold is not repaired here. The route estimate prices the clock nets
# about 10% slow (a mean flop arrival of 605 ps at ss, against 549 ps
# after the tree and 541 ps extracted), so hold repair on it buffered
# the update inputs and the tile outputs for skew that the routed tree
# does not have, and those buffers cost the update inputs their setup.
global_route -start_incremental
lift_test_pins
repair_design
restore_test_pins
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental \
    -congestion_report_file $report_dir/global_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_port_skew
report_stage global_route
write_guides $build_dir/route.guide

# ==========================================================================
# Strip crossing
# ==========================================================================
# Counts the nets whose guides cross the strip at the channel just west of
# the last tile, where the most east-west wires meet, against the tracks
# of each horizontal layer there.
set block     [ord::get_db_block]
set last_tile [$block findInst u_tile_[expr {$tile_count - 1}]]
set cut_x     [expr {[[$last_tile getBBox] xMin] - [ord::microns_to_dbu 1.0]}]
set strip_y   [[$last_tile getBBox] yMin]
set crossing  [dict create]
set guides    [open $build_dir/route.guide]
while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} { set net $line; continue }
    if {[llength $fields] != 5} continue
    lassign $fields x1 y1 x2 y2 layer
    if {$x1 < $cut_x && $x2 > $cut_x && $y1 < $strip_y} { dict set crossing $layer $net 1 }
}
close $guides

set out [open $report_dir/strip_crossing.rpt w]
set every {}
foreach layer {M2 M4 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [expr {$strip_y / [$tech_layer getPitch]}]
    set nets   [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
    if {$nets} { lappend every {*}[dict keys [dict get $crossing $layer]] }
    set line [format "%-4s %5d nets on %5d tracks, %3.0f%%" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    puts $out $line
    puts "strip crossing at x [ord::dbu_to_microns $cut_x] um: $line"
}
puts $out "nets crossing: [llength [lsort -unique $every]]"
close $out

save_stage global_route
write_def $build_dir/global_route.def
