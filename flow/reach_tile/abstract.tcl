# ==========================================================================
# abstract.tcl   tile LEF abstract for the top
# ==========================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb

# The M6 straps are pins of the grid, so the abstract carries them for the
# top's M7 straps to land on. Every layer that the tile uses is blocked
# over the whole die, so the top routes over the tile on M7 alone.
write_abstract_lef -bloat_occupied_layers $build_dir/reach_tile.lef
