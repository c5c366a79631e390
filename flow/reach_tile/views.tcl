# ==========================================================================
# views.tcl   tile timing view of one corner
# ==========================================================================
# One session per corner, because with several corners loaded every view
# gets the slow corner's clock-to-output.

set view_corner     $::env(VIEW_CORNER)
set timing_corners  [list $view_corner]
source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_tile/settings.tcl
source flow/common/clock.tcl

read_db $build_dir/final.odb

# The views are written without the ports' driving cells, which the model
# would otherwise count into every arc, the clock's included. The SPEF is
# read again after the constraints, because their loads change its nets.
set ::clock_tree_built 1
set ::timing_view 1
signoff_timer
read_spef $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# ==========================================================================
# Timing view
# ==========================================================================
# The model's arcs count from the tile's clk pin, so they carry the
# tile's own clock latency.
write_timing_model -corner $view_corner -library_name reach_tile_$view_corner \
    $build_dir/reach_tile_$view_corner.lib

# ==========================================================================
# Register insertion
# ==========================================================================
# The top aims the clk pin so that the mean of the tile's registers meets
# the mean of its own flops. The view gives only the earliest and latest
# register, and the mean lies well off their middle, so it is written
# beside the view, from an ideal clock at the pin.
set insertion [flop_clock_arrival $view_corner]
set handle [open $build_dir/reach_tile_$view_corner.insertion w]
puts $handle [format %.2f $insertion]
close $handle
puts [format "register insertion at %s: mean %.1f ps from the clk pin" $view_corner $insertion]

# ==========================================================================
# SRAM clock arcs
# ==========================================================================
# The top clocks each SRAM through the arc from clk to its row_clk pin, so
# every row_clk pin must carry one. The measured arrival at each pin is
# printed beside the view's arc for the same load.
set view [open $build_dir/reach_tile_$view_corner.lib]
set text [read $view]
close $view
foreach m {0 1 2 3 4 5} {
    set start [string first "pin(\"row_clk\[$m\]\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    if {$start < 0 || ![regexp {related_pin : "clk";\s+timing_sense : positive_unate;\s+timing_type : combinational;} $group]} {
        error "views: reach_tile_$view_corner.lib has no clock arc from clk to row_clk\[$m\]"
    }
    puts [format "row_clk\[%d\]: clock arc in the view, arrival %.1f ps at %s" \
        $m [clock_arrival "row_clk\[$m\]" $view_corner] $view_corner]
}

# ==========================================================================
# Clock slew
# ==========================================================================
# The clock pins of registers, clock gates and SRAMs are held to the
# specification's limit at tt. Tree buffers are reported beside them.
set worst [dict create sink {0.0 ""} tree {0.0 ""}]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set cell [get_property [get_property $pin instance] ref_name]
    set kind [expr {[regexp {^(BUF|INV|HB)} $cell] ? "tree" : "sink"}]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
}
foreach kind {sink tree} {
    lassign [dict get $worst $kind] slew pin
    puts [format "clock %s slew at %s: %.1f ps at %s" $kind $view_corner $slew $pin]
}
if {$view_corner eq "tt" && [lindex [dict get $worst sink] 0] > $clock_slew_most} {
    error [format "views: clock pin slew %.1f ps at tt is over %.0f ps" [lindex [dict get $worst sink] 0] $clock_slew_most]
}
