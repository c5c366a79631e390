# ==========================================================================
# audit_verdicts.tcl   verdicts and pending rows of the route audit
# ==========================================================================
# Sourced by route_layout.tcl and route_timing.tcl once ::level and
# ::audit_label are set. AUDIT_PENDING names the pending file.
#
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
    puts "route audit $::level $::audit_label: $::failures failed, $::covered pending"
    exit [expr {$::failures ? 1 : 0}]
}
