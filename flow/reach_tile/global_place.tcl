# ==========================================================================
# global_place.tcl   first global placement, before the chains
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage power
set_routing_layers -signal $signal_layers -clock $clock_layers

# The lane logic fills about 35% of the rows between the columns. A density
# target near that fill spreads the lanes over the whole column height and
# cost 70 ps on the queue's credit count and the configuration broadcast,
# so the lanes are packed at a fixed, higher density instead.
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage global_place
save_stage global_place
