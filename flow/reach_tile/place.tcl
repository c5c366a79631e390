# ==========================================================================
# place.tcl   port buffers, repair and detailed placement
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_tile/settings.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Electrical repair
# ==========================================================================
# The RTL's clock buffer is the only cell on each SRAM clock port, and the
# clock tree step places it beside the pin.
set_dont_touch [get_nets {row_clk[*]}]
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_stage place_repair_design

# ==========================================================================
# Setup repair
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
