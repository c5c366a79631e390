# ==========================================================================
# tile_cone.tcl   functional ECO on the routed tile
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/cone.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Pins and places of every net's cells, to find the nets that the edit
# touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort $pins
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}
set start_cells [llength [$block getInsts]]

# ==========================================================================
# Room for the new cells
# ==========================================================================
# Fillers come out here and go back in the fill stage, at the same sites
# wherever no new cell stands.
remove_fillers

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ==========================================================================
# New cones
# ==========================================================================
# Each changed register gets its own copy of its cone, placed at the
# register, and every cone input takes the nearest net of the layout that
# carries its value, so that no new wire crosses the tile.
proc pin_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {!$found} { set box [[$iterm getInst] getBBox]; set px [$box xCenter]; set py [$box yCenter] }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

proc nearest_net {names x y} {
    set best ""
    set best_distance ""
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set distance [pin_distance $net $x $y]
        if {$distance eq ""} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "tile_cone: none of the nets {[lrange $names 0 4]} is in the layout" }
    return $best
}

foreach gate $cone_gates {
    set gate_of([lindex $gate 0]) $gate
}

set added {}
set sink_index 0

proc build_source {source x y tag} {
    global block db gate_of added
    lassign $source kind value
    switch $kind {
        nets {
            return [nearest_net $value $x $y]
        }
        gate {
            lassign $gate_of($value) name master_name output inputs
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "tile_cone: no cell $master_name" }
            set cell_name "bist_stop_${tag}_[string trim $name _]"
            set inst [odb::dbInst_create $block $master $cell_name]
            $inst setOrient R0
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added $inst
            set net [odb::dbNet_create $block "${cell_name}_${output}"]
            [$inst findITerm $output] connect $net
            foreach input $inputs {
                lassign $input pin pin_source
                [$inst findITerm $pin] connect [build_source $pin_source $x $y $tag]
            }
            return $net
        }
        default {
            error "tile_cone: cone source $kind is not handled"
        }
    }
}

set old_nets {}
foreach sink $cone_sinks {
    lassign $sink register pin source
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "tile_cone: no register $register in the layout" }
    set box [$inst getBBox]
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [build_source $source [$box xMin] [$box yMin] $sink_index]
    puts "tile_cone: $register/$pin takes its new cone"
    incr sink_index
}

# ==========================================================================
# Dead gates
# ==========================================================================
# A logic cell whose outputs drive nothing is removed, and so are the nets
# left without a driver or a load, until none is left.
proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { return 1 }
    regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]
}

set removed {}
set candidates {}
foreach net $old_nets { lappend candidates $net }
while {[llength $candidates]} {
    set next {}
    foreach net $candidates {
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {$loads} continue
        foreach driver $drivers {
            set inst [$driver getInst]
            if {[is_kept $inst]} continue
            set other_loads 0
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [[$out getNet] getName] eq [$net getName]} continue
                foreach load [[$out getNet] getITerms] { if {[$load isInputSignal]} { incr other_loads } }
            }
            if {$other_loads} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
            }
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    set candidates $next
}
foreach cell $removed { puts "tile_cone: removed $cell" }

# ==========================================================================
# Placement
# ==========================================================================
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

foreach inst $added {
    set location [$inst getLocation]
    puts [format "tile_cone: added %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# ==========================================================================
# Incremental route
# ==========================================================================
# Nets whose cells changed lose their wires and are routed anew.
global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental
puts "tile_cone: [llength $rerouted] nets to route again: [lrange $rerouted 0 40]"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1

# Written ahead of extraction, which drops the router's patches.
save_stage eco

set out [open $report_dir/cone.rpt w]
puts $out [format "%-16s %d" "cells added" [llength $added]]
puts $out [format "%-16s %d" "cells removed" [llength $removed]]
puts $out [format "%-16s %d" "nets rerouted" [llength $rerouted]]
foreach inst $added { puts $out "added   [$inst getName] [[$inst getMaster] getName]" }
foreach cell $removed { puts $out "removed $cell" }
foreach name $rerouted { puts $out "routed  $name" }
close $out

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
if {$markers > 0} { error "tile_cone: $markers router markers, in $report_dir/eco_drc.rpt" }
