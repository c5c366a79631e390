# ==========================================================================
# sdc.tcl   stand-alone hand-off constraints of one mode
# ==========================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set mode      $::env(HANDOFF_MODE)

source flow/common/platform.tcl
if {$level eq "reach_engine"} {
    source flow/reach_engine/settings.tcl
    source flow/reach_engine/tile_views.tcl
}

read_db $build_dir/final.odb
read_spef -corner ss $build_dir/handoff_ss.spef
read_spef -corner ff $build_dir/handoff_ff.spef

# ==========================================================================
# Mode constraints
# ==========================================================================
# The port budgets take their reference register from the mean clock
# arrival on the extracted tree, so the SPEF is read first. The written
# file holds that register by name and sources nothing.
set ::clock_tree_built 1
set source_sdc constraints/$level/$mode.sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set sdc_file $build_dir/handoff_$mode.sdc
write_sdc -digits 4 $sdc_file

# ==========================================================================
# Origin
# ==========================================================================
set written [open $sdc_file]
set text [read $written]
close $written
if {![regexp -line {^create_clock } $text]} { error "handoff: $sdc_file holds no clock" }

# The writer names the ss library in every driving cell, which a session
# with only the tt or ff libraries cannot find, so the library is dropped
# and the cell is found in whichever corner is loaded.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

set origin [list \
    "# $level, mode $mode, times in ps and capacitances in fF" \
    "# Written from $build_dir/final.odb, $build_dir/handoff_ss.spef," \
    "# $build_dir/handoff_ff.spef and $source_sdc."]
set out [open $sdc_file w]
puts $out [join $origin \n]
puts -nonewline $out $text
close $out
