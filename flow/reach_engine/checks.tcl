# ==========================================================================
# checks.tcl   port register arrival and router markers
# ==========================================================================

# Clock arrival at each pin, the mean of early and late, in ps
proc clock_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Every register on a path to or from an update, result or scan-out port must lie
# within the port skew limit of the mean arrival over the strip's flops.
proc port_clock_pins {} {
    set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
    set port_cells [concat \
        [get_cells -of_objects [get_fanout -from $update_inputs -endpoints_only -flat]] \
        [get_cells -of_objects [get_fanin -to [get_ports {upd_ready res_* scan_out*}] -startpoints_only -flat]]]
    get_pins -of_objects [get_cells $port_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"
}

proc report_port_skew {} {
    set port_clocks  [port_clock_pins]
    set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set worst 0.0
    foreach corner [sta::scenes] {
        set name   [$corner name]
        set level  [mean [clock_arrivals $strip_clocks $name]]
        set ports  [clock_arrivals $port_clocks $name]
        set spread [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $level)} }]]
        set worst  [expr {max($worst, $spread)}]
        puts [format "port registers at %s: %d, mean arrival %.1f ps, farthest %.1f ps from it (limit %d)" \
            $name [llength $ports] $level $spread $::port_skew_limit]
    }
    return $worst
}

# Markers that the router's own check finds on the routed design. Its
# report has one entry per marker, and a missing report counts as a fault.
proc router_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { error "router check wrote no report $report" }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# ==========================================================================
# Repairs that case analysis would hide
# ==========================================================================
# Electrical repair passes over nets that case analysis holds constant, but
# sign-off limits their slew as well. test_mode reaches every tile, so
# the repair runs with its case lifted and then puts it back.
set test_pins {test_mode}
proc lift_test_pins {} {
    unset_case_analysis [get_ports $::test_pins]
}
proc restore_test_pins {} {
    set_case_analysis 0 [get_ports $::test_pins]
}
