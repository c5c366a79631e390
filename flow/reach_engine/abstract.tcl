# ==========================================================================
# abstract.tcl   top LEF abstract for chip integration
# ==========================================================================

set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb

# Every layer that the top uses is blocked over the whole die.
write_abstract_lef -bloat_occupied_layers $build_dir/reach_engine.lef
