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
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The first route may end a few tracks over on the vertical layers, which
# the repair's incremental route then takes up. Overflow that is left at
# the end is counted below, and detailed routing judges it.
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_unrepaired

# ==========================================================================
# Repair on routed wires
# ==========================================================================
# Long nets to the south pins and across the lanes detour once routed, so
# the placement repair is run again with the router's wires.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

set congestion [open $report_dir/global_route_congestion_repaired.rpt]
set overflow [regexp -all -line {^violation type:} [read $congestion]]
close $congestion
puts "global route overflow: $overflow gcell edges"

# ==========================================================================
# Congestion along the long edges
# ==========================================================================
# Each gcell counts the nets whose guides cover it on a layer, against the
# tracks that the layer's pitch gives it, in a band along each long edge
# of the core and in the middle. Power straps are not subtracted.
write_guides $build_dir/route.guide
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set band  [ord::microns_to_dbu $edge_band_report]
set gcell 0
set guides [open $build_dir/route.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} { set net $line; continue }
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2 layer
    if {$gcell == 0} { set gcell [expr {min($x2 - $x1, $y2 - $y1)}] }
    for {set column [expr {$x1 / $gcell}]} {$column < $x2 / $gcell} {incr column} {
        for {set row [expr {$y1 / $gcell}]} {$row < $y2 / $gcell} {incr row} {
            dict set used $layer $column $row $net 1
        }
    }
}
close $guides

set lines {}
foreach layer {M1 M2 M3 M4 M5 M6} {
    set routing [$tech findLayer $layer]
    set tracks  [expr {double($gcell) / [$routing getPitch]}]
    foreach part {west middle east} { set sum($part) 0.0; set count($part) 0; set most($part) 0.0 }
    if {![dict exists $used $layer]} continue
    dict for {column rows} [dict get $used $layer] {
        set x [expr {($column + 0.5) * $gcell}]
        set part [expr {$x < [$core xMin] + $band ? "west" : $x > [$core xMax] - $band ? "east" : "middle"}]
        dict for {row nets} $rows {
            set share [expr {[dict size $nets] / $tracks}]
            set sum($part) [expr {$sum($part) + $share}]
            incr count($part)
            set most($part) [expr {max($most($part), $share)}]
        }
    }
    set line [format "%-4s" $layer]
    foreach part {west middle east} {
        append line [format "  %-6s mean %3.0f%% most %3.0f%%" $part \
            [expr {100 * $sum($part) / max($count($part), 1)}] [expr {100 * $most($part)}]]
    }
    lappend lines $line
}
set out [open $report_dir/global_route_edges.rpt w]
puts $out [join $lines \n]
close $out
puts "tracks used by guides, bands of $edge_band_report um along the long edges and the middle"
puts [join $lines \n]
