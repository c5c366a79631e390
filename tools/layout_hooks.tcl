# ==========================================================================
# layout_hooks.tcl   place-and-route tool settings for every stage
# ==========================================================================

# Repair price
# The routed repair of the tile stopped with setup still missed and a
# third of the core free, because the tool's default weighs 1% of the
# period against 1.2% of area. The tool advises 10 to 30 where cell area
# counts for little and the core has room.
set_opt_config -area_per_period 20
