# ==========================================================================
# eco.tcl   threshold swaps on the update bus hold buffers
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl
source flow/common/clock.tcl
source flow/reach_engine/tile_clock.tcl

load_stage v0_repair
source flow/common/v0_repair.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The window of the update inputs is a few ps wide, so this stage times
# the routed top as sign-off does, from a DEF written for the purpose.
signoff_timer
write_def $build_dir/eco_before.def
signoff_parasitics $build_dir/eco_before.def $build_dir/eco_before.spef [list $tile_lef]

# The port budgets' reference register is chosen from the clock arrivals
# when the constraints are read, so they are read again on extracted wires.
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/eco_before.spef
report_stage eco_before

# ==========================================================================
# Tile clock branch
# ==========================================================================
# The tree stage sets the branch and the strip delay on placement
# estimates, and routing moves the tiles' pins and the strip's flops by
# different amounts. Each level takes its threshold flavour again on the
# extracted wires, which needs no new routing, because the flavours of a
# buffer share its footprint and pins.
set block [ord::get_db_block]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]}
}]]
proc branch_flavours {master} {
    lmap suffix {_R _L _SL} { regsub {_(R|L|SL)$} $master $suffix }
}
measure_tile_aims
set branch [branch_levels]
report_tile_clocks $tiles $branch

# The view holds the tile's clk net as one pin capacitance, which the last
# buffer drives more slowly than the resistive net itself: read flat, the
# pins came 4 to 5 ps earlier. Each tile's registers are therefore read
# flat once on this layout, and the difference is kept through the search.
write_verilog $build_dir/eco_before.v
set ::env(FLAT_TILE_DIR)    $tile_copy_dir
set ::env(FLAT_TOP_NETLIST) $build_dir/eco_before.v
set ::env(FLAT_TOP_SPEF)    $build_dir/eco_before.spef
set tile_flat_bias [dict create]
foreach corner {ss ff} {
    set ::env(FLAT_CORNER) $corner
    set log $build_dir/logs/eco_tile_clock_$corner.log
    if {[catch { exec {*}$::env(TILE_CLOCK_TIMER) flow/reach_engine/tile_clock_flat.tcl > $log 2>@1 } message]} {
        error "eco: flat reading of the tile clocks failed at $corner, see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach tile $tiles {
        if {![regexp "tile clock flat $tile $corner (\\S+)" $text -> flat]} {
            error "eco: no flat reading of $tile at $corner in $log"
        }
        set bias [expr {$flat - [tile_offset $tile $corner]}]
        dict set tile_flat_bias $tile $corner $bias
        puts [format "tile clock %s: flat %.1f ps from the strip flops at %s, %.1f ps from the view's reading" $tile $flat $corner $bias]
    }
}
set ::tile_bias $tile_flat_bias
set delays [lmap cell [get_cells strip_clock_delay_*] { list [get_full_name $cell] }]
tune_branch $tiles [concat [lsort $delays] $branch] branch_flavours 2
report_tile_clocks $tiles $branch

# ==========================================================================
# Update bus window
# ==========================================================================
# Hold repair at the tree stage buffers the update inputs against clock
# estimates, so on extracted wires some paths keep hold to spare and miss
# the setup target at SS, and others are short of hold at FF or SS.
# Sign-off has read their hold about 4 ps below this level's reading. A
# threshold flavour of a buffer has the same footprint and pins, so a swap
# needs no new routing.
# Buffers nearest the register go first, and a swap that takes any
# endpoint behind the buffer below either target is taken back.
proc endpoint_slack {pin min_max scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $min_max -scenes $scene] 0]
    if {$path eq ""} { return 1e9 }
    get_property $path slack
}

# Hold at the fast corner and at the slow one, whichever is less
proc hold_slack {pin} {
    expr {min([endpoint_slack $pin min ff], [endpoint_slack $pin min ss])}
}

proc flavour {master step} {
    set order {_R _L _SL}
    foreach suffix $order {
        if {[string match *$suffix $master]} {
            set index [expr {[lsearch $order $suffix] + $step}]
            if {$index < 0 || $index >= [llength $order]} { return "" }
            return [string range $master 0 end-[string length $suffix]][lindex $order $index]
        }
    }
    return ""
}

