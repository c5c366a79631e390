# ==========================================================================
# floorplan.tcl   tile outline, row-bus and south pins, taps
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

read_verilog $build_dir/synth.v
link_design reach_tile
read_constraints

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ==========================================================================
# Outline
# ==========================================================================
# The height holds one column of three SRAMs above the interface band. The
# width is set so that the cells at the start of placement, which are the
# synthesized cells with the flops turned into their scan twins and the
# taps, fill 62% of the core. Port and repair buffers come later.
set sram_cell   [[ord::get_db] findMaster $sram_master]
set sram_height [ord::dbu_to_microns [$sram_cell getHeight]]
set core_height [expr {ceil((3 * $sram_height + 2 * $sram_gap + $band_height) / $outline_grid) * $outline_grid}]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
        set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    }
}

# A row gets an end cap at each end and a tap every tap_distance between.
set tap_master  [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set row_height  [ord::dbu_to_microns [$tap_master getHeight]]
set rows        [expr {round($core_height / $row_height)}]
set start_area  [expr {$cell_area + $scan_area}]
set core_width  [expr {$start_area / $target_utilization / $core_height}]
set taps        [expr {$rows * (2 + int($core_width / $tap_distance))}]
set tap_area    [expr {$taps * [area_of $tap_master]}]
set core_width  [expr {ceil(($start_area + $tap_area) / $target_utilization / $core_height / $width_grid) * $width_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, scan twins %.1f um2, taps %.1f um2" $cell_area $scan_area $tap_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance $tap_distance

# ==========================================================================
# Row-bus pins
# ==========================================================================
# The top stands SRAMs 0 to 2 in the west column (MY) and 3 to 5 in the
# east one (R0), lowest number at the south, with the upper SRAM flush with
# the core's top edge. Each tile pin sits at exactly the height of the
# macro pin that it joins, so the top places SRAM m at the height of
# row_clk[m] less that of the macro's clk pin, and every wire across the
# gap is one straight M4 run.
#
# Macro pins lie 0.06 um above the macro's edge on a 0.288 um pitch, and
# the tile's M4 tracks lie 0.012 um above its edge on a 0.048 um pitch, so
# both meet wherever a macro's lower edge is a multiple of 0.048 um above
# the tile's. The levels below are, and so the top must place the tile
# with its lower edge on a 0.048 um grid of its own die (2.16 um is one),
# which keeps the top's M4 tracks on the same pins.
set core_top    [expr {$core_margin + $core_height}]
set track_pitch 0.048
set sram_levels {}
for {set level 2} {$level >= 0} {incr level -1} {
    set sram_levels [linsert $sram_levels 0 [expr {$core_top - $sram_height - (2 - $level) * ($sram_height + $sram_gap)}]]
}
foreach level $sram_levels {
    set steps [expr {$level / $track_pitch}]
    if {abs($steps - round($steps)) > 1e-6} { error "floorplan: SRAM level $level um is off the M4 grid" }
}
puts "sram levels: $sram_levels"

# Tile port of each macro pin, for SRAM m
proc row_port {macro_pin m} {
    if {[regexp {^rd_out\[(\d+)\]$} $macro_pin -> bit]}  { return "row_rdata\[[expr {128 * $m + $bit}]\]" }
    if {[regexp {^wd_in\[(\d+)\]$} $macro_pin -> bit]}   { return "row_wdata\[[expr {128 * $m + $bit}]\]" }
    if {[regexp {^addr_in\[(\d+)\]$} $macro_pin -> bit]} { return "row_addr\[[expr {8 * $m + $bit}]\]" }
    return "[dict get {we_in row_we ce_in row_ce clk row_clk} $macro_pin]\[$m\]"
}

set row_pins 0
foreach mterm [$sram_cell getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach m {0 1 2 3 4 5} {
        set x [expr {$m < 3 ? 0.0 : $die_width}]
        set y [expr {[lindex $sram_levels [expr {$m % 3}]] + $pin_y}]
        place_pin -pin_name [row_port [$mterm getName] $m] -layer $row_pin_layer \
            -location [list $x $y] -pin_size [list $row_pin_length [ord::dbu_to_microns [$box dy]]] \
            -force_to_die_boundary
        incr row_pins
    }
}
puts "row-bus pins: $row_pins"

# ==========================================================================
# South pins
# ==========================================================================
# Every other pin is on the south edge. Updates come from the west part of
# the top's strip and results leave toward its east end, so the groups run
# west to east in that order, with clock and reset in the middle.
set pin_groups {
    updates   {upd_valid[*] upd_row[*] upd_link[*] upd_count[*] upd_credit[*]}
    config    {cfg_valid cfg_addr[*] cfg_data[*] slot_phase}
    clock     {clk rst}
    bist      {bist_mode bist_ce bist_we bist_addr[*] bist_pattern[*] bist_check bist_clear bist_fail[*]}
    test      {scan_en scan_in[*] scan_out[*]}
    results   {res_valid res_row[*] res_min[*] res_mask[*]}
}
set total_pins 0
dict for {group patterns} $pin_groups {
    set ports($group) [get_ports $patterns]
    incr total_pins [llength $ports($group)]
}
set edge_start [expr {$core_margin + $pin_edge_inset}]
set edge_span  [expr {$die_width - 2 * ($core_margin + $pin_edge_inset)}]
set x $edge_start
dict for {group patterns} $pin_groups {
    set span [expr {$edge_span * [llength $ports($group)] / $total_pins}]
    set names [lmap port $ports($group) { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f $x]-[format %.3f [expr {$x + $span}]]
    set x [expr {$x + $span}]
}
place_pins -hor_layers $row_pin_layer -ver_layers $pin_layers

save_stage floorplan
