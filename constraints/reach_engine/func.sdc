# ==========================================================================
# func.sdc   reach_engine functional mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================
create_clock -name clk      -period 740  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# ==========================================================================
# Mode
# ==========================================================================
# test_mode is static in functional operation, and the scan inputs are
# static in every mode but shift.
set_case_analysis 0 [get_ports test_mode]

# The flow sets scan_enable_free, so that hold repair also covers the shift
# paths. Sign-off holds scan_en and the scan inputs low.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

source [file join [file dirname [info script]] interfaces.sdc]
