# ==========================================================================
# route_timing.tcl   constraints and timing of a routed level, for the route audit
# ==========================================================================
# Runs on the DEF of a routed level, in the program that reads the mode as
# the sign-off command does (see checks.mk), one mode and one corner a
# session as sign-off times them: with several corners loaded, a generated
# clock's latency mixes them. LEVEL, BUILD_DIR, AUDIT_DEF, AUDIT_MODE,
# AUDIT_CORNER, AUDIT_PENDING, AUDIT_REPORT_DIR and optionally AUDIT_SDC
# come from the environment, and AUDIT_HOOKS, when not empty, names the
# timer settings that make that program read as sign-off does. Exits 1 on
# a failure that no pending row covers.

set level          $::env(LEVEL)
set build_dir      $::env(BUILD_DIR)
set def            $::env(AUDIT_DEF)
set mode           $::env(AUDIT_MODE)
set corner         $::env(AUDIT_CORNER)
set report_dir     $::env(AUDIT_REPORT_DIR)
set audit_label    "$mode $corner"
set timing_corners [list $corner]
file mkdir $report_dir
source checks/audit_verdicts.tcl

# ==========================================================================
# Design
# ==========================================================================
# The kit's Liberty views follow the DEF, and the tile's follow the kit's.
source checks/timer_views.tcl
if {$corner ni {ss ff}} {
    verdict slack corner/$mode 0 "no corner $corner"
    finish
}
set lefs {}
if {$level eq "reach_engine"} {
    source flow/reach_engine/settings.tcl
    set lefs [list $tile_lef]
    set tile_libs [dict create $corner [dict get $tile_libs $corner]]
}
if {![file exists $def]} {
    verdict database load 0 "$def is missing"
    finish
}
read_kit_lefs
foreach lef $lefs { read_lef $lef }
read_def $def
read_kit_liberty
if {$level eq "reach_engine"} { source flow/reach_engine/tile_views.tcl }
if {[info exists ::env(AUDIT_HOOKS)] && $::env(AUDIT_HOOKS) ne ""} { source $::env(AUDIT_HOOKS) }
puts "audit: $level $mode $corner on $def"

# ==========================================================================
# Parasitics
# ==========================================================================
# The final stage writes its own extraction beside its DEF. Any other DEF
# is extracted as sign-off extracts, once, beside it, and every session
# reads the result. A layout that cannot be extracted is not timed.
source flow/timing/signoff_timing.tcl
set spef [file rootname $def].spef
set timed 1
if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    if {[catch { signoff_parasitics $def $spef $lefs } message]} {
        verdict slack parasitics/$mode 0 "no timing, extraction failed: $message"
        finish
    }
} else {
    read_spef $spef
}
puts "audit: parasitics from $spef"

# ==========================================================================
# Constraints
# ==========================================================================
# Every warning that the timer gives while it reads the mode's file is an
# object that a command does not find, or a command that does nothing. The
# port budgets count from the registers' mean clock arrival, so the file
# is read once the tree's wires have parasitics. The warnings are taken
# from a file, since this program loses the constraints when they are read
# inside a captured command.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : "constraints/$level/$mode.sdc"}]
if {![file exists $sdc]} {
    verdict sdc read/$mode 0 "$sdc is missing"
    finish
}
set sdc_log $report_dir/sdc_${mode}_$corner.log
sta::redirect_file_begin $sdc_log
set failed [catch { read_sdc $sdc } message]
sta::redirect_file_end
if {$failed} {
    verdict sdc read/$mode 0 "$sdc: $message"
    finish
}
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
set unmatched [regexp -all -inline -line {^\[WARNING [^\]]+\].*(?:not found|does nothing|matches nothing|no valid objects).*$} $sdc_text]
verdict sdc unmatched/$mode [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] warnings while $sdc was read [lrange $unmatched 0 2]"
if {[llength [all_clocks]] == 0} {
    verdict sdc read/$mode 0 "$sdc defines no clock"
    finish
}
set_propagated_clock [all_clocks]

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================
set endpoint_report $report_dir/unconstrained_${mode}_$corner.rpt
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
verdict constrained unconstrained/$mode/$corner [expr {[llength $endpoints] == 0 && !$unread}] \
    "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 3][expr {$unread ? ", $counted counted but not all read" : ""}]"

# ==========================================================================
# Slack
# ==========================================================================
# A design with no timed path reads an endless slack, which is a failure.
set scene [sta::find_scene $corner]
foreach {kind min_max} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    if {$slack > 1e6} {
        verdict slack $kind/$mode/$corner 0 "no timed path"
        continue
    }
    verdict slack $kind/$mode/$corner [expr {$slack >= 0}] [format "worst slack %.1f ps" $slack]
    if {$slack < 0} {
        report_checks -path_delay $min_max -group_path_count 20 -slack_max 0 \
            -format end > $report_dir/${kind}_${mode}_$corner.rpt
    }
}

finish
