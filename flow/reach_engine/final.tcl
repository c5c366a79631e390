# ==========================================================================
# final.tcl   final database, DEF, netlist and parasitics
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl
source flow/common/clock.tcl

load_stage fill
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ==========================================================================
# Parasitics and timing
# ==========================================================================
signoff_timer
signoff_parasitics $build_dir/final.def $build_dir/final.spef [list $tile_lef]

# The port budgets' reference register is chosen when the constraints are
# read, so they are read again on the extracted wires.
read_constraints
set_propagated_clock [all_clocks]

report_port_skew
report_stage final
sta::with_output_to_variable hold {
    report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
}
set out [open $report_dir/final_hold.rpt w]
puts $out $hold
close $out
report_worst_slack -min

# ==========================================================================
# Row bus
# ==========================================================================
# Each SRAM's clock comes through its tile's arc from clk to row_clk, so
# every SRAM clock pin must carry clk, and the paths of both directions
# are reported at both corners.
set sram_cells [get_cells -filter "ref_name == $sram_master"]
set unclocked {}
foreach sram $sram_cells {
    set pin [get_pins [get_full_name $sram]/clk]
    if {[catch { clock_arrival $pin ss }]} { lappend unclocked [get_full_name $pin] }
}
puts "row bus: [llength $sram_cells] SRAMs, [llength $unclocked] clock pins without clk [lrange $unclocked 0 3]"

set reads  [get_pins -of_objects $sram_cells -filter "direction == output"]
set writes [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
sta::with_output_to_variable row_paths {
    foreach corner {ss ff} {
        foreach through [list $reads $writes] {
            report_checks -through $through -path_delay max -scene $corner -format full_clock_expanded -digits 1
            report_checks -through $through -path_delay min -scene $corner -format full_clock_expanded -digits 1
        }
    }
}
set out [open $report_dir/final_row_bus.rpt w]
puts $out $row_paths
close $out
foreach corner {ss ff} {
    foreach {kind through} [list read $reads write $writes] {
        set setup [get_property [lindex [find_timing_paths -through $through -path_delay max -scenes $corner] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -through $through -path_delay min -scenes $corner] 0] slack]
        puts [format "row bus %-5s at %s: setup %.1f ps, hold %.1f ps" $kind $corner $setup $hold]
    }
}
if {[llength $unclocked]} { error "final: [llength $unclocked] SRAM clock pins carry no clock" }
