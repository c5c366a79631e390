# ==========================================================================
# final.tcl   final database, DEF, netlist, SPEF and checks
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/common/clock.tcl
source flow/reach_tile/settings.tcl

load_stage fill
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ==========================================================================
# Placement check
# ==========================================================================
check_placement -verbose

# ==========================================================================
# Hand-off files
# ==========================================================================
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ==========================================================================
# Extracted timing
# ==========================================================================
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the wires are extracted, and the SPEF
# after them, because their loads change its nets.
signoff_timer
signoff_parasitics $build_dir/final.def $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
report_stage final

# ==========================================================================
# Targets the sign-off run does not measure
# ==========================================================================
set block [ord::get_db_block]

# SLVT share of the logic cells
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set cells [logic_cells]
set slvt_share [expr {100.0 * $slvt / $cells}]

# Hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

# SRAM clock lead of each row_clk pin over the flops' mean, and the port
# registers' distance from that mean
set lines [list \
    [format "%-24s %d of %d (%.1f%%)" "slvt cells" $slvt $cells $slvt_share] \
    [format "%-24s %d" "hold buffers" $hold_buffers]]
set least_lead_ff ""
set worst_skew 0.0
foreach corner {ss ff} {
    set mean [flop_clock_arrival $corner]
    foreach m {0 1 2 3 4 5} {
        set lead [clock_lead [list "row_clk\[$m\]"] $corner $mean]
        lappend lines [format "%-24s %.1f ps" "row_clk\[$m\] lead $corner" $lead]
        if {$corner eq "ff" && ($least_lead_ff eq "" || $lead < $least_lead_ff)} { set least_lead_ff $lead }
    }
    lassign [port_register_skew $corner $mean] skew pin
    lappend lines [format "%-24s %.1f ps at %s" "port register skew $corner" $skew $pin]
    set worst_skew [expr {max($worst_skew, $skew)}]
}
set out [open $report_dir/final_targets.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$slvt_share > $slvt_most} { error [format "final: SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_most] }
if {$least_lead_ff < $row_clock_lead} {
    error [format "final: an SRAM clock leads by %.1f ps at ff, under %.0f ps" $least_lead_ff $row_clock_lead]
}
if {$worst_skew > $port_skew_most} {
    error [format "final: a port register is %.1f ps from the mean clock arrival, over %.0f ps" $worst_skew $port_skew_most]
}
