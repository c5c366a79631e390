# ==========================================================================
# start_utilization.tcl   tile utilization at the start of placement
# ==========================================================================
# CHECK_DATABASE comes from the environment: the database that placement
# starts from, which holds the scan flops and taps but none of the cells
# that placement and repair add. Its standard cells must fill 62% of the
# core, to half a point. The tile holds no macros, and any macro counts
# as a failure.

set database  $::env(CHECK_DATABASE)
set target    0.62
set tolerance 0.005

if {![file exists $database]} {
    puts [format "%-6s %-18s %s" FAIL start_utilization "$database is missing"]
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Standard cells over the core, without fill
set used   0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros; continue }
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {$used / $area}]

set passed [expr {abs($utilization - $target) <= $tolerance && $macros == 0}]
puts [format "%-6s %-18s %.1f%% (standard cells %.0f um2, core %.0f um2, %d macros) in %s, target %.0f%%" \
    [expr {$passed ? "pass" : "FAIL"}] start_utilization [expr {100 * $utilization}] $used $area $macros \
    $database [expr {100 * $target}]]
exit [expr {$passed ? 0 : 1}]
