# ==========================================================================
# place.tcl   port buffers, repair and detailed placement
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl
source flow/reach_engine/checks.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Electrical repair
# ==========================================================================
buffer_ports

# Repairs may remove a port's buffer or hang new loads on the port's own
# net, which sign-off counts as a port without a buffer, so the buffers
# and those nets are left as they are. A port that synthesis already
# buffered gets no second buffer here, so every lone buffer on a port net
# is kept, whatever its name.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
        $net setDoNotTouch 1
        $buffer setDoNotTouch 1
    }
}

lift_test_pins
repair_design
restore_test_pins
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
