# ==========================================================================
# tile_clock_flat.tcl   tile register arrival read flat, one corner
# ==========================================================================

set corner $::env(FLAT_CORNER)
set timing_corners [list $corner]

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/timing/signoff_timing.tcl
source flow/reach_engine/settings.tcl
source flow/reach_engine/checks.tcl

set tile_dir  $::env(FLAT_TILE_DIR)
set top_v     $::env(FLAT_TOP_NETLIST)
set top_spef  $::env(FLAT_TOP_SPEF)
foreach file [list $tile_dir/final.v $top_v $top_spef $tile_dir/final.spef] {
    if {![file exists $file]} { error "tile clock flat: $file is missing" }
}

signoff_timer
read_verilog $tile_dir/final.v
read_verilog $top_v
link_design -hier reach_engine
read_spef $top_spef
set tiles [lsort -dictionary [lsearch -all -inline -regexp [lmap cell [get_cells u_tile_*] { get_full_name $cell }] {^u_tile_\d+$}]]
foreach tile $tiles {
    read_spef -path $tile $tile_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/reach_engine/func.sdc
set_propagated_clock [all_clocks]

# ==========================================================================
# Means
# ==========================================================================
set top_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set top_clocks [lmap pin $top_clocks { expr {[regexp {^u_tile_\d+/} [get_full_name $pin]] ? [continue] : $pin} }]
set top_mean [mean [clock_arrivals $top_clocks $corner]]
foreach tile $tiles {
    set pins [get_pins -of_objects [get_cells $tile/* -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
    puts [format "tile clock flat %s %s %.3f" $tile $corner [expr {[mean [clock_arrivals $pins $corner]] - $top_mean}]]
}
