# ==========================================================================
# cts.tcl   clock trees of the strip and the tiles, then repair
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl
source flow/common/clock.tcl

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
# Tile clock pins
# ==========================================================================
# The builder balances each tile pin to the tile's earliest register, the
# min_clock_tree_path of its view, so the tile's registers arrive behind
# the strip's by half their own spread. Flat timing takes the port budgets
# from the mean of all registers, most of which are the tiles', and so
# reads the update capture registers early by that much, which costs their
# setup at SS, and the result registers late at FF, which costs their
# output hold. The last buffer before each tile pin therefore gets the
# size and threshold flavour that bring the middle of the tile's insertion
# nearest the strip flops' mean at both corners.
#
# Routed and timed flat, the tiles' registers came later against the
# strip flops than this estimate: by 6.2 to 14.9 ps at SS and 12.1 to
# 26.2 ps at FF in top run S18, where the estimate had put them at -1.8 to
# 0.4 ps and 6.7 to 16.1 ps. The aim therefore leads by the mean of that
# drift at each corner.
set tile_clock_drift [dict create ss 11.0 ff 7.0]
proc view_insertion {file slew} {
    if {![info exists ::view_text($file)]} {
        set handle [open $file]
        set ::view_text($file) [read $handle]
        close $handle
    }
    set text $::view_text($file)
    set middle 0.0
    foreach kind {min max} {
        set table "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\""
        if {![regexp $table $text -> template values]} { error "cts: no ${kind}_clock_tree_path in $file" }
        set axis "lu_table_template\\($template\\) .\\s*variable_1 : \\w+;\\s*index_1\\(\"(\[^\"\]+)\""
        if {![regexp $axis $text -> slews]} { error "cts: no template $template in $file" }
        set slews  [split $slews ,]
        set values [split $values ,]
        set at [lindex $values end]
        for {set index 1} {$index < [llength $slews]} {incr index} {
            set low [lindex $slews [expr {$index - 1}]]
            set high [lindex $slews $index]
            if {$slew > $high} continue
            set share [expr {($slew - $low) / ($high - $low)}]
            set at [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
            break
        }
        set middle [expr {$middle + $at / 2}]
    }
    return $middle
}

set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set tile_targets [dict create]
foreach corner {ss ff} {
    set strip_mean [mean [clock_arrivals $strip_clocks $corner]]
    dict set tile_targets $corner [list $strip_mean [dict get $tile_libs $corner]]
}

# Distance (ps) of the tile's mean register arrival from the strip flops'
# mean at one corner, as the tile's view gives it
proc tile_offset {tile corner} {
    lassign [dict get $::tile_targets $corner] strip_mean file
    set pin [get_pins $tile/clk]
    set slew [get_property $pin slew_max]
    expr {[clock_arrival $pin $corner] + [view_insertion $file $slew] - $strip_mean}
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set tile [$inst getName]
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq ""} { error "cts: no clock buffer drives $tile/clk" }
    set before [lmap corner {ss ff} { tile_offset $tile $corner }]
    set best ""
    foreach master $tile_clock_buffers {
        replace_cell $driver $master
        set offsets [lmap corner {ss ff} { tile_offset $tile $corner }]
        lassign $offsets slow fast
        set slow [expr {$slow + [dict get $tile_clock_drift ss]}]
        set fast [expr {$fast + [dict get $tile_clock_drift ff]}]
        set cost [expr {$slow * $slow + $fast * $fast}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $master $offsets] }
    }
    replace_cell $driver [lindex $best 1]
    puts [format "tile clock %s: %s, registers by the view %.1f and %.1f ps from the strip flops at ss and ff (aim %.1f and %.1f), before %.1f and %.1f" \
        $tile [lindex $best 1] {*}[lindex $best 2] [expr {-[dict get $tile_clock_drift ss]}] [expr {-[dict get $tile_clock_drift ff]}] {*}$before]
}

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set update_registers [lmap cell [get_cells -of_objects \
    [get_fanout -from [get_ports {upd_valid* upd_dest* upd_link* upd_count*}] -endpoints_only -flat]] { get_full_name $cell }]
set update_registers [lmap name $update_registers { $block findInst $name }]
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
