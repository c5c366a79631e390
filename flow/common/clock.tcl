# ==========================================================================
# clock.tcl   clock tree helpers
# ==========================================================================

# Rising clock arrival at a pin (ps) in one corner, midway between early
# and late. At a row_clk port the clock is the generated one that starts
# there, with clk's arrival.
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((?:clk|row_clk_\d+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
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

# Lead (ps) of the latest-clocked pin of a list over the flops' mean, which
# may be given to save measuring it again
proc clock_lead {pins corner {flops ""}} {
    if {$flops eq ""} { set flops [flop_clock_arrival $corner] }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin $corner }]]
    expr {$flops - $latest}
}

# Clock pins of the registers on port paths: those that a data input
# reaches and those that drive an output, through buffers and inverters
# only. scan_en is left out, because it is static in every mode.
proc port_register_clocks {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
        set nets [list $net]
        while {[llength $nets]} {
            set further {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set cell [[$inst getMaster] getName]
                    if {[string match SDFH* $cell] && ([$bterm getIoType] eq "OUTPUT") == [$iterm isOutputSignal]} {
                        dict set registers [$inst getName]/CLK 1
                    } elseif {[regexp {^(BUF|INV|HB)} $cell] && [$iterm isInputSignal] && [$bterm getIoType] eq "INPUT"} {
                        lappend further [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^(BUF|INV|HB)} $cell] && [$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT"} {
                        lappend further [[$inst findITerm A] getNet]
                    }
                }
            }
            set nets [lsearch -all -inline -not -exact $further NULL]
        }
    }
    dict keys $registers
}

# Worst distance (ps) of a port register's clock from the flops' mean, and
# its pin
proc port_register_skew {corner {flops ""}} {
    if {$flops eq ""} { set flops [flop_clock_arrival $corner] }
    set worst 0.0
    set worst_pin ""
    foreach pin [port_register_clocks] {
        set off [expr {abs([clock_arrival $pin $corner] - $flops)}]
        if {$off > $worst} { set worst $off; set worst_pin $pin }
    }
    list $worst $worst_pin
}

# Buffers of the built tree from a net, each time the one nearest to
# (x, y), down to the leaves. Only the tree builder's own buffers count.
proc tree_path {net x y} {
    set path {}
    while 1 {
        set next ""
        set best ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} continue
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
