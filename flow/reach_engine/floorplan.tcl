# ==========================================================================
# floorplan.tcl   top outline, tile row, strip, taps and pins
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

read_lef $tile_lef
read_verilog $build_dir/synth.v
link_design reach_engine
read_constraints

# ==========================================================================
# Outline
# ==========================================================================
# The height is the tile's, a strip of the least height below it and a
# margin above. The die is the 2:1 rectangle of that height, and the width
# that the tile row leaves goes to the channels, up to their limit, and
# then to the east and west margins. Where the channels would come out
# narrower than their least width, the die grows.
set block       [ord::get_db_block]
set tile_cell   [[ord::get_db] findMaster $tile_master]
set tile_width  [ord::dbu_to_microns [$tile_cell getWidth]]
set tile_height [ord::dbu_to_microns [$tile_cell getHeight]]

set gaps       [expr {$tile_count - 1}]
set least_row  [expr {$tile_count * $tile_width + $gaps * $channel_least + 2 * $side_least}]
set die_height [expr {max($strip_least + $tile_height + $north_least, $least_row / 2.0)}]
set die_height [expr {ceil($die_height / $height_grid) * $height_grid}]
set die_width  [expr {2 * $die_height}]
set spare      [expr {$die_width - $tile_count * $tile_width - 2 * $side_least}]
set channel    [expr {floor(min($channel_limit, $spare / $gaps) / $place_grid) * $place_grid}]
set row_width  [expr {$tile_count * $tile_width + $gaps * $channel}]
set side       [expr {floor(($die_width - $row_width) / 2 / $place_grid) * $place_grid}]
set strip_top  [expr {floor(($die_height - $north_least - $tile_height) / $height_grid) * $height_grid}]
puts [format "tile %.3f x %.3f um, channel %.3f um, side margin %.3f um" $tile_width $tile_height $channel $side]
puts [format "die %.3f x %.3f um, strip %.3f um" $die_width $die_height $strip_top]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Strip
# ==========================================================================
# Standard cells live in the strip alone. Rows above it are removed, which
# keeps the channels between tiles free of cells.
set row_limit [ord::microns_to_dbu [expr {$strip_top - $tile_halo}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $row_limit} { odb::dbRow_destroy $row }
}

# ==========================================================================
# Tiles
# ==========================================================================
# u_tile_0 stands at the west end and u_tile_7 at the east end, all facing
# north so that their pins meet the strip.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles [$inst getName] }
}
if {[llength $tiles] != $tile_count} {
    error "found [llength $tiles] instances of $tile_master, expected $tile_count"
}
foreach name [lsort -dictionary $tiles] {
    regexp {(\d+)$} $name -> index
    set x [expr {$side + $index * ($tile_width + $channel)}]
    place_macro -macro_name $name -location [list $x $strip_top] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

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
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set middle [expr {$side + $tile * ($tile_width + $channel) + $tile_width / 2}]
    set chains [list [expr {2 * $tile}] [expr {2 * $tile + 1}]]
    set names {}
    foreach chain $chains { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    place_edge_pins $names south [expr {$middle - 2 * $south_pin_step}] \
        [expr {$middle + 2 * $south_pin_step}] $south_layers
}

save_stage floorplan
write_def $build_dir/floorplan.def
