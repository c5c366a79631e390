# ==========================================================================
# flat_timing.tcl   top and tiles timed flat, one mode and corner
# ==========================================================================
# The tiles are read as their final netlists with their own parasitics,
# so paths across the tile boundary and the tiles' clock trees are timed
# as built, not through the tile's timing views.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$corner ni {ss ff}} { error "flat timing: no corner $corner" }
set timing_corners [list $corner]

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/checks.tcl

set tile_dir [expr {[info exists ::env(FLAT_TILE_DIR)] ? $::env(FLAT_TILE_DIR) : "[file dirname $build_dir]/reach_tile"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)]  ? $::env(FLAT_TOP_SPEF)  : "$build_dir/final.spef"}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : "$tile_dir/final.spef"}]
foreach file [list $tile_dir/final.v $build_dir/final.v $top_spef $tile_spef] {
    if {![file exists $file]} { error "flat timing: $file is missing" }
}

signoff_timer
read_verilog $tile_dir/final.v
read_verilog $build_dir/final.v
link_design -hier reach_engine

# ==========================================================================
# Parasitics and constraints
# ==========================================================================
read_spef $top_spef
set tiles [lmap cell [get_cells u_tile_*] { get_full_name $cell }]
set tiles [lsort -dictionary [lsearch -all -inline -regexp $tiles {^u_tile_\d+$}]]
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# The sign-off reading of each mode: scan_en and the scan inputs are held
# by the mode's case analysis, and the clocks are propagated. The port
# budgets' reference register is chosen from the clock arrivals when the
# file is read, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc constraints/reach_engine/$mode.sdc
set_propagated_clock [all_clocks]
puts "flat $mode $corner: [llength $tiles] tiles, [llength [get_cells -hierarchical *]] cells"

# ==========================================================================
# Slack by corner
# ==========================================================================
set failures 0
set out [open $report_dir/flat_${mode}_$corner.rpt w]
foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line  [format "flat %-5s %-2s setup %7.1f ps  hold %7.1f ps" $mode $corner $setup $hold]
    puts $line
    puts $out $line
    if {$setup < 0 || $hold < 0} { incr failures }
}
# ==========================================================================
# One clock arrival for both levels
# ==========================================================================
# The top's tree must put the tiles' registers on the strip's arrival, and
# the update inputs' capture registers on the mean of all registers, which
# the port budgets count from here. Every tenth tile flop is sampled,
# which is plenty for a mean, and the sample stands for all of them.
if {$mode ne "shift"} {
    # In the linked hierarchy a cell query also matches the tiles' cells, so
    # the top's own flops are those outside every tile.
    set top_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    set top_clocks [lmap pin $top_clocks { expr {[regexp {^u_tile_\d+/} [get_full_name $pin]] ? [continue] : $pin} }]
    set update_clocks [get_pins -of_objects [get_cells -of_objects \
        [get_fanout -from [get_ports {upd_valid* upd_dest* upd_link* upd_count*}] -endpoints_only -flat]] -filter "name == CLK"]
    set tile_clocks [dict create]
    set tile_flops 0
    foreach tile $tiles {
        set pins [get_pins -of_objects [get_cells $tile/* -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
        incr tile_flops [llength $pins]
        for {set index 0} {$index < [llength $pins]} {incr index 10} { dict lappend tile_clocks $tile [lindex $pins $index] }
    }
    foreach corner $timing_corners {
        set top_mean  [mean [clock_arrivals $top_clocks $corner]]
        set tile_means [dict create]
        dict for {tile pins} $tile_clocks { dict set tile_means $tile [mean [clock_arrivals $pins $corner]] }
        set tile_mean [mean [dict values $tile_means]]
        set all_mean  [expr {([llength $top_clocks] * $top_mean + $tile_flops * $tile_mean) / ([llength $top_clocks] + $tile_flops)}]
        set update_mean [mean [clock_arrivals $update_clocks $corner]]
        set lines [list \
            [format "flat %-5s %-2s clock arrival: top flops %.1f ps (%d), tile flops %.1f ps, apart %.1f ps" \
                $mode $corner $top_mean [llength $top_clocks] $tile_mean [expr {$tile_mean - $top_mean}]] \
            [format "flat %-5s %-2s update capture registers: %d, %.1f ps from the mean of all registers" \
                $mode $corner [llength $update_clocks] [expr {$update_mean - $all_mean}]]]
        dict for {tile mean_at} $tile_means {
            lappend lines [format "flat %-5s %-2s tile %s registers %.1f ps from the top flops" \
                $mode $corner $tile [expr {$mean_at - $top_mean}]]
        }

        # Each SRAM must lead its tile's registers by sram_lead_least at FF
        set leads {}
        foreach sram [get_cells -filter "ref_name == $sram_master"] {
            set name [get_full_name $sram]
            if {![regexp {u_sram_(\d+)_(\d+)} $name -> tile index]} continue
            set arrival [clock_arrivals [get_pins $name/clk] $corner]
            if {![llength $arrival]} { error "flat timing: no clock at $name/clk in $corner" }
            lappend leads [list [expr {[dict get $tile_means u_tile_$tile] - $arrival}] $name]
        }
        set leads [lsort -real -index 0 $leads]
        lassign [lindex $leads 0] least least_name
        lassign [lindex $leads end] most
        lappend lines [format "flat %-5s %-2s SRAM clock lead over its tile's registers: %d SRAMs, %.1f to %.1f ps (least at %s)" \
            $mode $corner [llength $leads] $least $most $least_name]
        if {$corner eq "ff" && $least < $sram_lead_least} {
            lappend lines [format "flat %-5s %-2s SRAM lead %.1f ps is under %.0f ps" $mode $corner $least $sram_lead_least]
            incr failures
        }

        # The update inputs, whose budgets count from the mean of all registers
        set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
        foreach {kind min_max} {setup max hold min} {
            set path [lindex [find_timing_paths -from $update_inputs -path_delay $min_max -scenes $corner] 0]
            lappend lines [format "flat %-5s %-2s update inputs %-5s %.1f ps at %s" $mode $corner $kind \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }

        # Both directions of the row bus, and hold at the read registers
        set sram_cells [get_cells -filter "ref_name == $sram_master"]
        set reads  [get_pins -of_objects $sram_cells -filter "direction == output"]
        set writes [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
        foreach {kind min_max through} [list "read setup" max $reads "read hold" min $reads \
                                             "write setup" max $writes "write hold" min $writes] {
            set path [lindex [find_timing_paths -through $through -path_delay $min_max -scenes $corner] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            lappend lines [format "flat %-5s %-2s row bus %-11s %s ps" $mode $corner $kind $slack]
            if {$path eq "" || $slack < 0} { incr failures }
        }
        # Output ports by group, whose budgets count from the same mean
        foreach {group ports} {ready upd_ready results {res_*} scan {scan_out*}} {
            foreach {kind min_max} {setup max hold min} {
                set path [lindex [find_timing_paths -to [get_ports $ports] -path_delay $min_max -scenes $corner] 0]
                set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
                lappend lines [format "flat %-5s %-2s %-7s outputs %-5s %s ps" $mode $corner $group $kind $slack]
            }
        }
        foreach line $lines {
            puts $line
            puts $out $line
        }
    }
}

sta::with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
}
puts $out $paths
close $out

if {$failures} { error "flat timing: negative slack in mode $mode at $corner" }
