# ==========================================================================
# tile_clock.tcl   tile register arrival against the strip's flops
# ==========================================================================

# Middle of the view's earliest and latest register insertion (ps) at a
# clk pin slew. Each view's two tables are parsed once, since the branch
# search asks for them thousands of times.
proc view_tables {file} {
    if {[info exists ::view_tables($file)]} { return $::view_tables($file) }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set tables {}
    foreach kind {min max} {
        set table "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\""
        if {![regexp $table $text -> template values]} { error "tile clock: no ${kind}_clock_tree_path in $file" }
        set axis "lu_table_template\\($template\\) .\\s*variable_1 : \\w+;\\s*index_1\\(\"(\[^\"\]+)\""
        if {![regexp $axis $text -> slews]} { error "tile clock: no template $template in $file" }
        lappend tables [split $slews ,] [split $values ,]
    }
    set ::view_tables($file) $tables
}

proc view_insertion {file slew} {
    set middle 0.0
    foreach {slews values} [view_tables $file] {
        set at [lindex $values end]
        for {set index 1} {$index < [llength $slews]} {incr index} {
            set low  [lindex $slews [expr {$index - 1}]]
            set high [lindex $slews $index]
            if {$slew > $high} continue
            set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
            set at [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
            break
        }
        set middle [expr {$middle + $at / 2}]
    }
    return $middle
}

# The tile's registers stand behind its clk pin by the mean that the tile
# writes beside each view, moved by the view's own change of insertion
# with the pin's slew. The strip flops' mean is measured once, and then
# follows the arrival at the strip delay's output, which every strip flop
# shares.
proc measure_tile_aims {} {
    set strip_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set delays [lsort -dictionary [lmap cell [get_cells -quiet strip_clock_delay_*] { get_full_name $cell }]]
    set ::strip_probe [expr {[llength $delays] ? "[lindex $delays end]/Y" : ""}]
    set ::tile_aims [dict create]
    foreach corner {ss ff} {
        set file [dict get $::tile_libs $corner]
        set insertion_file [file rootname $file].insertion
        if {![file exists $insertion_file]} { error "tile clock: $insertion_file is missing" }
        set handle [open $insertion_file]
        set insertion [string trim [read $handle]]
        close $handle
        if {![string is double -strict $insertion]} { error "tile clock: no insertion in $insertion_file" }
        set probe [expr {$::strip_probe eq "" ? 0.0 : [clock_arrival $::strip_probe $corner]}]
        dict set ::tile_aims $corner [list [mean [clock_arrivals $strip_clocks $corner]] $file \
            [expr {$insertion - [view_insertion $file 0.0]}] $probe]
    }
}

proc strip_mean {corner} {
    lassign [dict get $::tile_aims $corner] strip_mean file correction probe
    if {$::strip_probe eq ""} { return $strip_mean }
    expr {$strip_mean + [clock_arrival $::strip_probe $corner] - $probe}
}

# Distance (ps) of a tile's mean register arrival from the strip flops'
# mean at one corner
proc tile_offset {tile corner} {
    lassign [dict get $::tile_aims $corner] strip_mean file correction
    set pin [get_pins $tile/clk]
    set slew [get_property $pin slew_max]
    set bias [expr {[info exists ::tile_bias] ? [dict get $::tile_bias $tile $corner] : 0.0}]
    expr {[clock_arrival $pin $corner] + [view_insertion $file $slew] + $correction - [strip_mean $corner] + $bias}
}

# Squared distances at both corners over every tile, with a penalty where
# a branch input or a tile pin has a slew over tile_branch_slew_most
proc branch_cost {tiles levels} {
    set cost 0.0
    set pins [lmap tile $tiles { string cat $tile /clk }]
    foreach tile $tiles {
        foreach corner {ss ff} { set cost [expr {$cost + [tile_offset $tile $corner] ** 2}] }
    }
    foreach name [concat {*}$levels] { lappend pins $name/A }
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $::tile_branch_slew_most} {
            set cost [expr {$cost + 100.0 * ($slew - $::tile_branch_slew_most)}]
        }
    }
    return $cost
}

# Coordinate search: each shared level takes one master for all its
# buffers, then each last buffer its own, from the masters that
# candidates_of gives for the buffer's present master.
proc tune_branch {tiles levels candidates_of rounds} {
    set block [ord::get_db_block]
    set best [branch_cost $tiles $levels]
    set groups [concat [lrange $levels 0 end-1] [lmap name [lindex $levels end] { list $name }]]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach names $groups {
            set kept [[[$block findInst [lindex $names 0]] getMaster] getName]
            foreach master [$candidates_of $kept] {
                foreach name $names { replace_cell $name $master }
                set cost [branch_cost $tiles $levels]
                if {$cost < $best} { set best $cost; set kept $master }
            }
            foreach name $names { replace_cell $name $kept }
        }
        puts [format "tile clock branch: round %d, cost %.1f" $round $best]
    }
    return $best
}

# Branch buffers by level, from the names that the tree stage gives them
proc branch_levels {} {
    set levels [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^tile_clock_([a-z]\d*)_(\d+)$} [$inst getName] -> level index]} {
            dict lappend levels $level [$inst getName]
        }
    }
    set order [lsort -command compare_levels [dict keys $levels]]
    lmap level $order { lsort -dictionary [dict get $levels $level] }
}

proc compare_levels {left right} {
    regexp {^([a-z])(\d*)$} $left -> left_tag left_step
    regexp {^([a-z])(\d*)$} $right -> right_tag right_step
    if {$left_tag ne $right_tag} { return [string compare $left_tag $right_tag] }
    set left_step  [expr {$left_step eq "" ? 1000 : $left_step}]
    set right_step [expr {$right_step eq "" ? 1000 : $right_step}]
    expr {$left_step - $right_step}
}

proc report_tile_clocks {tiles levels} {
    set block [ord::get_db_block]
    foreach cell [lsort [lmap cell [get_cells -quiet strip_clock_delay_*] { get_full_name $cell }]] {
        puts "tile clock branch: strip delay $cell [[[$block findInst $cell] getMaster] getName]"
    }
    foreach level [lrange $levels 0 end-1] {
        puts "tile clock branch: [llength $level] x [[[$block findInst [lindex $level 0]] getMaster] getName] ([lindex $level 0])"
    }
    foreach name [lindex $levels end] {
        puts "tile clock branch: $name [[[$block findInst $name] getMaster] getName]"
    }
    foreach tile $tiles {
        puts [format "tile clock %s: registers %.1f and %.1f ps from the strip flops at ss and ff, pin slew %.1f ps" \
            $tile [tile_offset $tile ss] [tile_offset $tile ff] [get_property [get_pins $tile/clk] slew_max]]
    }
}
