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
#                  middle, or their neighbours (each SRAM its tile, and
#                  each tile its SRAMs on the long edges and the strip
#                  on the bottom edge)
# chain_blocks     hardened block crossings over all chains
# strip_least      height of the strip under the units, um
# strip_density    standard cells over the strip's rows, least and most;
#                  the strip is as tall as its through wires need, so
#                  only the most binds
# orientations     orientation of tiles and of SRAMs west and east of them
# start_utilization  the netlist's cells and the taps over the core, least
#                  and most (the cells that placement started from)
# row_sram         SRAM master whose pins the row-bus pins must meet
# edge_band        setting that holds the width along each long edge
#                  kept free of supply shapes on M3 and M4, um
set targets {
    reach_tile {
        start_utilization {0.60 0.64}
        pin_edges    {left right bottom}
        row_sram     fakeram_256x128
        edge_band    m5_edge_band
        top_layer    M6
        scan_chains  2
    }
    reach_engine {
        pin_edges     {left right bottom}
        top_layer     M7
        scan_chains   17
        aspect        {1.99 2.01}
        channel_most  12.0
        halo          tile_halo
        macro_pins    neighbours
        chain_blocks  16
        strip_least   45.0
        strip_density {0.0 0.60}
        orientations  {tile R0 west MY east R0}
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
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] least most
    verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
        [format "%.3f (cells and macros %.0f um2, core %.0f um2), target %s to %s" $utilization $used $core_area $least $most]
}

# ==========================================================================
# Macros: keep-outs and pin edges
# ==========================================================================
# No cell may lie within the halo of a macro, and each macro's signal pins
# must lie on the edge that faces the middle of the core, or at the top on
# the tile's bottom edge, which faces the strip.
set macros  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo_um [expr {[dict exists $target halo] ? [set [dict get $target halo]] : 0.0}]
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
if {[dict exists $target halo]} {
    verdict keep_outs [expr {$intruders == 0 && [llength $macros] > 0}] \
        "[llength $macros] macros, $intruders cells inside a halo of $halo_um um"
}

set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set edge_reach  [ord::microns_to_dbu 1.0]

# At the top, an SRAM's pins must lie on its edge that faces the tile on
# the other end of its nets, and a tile's pins on its edge facing the SRAM
# that each one joins, or else on its bottom edge, facing the strip.
proc macro_faces_neighbours {macro} {
    set box [$macro getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set pins 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set other ""
        foreach peer [[$iterm getNet] getITerms] {
            set master [[$peer getInst] getMaster]
            if {[$master isBlock] && $master ne [$macro getMaster]} { set other [$peer getInst] }
        }
        if {$other eq ""} {
            set facing [expr {$y - [$box yMin] <= $::edge_reach}]
        } else {
            set peer_box [$other getBBox]
            set toward [expr {([$peer_box xMin] + [$peer_box xMax]) / 2 - $centre}]
            set edge [expr {$toward > 0 ? [$box xMax] : [$box xMin]}]
            set facing [expr {abs($x - $edge) <= $::edge_reach}]
        }
        if {!$facing} { return 0 }
        incr pins
    }
    return [expr {$pins > 0}]
}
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
    if {[dict get $target macro_pins] eq "neighbours"} {
        set turned [macro_faces_neighbours $macro]
    } elseif {[dict get $target macro_pins] eq "bottom"} {
        set turned [expr {$pins > 0 && $pin_top - [$box yMin] <= $edge_reach}]
    } else {
        set turned [expr {($pin_x - $centre) * ($core_middle - $centre) > 0}]
    }
    if {!$turned} { lappend misturned "[$macro getName] ([$macro getOrient])" }
}
if {[dict exists $target macro_pins]} {
    set facing [dict get {middle "the core middle" bottom "the bottom edge" neighbours "their neighbours"} \
        [dict get $target macro_pins]]
    verdict macro_pins [expr {[llength $misturned] == 0}] \
        [expr {[llength $misturned] ? "pins away from $facing: $misturned" : "every macro's pins face $facing"}]
}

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
# Row bus of a tile
# ==========================================================================
# The top stands SRAM m west of the tile for m under 3 and east of it
# otherwise, at the height that row_clk[m] gives, so every row-bus pin must
# lie on that long edge, on an M4 track at exactly the height of the macro
# pin that it joins. That also keeps each SRAM's pins within its height
# and in its pin order. Every other pin is on the bottom edge.
proc row_port {macro_pin m} {
    if {[regexp {^rd_out\[(\d+)\]$} $macro_pin -> bit]}  { return "row_rdata\[[expr {128 * $m + $bit}]\]" }
    if {[regexp {^wd_in\[(\d+)\]$} $macro_pin -> bit]}   { return "row_wdata\[[expr {128 * $m + $bit}]\]" }
    if {[regexp {^addr_in\[(\d+)\]$} $macro_pin -> bit]} { return "row_addr\[[expr {8 * $m + $bit}]\]" }
    return "[dict get {we_in row_we ce_in row_ce clk row_clk} $macro_pin]\[$m\]"
}

