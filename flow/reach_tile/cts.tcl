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
# Each SRAM gets a chain of three buffers: a driver beside the driver of
# the tree net that it taps, a repeater halfway and a buffer beside the
# SRAM's clock pin, which alone drives that pin's 25 fF. Each stretch of the
# long wire then has one small load. A single buffer at the SRAM on a tree
# net saw 340 ps of slew at its input, and a repeater that drove the pin
# over the last half of the wire saw 330 ps at the pin. The tap is the tree
# net at the deepest level that still clocks the SRAM at least sram_lead
# ahead of the flops' mean at ff, with a margin for the cells that hold
# repair and legalization move afterwards. The lead lets the SRAM inputs
# meet hold without a buffer each and shortens the read path, at the cost
# of the same time on the paths into the SRAM.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo   [ord::microns_to_dbu [expr {$sram_halo + 0.5}]]
set middle [[$block getCoreArea] xCenter]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
foreach pin $sram_pins {
    set sram     [$pin getInst]
    set name     [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set buffer   [odb::dbInst_create $block $buffer_master sram_clock_$name]
    set repeater [odb::dbInst_create $block $buffer_master sram_clock_repeater_$name]
    set driver   [odb::dbInst_create $block $buffer_master sram_clock_driver_$name]
    set previous $pin
    foreach cell [list $buffer $repeater $driver] stretch {net half trunk} {
        set net [odb::dbNet_create $block sram_clock_${name}_$stretch]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        $previous connect $net
        set previous [$cell findITerm A]
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$pin_x < $middle ? $pin_x + $halo : $pin_x - $halo}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    # Taps from the deepest up, each with the place of its driver. The
    # port's own net comes last, with the driver beside the clk pin.
    set taps {}
    foreach tree_buffer [lrange [tree_path $clock_net $x $pin_y] 0 end-1] {
        set taps [linsert $taps 0 [list [[$tree_buffer findITerm Y] getNet] {*}[$tree_buffer getLocation]]]
    }
    lappend taps [list $clock_net $port_x $port_y]

    set sram_clock [$sram getName]/clk
    foreach entry $taps {
        lassign $entry tap tap_x tap_y
        move_input $driver $tap
        $driver setLocation $tap_x $tap_y
        $repeater setLocation [expr {($tap_x + $x) / 2}] [expr {($tap_y + $pin_y) / 2}]
        $driver setPlacementStatus PLACED
        $repeater setPlacementStatus PLACED
        estimate_parasitics -placement
        if {[clock_lead [list $sram_clock] ff] >= $sram_lead + $sram_lead_margin} break
    }
    puts [format "sram clock %s: tap %s, lead %.1f ps at ss, %.1f ps at ff" \
        [$sram getName] [$tap getName] [clock_lead [list $sram_clock] ss] [clock_lead [list $sram_clock] ff]]
}

# ==========================================================================
# Root delay
# ==========================================================================
# The upper SRAMs' clock pins lie at the north edge, 280 um from the clk
# pin, so even a chain from the port itself can reach them after the flops.
# Buffers between the port and the root of the register tree then delay
# every register, clock gate and SRAM tapped below the root, until each SRAM
# leads by sram_lead plus the margin at ff. The top's tree allows for the
# added latency through the tile's timing views.
set sram_clocks [lmap pin $sram_pins { string cat [[$pin getInst] getName] /clk }]
set root_inputs {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]]} { lappend root_inputs $iterm }
}
if {[llength $root_inputs] != 1} { error "cts: the clk port's net has [llength $root_inputs] tree roots" }
set root_input [lindex $root_inputs 0]
for {set delay 0} {$delay < $root_delay_most} {incr delay} {
    if {[clock_lead $sram_clocks ff] >= $sram_lead + $sram_lead_margin} break
    set stage [odb::dbInst_create $block $buffer_master clock_root_delay_$delay]
    set net   [odb::dbNet_create $block clock_root_delay_${delay}_net]
    $net setSigType CLOCK
    set upstream [$root_input getNet]
    $root_input disconnect
    $root_input connect $net
    [$stage findITerm Y] connect $net
    [$stage findITerm A] connect $upstream
    $stage setLocation {*}[[$root_input getInst] getLocation]
    $stage setPlacementStatus PLACED
    set root_input [$stage findITerm A]
    estimate_parasitics -placement
}
puts [format "root delay: %d buffers, least SRAM lead %.1f ps at ff" $delay [clock_lead $sram_clocks ff]]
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
puts [format "sram clock lead, least over the SRAMs: %.1f ps at ss, %.1f ps at ff" \
    [clock_lead $sram_clocks ss] [clock_lead $sram_clocks ff]]

report_stage cts
save_stage cts
