# ==========================================================================
# spef.tcl   hand-off parasitics of one level, per corner
# ==========================================================================

set build_dir $::env(BUILD_DIR)
set rules     $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

read_db $build_dir/final.odb

# The kit ships one rule set with a single model, so every corner gets the
# same extraction, written once under each corner's name.
set_extraction_rules_file $rules
extract_parasitics

foreach corner {ss tt ff} {
    write_spef $build_dir/handoff_$corner.spef
}
