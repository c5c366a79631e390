# ==========================================================================
# extract.tcl   parasitics of a written DEF, as sign-off extracts
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# ==========================================================================
# Cut resistances
# ==========================================================================
# The technology LEF gives the cuts no resistance, and without it a net's
# resistance falls by almost half. The platform's RC file gives each cut
# in kilohms for the timer, and the extractor takes the layer's in ohms.
set file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts < 8} { error "extract: only $cuts cut resistances in $platform/setRC.tcl" }

# ==========================================================================
# Extraction
# ==========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
