# ==========================================================================
# global_place.tcl   first global placement of the strip
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

load_stage power
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==========================================================================
# Ready register
# ==========================================================================
# upd_ready leaves the strip at the west edge, and its budget counts from
# the mean clock arrival. Placed among its loads, its register stood 160 um
# from the pin behind three buffers, so it is held beside the pin while the
# placer runs and left to legalisation afterwards.
set block [ord::get_db_block]
set ready_port [$block findBTerm upd_ready]
set net [$ready_port getNet]
set ready_register ""
while {$ready_register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "global_place: no register drives upd_ready" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
        set ready_register $driver
    } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
    } else {
        error "global_place: upd_ready is driven through $master"
    }
}
set pin_box [$ready_port getBBox]
set core [$block getCoreArea]
set ready_x [expr {[$core xMin] + round(4.0 * [$block getDbUnitsPerMicron])}]
set ready_y [expr {max([$core yMin], [$pin_box yMin] - round(0.135 * [$block getDbUnitsPerMicron]))}]
$ready_register setLocation $ready_x $ready_y
$ready_register setPlacementStatus FIRM
puts "ready register [$ready_register getName] held at ([expr {$ready_x / 1000.0}], [expr {$ready_y / 1000.0}])"

# ==========================================================================
# Placement
# ==========================================================================
global_placement -timing_driven -routability_driven -density $place_density
$ready_register setPlacementStatus PLACED

estimate_parasitics -placement
report_stage global_place
save_stage global_place