if {[dict exists $target row_sram]} {
    set sram        [[ord::get_db] findMaster [dict get $target row_sram]]
    set sram_height [$sram getHeight]
    set m4          [$tech findLayer M4]
    set m4_tracks   [[$block findTrackGrid $m4] getGridY]
    set macro_pins  {}
    foreach mterm [$sram getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        dict set macro_pins [$mterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set row_names {}
    set wrong     {}
    set levels    {}
    foreach m {0 1 2 3 4 5} {
        set clock [$block findBTerm "row_clk\[$m\]"]
        if {$clock eq "NULL" || [[$clock getBBox] dy] == 0} { lappend wrong "row_clk\[$m\] (missing)"; continue }
        set level [expr {[[$clock getBBox] yCenter] - [dict get $macro_pins clk]}]
        lappend levels $level
        set side [expr {$m < 3 ? [$die xMin] : [$die xMax]}]
        dict for {macro_pin macro_y} $macro_pins {
            set name  [row_port $macro_pin $m]
            set bterm [$block findBTerm $name]
            lappend row_names $name
            if {$bterm eq "NULL"} { lappend wrong "$name (missing)"; continue }
            set box   [$bterm getBBox]
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            set y     [$box yCenter]
            if {[$box xMin] > $side || [$box xMax] < $side} { lappend wrong "$name (edge)" }
            if {$y != $level + $macro_y}                   { lappend wrong "$name ([um [expr {$y - $level - $macro_y}]] um off its macro pin)" }
            if {$layer ne "M4" || $y ni $m4_tracks}         { lappend wrong "$name (not on an M4 track)" }
        }
    }
    verdict row_pins [expr {[llength $wrong] == 0}] \
        "[llength $row_names] pins of six SRAMs, [llength $wrong] off their edge, macro pin or M4 track [lrange $wrong 0 3]"

    # SRAMs m and m+3 stand at one height, and the three of a column are
    # stacked without overlap inside the tile's height.
    set stacked [expr {[llength $levels] == 6}]
    if {$stacked} {
        foreach m {0 1 2} {
            set level [lindex $levels $m]
            if {$level != [lindex $levels [expr {$m + 3}]] || $level < [$die yMin] || $level + $sram_height > [$die yMax]} { set stacked 0 }
            if {$m > 0 && $level < [lindex $levels [expr {$m - 1}]] + $sram_height} { set stacked 0 }
        }
    }
    verdict row_levels $stacked "SRAM lower edges at [lmap level $levels { um $level }] um"

    set off_south {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $row_names} continue
        if {[[$bterm getBBox] yMin] > [$die yMin]} { lappend off_south [$bterm getName] }
    }
    verdict south_pins [expr {[llength $off_south] == 0}] \
        "[llength $off_south] other pins off the bottom edge [lrange $off_south 0 4]"
}

# ==========================================================================
# Supply keep-outs along the long edges
# ==========================================================================
# The row bus runs on M4 from the long edges to its registers, so no supply
# wire or via may touch M3 or M4 between a long edge and edge_band inside
# the core.
if {[dict exists $target edge_band]} {
    set band   [ord::microns_to_dbu [set [dict get $target edge_band]]]
    set west   [expr {[$core xMin] + $band}]
    set east   [expr {[$core xMax] - $band}]
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {"M3" ni $layers && "M4" ni $layers} continue
                if {[$sbox xMin] < $west || [$sbox xMax] > $east} { incr shapes }
            }
        }
    }
    verdict edge_keep_outs [expr {$shapes == 0}] \
        [format "%d supply shapes on M3 or M4 within %.2f um of the core's long edges" $shapes [um $band]]
}

# ==========================================================================
# Starting utilization
# ==========================================================================
# The netlist's cells, as scan twins, and the taps are what placement
# started from. Cells that placement and repair added are marked TIMING.
if {[dict exists $target start_utilization]} {
    set start 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getSourceType] eq "TIMING"} continue
        set start [expr {$start + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_share [expr {$start / $core_area}]
    lassign [dict get $target start_utilization] least most
    verdict start_utilization [expr {$start_share >= $least && $start_share <= $most}] \
        [format "%.3f (standard cells %.0f um2, core %.0f um2), target %s to %s" $start_share $start $core_area $least $most]
}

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
# Units and strip
# ==========================================================================
# Standard cells stand in the strip alone, under the lowest macro, so the
# gaps between SRAM columns and tiles and the channels between units hold
# none. Each tile is upright, and its SRAMs are mirrored on its west side
# so that both columns' pins face it.
if {[dict exists $target strip_least]} {
    set strip_top [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] yMin }]]
    set strip [um [expr {$strip_top - [$die yMin]}]]
    verdict strip [expr {$strip >= [dict get $target strip_least]}] \
        [format "%.2f um under the units, target at least %s um" $strip [dict get $target strip_least]]

    set above 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
        if {[[$inst getBBox] yMax] > $strip_top} { incr above }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    verdict unit_cells [expr {$above == 0}] "$above standard cells above the strip, in gaps or channels"

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    lassign [dict get $target strip_density] least most
    set density [expr {$cell_area / max($row_area, 1.0)}]
    verdict strip_density [expr {$density >= $least && $density <= $most}] \
        [format "%.3f (cells %.0f um2 over rows of %.0f um2), target %s to %s" $density $cell_area $row_area $least $most]
}

if {[dict exists $target orientations]} {
    set wanted [dict get $target orientations]
    set turned {}
    set counts [dict create tile 0 west 0 east 0]
    foreach macro $macros {
        set box [$macro getBBox]
        set kind tile
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            foreach peer [[$iterm getNet] getITerms] {
                set other [$peer getInst]
                if {$other eq $macro || ![[$other getMaster] isBlock]} continue
                if {[[$other getMaster] getHeight] > [[$macro getMaster] getHeight]} {
                    set kind [expr {[[$other getBBox] xMin] > [$box xMin] ? "west" : "east"}]
                }
            }
            break
        }
        dict incr counts $kind
        if {[$macro getOrient] ne [dict get $wanted $kind]} { lappend turned "[$macro getName] ($kind, [$macro getOrient])" }
    }
    verdict orientations [expr {[llength $turned] == 0}] \
        "tiles [dict get $counts tile], west SRAMs [dict get $counts west], east SRAMs [dict get $counts east];\
         [llength $turned] turned wrongly [lrange $turned 0 3]"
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
