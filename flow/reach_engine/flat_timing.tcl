# ==========================================================================
# flat_timing.tcl   top and tiles timed flat in one mode
# ==========================================================================
# The tiles are read as their final netlists with their own parasitics,
# so paths across the tile boundary and the tiles' clock trees are timed
# as built, not through the tile's timing views.

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/checks.tcl

set mode     $::env(FLAT_MODE)
set tile_dir [expr {[info exists ::env(FLAT_TILE_DIR)] ? $::env(FLAT_TILE_DIR) : "[file dirname $build_dir]/reach_tile"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)]  ? $::env(FLAT_TOP_SPEF)  : "$build_dir/final.spef"}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : "$tile_dir/final.spef"}]
foreach file [list $tile_dir/final.v $build_dir/final.v $top_spef $tile_spef] {
    if {![file exists $file]} { error "flat timing: $file is missing" }
}

read_verilog $tile_dir/final.v
read_verilog $build_dir/final.v
link_design -hier reach_engine

# ==========================================================================
# Parasitics and constraints
# ==========================================================================
read_spef $top_spef
set tiles [lmap cell [get_cells u_tile_*] { get_full_name $cell }]
set tiles [lsort -dictionary [lsearch -all -inline -regexp $tiles {^u_tile_\d+$}]]
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# The sign-off reading of each mode: scan_en and the scan inputs are held
# by the mode's case analysis, and the clocks are propagated. The port
# budgets' reference register is chosen from the clock arrivals when the
# file is read, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc constraints/reach_engine/$mode.sdc
set_propagated_clock [all_clocks]
puts "flat $mode: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] cells"

# ==========================================================================
# Slack by corner
# ==========================================================================
set failures 0
set out [open $report_dir/flat_$mode.rpt w]
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line  [format "flat %-5s %-2s setup %7.1f ps  hold %7.1f ps" $mode [$scene name] $setup $hold]
    puts $line
    puts $out $line
    if {$setup < 0 || $hold < 0} { incr failures }
}
# ==========================================================================
# One clock arrival for both levels
# ==========================================================================
# The top's tree must put the tiles' registers on the strip's arrival.
# Every tenth tile flop is sampled, which is plenty for a mean.
if {$mode ne "shift"} {
    set top_clocks  [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set tile_clocks {}
    foreach tile $tiles {
        set pins [get_pins -of_objects [get_cells $tile/* -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
        for {set index 0} {$index < [llength $pins]} {incr index 10} { lappend tile_clocks [lindex $pins $index] }
    }
    foreach scene [sta::scenes] {
        set top_mean  [mean [clock_arrivals $top_clocks [$scene name]]]
        set tile_mean [mean [clock_arrivals $tile_clocks [$scene name]]]
        set line [format "flat %-5s %-2s clock arrival: top flops %.1f ps, tile flops %.1f ps, apart %.1f ps" \
            $mode [$scene name] $top_mean $tile_mean [expr {$tile_mean - $top_mean}]]
        puts $line
        puts $out $line
    }
}

sta::with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
}
puts $out $paths
close $out

if {$failures} { error "flat timing: negative slack in mode $mode" }
