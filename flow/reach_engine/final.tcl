# ==========================================================================
# final.tcl   final database, DEF, netlist and parasitics
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage fill
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the design in memory.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ==========================================================================
# Parasitics and timing
# ==========================================================================
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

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
