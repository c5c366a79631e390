# ==========================================================================
# final.tcl   final database, DEF, netlist, SPEF and checks
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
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
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# ==========================================================================
# Extracted timing
# ==========================================================================
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the wires are extracted, and the SPEF
# after them, because their loads change its nets.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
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

# Hold buffers, and those of them that feed an SRAM input
set hold_buffers 0
set sram_hold_buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_buffers
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { incr sram_hold_buffers; break }
    }
}

# SRAM clock lead over the flops' mean
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend sram_clocks [$inst getName]/clk }
}
set lead_ss [clock_lead $sram_clocks ss]
set lead_ff [clock_lead $sram_clocks ff]

set lines [list \
    [format "%-20s %d of %d (%.1f%%)" "slvt cells"   $slvt $cells $slvt_share] \
    [format "%-20s %d"            "hold buffers"     $hold_buffers] \
    [format "%-20s %d"            "on sram inputs"   $sram_hold_buffers] \
    [format "%-20s %.1f ps"       "sram lead ss"     $lead_ss] \
    [format "%-20s %.1f ps"       "sram lead ff"     $lead_ff]]
set out [open $report_dir/final_targets.rpt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$slvt_share > $slvt_most}    { error [format "final: SLVT share %.1f%% is over %.0f%%" $slvt_share $slvt_most] }
if {$lead_ff < $sram_lead}       { error [format "final: SRAM clock lead %.1f ps at ff is under %.0f ps" $lead_ff $sram_lead] }
