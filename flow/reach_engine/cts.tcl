# ==========================================================================
# cts.tcl   clock trees of the strip and the tiles, then repair
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Trees
# ==========================================================================
# One tree for clk reaches the strip's flops and the eight tile clock pins,
# and one for ring_clk the ring node. The builder takes each tile's own
# insertion delay from its timing view, so the tile pins are clocked early
# by that much and the tile registers share the strip's arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# ==========================================================================
# Port registers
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

# Every register on a path to or from an update or result port must lie
# within the port skew limit of the mean arrival over the strip's flops.
set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
set port_cells [concat \
    [get_cells -of_objects [get_fanout -from $update_inputs -endpoints_only -flat]] \
    [get_cells -of_objects [get_fanin -to [get_ports {upd_ready res_*}] -startpoints_only -flat]]]
set port_clocks [get_pins -of_objects [get_cells $port_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
proc report_port_skew {} {
    foreach corner [sta::scenes] {
        set name   [$corner name]
        set level  [mean [clock_arrivals $::strip_clocks $name]]
        set ports  [clock_arrivals $::port_clocks $name]
        set spread [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $level)} }]]
        puts [format "port registers at %s: %d, mean arrival %.1f ps, farthest %.1f ps from it (limit %d)" \
            $name [llength $ports] $level $spread $::port_skew_limit]
    }
}
report_port_skew

# ==========================================================================
# Timing repair with the built trees
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_port_skew

report_stage cts
save_stage cts
