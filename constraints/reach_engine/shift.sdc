# ==========================================================================
# shift.sdc   reach_engine scan shift mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================
# The tester drives both clock ports at 100 MHz during shift.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ==========================================================================
# Mode
# ==========================================================================
# Shift holds test_mode and scan_en high, which bypasses the reset
# synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
