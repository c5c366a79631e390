# ==========================================================================
# stage.tcl   loading, saving and reporting a flow stage
# ==========================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# The flow times with scan_en free, which adds the shift paths to every
# hold repair. scan_en is static in every sign-off mode, so its own setup
# paths (to the scan flops and the clock gates' SE pins) are not timed here.
proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc constraints/$::level/func.sdc
    set_false_path -setup -from [get_ports scan_en]
}

# The layout tool's own settings, kept with the tools, apply once a
# design is loaded.
proc load_stage {name} {
    read_db $::build_dir/$name.odb
    if {[info exists ::env(LAYOUT_HOOKS)]} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Cells that do logic, without taps, fill and macros
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr count
    }
    return $count
}

# Worst slack (ps) of one corner, max for setup and min for hold
proc corner_slack {corner min_max} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} { return [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] }
    }
    error "stage: no corner $corner"
}

proc report_stage {name} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set lines [list \
        [format "%-12s %s"       stage $name] \
        [format "%-12s %d"       cells [logic_cells]] \
        [format "%-12s %.1f ps"  wns $wns] \
        [format "%-12s %.1f ps"  tns $tns]]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        lappend lines [format "%-12s %.1f ps" "hold $corner" [corner_slack $corner min]]
    }
    sta::with_output_to_variable area { report_design_area }
    sta::with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    set out [open $::report_dir/$name.rpt w]
    puts $out [join $lines \n]
    puts $out $area
    puts $out $paths
    close $out
    puts [join $lines \n]
    puts $area
}
