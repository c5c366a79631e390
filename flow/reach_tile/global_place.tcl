# ==========================================================================
# global_place.tcl   first global placement, before the chains
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage power
set_routing_layers -signal $signal_layers -clock $clock_layers

# The density target lies a little above the 62% start, so the port and
# repair buffers still find room beside their drivers.
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage global_place
save_stage global_place
