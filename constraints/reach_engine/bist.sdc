# ==========================================================================
# bist.sdc   reach_engine memory BIST mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================
create_clock -name clk      -period 740  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# ==========================================================================
# Mode
# ==========================================================================
# BIST runs at speed while test_mbist is high. test_mode and the scan
# inputs stay static, as in functional operation.
set_case_analysis 0 [get_ports test_mode]

# The flow sets scan_enable_free, so that hold repair also covers the shift
# paths. Sign-off holds scan_en and the scan inputs low.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

source [file join [file dirname [info script]] interfaces.sdc]
