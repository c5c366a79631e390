# ==========================================================================
# scan_stitch.tcl   two scan chains by location
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/reach_tile/settings.tcl

load_stage global_place

# The west half of the flops forms chain 0 and the east half chain 1, so
# the two chains hold equal counts. Each runs in vertical strips from its
# scan_in pin and back to its scan_out pin on the south edge.
set places [lsort -integer -index 0 [scan_flop_places]]
set half   [expr {[llength $places] / 2}]
set strip  [ord::microns_to_dbu $scan_strip_width]
set chains [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]]
foreach chain {0 1} {
    set order [serpentine [lindex $chains $chain] $strip]
    stitch_chain $chain [lmap place $order { lindex $place 2 }]
    puts "scan chain $chain: [llength $order] flops"
}

save_stage scan_stitch
