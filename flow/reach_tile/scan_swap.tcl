# ==========================================================================
# scan_swap.tcl   flops to their scan twins
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

load_stage floorplan

# Every DFFHQNx<n> becomes SDFHx<n>, with SE on scan_en. SI stays open
# until the chains are stitched after global placement.
set swapped [swap_scan_flops [get_ports scan_en]]
puts "scan flops: $swapped"

save_stage scan_swap
