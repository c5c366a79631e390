# ==========================================================================
# floorplan.tcl   tile outline, SRAM columns, pins and taps
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

read_verilog $build_dir/synth.v
link_design reach_tile
read_constraints

# ==========================================================================
# Outline
# ==========================================================================
# The core is sized so that the placed cells and the SRAMs fill 62% of it.
# The synthesized area gains the scan twins of the flops, the port
# buffers and the repair buffers, which the settings give as a share.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
set sram_cell   [[ord::get_db] findMaster $sram_master]
set sram_width  [ord::dbu_to_microns [$sram_cell getWidth]]
set sram_height [ord::dbu_to_microns [$sram_cell getHeight]]

set logic_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set port_count [llength [concat [all_inputs] [all_outputs]]]
set placed_area [expr {($logic_area + $scan_area + $port_count * $port_buffer_area) * (1.0 + $repair_share)}]
set sram_area   [expr {[llength $srams] * $sram_width * $sram_height}]
set core_area   [expr {($placed_area + $sram_area) / $target_utilization}]

# Height: one column of three SRAMs above the interface band, in steps of
# the grid on which rows and M4 tracks both line up.
set core_height [expr {ceil((3 * $sram_height + 2 * $sram_gap + $band_height) / $outline_grid) * $outline_grid}]
set core_width  [expr {ceil($core_area / $core_height / $width_grid) * $width_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "logic %.1f um2, scan %.1f um2, expected placed %.1f um2" $logic_area $scan_area $placed_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# SRAM columns
# ==========================================================================
# SRAM m holds row bits 128m to 128m+127, so SRAMs 0 to 2 (links 0 to 63)
# form the west column and 3 to 5 the east one, lowest number at the
# south, which puts link j and link j+64 at one height. The west column is
# mirrored so that both pin edges face the lane logic between them. Both
# columns are flush with the core's north, west and east edges, because a
# row sliver beside a macro would get no tap. Stacked SRAMs stand two M4
# pitches apart, because M4 beside a wide shape needs 72 nm, both between
# the two macros' obstructions and from the lower one to the wire into
# rd_out[0], which lies 48 nm above the upper macro's edge.
set core_top [expr {$core_margin + $core_height}]
set east_x   [expr {$core_margin + $core_width - $sram_width}]
foreach name $srams index {0 1 2 3 4 5} {
    set level_from_top [expr {2 - $index % 3}]
    set y [expr {$core_top - ($level_from_top + 1) * $sram_height - $level_from_top * $sram_gap}]
    if {$index < 3} {
        place_macro -macro_name $name -location [list $core_margin $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# ==========================================================================
# Taps and keep-outs
# ==========================================================================
# Rows are cut back by the halo around each SRAM, which keeps cells clear
# of its edges and leaves the router room to reach the M4 pins.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $sram_halo -halo_width_y $sram_halo

# ==========================================================================
# Pins
# ==========================================================================
# Every signal pin is on the south edge. Updates come from the west part
# of the top's strip and results leave toward its east end, so the groups
# run west to east in that order, with clock and reset in the middle.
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
place_pins -hor_layers M4 -ver_layers $pin_layers

save_stage floorplan
