# ==========================================================================
# tile_views.tcl   timing views of the hardened tile
# ==========================================================================

# A corner whose view is named empty runs without tile arcs, and paths
# into and out of the tiles are then untimed. That serves a stand-in
# outline only, and the run says so.
dict for {corner file} $tile_libs {
    if {$file eq ""} {
        puts "WARNING: no $tile_master view at corner $corner, tile paths are untimed"
    } elseif {![file exists $file]} {
        error "$tile_master view for corner $corner is missing: $file"
    } else {
        read_liberty -corner $corner $file
    }
}
