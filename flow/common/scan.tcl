# ==========================================================================
# scan.tcl   scan flop swap and chain stitching
# ==========================================================================
# OpenROAD's own scan insertion fails on ASAP7, so both steps edit the
# database directly.

# The scan twin has two more pins than the flop, so each flop is rebuilt
# under its own name with its connections, place and orientation.
proc swap_scan_flops {enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [$block findNet [get_full_name $enable_port]]
    set count  0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# Scan flops of the block, each as {x y instance}
proc scan_flop_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend places [list $x $y $inst]
    }
    return $places
}

# Orders flops in vertical strips, up the first strip and down the next,
# so that a chain that starts at the south edge also ends there.
proc serpentine {places strip_width} {
    set strips {}
    foreach place $places {
        dict lappend strips [expr {[lindex $place 0] / $strip_width}] $place
    }
    set order {}
    set upward 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set column [lsort -integer -index 1 [dict get $strips $strip]]
        if {!$upward} { set column [lreverse $column] }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

# Joins scan_in[c], the flops of chain c and scan_out[c]. A scan flop
# stores SI and drives QN, so every stage of a chain inverts.
proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set input  [$block findNet "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set previous $input
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $flops]_[$inst getName]"]
            $qn connect $previous
        }
    }
    # scan_out is tied low in the RTL. The port moves onto the last QN, and
    # a tie cell left without a load goes.
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}
