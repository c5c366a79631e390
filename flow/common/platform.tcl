# ==========================================================================
# platform.tcl   ASAP7 views, corners and wire values
# ==========================================================================

set platform     $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform/lib/NLDM
set sram_master  fakeram_256x128

# ==========================================================================
# Physical views
# ==========================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# ==========================================================================
# Timing views
# ==========================================================================
# ss times setup and ff times hold. The SRAM has one view, read in every
# corner. A session that writes a timing view sets timing_corners to its
# one corner before it sources this file.
if {![info exists timing_corners]} { set timing_corners {ss ff} }
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set tag [string toupper $corner]
    foreach flavour {LVT RVT SLVT} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $library_dir/$sram_master.lib
}

# ==========================================================================
# Cells barred
# ==========================================================================
# As in synthesis, but LVT scan flops stay free for sizing after the swap.
# Registers keep the LVT flavour, which repair would otherwise trade.
set_dont_use {
    DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDFL* ICG*
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ==========================================================================
# Wire values
# ==========================================================================
# The platform's clock wire figure is an M2 to M3 mix. The tree is routed
# on M5 and M6, so clock nets take the M5 value.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
