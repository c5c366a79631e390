# ==========================================================================
# eco.tcl   threshold swaps on the update bus hold buffers
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_before

# ==========================================================================
# Update bus window
# ==========================================================================
# Hold repair at the tree stage buffers the update inputs against clock
# estimates, and routed wires leave up to 25 ps of hold to spare at FF on
# paths that are short of setup at SS. A faster threshold flavour of a
# hold buffer has the same footprint and pins, so it needs no new routing.
# Buffers nearest the register are swapped first, and a swap that leaves
# less than the hold floor at either corner is taken back.
proc endpoint_slack {pin min_max scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $min_max -scenes $scene] 0]
    if {$path eq ""} { return 1e9 }
    get_property $path slack
}

proc faster_flavour {master} {
    foreach {from to} {_R _L _L _SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
set endpoints [get_fanout -from $update_inputs -endpoints_only -flat]
set swapped 0
foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[endpoint_slack $pin max ss] >= $eco_update_setup_target} continue
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0]
    set buffers {}
    foreach point [get_property $path points] {
        set cell [[get_property $point pin] instance]
        if {[string match hold* [get_full_name $cell]] && [get_full_name $cell] ni $buffers} {
            set buffers [linsert $buffers 0 [get_full_name $cell]]
        }
    }
    foreach buffer $buffers {
        while {[endpoint_slack $pin max ss] < $eco_update_setup_target} {
            set master [get_property [get_cells $buffer] ref_name]
            set faster [faster_flavour $master]
            if {$faster eq ""} break
            replace_cell $buffer $faster
            if {[endpoint_slack $pin min ff] < $eco_hold_floor || [endpoint_slack $pin min ss] < $eco_hold_floor} {
                replace_cell $buffer $master
                break
            }
            incr swapped
        }
    }
    puts [format "eco %-50s setup ss %6.1f ps  hold ff %6.1f ps" $name \
        [endpoint_slack $pin max ss] [endpoint_slack $pin min ff]]
}
puts "eco: $swapped threshold swaps"

# ==========================================================================
# Checks
# ==========================================================================
set markers [router_violations $report_dir/eco_drc.rpt]
set faults  [check_wiring]
puts "router violations: $markers, wiring faults: $faults"

report_port_skew
report_stage eco
save_stage eco
if {$markers || $faults} {
    error "eco left $markers router violations and $faults wiring faults"
}