# Buffers on the worst path to a pin, the one nearest the pin first,
# leaving out those that the flow keeps untouched
proc path_buffers {pin min_max scene {ports 0}} {
    set path [lindex [find_timing_paths -to $pin -path_delay $min_max -scenes $scene] 0]
    set buffers {}
    foreach point [get_property $path points] {
        set cell [[get_property $point pin] instance]
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ([$inst isDoNotTouch] && !($ports && [string match input* $name]))} continue
        if {[string match {BUF*} [get_property $cell ref_name]] && $name ni $buffers} {
            set buffers [linsert $buffers 0 $name]
        }
    }
    return $buffers
}

# A swap stands when no endpoint behind the buffer falls below the floors,
# or below its own slack where that was already lower.
proc swap_holds {before setup_floor hold_floor} {
    foreach {pin setup hold} $before {
        if {[endpoint_slack $pin max ss] < min($setup, $setup_floor)} { return 0 }
        if {[hold_slack $pin] < min($hold, $hold_floor)} { return 0 }
    }
    return 1
}

# The port buffers are kept from repair, but a flavour swap keeps their
# footprint and wires, so they take part in the swaps.
proc restore_master {buffer master} {
    set inst [[ord::get_db_block] findInst $buffer]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $buffer $master
    $inst setDoNotTouch $kept
}

proc try_swap {buffer step setup_floor hold_floor} {
    set master [get_property [get_cells $buffer] ref_name]
    set other  [flavour $master $step]
    if {$other eq ""} { return 0 }
    set before {}
    foreach pin [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
        lappend before $pin [endpoint_slack $pin max ss] [hold_slack $pin]
    }
    set inst [[ord::get_db_block] findInst $buffer]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $buffer $other
    if {[swap_holds $before $setup_floor $hold_floor]} { $inst setDoNotTouch $kept; return 1 }
    replace_cell $buffer $master
    $inst setDoNotTouch $kept
    return 0
}

set block [ord::get_db_block]
set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
set endpoints [get_fanout -from $update_inputs -endpoints_only -flat]
set swaps 0

# Hold first, with slower flavours on the fast corner's path
foreach pin $endpoints {
    if {[hold_slack $pin] >= $eco_update_hold_target} continue
    foreach buffer [path_buffers $pin min ff 1] {
        while {[hold_slack $pin] < $eco_update_hold_target
               && [try_swap $buffer -1 $eco_update_setup_floor -1e9]} { incr swaps }
    }
}

# Then setup, with faster flavours on the slow corner's path
foreach pin $endpoints {
    if {[endpoint_slack $pin max ss] >= $eco_update_setup_target} continue
    foreach buffer [path_buffers $pin max ss 1] {
        while {[endpoint_slack $pin max ss] < $eco_update_setup_target
               && [try_swap $buffer 1 -1e9 $eco_update_hold_target]} { incr swaps }
    }
}
puts "eco: $swaps threshold swaps"

# ==========================================================================
# Hold buffers
# ==========================================================================
# Where swaps leave an endpoint short of hold, a buffer goes in ahead of
# its register, in the fastest flavour first. Only the new buffers may
# move, and the nets they touch are routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    lsort $pins
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# BUFx4 is the slowest of the kit's buffers at a light load, so it
# takes the place of a faster size where flavours cannot mend hold. A
# resized buffer is legalized again.
proc larger_size {master} {
    if {![regexp {^BUFx(\w+)_(ASAP7_75t_\w+)$} $master -> size tail]} { return "" }
    if {$size eq "4"} { return "" }
    return BUFx4_$tail
}

proc try_size {buffer setup_floor} {
    set master [get_property [get_cells $buffer] ref_name]
    set other  [larger_size $master]
    if {$other eq ""} { return 0 }
    set before {}
    foreach pin [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
        lappend before $pin [endpoint_slack $pin max ss] [hold_slack $pin]
    }
    replace_cell $buffer $other
    if {[swap_holds $before $setup_floor -1e9]} {
        [[ord::get_db_block] findInst $buffer] setPlacementStatus PLACED
        puts "eco: $buffer $master to $other"
        return 1
    }
    replace_cell $buffer $master
    puts "eco: $buffer stays $master, $other would break setup behind it"
    return 0
}

# A buffer leaves the path when its output's loads go over to its input
# net. bypass returns what restore needs to put it back.
proc bypass {name} {
    set inst   [[ord::get_db_block] findInst $name]
    set output [[$inst findITerm Y] getNet]
    set input  [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $input
        lappend loads $iterm
    }
    list $inst $output $loads
}

