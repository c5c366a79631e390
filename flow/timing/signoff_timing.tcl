# ==========================================================================
# signoff_timing.tcl   timer settings and parasitics as sign-off reads them
# ==========================================================================

# Timing as sign-off reads it, in final timing, views and flat timing
proc signoff_timer {} {
    if {![info exists ::env(TIMING_HOOKS)]} { error "signoff timing: TIMING_HOOKS is not set" }
    uplevel #0 [list source $::env(TIMING_HOOKS)]
}

# Parasitics of a written DEF from the extraction that sign-off runs,
# read into this session
proc signoff_parasitics {def spef {lefs {}}} {
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) $lefs
    file delete $spef
    exec {*}$::env(EXTRACT_RUN) flow/timing/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} { error "signoff timing: extraction wrote no $spef" }
    read_spef $spef
}
