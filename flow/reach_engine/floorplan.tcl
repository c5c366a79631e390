# ==========================================================================
# floorplan.tcl   top outline, units of SRAMs and tiles, strip and pins
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

read_lef $tile_lef
read_verilog $build_dir/synth.v
link_design reach_engine
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# Centre height of a master's pin above the master's origin, in um
proc pin_height {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "floorplan: [$master getName] has no pin $pin" }
    set box [$mterm getBBox]
    um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==========================================================================
# Tiles and SRAMs
# ==========================================================================
set tile_cell   [$db findMaster $tile_master]
set tile_width  [um [$tile_cell getWidth]]
set tile_height [um [$tile_cell getHeight]]
set sram_cell   [$db findMaster $sram_master]
set sram_width  [um [$sram_cell getWidth]]
set sram_height [um [$sram_cell getHeight]]
set sram_clock  [pin_height $sram_cell clk]

set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master && [regexp {u_tile_(\d+)$} [$inst getName] -> tile]} {
        dict set tiles $tile $inst
    } elseif {$master eq $sram_master && [regexp {u_sram_(\d+)_(\d+)} [$inst getName] -> tile index]} {
        dict set srams $tile $index $inst
    }
}
if {[dict size $tiles] != $tile_count} {
    error "floorplan: found [dict size $tiles] instances of $tile_master, expected $tile_count"
}
foreach tile [dict keys $tiles] {
    if {![dict exists $srams $tile] || [dict size [dict get $srams $tile]] != $srams_per_tile} {
        error "floorplan: tile $tile does not have $srams_per_tile SRAMs"
    }
}

# Each SRAM stands level with its tile's row_clk pin: its clock pin faces
# that pin, and so does every other pin of its row bus. SRAMs below
# west_srams stand west of the tile.
set sram_levels {}
for {set index 0} {$index < $srams_per_tile} {incr index} {
    lappend sram_levels [expr {[pin_height $tile_cell "row_clk\[$index\]"] - $sram_clock}]
}
set unit_floor   [tcl::mathfunc::min 0.0 {*}$sram_levels]
set unit_ceiling [tcl::mathfunc::max $tile_height {*}[lmap level $sram_levels { expr {$level + $sram_height} }]]
set unit_width   [expr {$tile_width + 2 * ($sram_width + $column_gap)}]
set unit_height  [expr {$unit_ceiling - $unit_floor}]

# ==========================================================================
# Outline
# ==========================================================================
# The height is the unit's, a strip of the least height below it and a
# margin above. The die is the 2:1 rectangle of that height, and the width
# that the units leave goes to the channels, up to their limit, and then
# to the east and west margins. Where the channels would come out
# narrower than their least width, the die grows.
set gaps       [expr {$tile_count - 1}]
set least_row  [expr {$tile_count * $unit_width + $gaps * $channel_least + 2 * $side_least}]
set die_height [expr {max($strip_least + $unit_height + $north_least, $least_row / 2.0)}]
set die_height [expr {ceil($die_height / $height_grid - 1e-6) * $height_grid}]
set die_width  [expr {2 * $die_height}]
set spare      [expr {$die_width - $tile_count * $unit_width - 2 * $side_least}]
set unit_pitch [expr {floor(($unit_width + min($channel_limit, $spare / $gaps)) / $place_grid) * $place_grid}]
set channel    [expr {$unit_pitch - $unit_width}]
set row_width  [expr {$tile_count * $unit_width + $gaps * $channel}]

# Every tile stands on the placement grid, so that its pins on the south
# edge meet the top's vertical tracks. The SRAMs keep their gap to it.
set first_tile [expr {round((($die_width - $row_width) / 2 + $sram_width + $column_gap) / $place_grid) * $place_grid}]
set side       [expr {$first_tile - $sram_width - $column_gap}]

# The tile's origin lies on the grid on which its M4 tracks meet the top's,
# so that every row-bus pin lies on a track.
set tile_y     [expr {ceil(($strip_least - $unit_floor) / $tile_grid - 1e-6) * $tile_grid}]
set strip_top  [expr {$tile_y + $unit_floor}]
puts [format "tile %.3f x %.3f um, SRAM %.3f x %.3f um, unit %.3f x %.3f um" \
    $tile_width $tile_height $sram_width $sram_height $unit_width $unit_height]