proc restore {bypassed} {
    lassign $bypassed inst output loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

proc remove_bypassed {bypassed} {
    lassign $bypassed inst output
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The buffer that drives a register pin
proc pin_driver {pin} {
    lassign [split [get_full_name $pin] /] name term
    set net [[[[ord::get_db_block] findInst $name] findITerm $term] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

# A new buffer stays only where setup keeps its floor behind it
proc try_hold_buffer {pin} {
    set hold  [hold_slack $pin]
    set setup [endpoint_slack $pin max ss]
    if {$hold >= $::eco_update_hold_floor || $setup < $::eco_update_setup_floor} { return 0 }
    insert_buffer -buffer_cell $::eco_hold_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_hold -net_name eco_hold
    set after [list [hold_slack $pin] [endpoint_slack $pin max ss]]
    puts [format "eco: hold buffer at %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        [get_full_name $pin] $hold [lindex $after 0] $setup [lindex $after 1]]
    if {[lindex $after 1] >= $::eco_update_setup_floor} { return 1 }

    # The buffer adds about 9 ps at FF and 19 ps at SS, more than most of
    # these endpoints need, so faster flavours ahead of it win setup back
    # while hold keeps its floor.
    set inserted [pin_driver $pin]
    set swapped {}
    foreach buffer [path_buffers $pin max ss 1] {
        if {$buffer eq $inserted} continue
        set master [get_property [get_cells $buffer] ref_name]
        while {[endpoint_slack $pin max ss] < $::eco_update_setup_floor
               && [try_swap $buffer 1 -1e9 $::eco_update_hold_floor]} {}
        if {[get_property [get_cells $buffer] ref_name] ne $master} { lappend swapped $buffer $master }
    }
    puts [format "eco: hold buffer at %s, after swaps hold %.1f ps, setup %.1f ps" \
        [get_full_name $pin] [hold_slack $pin] [endpoint_slack $pin max ss]]
    if {[endpoint_slack $pin max ss] >= $::eco_update_setup_floor} { return 1 }
    foreach {buffer master} $swapped { restore_master $buffer $master }
    remove_bypassed [bypass $inserted]
    return 0
}

set resized 0
set inserted 0
foreach pin $endpoints {
    if {[hold_slack $pin] >= $eco_update_hold_floor} continue
    foreach buffer [path_buffers $pin min ff] {
        while {[hold_slack $pin] < $eco_update_hold_floor
               && [try_size $buffer $eco_update_setup_floor]} { incr resized }
    }

    incr inserted [try_hold_buffer $pin]
}
puts "eco: $resized buffers resized, $inserted hold buffers inserted"

# Where setup is short and hold has room, a hold buffer on the path is
# taken out if hold keeps its floor at every endpoint behind it.
proc take_out_hold_buffers {endpoints} {
    set removed 0
    foreach pin $endpoints {
        if {[endpoint_slack $pin max ss] >= $::eco_update_setup_target} continue
        foreach buffer [path_buffers $pin max ss] {
            if {![string match hold* $buffer] && ![string match eco_hold* $buffer]} continue
            if {[endpoint_slack $pin max ss] >= $::eco_update_setup_target} break
            set slacks {}
            foreach end [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
                lappend slacks $end [endpoint_slack $end max ss] [hold_slack $end]
            }
            set bypassed [bypass $buffer]
            if {[swap_holds $slacks -1e9 $::eco_update_hold_floor]} {
                remove_bypassed $bypassed
                puts "eco: $buffer taken out for setup"
                incr removed
            } else {
                restore $bypassed
            }
        }
    }
    return $removed
}
set removed [take_out_hold_buffers $endpoints]
puts "eco: $removed hold buffers taken out"

# Where setup is still short, the buffer that drives the path's long wire
# may take a stronger size of its own flavour, which gains more at SS,
# where the wire costs more, than it gives up at FF. The weakest size that
# keeps hold at its floor is taken.
proc stronger_sizes {master} {
    set sizes {4 6f 8 12}
    if {![regexp {^BUFx(\w+)_(ASAP7_75t_\w+)$} $master -> size tail]} { return {} }
    set index [lsearch $sizes $size]
    if {$index < 0} { return {} }
    lmap size [lrange $sizes [expr {$index + 1}] end] { string cat BUFx $size _ $tail }
}

proc try_drive {buffer hold_floor} {
    set master [get_property [get_cells $buffer] ref_name]
    set before {}
    foreach pin [get_fanout -from [get_pins $buffer/Y] -endpoints_only -flat] {
        lappend before $pin [endpoint_slack $pin max ss] [hold_slack $pin]
    }
    foreach other [stronger_sizes $master] {
        replace_cell $buffer $other
        if {[swap_holds $before -1e9 $hold_floor]} {
            [[ord::get_db_block] findInst $buffer] setPlacementStatus PLACED
            puts "eco: $buffer $master to $other for setup"
            return 1
        }
    }
    replace_cell $buffer $master
    return 0
}

set driven 0
foreach pin $endpoints {
    if {[endpoint_slack $pin max ss] >= $eco_update_setup_target} continue
    foreach buffer [path_buffers $pin max ss] {
        if {[endpoint_slack $pin max ss] < $eco_update_setup_target
            && [try_drive $buffer $eco_update_hold_floor]} { incr driven }
    }
}
puts "eco: $driven buffers made stronger for setup"

# ==========================================================================
# Port registers far from the mean
# ==========================================================================
# Routed, a leaf can come much later than the tree's estimate: one scan
# chain end stood 43 ps behind the mean, over the limit, where the tree
# had put it 1 ps ahead. The driver of a leaf whose port registers stand
# within eco_port_skew_margin of the limit takes the size and flavour that
# bring them nearest the mean at both corners.
proc leaf_spread {pins means} {
    set worst 0.0
    foreach corner {ss ff} {
        foreach time [clock_arrivals $pins $corner] {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
        }
    }
    return $worst
}

set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set means [dict create]
foreach corner {ss ff} { dict set means $corner [mean [clock_arrivals $strip_clocks $corner]] }
set far_leaves [dict create]
foreach pin [port_clock_pins] {
    if {[leaf_spread [list [get_full_name $pin]] $means] < $port_skew_limit - $eco_port_skew_margin} continue
    lassign [split [get_full_name $pin] /] name
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend far_leaves [$net getName] [get_full_name $pin]
}
dict for {name pins} $far_leaves {
    set leaf [$block findNet $name]
    set buffer ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} continue
    set master [[$buffer getMaster] getName]
    set best [list [leaf_spread $pins $means] $master]
    foreach other $tile_clock_buffers {
        replace_cell [$buffer getName] $other
        set spread [leaf_spread $pins $means]
        if {$spread < [lindex $best 0]} { set best [list $spread $other] }
    }
    replace_cell [$buffer getName] [lindex $best 1]
    $buffer setPlacementStatus PLACED
    puts [format "eco: port leaf %s, %s to %s, farthest port register %.1f ps from the mean" \
        $name $master [lindex $best 1] [lindex $best 0]]
}

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

proc reroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -output_drc $::report_dir/eco_drc.rpt -verbose 1
}

set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    lappend changed $net
}
puts "eco: [llength $changed] nets to route again"
reroute $changed

# The router also moves neighbouring wires. Where its markers remain, the
# nets of every cell within a few microns of a marker lose their wires
# and are routed again, for at most two more rounds.
proc marker_nets {report margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        set box [list [expr {round(($x0 - $margin) * $units)}] [expr {round(($y0 - $margin) * $units)}] \
                      [expr {round(($x1 + $margin) * $units)}] [expr {round(($y1 + $margin) * $units)}]]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set bounds [$inst getBBox]
            if {[$bounds xMax] < [lindex $box 0] || [$bounds xMin] > [lindex $box 2]} continue
            if {[$bounds yMax] < [lindex $box 1] || [$bounds yMin] > [lindex $box 3]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
            }
        }
    }
    foreach name [regexp -all -inline {net:\S+} $text] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

for {set round 0} {$round < 2} {incr round} {
    set nets [marker_nets $report_dir/eco_drc.rpt $eco_reroute_margin]
    if {![llength $nets]} break
    puts "eco: round [expr {$round + 2}], [llength $nets] nets near router markers"
    global_route -start_incremental
    reroute $nets
}

write_def $build_dir/eco_after.def
signoff_parasitics $build_dir/eco_after.def $build_dir/eco_after.spef [list $tile_lef]
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/eco_after.spef

# ==========================================================================
# Output ports
# ==========================================================================
# The ready and result outputs count from the same mean as the update
# inputs, and flat timing reads their window narrower as well. The buffers
# on an output's slow-corner path take faster flavours until it reaches the
# update inputs' setup target, while hold behind each keeps their floor.
set output_swaps 0
foreach port [get_ports {upd_ready res_*}] {
    if {[endpoint_slack $port max ss] >= $eco_update_setup_target} continue
    foreach buffer [path_buffers $port max ss 1] {
        while {[endpoint_slack $port max ss] < $eco_update_setup_target
               && [try_swap $buffer 1 -1e9 $eco_update_hold_floor]} { incr output_swaps }
    }
}
puts "eco: $output_swaps threshold swaps on output paths"

# ==========================================================================
# Update capture leaves
# ==========================================================================
# The tree stage aims every update leaf at one lead on estimates. Routed,
# a leaf whose registers keep hold to spare can still miss the setup
# target, or the reverse, so each leaf's driver takes the threshold
# flavour that leaves its registers the widest margin over both targets,
# with its port registers no farther from the mean than before or than
# the skew limit allows. The flavours share one footprint, so no wire
# changes.
proc window_margin {pins} {
    set margin 1e9
    foreach pin $pins {
        set margin [expr {min($margin, [endpoint_slack $pin max ss] - $::eco_update_setup_target,
                                        [hold_slack $pin] - $::eco_update_hold_target)}]
    }
    return $margin
}

set update_cells [lmap pin $endpoints { get_full_name [get_property $pin instance] }]
set update_leaves [dict create]
set short_leaves [dict create]
foreach pin $endpoints {
    set net [[[$block findInst [get_full_name [get_property $pin instance]]] findITerm CLK] getNet]
    dict lappend update_leaves [$net getName] [get_full_name $pin]
}
dict for {name pins} $update_leaves {
    set leaf [$block findNet $name]
    set driver ""
    set only 1
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[string map {\\ {}} [[$iterm getInst] getName]] ni $update_cells} { set only 0 }
    }
    if {$driver eq "" || !$only || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set clocks [lmap pin $pins { regsub {/D$} $pin /CLK }]
    set master [[$driver getMaster] getName]
    set best [list [window_margin $pins] $master]
    set spread [expr {max($port_skew_limit - $eco_port_skew_margin, [leaf_spread $clocks $means])}]
    foreach other [lmap suffix {_R _L _SL} { regsub {_(R|L|SL)$} $master $suffix }] {
        if {$other eq $master} continue
        replace_cell [$driver getName] $other
        if {[leaf_spread $clocks $means] > $spread} continue
        set margin [window_margin $pins]
        if {$margin > [lindex $best 0]} { set best [list $margin $other] }
    }
    replace_cell [$driver getName] [lindex $best 1]
    puts [format "eco: update leaf %s, %s to %s, window margin %.1f ps" $name $master [lindex $best 1] [lindex $best 0]]
    if {[lindex $best 0] < 0} { dict set short_leaves $name $pins }
}

