# ==========================================================================
# fill.tcl   filler cells in every free site
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage v0_repair

# Plain fillers only, of every flavour, since a gap takes the implant of
# its neighbours. The decap cells carry M1 shapes that the router never
# saw, so they could break spacing to its wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ==========================================================================
# Empty sites
# ==========================================================================
# The rows' sites less those that cells cover must come to zero.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
foreach row [$block getRows] { incr row_sites [$row getSiteCount] }
set cell_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_sites [expr {[$master getWidth] / $site_width}]
}
set empty [expr {$row_sites - $cell_sites}]
puts "sites: $row_sites in rows, $cell_sites under cells, $empty empty"
if {$empty != 0} { error "fill: $empty sites are left empty" }

save_stage fill
