# ==========================================================================
# clock.tcl   clock tree helpers
# ==========================================================================

# Rising clock arrival at a pin (ps) in one corner, midway between early
# and late
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising clock arrival at $pin in $corner"
    }
    expr {($early + $late) / 2.0}
}

# Mean rising clock arrival at the scan flops' clock pins
proc flop_clock_arrival {corner} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [clock_arrival [$inst getName]/CLK $corner]}]
        incr count
    }
    expr {$sum / $count}
}

# Lead (ps) of the earliest-clocked pin of a list over the flops' mean
proc clock_lead {pins corner} {
    set flops [flop_clock_arrival $corner]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin $corner }]]
    expr {$flops - $latest}
}

# Clock buffers along the tree from a net, each time the one nearest to
# (x, y), down to the leaves
proc tree_path {net x y} {
    set path {}
    while 1 {
        set next ""
        set best ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best} { set best $distance; set next $inst }
        }
        if {$next eq ""} break
        lappend path $next
        set net [[$next findITerm Y] getNet]
    }
    return $path
}

# Moves a buffer's input onto another net
proc move_input {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}
