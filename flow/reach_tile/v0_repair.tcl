# ==========================================================================
# v0_repair.tcl   routed M1 kept off the cells' V0 cuts
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m1    [[ord::get_db_tech] findLayer M1]
set cut_half [expr {round(0.009 * $dbu)}]

# ==========================================================================
# Cuts under routed M1
# ==========================================================================
# The layout is streamed with the kit's cells, whose V0 cuts the database
# does not hold, and searched for cuts with routed M1 past every side.
proc find_sites {round} {
    set def    $::build_dir/v0_repair.def
    set gds    $::build_dir/v0_repair.gds
    set report $::report_dir/v0_sites_$round.csv
    write_def $def
    exec $::env(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$def -rd gds_file=$gds -rd top=$::level \
        -rd lefs=$::env(STREAM_LEFS) -rd cell_gds=$::env(STREAM_GDS) -rd empty_cells=$::env(STREAM_EMPTY) \
        >@ stdout 2>@ stderr
    exec $::env(KLAYOUT) -zz -r flow/common/v0_sites.py -rd gds_file=$gds -rd report=$report -rd top=$::level \
        >@ stdout 2>@ stderr
    set file [open $report]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    file delete $def $gds
    lmap line $lines { split $line , }
}

# Nets whose pins lie under a point, from the pins' boxes
proc nets_at {x y} {
    set nets {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {$x < [$pin xMin] || $x > [$pin xMax] || $y < [$pin yMin] || $y > [$pin yMax]} continue
            lappend nets $net
        }
    }
    lsort -unique $nets
}

# ==========================================================================
# Rounds of repair
# ==========================================================================
# Each cut gets an M1 obstruction of its own size while its nets are
# routed again, so the router reaches the pin elsewhere. The obstructions
# go once the round is routed.
set rounds_most 3
for {set round 1} {1} {incr round} {
    set sites [find_sites $round]
    puts "v0_repair: round $round, [llength $sites] cuts under routed M1"
    if {![llength $sites]} break
    if {$round > $rounds_most} { error "v0_repair: [llength $sites] cuts left after $rounds_most rounds" }

    global_route -start_incremental
    set obstructions {}
    set nets {}
    foreach site $sites {
        lassign $site x_um y_um
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set here [nets_at $x $y]
        if {![llength $here]} { error "v0_repair: no signal pin at ($x_um, $y_um)" }
        lappend obstructions [odb::dbObstruction_create $block $m1 \
            [expr {$x - $cut_half}] [expr {$y - $cut_half}] [expr {$x + $cut_half}] [expr {$y + $cut_half}]]
        foreach net $here {
            puts "v0_repair: ([format %.3f $x_um], [format %.3f $y_um]) on [$net getName]"
            lappend nets $net
        }
    }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/v0_repair_drc.rpt -verbose 1
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

    set drc_report [open $report_dir/v0_repair_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $drc_report]]
    close $drc_report
    if {$markers > 0} { error "v0_repair: $markers router markers, in $report_dir/v0_repair_drc.rpt" }
}

# Written ahead of extraction, which drops the router's patches.
save_stage v0_repair

# ==========================================================================
# Routed timing
# ==========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage v0_repair
