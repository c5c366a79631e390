# ==========================================================================
# fill.tcl   filler cells in the strip
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage eco

# Fillers carry only the M1 rails, so they go in after routing without a
# second route. Decaps are left out, because their M1 shapes can meet the
# router's pin access wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

set markers [router_violations $report_dir/fill_drc.rpt]
puts "router violations after fill: $markers"
save_stage fill
if {$markers} { error "fillers left $markers router violations" }
