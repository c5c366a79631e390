# ==========================================================================
# v0_repair.tcl   routed M1 kept off the cells' V0 cuts
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/common/v0_repair.tcl
lassign [split $signal_layers -] bottom_layer top_layer
v0_repair_rounds $bottom_layer $top_layer {0 0.6 1.2}

# Written ahead of extraction, which drops the router's patches.
save_stage v0_repair

# ==========================================================================
# Routed timing
# ==========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage v0_repair