# ==========================================================================
# Second pass on the routed repair
# ==========================================================================
# Routing the changed nets moves some update paths by a few ps, so an
# endpoint that the first pass left at its hold floor can fall below it.
# Those get a hold buffer where setup allows, and their nets are routed
# again.
array unset before
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set before([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental

# A leaf whose registers the flavours leave short of the setup target,
# with hold to spare at each of them, gets a clock buffer behind its
# driver. Such registers take their update through logic and a long wire,
# so the tree's common lead is too much for them. The buffer takes the size
# and flavour that leave the widest window margin within the port skew
# limit, and it is taken out again if none widens the margin.
proc take_out_leaf_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set leaf_buffers 0
dict for {name pins} $short_leaves {
    set spare 1e9
    set short 1e9
    foreach pin $pins {
        set spare [expr {min($spare, [hold_slack $pin] - $eco_update_hold_target)}]
        set short [expr {min($short, [endpoint_slack $pin max ss] - $eco_update_setup_target)}]
    }
    if {$short >= 0 || $spare <= 0} continue
    set clocks [lmap pin $pins { regsub {/D$} $pin /CLK }]
    set spread [expr {max($port_skew_limit - $eco_port_skew_margin, [leaf_spread $clocks $means])}]
    set before_margin [window_margin $pins]
    insert_buffer -net $name -buffer_cell [lindex $eco_leaf_buffers 0] -buffer_name eco_leaf -net_name eco_leaf
    set register [$block findInst [get_full_name [get_property [get_pins [lindex $pins 0]] instance]]]
    set net [[$register findITerm CLK] getNet]
    $net setSigType CLOCK
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set best [list -1e9 ""]
    foreach master $eco_leaf_buffers {
        replace_cell [$buffer getName] $master
        if {[leaf_spread $clocks $means] > $spread} continue
        set margin [window_margin $pins]
        if {$margin > [lindex $best 0]} { set best [list $margin $master] }
    }
    if {[lindex $best 0] <= $before_margin} {
        take_out_leaf_buffer $buffer
        puts [format "eco: update leaf %s, no clock buffer widens its window margin of %.1f ps" $name $before_margin]
        continue
    }
    replace_cell [$buffer getName] [lindex $best 1]
    incr leaf_buffers
    puts [format "eco: update leaf %s, clock buffer %s %s, window margin %.1f to %.1f ps" \
        $name [$buffer getName] [lindex $best 1] $before_margin [lindex $best 0]]
}

set swaps 0
foreach pin $endpoints {
    if {[endpoint_slack $pin max ss] >= $eco_update_setup_target} continue
    foreach buffer [path_buffers $pin max ss 1] {
        while {[endpoint_slack $pin max ss] < $eco_update_setup_target
               && [try_swap $buffer 1 -1e9 $eco_update_hold_floor]} { incr swaps }
    }
}
set removed [take_out_hold_buffers $endpoints]
set inserted 0
foreach pin $endpoints { incr inserted [try_hold_buffer $pin] }
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_signature $net]} continue
    lappend changed $net
}
puts "eco: second pass, $leaf_buffers leaf clock buffers, $swaps threshold swaps, $removed hold buffers taken out, $inserted inserted, [llength $changed] nets to route again"
if {[llength $changed]} {
    reroute $changed
    for {set round 0} {$round < 2} {incr round} {
        set nets [marker_nets $report_dir/eco_drc.rpt $eco_reroute_margin]
        if {![llength $nets]} break
        puts "eco: second pass, round [expr {$round + 2}], [llength $nets] nets near router markers"
        global_route -start_incremental
        reroute $nets
    }
    write_def $build_dir/eco_after.def
    signoff_parasitics $build_dir/eco_after.def $build_dir/eco_after.spef [list $tile_lef]
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $build_dir/eco_after.spef
} else {
    global_route -end_incremental
}

