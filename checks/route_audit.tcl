# ==========================================================================
# route_audit.tcl   constraints, timing and layout of a routed level
# ==========================================================================
# LEVEL, BUILD_DIR, AUDIT_DATABASE, AUDIT_MODE, AUDIT_LAYOUT (1 adds the
# layout checks), AUDIT_PENDING, AUDIT_REPORT_DIR and optionally AUDIT_SDC
# come from the environment. Exits 1 on a failure that no pending row
# covers.

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set database   $::env(AUDIT_DATABASE)
set mode       $::env(AUDIT_MODE)
set layout     $::env(AUDIT_LAYOUT)
set report_dir $::env(AUDIT_REPORT_DIR)
file mkdir $report_dir

# ==========================================================================
# Verdicts and pending rows
# ==========================================================================
# A pending row is NAME:CHECK[:ITEM] and a reason, with * allowed in NAME
# and ITEM. Lines that start with # and rows of other keys are skipped. A
# NAME of flow-LEVEL holds what only this audit reads, because the sign-off
# command takes a row with the level's own name as its own.
set pending {}
if {[file exists $::env(AUDIT_PENDING)]} {
    set handle [open $::env(AUDIT_PENDING)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s*(.*)$} $line -> key reason]} continue
        set parts [split $key :]
        if {[llength $parts] < 2} continue
        lappend pending [list [lindex $parts 0] [lindex $parts 1] [join [lrange $parts 2 end] :] $key]
    }
    close $handle
}

set failures 0
set covered  0
proc verdict {check item passed text} {
    if {$passed} {
        puts [format "pass    %-10s %-22s %s" $check $item $text]
        return
    }
    foreach row $::pending {
        lassign $row name row_check row_item key
        if {(![string match $name $::level] && ![string match $name flow-$::level]) || $row_check ne $check} continue
        if {$row_item ne "" && ![string match $row_item $item]} continue
        puts [format "pending %-10s %-22s %s (covered by %s)" $check $item $text $key]
        incr ::covered
        return
    }
    puts [format "FAIL    %-10s %-22s %s" $check $item $text]
    incr ::failures
}

proc finish {} {
    puts "route audit $::level $::mode: $::failures failed, $::covered pending"
    exit [expr {$::failures ? 1 : 0}]
}

# ==========================================================================
# Design
# ==========================================================================
source flow/common/platform.tcl
if {$level eq "reach_engine"} {
    source flow/reach_engine/settings.tcl
    source flow/reach_engine/tile_views.tcl
}
if {![file exists $database]} {
    verdict database load 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]

# The timer reads the layout as sign-off does
source flow/timing/signoff_timing.tcl
signoff_timer
puts "audit: $level $mode on $database"

# ==========================================================================
# Parasitics
# ==========================================================================
# The final stage writes its own extraction. Any other routed database is
# written as a DEF here and extracted as sign-off extracts, and the timer
# reads the result back. A layout that cannot be extracted is not timed,
# and its layout checks still run.
set spef [file rootname $database].spef
set timed 1
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    set def  $report_dir/[file tail [file rootname $database]].def
    set spef $report_dir/[file tail [file rootname $database]].spef
    set lefs [expr {$level eq "reach_engine" ? [list $tile_lef] : {}}]
    if {[catch {
        write_def $def
        signoff_parasitics $def $spef $lefs
    } message]} {
        verdict slack parasitics/$mode 0 "no timing, extraction failed: $message"
        set timed 0
    }
} elseif {$timed} {
    read_spef $spef
}
if {$timed} {
    puts "audit: parasitics from $spef"
}

