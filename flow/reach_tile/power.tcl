# ==========================================================================
# power.tcl   tile power grid
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================
# M1 and M2 rails on every row, vertical straps on M5 and horizontal ones
# on M6. M3 and M4 carry no straps, because the row bus enters on M4 from
# both long edges. The M6 straps are the tile's supply pins, and the top's
# M7 straps drop onto them over the tile.
#
# Each M5 strap drops a via stack to the rails of every row, and each
# stack's M4 landing takes the M4 tracks around it. The M5 straps are
# therefore centred on the core with a band free of them along each long
# edge, where the row-bus registers stand and the row-bus wires run from
# their pins on M4. The rails carry the band's current to the nearest strap.
set core       [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set m5_pair    [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set m5_straps  [expr {int(($core_width - 2 * $m5_edge_band - $m5_pair) / $m5_strap_pitch) + 1}]
set m5_offset  [expr {($core_width - ($m5_straps - 1) * $m5_strap_pitch - $m5_pair) / 2}]
set m5_offset  [expr {floor($m5_offset / $m5_track_pitch) * $m5_track_pitch}]
puts [format "M5 straps: %d pairs, first at %.3f um, last ends %.3f um inside the core's east edge" \
    $m5_straps $m5_offset [expr {$core_width - $m5_offset - ($m5_straps - 1) * $m5_strap_pitch - $m5_pair}]]

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
