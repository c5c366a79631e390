# ==========================================================================
# power.tcl   top power grid, tile straps and bump points
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

load_stage scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ==========================================================================
# Bumps
# ==========================================================================
# The bump array has one site every 50 um, centred on the die, with VDD and
# VSS in a checkerboard. Each M9 column and M8 row of sites gets a VDD strap
# on its low side and a VSS strap on its high side.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($die_width - $bump_size) / $bump_pitch) + 1}]
set rows    [expr {int(($die_height - $bump_size) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d x %d from (%.3f, %.3f) um" $columns $rows $first_x $first_y]

# Offset of the first VDD strap's centre from the core's edge
proc strap_offset {site} {
    set centre [expr {$site - $::mesh_pair_spacing / 2 - $::core_margin}]
    return [expr {$centre - floor($centre / $::mesh_strap_pitch) * $::mesh_strap_pitch}]
}

# ==========================================================================
# Core grid
# ==========================================================================
# M1 and M2 rails in the strip reach the M8 and M9 mesh through M5 straps.
# M6 and M7 carry no straps in the strip, because the east-west buses run
# there on M4 and M6 and the vertical ones on M5 and M7. The M9 straps are
# the block's supply pins, where the bumps land.
set mesh_spacing [expr {$mesh_pair_spacing - $mesh_strap_width}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_spacing \
    -pitch $mesh_strap_pitch -offset [strap_offset $first_y] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_spacing \
    -pitch $mesh_strap_pitch -offset [strap_offset $first_x] -starts_with POWER -extend_to_boundary

# The M8 and M9 cut pitches keep the via arrays inside the kit's spacing
# rules, which pdngen's default arrays break above M6. The stack from M5 to
# M8 is kept to two rows of cuts so that its M6 and M7 landings block few
# signal tracks in the strip.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Tiles
# ==========================================================================
# The tile's supply pins are its horizontal M6 straps. M7 straps over each
# tile join them to the M8 mesh.
set m7_spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]
define_pdn_grid -name tile -macro -cells $tile_master -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing $m7_spacing \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ==========================================================================
# Bump points
# ==========================================================================
# Sign-off feeds each rail at points on its M9 straps under every bump of
# that rail, one every 2 um along the strap inside the pad.
set points [dict create VDD {} VSS {}]
set half [expr {$bump_size / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set centre [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
                if {abs($centre - $x) + $mesh_strap_width / 2 > $half} continue
                for {set along [expr {$y - $half + 1}]} {$along < $y + $half} {set along [expr {$along + 2}]} {
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $along]
                }
            }
        }
    }
}
set out [open $build_dir/power_sources.toml w]
dict for {net list} $points {
    puts $out "sources.$net = \[[join $list {, }]\]"
    puts "bump points on $net: [llength $list]"
}
close $out

save_stage power
write_def $build_dir/power.def
