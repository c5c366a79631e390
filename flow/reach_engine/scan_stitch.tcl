# ==========================================================================
# scan_stitch.tcl   seventeen top chains by location
# ==========================================================================

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/tile_views.tcl

load_stage global_place
set block [ord::get_db_block]

# ==========================================================================
# Flops by clock
# ==========================================================================
# The clock port behind a flop, traced back through clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} { return "" }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

set core_places {}
set ring_places {}
foreach place [scan_flop_places] {
    switch [clock_port [lindex $place 2]] {
        clk      { lappend core_places $place }
        ring_clk { lappend ring_places $place }
        default  { error "scan flop [[lindex $place 2] getName] has no clock port behind it" }
    }
}

# ==========================================================================
# Stitching
# ==========================================================================
# Joins the head net, the flops in order and the output port. A chain must
# not end on the first stage of a synchronizer, so such a flop trades
# places with the one before it.
proc stitch_segment {head flops port} {
    set block [ord::get_db_block]
    set last [lindex $flops end]
    if {[string match *_sync.first_stage* [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
    }
    set previous $head
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            $qn connect $previous
        }
    }

    # scan_out is tied low in the RTL, so its tie cell goes with the net
    set output [$block findBTerm $port]
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
        foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old_net
    }
}

# Net on an instance pin or a port, made when synthesis left it open
proc pin_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# ==========================================================================
# Core chains
# ==========================================================================
# Chain c comes out of chain c mod 2 of tile c/2 and goes on through a
# segment of the core flops. The flops are cut west to east into equal
# segments, so that segment c lies near tile c/2 and the chains hold equal
# counts of top flops.
set strip  [ord::microns_to_dbu $scan_strip_width]
set places [lsort -integer -index 0 $core_places]
set count  [llength $places]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set order [serpentine [lrange $places $first $last] $strip]
    set tile  [$block findInst "u_tile_[expr {$chain / 2}]"]
    set head  [pin_net [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]]
    stitch_segment $head [lmap place $order { lindex $place 2 }] "scan_out\[$chain\]"
    puts "scan chain $chain: [$tile getName] then [llength $order] top flops"
}

# ==========================================================================
# Ring chain
# ==========================================================================
set order [serpentine $ring_places $strip]
set input [$block findBTerm "scan_in\[$ring_chain\]"]
if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in\[$ring_chain\]"]
}
stitch_segment [$input getNet] [lmap place $order { lindex $place 2 }] "scan_out\[$ring_chain\]"
puts "scan chain $ring_chain: [llength $order] ring flops"

save_stage scan_stitch
