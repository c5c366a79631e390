# ==========================================================================
# check_floorplan.tcl   placed level against floorplan and scan targets
# ==========================================================================
# LEVEL, BUILD_DIR and optionally CHECK_DATABASE (default place.odb) come
# from the environment. Exits 1 when a target is missed or cannot be read.

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/place.odb"}]
source flow/$level/settings.tcl

# ==========================================================================
# Targets
# ==========================================================================
# utilization      cells and macros over the core, least and most
# pin_edges        die edges that may hold signal pins
# top_layer        highest layer for signal routing
# scan_chains      chains from scan_in[c] to scan_out[c]
# aspect           die width over height, least and most
# channel_most     widest gap between neighbouring hardened blocks, um
# halo             setting that holds the keep-out around each macro, um
# macro_pins       where each macro's signal pins must face: the core
#                  middle, or the bottom (the top's strip)
# chain_blocks     hardened block crossings over all chains
set targets {
    reach_tile {
        utilization  {0.60 0.64}
        pin_edges    {bottom}
        top_layer    M6
        scan_chains  2
        halo         sram_halo
        macro_pins   middle
    }
    reach_engine {
        utilization  {0.65 0.85}
        pin_edges    {left right bottom}
        top_layer    M7
        scan_chains  17
        aspect       {1.99 2.01}
        channel_most 12.0
        halo         tile_halo
        macro_pins   bottom
        chain_blocks 16
    }
}

set failures 0
proc verdict {name passed text} {
    puts [format "%-6s %-18s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
    if {!$passed} { incr ::failures }
}

if {![dict exists $targets $level]} {
    verdict targets 0 "no targets for $level"
    exit 1
}
set target [dict get $targets $level]
if {![file exists $database]} {
    verdict database 0 "$database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {dbu} { ord::dbu_to_microns $dbu }

# ==========================================================================
# Utilization
# ==========================================================================
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
lassign [dict get $target utilization] least most
verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
    [format "%.3f (cells and macros %.0f um2, core %.0f um2), target %s to %s" $utilization $used $core_area $least $most]

# ==========================================================================
# Macros: keep-outs and pin edges
# ==========================================================================
# No cell may lie within the halo of a macro, and each macro's signal pins
# must lie on the edge that faces the middle of the core, or at the top on
# the tile's bottom edge, which faces the strip.
set macros  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo_um [set [dict get $target halo]]
set halo    [ord::microns_to_dbu $halo_um]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0 && [llength $macros] > 0}] \
    "[llength $macros] macros, $intruders cells inside a halo of $halo_um um"

set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set edge_reach  [ord::microns_to_dbu 1.0]
set misturned {}
foreach macro $macros {
    set box [$macro getBBox]
    set pin_x 0
    set pin_top [$box yMin]
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr pin_x $x
        set pin_top [expr {max($pin_top, $y)}]
        incr pins
    }
    set pin_x [expr {$pin_x / max($pins, 1)}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict get $target macro_pins] eq "bottom"} {
        set turned [expr {$pins > 0 && $pin_top - [$box yMin] <= $edge_reach}]
    } else {
        set turned [expr {($pin_x - $centre) * ($core_middle - $centre) > 0}]
    }
    if {!$turned} { lappend misturned "[$macro getName] ([$macro getOrient])" }
}
set facing [dict get {middle "the core middle" bottom "the bottom edge"} [dict get $target macro_pins]]
verdict macro_pins [expr {[llength $misturned] == 0}] \
    [expr {[llength $misturned] ? "pins away from $facing: $misturned" : "every macro's pins face $facing"}]

