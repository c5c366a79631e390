# ==========================================================================
# scan_swap.tcl   top flops to their scan twins
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

load_stage floorplan

# Every DFFHQNx<n> of the strip becomes SDFHx<n> with SE on scan_en, in
# both clock domains. SI stays open until the chains are stitched.
set swapped [swap_scan_flops [get_ports scan_en]]
puts "scan flops: $swapped"

save_stage scan_swap