set short 0
foreach pin $endpoints {
    set setup [endpoint_slack $pin max ss]
    set hold  [hold_slack $pin]
    if {$setup < $eco_update_setup_target || $hold < $eco_update_hold_target} {
        puts [format "eco short %-50s setup ss %6.1f ps  hold %6.1f ps" [get_full_name $pin] $setup $hold]
        incr short
    }
}
puts "eco: $short update endpoints short of a target"

# ==========================================================================
# Scan outputs
# ==========================================================================
# Each scan_out port is one buffer behind the last flop of its chain, and
# its hold counts from the mean clock arrival in every mode. Read flat,
# where that mean includes the tiles' registers, one port was 1.9 ps short
# at FF. The ports have about 300 ps of setup to spare, so their buffers
# take the slowest flavour, which needs no new routing. They stay
# untouchable for the later stages, as every port buffer does.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        set master [[$buffer getMaster] getName]
        regsub {_(L|SL)$} $master _R slow
        if {[regexp {^BUF} $master] && $slow ne $master} {
            $buffer setDoNotTouch 0
            replace_cell [$buffer getName] $slow
            $buffer setDoNotTouch 1
            puts "eco: [$bterm getName] buffer [$buffer getName] $master to $slow"
        }
    }
}

# ==========================================================================
# V0 cuts
# ==========================================================================
# The V0 repair ran before the ECO, so that the ECO times the wires that
# it leaves. The ECO routes nets again, so the layout is searched once
# more, and any new cut is repaired as the stage before does it. Its
# reports go to a folder of their own beside the stage's.
set stage_report_dir $report_dir
set report_dir $stage_report_dir/eco_v0
file mkdir $report_dir
v0_repair_rounds $route_bottom_layer $route_top_layer {0.6 1.2 2.4}
set report_dir $stage_report_dir

# ==========================================================================
# Checks
# ==========================================================================
set markers [router_violations $report_dir/eco_drc.rpt]
set faults  [check_wiring]
puts "router violations: $markers, wiring faults: $faults"

report_port_skew
report_stage eco
save_stage eco
if {$markers || $faults} {
    error "eco left $markers router violations and $faults wiring faults"
}