# ==========================================================================
# Pins
# ==========================================================================
set misplaced {}
set unplaced  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} { lappend unplaced [$bterm getName]; continue }
    set edge [expr {[$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" :
                    [$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : "inside"}]
    if {$edge ni [dict get $target pin_edges]} { lappend misplaced "[$bterm getName] ($edge)" }
}
verdict pin_edges [expr {[llength $misplaced] + [llength $unplaced] == 0}] \
    "[llength $misplaced] pins off [dict get $target pin_edges], [llength $unplaced] unplaced [lrange [concat $misplaced $unplaced] 0 4]"

# ==========================================================================
# Routing layers
# ==========================================================================
# The flow's setting, and any signal wire already in the database. Wires
# are read through the wire decoder, whose layer after each step is the
# layer of that segment, via or pin.
set top_level   [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set set_top     [lindex [split $signal_layers -] 1]
set set_level   [[$tech findLayer $set_top] getRoutingLevel]
set high_wires  0
set high_names  {}
set decoder     [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            lappend high_names [$net getName]
            break
        }
    }
}
verdict routing_layers [expr {$set_level <= $top_level && $high_wires == 0}] \
    "flow routes signals on $signal_layers, $high_wires nets above [dict get $target top_layer] [lrange $high_names 0 4]"

# ==========================================================================
# Outline
# ==========================================================================
if {[dict exists $target aspect]} {
    lassign [dict get $target aspect] least most
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict aspect [expr {$aspect >= $least && $aspect <= $most}] \
        [format "%.3f (%.1f x %.1f um), target %s to %s" $aspect [um [$die dx]] [um [$die dy]] $least $most]
}
if {[dict exists $target channel_most]} {
    set boxes [lsort -integer -index 0 [lmap macro $macros {
        set box [$macro getBBox]; list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    set widest 0
    foreach left $boxes {
        foreach right $boxes {
            if {[lindex $right 0] < [lindex $left 1]} continue
            if {[lindex $right 2] >= [lindex $left 3] || [lindex $right 3] <= [lindex $left 2]} continue
            set gap [expr {[lindex $right 0] - [lindex $left 1]}]
            set nearest($left) [expr {[info exists nearest($left)] ? min($nearest($left), $gap) : $gap}]
        }
    }
    foreach {left gap} [array get nearest] { set widest [expr {max($widest, $gap)}] }
    verdict channels [expr {[um $widest] <= [dict get $target channel_most]}] \
        [format "widest channel %.2f um, target %s um" [um $widest] [dict get $target channel_most]]
}

# ==========================================================================
# Scan chains
# ==========================================================================
# Follows each chain from scan_in[c] through SI and QN to scan_out[c].
# Repair may put buffers and inverter pairs on a chain, so each step
# searches up to sixteen cells deep through them, since hold repair can
# string a dozen buffers on a port's path. A hardened block is
# entered at its scan_in[k] and left at its scan_out[k].
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}

# Next step as {flop INSTANCE}, {block INSTANCE k}, {end} at the chain's
# scan_out, or {} where the chain is broken
proc next_in_chain {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set further {}
        foreach net $frontier {
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return end }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return [list flop $inst] }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    return [list block $inst $index]
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend further [$term getNet] }
                    }
                }
            }
        }
        set frontier $further
    }
    return {}
}

set complete 0
set visited  0
set crossed  0
set broken   {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set port   "scan_out\[$chain\]"
    set step   [next_in_chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $port]
    set length 0
    set blocks 0
    while {[lindex $step 0] in {flop block} && $length + $blocks <= $scan_flops} {
        lassign $step kind inst index
        if {$kind eq "flop"} {
            incr length
            set out [$inst findITerm QN]
        } else {
            incr blocks
            set out [$inst findITerm "scan_out\[$index\]"]
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { set step {}; break }
        set step [next_in_chain [$out getNet] $port]
    }
    if {$step eq "end"} {
        incr complete
        incr visited $length
        incr crossed $blocks
    } else {
        lappend broken $chain
    }
}
set blocks_wanted [expr {[dict exists $target chain_blocks] ? [dict get $target chain_blocks] : 0}]
verdict scan_chains [expr {$complete == [dict get $target scan_chains] && $visited == $scan_flops &&
                           $crossed == $blocks_wanted && [llength $broken] == 0}] \
    "$complete complete chains (target [dict get $target scan_chains]), $visited of $scan_flops scan flops,\
     $crossed block crossings (target $blocks_wanted), broken: $broken"

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
