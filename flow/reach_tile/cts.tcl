# ==========================================================================
# cts.tcl   clock tree, SRAM clock lead, setup and hold repair
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/reach_tile/settings.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ==========================================================================
# Register tree
# ==========================================================================
# The SRAM clock pins come off the clock net while the tree is built, or the
# builder balances them with the flops and loses the lead they need.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "cts: [$inst getName] clk is not on the clk port's net" }
    $pin disconnect
    lappend sram_pins $pin
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# SRAM clock
# ==========================================================================
# Each SRAM gets its own buffer beside its clock pin, fed from the tree net
# nearest to it at the deepest level that still clocks the SRAM at least
# sram_lead ahead of the flops' mean at ff, with a margin for the cells
# that hold repair and legalization move afterwards. The lead lets the SRAM inputs
# meet hold without a buffer each and shortens the read path, at the cost
# of the same time on the paths into the SRAM.
set master [[ord::get_db] findMaster $sram_clock_buffer]
set halo   [ord::microns_to_dbu [expr {$sram_halo + 0.5}]]
set middle [[$block getCoreArea] xCenter]
foreach pin $sram_pins {
    set sram   [$pin getInst]
    set name   [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set buffer [odb::dbInst_create $block $master sram_clock_$name]
    set net    [odb::dbNet_create $block sram_clock_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net

    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < $middle ? $pin_x + $halo : $pin_x - $halo}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    set taps [concat [list $clock_net] [lmap inst [tree_path $clock_net $x $pin_y] { [$inst findITerm Y] getNet }]]
    set sram_clock [$sram getName]/clk
    foreach tap [lreverse [lrange $taps 0 end-1]] {
        move_input $buffer $tap
        estimate_parasitics -placement
        if {[clock_lead [list $sram_clock] ff] >= $sram_lead + $sram_lead_margin} break
    }
    puts [format "sram clock %s: tap %s, lead %.1f ps at ss, %.1f ps at ff" \
        [$sram getName] [$tap getName] [clock_lead [list $sram_clock] ss] [clock_lead [list $sram_clock] ff]]
}
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Timing repair with the built tree
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Hold buffers that feed SRAM inputs
set sram_hold_buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { incr sram_hold_buffers; break }
    }
}
set hold_buffers [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]]
puts "hold buffers: $hold_buffers, $sram_hold_buffers of them on SRAM inputs"
set sram_clocks [lmap pin $sram_pins { string cat [[$pin getInst] getName] /clk }]
puts [format "sram clock lead, least over the SRAMs: %.1f ps at ss, %.1f ps at ff" \
    [clock_lead $sram_clocks ss] [clock_lead $sram_clocks ff]]

report_stage cts
save_stage cts
