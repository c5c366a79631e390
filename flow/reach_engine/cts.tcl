# ==========================================================================
# cts.tcl   clock trees of the strip and the tiles, then repair
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl
source flow/common/clock.tcl
source flow/reach_engine/tile_clock.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Trees
# ==========================================================================
# One tree for clk reaches the strip's flops and the eight tile clock pins,
# and one for ring_clk the ring node. The builder takes each tile's own
# insertion delay from its timing view, so the tile pins are clocked early
# by about that much.
#
# Each SRAM takes its clock from its tile's row_clk pin, a clock that the
# timer carries through the tile's view. The builder would buffer those
# nets too, so the SRAM clock pins leave them while it runs.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lappend sram_clocks $iterm $net
    $net setDoNotTouch 0
    $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set ::clock_tree_built 1

foreach {iterm net} $sram_clocks {
    $iterm connect $net
    $net setDoNotTouch 1
}
puts "SRAM clock pins on their tile's row_clk: [expr {[llength $sram_clocks] / 2}]"

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Tile clock branch
# ==========================================================================
# The builder hangs each tile pin on whichever tap lies near it, so tiles
# far from the root came late, and their registers trailed the strip's
# flops by up to 19 ps at FF. The tile pins therefore leave the built tree
# for a branch of their own from the root buffer: a binary tree of three
# levels at the midpoints of the pins they serve, and a last buffer under
# each pin, so that every pin sees the same wire and load. The builder's
# buffers that are left without a load are removed.
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc remove_unloaded {names} {
    set block [ord::get_db_block]
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} continue
        set buffer [driver_of $net]
        if {$buffer eq "" || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {$upstream ne "NULL"} { lappend names [$upstream getName] }
    }
}

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]}
}]]
set builder_nets {}
set pin_places {}
foreach tile $tiles {
    set clock [[$block findInst $tile] findITerm clk]
    lappend builder_nets [[$clock getNet] getName]
    $clock disconnect
    set box [$clock getBBox]
    lappend pin_places [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
remove_unloaded $builder_nets

set port_net [[$block findBTerm clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$root findITerm Y] getNet]
puts "tile clock branch: from [$root getName], [llength $tiles] tile pins"

# Tree levels from the pins up. Each buffer stands at the mean of the two
# it drives, the last ones a few rows below the tile's edge.
set units      [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $units)}]
set tree_places [list [lmap place $pin_places { list [lindex $place 0] [expr {[lindex $place 1] - 8 * $row_height}] }]]
while {[llength [lindex $tree_places end]] > 1} {
    set above {}
    foreach {left right} [lindex $tree_places end] {
        lappend above [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] \
                            [expr {[lindex $left 1] - 12 * $row_height}]]
    }
    lappend tree_places $above
}
set tree_places [lreverse $tree_places]

# Links longer than tile_branch_span get evenly spaced repeaters. Every
# link of a tree level has the same length, so each repeater is one more
# level of the branch with a buffer for each link.
set branch_master    BUFx12f_ASAP7_75t_L
set branch_levels {}
set drivers [list $root_net]
set parents [list [$root getLocation]]
foreach places $tree_places tag {a b c d} {
    set count [llength $places]
    set span 0
    foreach place $places index [lsearch -all $places *] {
        set parent [lindex $parents [expr {$index * [llength $parents] / $count}]]
        set span [expr {max($span, abs([lindex $place 0] - [lindex $parent 0]) + abs([lindex $place 1] - [lindex $parent 1]))}]
    }
    set repeaters [expr {$tag eq "a" ? 0 : max(0, int(ceil(double($span) / ($tile_branch_span * $units))) - 1)}]
    for {set step 1} {$step <= $repeaters + 1} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        set buffers {}
        set outputs {}
        set names {}
        foreach place $places index [lsearch -all $places *] {
            set feed [expr {$step == 1 ? $index * [llength $drivers] / $count : $index}]
            set parent [lindex $parents [expr {$index * [llength $parents] / $count}]]
            set x [expr {round([lindex $parent 0] + ([lindex $place 0] - [lindex $parent 0]) * $share)}]
            set y [expr {round([lindex $parent 1] + ([lindex $place 1] - [lindex $parent 1]) * $share)}]
            set name [expr {$step > $repeaters ? "tile_clock_${tag}_$index" : "tile_clock_${tag}${step}_$index"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_clk]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [lindex $drivers $feed]
            [$buffer findITerm Y] connect $net
            lappend names $name
            lappend outputs $net
        }
        lappend branch_levels $names
        set drivers $outputs
    }
    set parents $places
}
foreach tile $tiles net $drivers {
    [[$block findInst $tile] findITerm clk] connect $net
}
puts "tile clock branch: [llength $branch_levels] levels, [llength [concat {*}$branch_levels]] buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Strip delay
# ==========================================================================
# The branch cannot be made faster than its fastest masters, and the
# builder pads the strip's tree only roughly to the tiles' insertion. Two
# buffers after the root therefore delay every strip flop alike, and their
# masters are chosen with the branch's. The branch and the strip share the
# root buffer, whose delay gives the flat timing's checks between the top's
# flops and the tiles' registers their reconvergence credit.
set strip_delays {}
foreach index {0 1} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] strip_clock_delay_$index]
    set delayed_net [odb::dbNet_create $block strip_clock_delay_${index}_clk]
    $delayed_net setSigType CLOCK
    set feed [expr {$index ? [$block findNet strip_clock_delay_0_clk] : $root_net}]
    foreach iterm [$feed getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match tile_clock_* [$inst getName]]} continue
        $iterm disconnect
        $iterm connect $delayed_net
    }
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed_net
    lappend strip_delays strip_clock_delay_$index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Branch buffer sizes and flavours