puts [format "die %.3f x %.3f um (%.0f um2), strip %.3f um, gap %.3f um, channel %.3f um, side margin %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $strip_top $column_gap $channel $side]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Strip
# ==========================================================================
# Standard cells live in the strip alone. Rows above it are removed, which
# keeps the gaps and the channels free of cells.
set row_limit [ord::microns_to_dbu [expr {$strip_top - $tile_halo}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $row_limit} { odb::dbRow_destroy $row }
}

# ==========================================================================
# Units
# ==========================================================================
# Tile t stands in unit t, west to east, between its west column (SRAMs
# 0 to 2, mirrored so that the pins face east) and its east column (SRAMs
# 3 to 5).
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

dict for {tile inst} $tiles {
    set tile_x [expr {$first_tile + $tile * $unit_pitch}]
    set unit_x [expr {$tile_x - $sram_width - $column_gap}]
    place_fixed $inst $tile_x $tile_y R0
    dict for {index sram} [dict get $srams $tile] {
        set y [expr {$tile_y + [lindex $sram_levels $index]}]
        if {$index < $west_srams} {
            place_fixed $sram $unit_x $y MY
        } else {
            place_fixed $sram [expr {$tile_x + $tile_width + $column_gap}] $y R0
        }
    }
}

# ==========================================================================
# Row bus
# ==========================================================================
# Every row-bus pin of an SRAM must face its tile pin on the same track.
# The tile drives and samples each of these pins from a register beside
# it, and the gaps hold no cell sites, so the nets stay plain wires, which
# keeps repair and the tree builder off them, row_clk included.
set worst_offset 0.0
set row_nets 0
dict for {tile list} $srams {
    dict for {index sram} $list {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getMaster] ne $tile_cell} continue
                set offset [expr {abs([lindex [$iterm getAvgXY] 2] - [lindex [$other getAvgXY] 2])}]
                set worst_offset [expr {max($worst_offset, [um $offset])}]
            }
            $net setDoNotTouch 1
            incr row_nets
        }
    }
}
puts [format "row bus: %d nets, farthest SRAM pin %.3f um off its tile pin's height" $row_nets $worst_offset]
if {$worst_offset > 0.001} { error "floorplan: row-bus pins do not face each other" }

# ==========================================================================
# Taps
# ==========================================================================
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance

# ==========================================================================
# Pins
# ==========================================================================
# Bits of a bus, least significant first
proc bus_bits {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Spreads the named ports evenly between two points of an edge, in order,
# taking the layers in turn.
proc place_edge_pins {names edge from to layers} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along];               set size [list 0.24 $width] }
            east  { set location [list $::die_width $along];    set size [list 0.24 $width] }
            south { set location [list $along 0];               set size [list $width 0.24] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Update bus, west edge within the strip, lane 0 at the south
set update_pins {upd_ready}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend update_pins "upd_valid\[$lane\]"
    lappend update_pins {*}[bus_bits upd_dest  [expr {11 * $lane}] [expr {11 * $lane + 10}]]
    lappend update_pins {*}[bus_bits upd_link  [expr {7 * $lane}]  [expr {7 * $lane + 6}]]
    lappend update_pins {*}[bus_bits upd_count [expr {4 * $lane}]  [expr {4 * $lane + 3}]]
}
place_edge_pins $update_pins west $edge_inset [expr {$strip_top - $edge_inset}] $side_layers

# Result bus, east edge within the strip, lane 0 at the south
set result_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend result_pins "res_valid\[$lane\]"
    lappend result_pins {*}[bus_bits res_dest [expr {11 * $lane}]  [expr {11 * $lane + 10}]]
    lappend result_pins {*}[bus_bits res_min  [expr {4 * $lane}]   [expr {4 * $lane + 3}]]
    lappend result_pins {*}[bus_bits res_mask [expr {128 * $lane}] [expr {128 * $lane + 127}]]
}
place_edge_pins $result_pins east $edge_inset [expr {$strip_top - $edge_inset}] $side_layers

# Clock and reset at the centre of the south edge, the ring and its scan
# chain to the west of them and the static test pins to the east
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 0 15] \
                      ring_out_valid [bus_bits ring_out_data 0 15] {scan_in[16]} {scan_out[16]}]
set centre [expr {$die_width / 2}]
set ring_span [expr {[llength $ring_pins] * $south_pin_step}]
place_edge_pins $ring_pins south [expr {$centre - $ring_span - $south_pin_step}] \
    [expr {$centre - $south_pin_step}] $south_layers
place_edge_pins {clk rst_n} south [expr {$centre - $south_pin_step}] \
    [expr {$centre + $south_pin_step}] $south_layers
place_edge_pins {test_mode test_mbist scan_en} south [expr {$centre + $south_pin_step}] \
    [expr {$centre + 4 * $south_pin_step}] $south_layers

# Scan chains 2t and 2t+1 enter tile t, so their pins sit under it
dict for {tile inst} $tiles {
    set middle [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
    set names {}
    foreach chain [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_edge_pins $names south [expr {$middle - 2 * $south_pin_step}] \
        [expr {$middle + 2 * $south_pin_step}] $south_layers
}

save_stage floorplan
write_def $build_dir/floorplan.def
