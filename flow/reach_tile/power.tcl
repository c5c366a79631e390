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
# on M6. M3 and M4 carry no straps, because the row buses leave the SRAM
# pins on M4. The M6 straps are the tile's supply pins, and the top's M7
# straps drop onto them over the tile.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==========================================================================
# SRAMs
# ==========================================================================
# The SRAM supplies are horizontal M4 bars across the whole macro, which
# the M5 straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
