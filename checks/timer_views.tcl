# ==========================================================================
# timer_views.tcl   kit views for a session of the sign-off timer's program
# ==========================================================================
# The sign-off timer's program takes set_dont_use and set_wire_rc only once
# a design is read, so it cannot source flow/common/platform.tcl ahead of a
# DEF. These procedures read the same LEF and Liberty views in the same
# corners, and nothing else: keep them in step with platform.tcl. The
# Liberty views must follow the DEF, or the program finds no LEF master
# for their cells and leaves the design untimed.

set platform     $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform/lib/NLDM
set sram_master  fakeram_256x128
if {![info exists timing_corners]} { set timing_corners {ss ff} }

proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform/lef/$::sram_master.lef
}

proc read_kit_liberty {} {
    define_corners {*}$::timing_corners
    foreach corner $::timing_corners {
        set tag [string toupper $corner]
        foreach flavour {LVT RVT SLVT} {
            read_liberty -corner $corner $::library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
            read_liberty -corner $corner $::library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
            foreach group {SIMPLE AO OA} {
                read_liberty -corner $corner $::library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
            }
        }
        read_liberty -corner $corner $::library_dir/$::sram_master.lib
    }
}