# ==========================================================================
# The tile's registers must meet the strip flops' mean at SS and at FF.
# Wire delay changes little from SS to FF and gate delay a lot, and the
# more so for the higher threshold flavours, so the sizes and flavours of
# the levels set the two corners apart.
measure_tile_aims
set branch_masters {}
foreach size {4 6f 8 12f 16f 24} {
    foreach flavour {R L SL} { lappend branch_masters BUFx${size}_ASAP7_75t_$flavour }
}
proc every_branch_master {master} { return $::branch_masters }
tune_branch $tiles [concat [lmap name $strip_delays { list $name }] $branch_levels] every_branch_master 2
report_tile_clocks $tiles $branch_levels
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Update capture registers
# ==========================================================================
# The update inputs count from the mean clock arrival, and the reference
# register and the capture register share no credit for the tree's 5%
# OCV, so their window is about a tenth of the tree's latency narrower at
# each corner. Hold buffers on these paths are about 2.4 times slower at SS
# than at FF, and clock buffers about 1.7 times, so a capture clock that
# comes early needs fewer hold buffers than it gives up in setup. Each
# leaf that clocks only update capture registers gets the driver size,
# flavour and tap (its own parent or the one above) that bring them
# nearest update_clock_lead ahead of the strip flops' mean at SS.
proc sinks_mean {net corner} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    mean [clock_arrivals $pins $corner]
}

set update_registers [lmap cell [get_cells -of_objects \
    [get_fanout -from [get_ports {upd_valid* upd_dest* upd_link* upd_count*}] -endpoints_only -flat]] { get_full_name $cell }]
set update_registers [lmap name $update_registers { $block findInst $name }]
set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set strip_mean [mean [clock_arrivals $strip_clocks ss]]

# Update registers that the builder put on a leaf with other registers
# came 20 to 30 ps behind the mean, where their window is narrowest. They
# move to a copy of that leaf's buffer, on the same parent, placed among
# them, so that every update register is on a leaf of its own kind.
set shared [dict create]
foreach inst $update_registers {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $update_registers} {
            dict lappend shared [$net getName] $inst
            break
        }
    }
}
set copies 0
dict for {name registers} $shared {
    set buffer [driver_of [$block findNet $name]]
    set copy [odb::dbInst_create $block [$buffer getMaster] update_leaf_$copies]
    set net  [odb::dbNet_create $block update_leaf_${copies}_clk]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
        lassign [$inst getLocation] rx ry
        incr x $rx
        incr y $ry
    }
    $copy setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $net
    puts "update clock: [llength $registers] registers from $name to update_leaf_${copies}_clk"
    incr copies
}
if {$copies} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

set leaves {}
foreach inst $update_registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net in $leaves} continue
    set only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $update_registers} { set only 0 }
    }
    if {$only} { lappend leaves $net }
}
foreach leaf $leaves {
    set buffer [driver_of $leaf]
    set parent [[$buffer findITerm A] getNet]
    set grandparent [[[driver_of $parent] findITerm A] getNet]
    set before [expr {[sinks_mean $leaf ss] - $strip_mean}]
    set best ""
    foreach tap [list $parent $grandparent] {
        move_input $buffer $tap
        foreach master $tile_clock_buffers {
            replace_cell [$buffer getName] $master
            estimate_parasitics -placement
            set offset [expr {[sinks_mean $leaf ss] - $strip_mean}]
            set miss [expr {abs($offset + $update_clock_lead)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $tap $master $offset] }
        }
    }
    lassign $best miss tap master offset
    move_input $buffer $tap
    replace_cell [$buffer getName] $master
    puts [format "update clock %s: %s from %s, %.1f ps from the strip flops' mean at ss, before %.1f" \
        [$leaf getName] $master [$tap getName] $offset $before]
}
estimate_parasitics -placement
report_stage cts_tree

# ==========================================================================
# Port registers
# ==========================================================================
report_port_skew

# ==========================================================================
# Timing repair with the built trees
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_port_skew

report_stage cts
save_stage cts
