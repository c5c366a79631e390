# ==========================================================================
# synth.tcl   gatesyn script for the tile and the top
# ==========================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
# SYNTH_THREADS, SYNTH_BLACKBOXES (modules left as instances) and
# SYNTH_EXTRA_LIBS (their Liberty views) come from the environment.

set level    [lindex $argv 0]
set out_dir  [lindex $argv 1]
set sources  [lrange $argv 2 end]
set threads  $::env(SYNTH_THREADS)
set boxes    [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set box_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================
# Slow corner only. LVT is read first, so it sets the units.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set stamp [expr {$group eq "SEQ" ? "220123" : $group eq "INVBUF" ? "220122" : "211120"}]
        set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib*]
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lib $box_libs { read_liberty $lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef

# ==========================================================================
# Cells barred
# ==========================================================================
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by
# the scan step and the RTL. Registers stay LVT so that the scan swap and
# the clock tree see one flavour. The small xp cells are barred as in the
# platform, because their pins are hard to reach.
set barred {
    DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ==========================================================================
# Design
# ==========================================================================
# Registers keep their names and are neither dropped nor merged, so that
# the netlist pairs with the RTL register for register. The same polarity
# keeps a register from holding the complement of its RTL value.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $level]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$sources

# ==========================================================================
# Constraints and synthesis
# ==========================================================================
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc
synthesize -effort high
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
