# ==========================================================================
# eco.tcl   timing repair on the routed tile
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the wires are extracted.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco_before

# Pins and places of every net's cells, to find the nets that the repair
# touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}

# ==========================================================================
# Repair
# ==========================================================================
# Only new and resized cells may move, so the rest of the routing stands.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ==========================================================================
# Sign-off rule fixes
# ==========================================================================
# The router patched M1 beside pin B of _50995_ (an XOR2x2), which widened
# M1 at the cell's V0 and broke V0.M1.AUX.3 in the kit's rules, a rule that
# the router does not check. The cell is mirrored in its place, so that its
# nets are routed again to pins at other places.
foreach name {_50995_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to mirror" }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setOrient $flipped
    $inst setLocation $x $y
    puts "eco: $name mirrored to $flipped"
}

# Nets whose cells changed or moved lose their wires and are routed anew.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# ==========================================================================
# Detailed route
# ==========================================================================
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1

# Written ahead of extraction, which drops the router's patches.
save_stage eco

set drc_report [open $report_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report

# ==========================================================================
# Routed timing
# ==========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
puts "router markers: $markers"
if {$markers > 0} { error "eco: $markers router markers, in $report_dir/eco_drc.rpt" }