# ==========================================================================
# Constraints
# ==========================================================================
# Every warning that the timer gives while it reads the mode's file is an
# object that a command does not find, or a command that does nothing. The
# port budgets count from the registers' mean clock arrival, so the file
# is read once the tree's wires have parasitics.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : "constraints/$level/$mode.sdc"}]
if {$timed && ![file exists $sdc]} {
    verdict sdc read/$mode 0 "$sdc is missing"
    set timed 0
}
if {$timed && [catch { sta::with_output_to_variable sdc_text { read_sdc $sdc } } message]} {
    verdict sdc read/$mode 0 "$sdc: $message"
    set timed 0
}
if {$timed} {
    set unmatched [regexp -all -inline -line {^\[WARNING [^\]]+\].*(?:not found|does nothing|matches nothing).*$} $sdc_text]
    verdict sdc unmatched/$mode [expr {[llength $unmatched] == 0}] \
        "[llength $unmatched] warnings while $sdc was read [lrange $unmatched 0 2]"
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================
if {$timed} {
    set endpoint_report $report_dir/unconstrained_$mode.rpt
    check_setup -verbose -unconstrained_endpoints > $endpoint_report
    set handle [open $endpoint_report]
    set endpoint_text [read $handle]
    close $handle
    set endpoints [lmap endpoint [regexp -all -inline -line {^\s+\S+$} $endpoint_text] { string trim $endpoint }]
    set counted 0
    regexp {(\d+) unconstrained endpoints} $endpoint_text -> counted
    set unread [expr {$counted != [llength $endpoints]}]

    # An output port that is the source of a generated clock forwards that
    # clock (the tile's row_clk), so it is a clock pin, not a data endpoint.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
        }
    }
    set forwarded [lmap endpoint $endpoints { expr {$endpoint in $clock_ports ? $endpoint : [continue]} }]
    set endpoints [lmap endpoint $endpoints { expr {$endpoint in $clock_ports ? [continue] : $endpoint} }]
    if {[llength $forwarded]} {
        puts "audit: [llength $forwarded] output ports forward a generated clock and are not data endpoints"
    }
    verdict constrained unconstrained/$mode [expr {[llength $endpoints] == 0 && !$unread}] \
        "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 3][expr {$unread ? ", $counted counted but not all read" : ""}]"
}

# ==========================================================================
# Slack
# ==========================================================================
foreach scene [expr {$timed ? [sta::scenes] : {}}] {
    set corner [$scene name]
    foreach {kind min_max} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        verdict slack $kind/$mode/$corner [expr {$slack >= 0}] [format "worst slack %.1f ps" $slack]
        if {$slack < 0} {
            report_checks -path_delay $min_max -scene $corner -group_path_count 20 -slack_max 0 \
                -format end > $report_dir/${kind}_${mode}_$corner.rpt
        }
    }
}

if {!$layout} { finish }

# ==========================================================================
# Placement and macros
# ==========================================================================
set legal [expr {![catch { check_placement -verbose -report_file_name $report_dir/placement.rpt } message]}]
verdict placement legal $legal [expr {$legal ? "check_placement found no fault" : $message}]

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set loose {}
set outside {}
foreach macro $macros {
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend loose [$macro getName] }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend outside [$macro getName] }
}
set overlaps {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
# The top holds the SRAMs and the tiles, and the tile holds no macro.
set macros_expected [expr {$level eq "reach_engine"}]
verdict macros placed [expr {([llength $macros] > 0) == $macros_expected && [llength $loose] == 0}] \
    "[llength $macros] macros, [llength $loose] not placed [lrange $loose 0 3]"
verdict macros inside [expr {[llength $outside] == 0}] \
    "[llength $outside] macros beyond the core [lrange $outside 0 3]"
verdict macros overlap [expr {[llength $overlaps] == 0}] \
    "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

# ==========================================================================
# Supply pins
# ==========================================================================
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict grid supply_pins [expr {[llength $open_supply] == 0}] \
    "[llength $open_supply] supply pins off their supply net [lrange $open_supply 0 3]"

foreach net_name {VDD VSS} {
    set joined [expr {![catch { check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.rpt } message]}]
    verdict grid $net_name $joined [expr {$joined ? "every shape of $net_name is joined" : $message}]
}

# ==========================================================================
# Routing
# ==========================================================================
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict routing unrouted [expr {[llength $unrouted] == 0}] \
    "[llength $unrouted] signal nets without wires [lrange $unrouted 0 3]"

# At the top every row-bus net joins an SRAM pin to the tile pin facing
# it, and must be one straight M4 run at the pins' height, with no via.
if {$level eq "reach_engine"} {
    set bent {}
    set row_nets 0
    set decoder [odb::dbWireDecoder]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            incr row_nets
            set wire [$net getWire]
            set straight [expr {$wire ne "NULL"}]
            set heights {}
            if {$straight} {
                $decoder begin $wire
                while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                    if {$step in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} { set straight 0 }
                    set layer [$decoder getLayer]
                    if {$layer ne "NULL" && [$layer getName] ne "M4"} { set straight 0 }
                    if {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                        lappend heights [lindex [$decoder getPoint] 1]
                    }
                }
            }
            if {!$straight || [llength [lsort -unique $heights]] > 1} { lappend bent [$net getName] }
        }
    }
    verdict routing row_bus [expr {$row_nets > 0 && [llength $bent] == 0}] \
        "$row_nets row-bus nets, [llength $bent] not one straight M4 run [lrange $bent 0 3]"
}

set drc_report $report_dir/drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
    verdict routing markers 0 "the router's check wrote no report $drc_report"
} else {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    verdict routing markers [expr {$markers == 0}] "$markers markers from the router's check, in $drc_report"
}

finish
