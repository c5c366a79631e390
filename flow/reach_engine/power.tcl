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
proc strap_offset {site pair_spacing pitch} {
    set centre [expr {$site - $pair_spacing / 2 - $::core_margin}]
    return [expr {$centre - floor($centre / $pitch) * $pitch}]
}

# ==========================================================================
# Core grid
# ==========================================================================
# M1 and M2 rails in the strip reach the M8 and M9 mesh through M5 straps.
# M6 and M7 carry no straps in the strip, because the east-west buses run
# there on M4 and M6 and the vertical ones on M5 and M7. The M9 straps are
# the block's supply pins, where the bumps land.
# The M9 straps stand twice as dense as the M8 ones, since the bumps feed
# M9 alone. M8 keeps the wider pitch, which leaves the strip's top edge,
# where the tiles' south pins are reached, clear of its via stacks.
set m8_spacing [expr {$m8_pair_spacing - $m8_strap_width}]
set m9_spacing [expr {$m9_pair_spacing - $m9_strap_width}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $m8_strap_pitch \
    -offset [strap_offset $first_y $m8_pair_spacing $m8_strap_pitch] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $m9_strap_pitch \
    -offset [strap_offset $first_x $m9_pair_spacing $m9_strap_pitch] -starts_with POWER -extend_to_boundary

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
# tile join them to the M8 mesh. The halos of the tile and SRAM grids keep
# the strip's M5 straps and their stacks out of the gaps, where their cuts
# to M8 would meet those of the M7 straps over the tile and the columns.
set m7_spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]
define_pdn_grid -name tile -macro -cells $tile_master -grid_over_boundary -halo [lrepeat 4 $column_gap]
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing $m7_spacing \
    -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.078

# ==========================================================================
# SRAM columns
# ==========================================================================
# Each SRAM's supply pins are VDD and VSS bars on M4 across its width. M5
# straps over the macro cross every bar, and M6 and M7 straps carry the
# current up to the M8 mesh. The column holds no signal wire above M4, so
# the straps take as much of M5 to M7 as the rules allow.
set sram_m5_spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]
set sram_m6_spacing [expr {$sram_m6_pitch / 2 - $sram_m6_width}]
set sram_m7_spacing [expr {$sram_m7_pitch / 2 - $sram_m7_width}]
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $column_gap]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing \
    -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4}]
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing \
    -pitch $sram_m6_pitch -offset [expr {$sram_m6_pitch / 4}]
add_pdn_stripe -grid sram -layer M7 -width $sram_m7_width -spacing $sram_m7_spacing \
    -pitch $sram_m7_pitch -offset [expr {$sram_m7_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ==========================================================================
# Bump points
# ==========================================================================
# Sign-off feeds each rail at points on its M9 strap nearest the centre of
# every bump of that rail, one every 2 um along the strap inside the pad.
# The other straps of the rail under the pad take their share through M8.
set points [dict create VDD {} VSS {}]
set half [expr {$bump_size / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set nearest ""
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set centre [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
                if {abs($centre - $x) + $m9_strap_width / 2 > $half} continue
                if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} { set nearest $centre }
            }
        }
        if {$nearest eq ""} { error "power: no $net strap under the bump at ($x, $y)" }
        for {set along [expr {$y - $half + 1}]} {$along < $y + $half} {set along [expr {$along + 2}]} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $nearest $along]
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
