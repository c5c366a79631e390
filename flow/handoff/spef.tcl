# ==========================================================================
# spef.tcl   hand-off parasitics of one level, per corner
# ==========================================================================

set build_dir $::env(BUILD_DIR)

# The final stage's SPEF is the sign-off extraction of the final DEF, with
# the platform's cut resistances. The kit has one rule set, so every corner
# takes the same file.
foreach corner {ss tt ff} {
    file copy -force $build_dir/final.spef $build_dir/handoff_$corner.spef
}
