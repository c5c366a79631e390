# ==========================================================================
# cts.tcl   clock tree, SRAM clocks, setup and hold repair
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
# The six SRAM clock buffers come off the clock net while the tree is
# built, or the builder balances them with the registers and the SRAMs
# lose their lead.
set block      [ord::get_db_block]
set clock_net  [[$block findBTerm clk] getNet]
set row_clocks {0 1 2 3 4 5}
foreach m $row_clocks {
    set buffer [$block findInst "g_port\[$m\].u_port.u_clock_buffer.u_cell"]
    if {$buffer eq "NULL"} { error "cts: no clock buffer for row_clk\[$m\]" }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $clock_net} { error "cts: [$buffer getName] is not on the clk port's net" }
    $input disconnect
    set row_buffer($m) $buffer
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# SRAM clocks
# ==========================================================================
# Each row_clk buffer stands beside its pin and alone drives the pin and
# the top's few um of wire to the SRAM's clock pin. A driver beside the
# buffer of a tree net, and repeaters at most row_clock_repeat apart, carry
# the clock from that tap to it. The tap is the deepest tree net that still
# clocks the SRAM row_clock_aim ahead of the registers' mean at ff, which
# leaves a margin over the specification's 40 ps for the cells that hold
# repair and legalization move afterwards.
set chain_master [[ord::get_db] findMaster $row_clock_buffer]
set trim_master  [[ord::get_db] findMaster $row_clock_trim]
set repeat       [ord::microns_to_dbu $row_clock_repeat]
set core         [$block getCoreArea]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y

# Driver and repeaters from a tap at (tap_x, tap_y) to the buffer of
# row_clk[m], in place of any chain that it had before, with extra
# buffers stacked at the driver to delay it. A net never takes the name
# of a cell, because a SPEF node such as row_clock_5_3:10 would then be
# read as a pin of that cell and its wire lost.
proc row_clock_chain {m tap tap_x tap_y {extra 0}} {
    global block chain_master trim_master repeat row_buffer chain
    if {[info exists chain($m)]} {
        foreach cell $chain($m) {
            set net [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    set buffer $row_buffer($m)
    lassign [$buffer getLocation] x y
    set spread [expr {max(1, int(ceil(double(abs($x - $tap_x) + abs($y - $tap_y)) / $repeat)))}]
    set chain($m) {}
    set load [$buffer findITerm A]
    for {set index [expr {$spread + $extra - 1}]} {$index >= 0} {incr index -1} {
        set step [expr {max(0, $index - $extra)}]
        set master [expr {$index < $extra ? $trim_master : $chain_master}]
        set cell [odb::dbInst_create $block $master row_clock_${m}_$index]
        set net  [odb::dbNet_create $block row_clock_${m}_${index}_net]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        $load connect $net
        $cell setLocation [expr {$tap_x + ($x - $tap_x) * $step / $spread}] [expr {$tap_y + ($y - $tap_y) * $step / $spread}]
        $cell setPlacementStatus PLACED
        lappend chain($m) $cell
        set load [$cell findITerm A]
    }
    $load connect $tap
    estimate_parasitics -placement
}

set mean_ff [flop_clock_arrival ff]
foreach m $row_clocks {
    set buffer $row_buffer($m)
    lassign [[$block findBTerm "row_clk\[$m\]"] getFirstPinLocation] found pin_x pin_y
    set x [expr {$pin_x < [$core xCenter] ? [$core xMin] : [$core xMax] - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED

    # Taps from the deepest up, each with the place of its driver. The
    # port's own net comes last, with the driver beside the clk pin.
    set taps {}
    foreach tree_buffer [lrange [tree_path $clock_net $x $pin_y] 0 end-1] {
        set taps [linsert $taps 0 [list [[$tree_buffer findITerm Y] getNet] {*}[$tree_buffer getLocation]]]
    }
    lappend taps [list $clock_net $port_x $port_y]

    foreach entry $taps {
        lassign $entry tap tap_x tap_y
        row_clock_chain $m $tap $tap_x $tap_y
        set lead [clock_lead [list "row_clk\[$m\]"] ff $mean_ff]
        puts [format "row_clk\[%d\] from %s: %.1f ps at ff" $m [$tap getName] $lead]
        if {$lead >= $row_clock_aim} break
    }
    set row_tap($m) [list $tap $tap_x $tap_y]
}

# ==========================================================================
# Root delay
# ==========================================================================
# The upper SRAMs' clock pins lie at the north edge, 280 um from the clk
# pin, so even a chain from the port itself may not reach them ahead of
# the registers. Buffers between the port and the root of the register tree
# then delay every register and clock gate, and every SRAM clock tapped
# below the root, until each SRAM clock leads by row_clock_aim at ff. The
# top's tree allows for the added latency through the tile's timing views.
set row_ports [lmap m $row_clocks { string cat "row_clk\[$m\]" }]
set root_inputs {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match row_clock_* [[$iterm getInst] getName]]} { lappend root_inputs $iterm }
}
if {[llength $root_inputs] != 1} { error "cts: the clk port's net has [llength $root_inputs] tree roots" }
set root_input [lindex $root_inputs 0]
for {set delay 0} {$delay < $root_delay_most} {incr delay} {
    if {[clock_lead $row_ports ff] >= $row_clock_aim} break
    set stage [odb::dbInst_create $block $chain_master clock_root_delay_$delay]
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
puts [format "root delay: %d buffers, least SRAM clock lead %.1f ps at ff" $delay [clock_lead $row_ports ff]]

# ==========================================================================
# Lead trim
# ==========================================================================
# A tap one level up gains 15 to 45 ps, so a chain may lead by far more
# than row_clock_aim. Small buffers stacked ahead of its driver take it
# back down as far as the aim allows.
set mean_ff [flop_clock_arrival ff]
foreach m $row_clocks {
    set extra 0
    while 1 {
        row_clock_chain $m {*}$row_tap($m) [expr {$extra + 1}]
        if {[clock_lead [list "row_clk\[$m\]"] ff $mean_ff] < $row_clock_aim} break
        incr extra
    }
    row_clock_chain $m {*}$row_tap($m) $extra
    puts [format "row_clk\[%d\]: tap %s, %d cells before the buffer, lead %.1f ps at ff" \
        $m [[lindex $row_tap($m) 0] getName] [llength $chain($m)] [clock_lead [list "row_clk\[$m\]"] ff $mean_ff]]
}
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Timing repair with the built tree
# ==========================================================================
# The port budgets count from the registers' mean arrival, which the tree
# and the SRAM clocks have just set.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

set hold_buffers [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? $inst : [continue]} }]]
puts "hold buffers: $hold_buffers"
foreach corner {ss ff} {
    set mean [flop_clock_arrival $corner]
    foreach m $row_clocks {
        puts [format "row_clk\[%d\] lead at %s: %.1f ps" $m $corner [clock_lead [list "row_clk\[$m\]"] $corner $mean]]
    }
    lassign [port_register_skew $corner $mean] skew pin
    puts [format "port register skew at %s: %.1f ps at %s" $corner $skew $pin]
}

report_stage cts
save_stage cts
