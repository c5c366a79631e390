# ==========================================================================
# v0_repair.tcl   routed M1 kept off the cells' V0 cuts (procedures)
# ==========================================================================
# Sourced by each level's v0_repair stage once its routed database is
# loaded. v0_repair_rounds BOTTOM TOP REACHES searches the layout for
# cuts and routes the nets at each cut again, on layers BOTTOM to TOP,
# until a search finds none.

# ==========================================================================
# Cuts under routed M1
# ==========================================================================
# The layout is streamed with the kit's cells, whose V0 cuts the database
# does not hold, and searched for cuts with routed M1 past every side.
proc v0_find_sites {round} {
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
proc v0_nets_at {block x y} {
    set nets {}
    foreach inst [$block getInsts] {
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

# Signal nets of the cells that reach into a square of half side REACH
# around a point. Clock nets stay, since their wires set the tree's
# arrivals.
proc v0_nets_near {block x y reach} {
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        if {$x + $reach < [$box xMin] || $x - $reach > [$box xMax] ||
            $y + $reach < [$box yMin] || $y - $reach > [$box yMax]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[v0_clock_net $net]} continue
            lappend nets $net
        }
    }
    lsort -unique $nets
}

proc v0_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        if {[[$iterm getMTerm] getName] in {CLK GCLK}} { return 1 }
    }
    return 0
}

# Router markers of a report, each as its centre in dbu
proc v0_markers {report dbu} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set centres {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline -line \
            {^\s*bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} $text] {
        lappend centres [list [expr {round(($x1 + $x2) / 2.0 * $dbu)}] [expr {round(($y1 + $y2) / 2.0 * $dbu)}]]
    }
    set count [regexp -all -line {^violation type:} $text]
    if {$count != [llength $centres]} { error "v0_repair: $count markers but [llength $centres] boxes in $report" }
    return $centres
}

# ==========================================================================
# Rounds of repair
# ==========================================================================
# Each cut gets an M1 obstruction of its own size while its nets are
# routed again, so the router reaches the pin elsewhere. The obstructions
# go once the round is routed. REACHES lists the tries of a round: at
# each, the nets of the cells within that many um of each cut, and of
# each marker that the try before left, are routed again as well, which
# gives the router room where a pin has few other ways in. A reach of 0
# routes only the nets at the cut.
proc v0_repair_rounds {bottom_layer top_layer reaches {rounds_most 3}} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set m1       [[ord::get_db_tech] findLayer M1]
    set cut_half [expr {round(0.009 * $dbu)}]
    set drc_file $::report_dir/v0_repair_drc.rpt

    for {set round 1} {1} {incr round} {
        set sites [v0_find_sites $round]
        puts "v0_repair: round $round, [llength $sites] cuts under routed M1"
        if {![llength $sites]} break
        if {$round > $rounds_most} { error "v0_repair: [llength $sites] cuts left after $rounds_most rounds" }

        set points {}
        set cut_nets {}
        foreach site $sites {
            lassign $site x_um y_um
            set x [expr {round($x_um * $dbu)}]
            set y [expr {round($y_um * $dbu)}]
            set here [v0_nets_at $block $x $y]
            if {![llength $here]} { error "v0_repair: no signal pin at ($x_um, $y_um)" }
            lappend points [list $x $y]
            foreach net $here {
                puts "v0_repair: ([format %.3f $x_um], [format %.3f $y_um]) on [$net getName]"
                lappend cut_nets $net
            }
        }

        set markers {}
        foreach reach_um $reaches {
            set nets $cut_nets
            if {$reach_um > 0} {
                set reach [expr {round($reach_um * $dbu)}]
                foreach point [concat $points $markers] {
                    lappend nets {*}[v0_nets_near $block {*}$point $reach]
                }
            }
            set nets [lsort -unique $nets]
            puts "v0_repair: round $round, reach $reach_um um, [llength $nets] nets routed again"

            global_route -start_incremental
            if {![info exists obstructions]} {
                set obstructions {}
                foreach point $points {
                    lassign $point x y
                    lappend obstructions [odb::dbObstruction_create $block $m1 \
                        [expr {$x - $cut_half}] [expr {$y - $cut_half}] [expr {$x + $cut_half}] [expr {$y + $cut_half}]]
                }
            }
            foreach net $nets {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            global_route -end_incremental
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -output_drc $drc_file -verbose 1

            set markers [v0_markers $drc_file $dbu]
            puts "v0_repair: round $round, reach $reach_um um, [llength $markers] router markers"
            if {![llength $markers]} break
        }
        foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
        unset obstructions
        if {[llength $markers]} { error "v0_repair: [llength $markers] router markers, in $drc_file" }
    }
}
