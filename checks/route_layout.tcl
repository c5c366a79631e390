# ==========================================================================
# route_layout.tcl   layout of a routed level, for the route audit
# ==========================================================================
# Runs in the layout tool on its routed database. LEVEL, BUILD_DIR,
# AUDIT_DATABASE, AUDIT_PENDING and AUDIT_REPORT_DIR come from the
# environment, and AUDIT_DEF, if set, names a DEF to write for the timing
# part of the audit (route_timing.tcl). Exits 1 on a failure that no
# pending row covers.

set level       $::env(LEVEL)
set build_dir   $::env(BUILD_DIR)
set database    $::env(AUDIT_DATABASE)
set report_dir  $::env(AUDIT_REPORT_DIR)
set audit_label layout
file mkdir $report_dir
source checks/audit_verdicts.tcl

# ==========================================================================
# Design
# ==========================================================================
source flow/common/platform.tcl
if {$level eq "reach_engine"} {
    source flow/reach_engine/settings.tcl
}
if {![file exists $database]} {
    verdict database load 0 "$database is missing"
    finish
}
read_db $database
set block [ord::get_db_block]
puts "audit: $level layout on $database"
if {[info exists ::env(AUDIT_DEF)]} {
    write_def $::env(AUDIT_DEF)
    puts "audit: wrote $::env(AUDIT_DEF)"
}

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
