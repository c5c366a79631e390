# ==========================================================================
# common.sdc   reach_tile clock, margins and port budgets
# ==========================================================================
# Times in ps and capacitance in fF. The mode file sets clock_period and
# scan_enable before it sources this file.

# ==========================================================================
# Core clock
# ==========================================================================
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# 5% on-chip variation on every cell and net, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# SRAM clocks
# ==========================================================================
# row_clk[m] forwards clk to SRAM m of the top from a tap of the tile's
# tree, through the last buffer beside the pin. The top times the SRAM
# through the tile's clock arc from clk to that pin.
foreach m {0 1 2 3 4 5} {
    create_generated_clock -name row_clk_$m -source [get_ports clk] -divide_by 1 [get_ports "row_clk\[$m\]"]
    set_clock_uncertainty -setup 25.0 [get_clocks row_clk_$m]
    set_clock_uncertainty -hold  8.0  [get_clocks row_clk_$m]
}

# ==========================================================================
# Test mode
# ==========================================================================
# The flow sets scan_enable_free so that shift paths get hold repair
# together with the functional ones.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan_en is static in every sign-off mode: 1 in shift, 0 otherwise.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# ==========================================================================
# Port electrical environment
# ==========================================================================
# Each south input is driven by a register or a buffer of the top's strip,
# and each south output loads a register pin there plus a short wire. The
# row-bus inputs take the same 2x buffer for the SRAM's output. The flow sets
# timing_view while it writes the tile's Liberty, which must leave the
# drivers to the top, or every arc would count the clock port's driver.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
# Each row-bus output loads one SRAM pin (5 fF, 25 fF at the clock) and
# a few um of wire across the gap.
set_load 4.0  [all_outputs]
set_load 6.0  [get_ports {row_ce[*] row_we[*] row_addr[*] row_wdata[*]}]
set_load 26.0 [get_ports {row_clk[*]}]

# ==========================================================================
# Port budgets
# ==========================================================================
# Every tile input is registered next to its pin and every output comes
# straight from a register, so each side of a south port path gets half
# the period, counted from the mean clock arrival at the tile's registers.
# The hold side assumes the fastest clock-to-output of a top register
# (15 ps). The row bus is budgeted against its SRAM's clock at the pin.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set port_budget [expr {0.5 * $clock_period}]
set input_hold  15.0
set output_hold 0.0

# Clock and reset
set_input_delay  {*}$outside -max $port_budget [get_ports rst]
set_input_delay  {*}$outside -min $input_hold  [get_ports rst]

# Updates
set update_inputs [get_ports {upd_valid[*] upd_row[*] upd_link[*] upd_count[*]}]
set_input_delay  {*}$outside -max $port_budget $update_inputs
set_input_delay  {*}$outside -min $input_hold  $update_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {upd_credit[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {upd_credit[*]}]

# Results
set result_outputs [get_ports {res_valid res_row[*] res_min[*] res_mask[*]}]
set_output_delay {*}$outside -max $port_budget $result_outputs
set_output_delay {*}$outside -min $output_hold $result_outputs

# Configuration
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] slot_phase}]
set_input_delay  {*}$outside -max $port_budget $config_inputs
set_input_delay  {*}$outside -min $input_hold  $config_inputs

# Memory BIST
set bist_inputs [get_ports {bist_mode bist_ce bist_we bist_addr[*] bist_pattern[*] bist_check bist_clear}]
set_input_delay  {*}$outside -max $port_budget $bist_inputs
set_input_delay  {*}$outside -min $input_hold  $bist_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {bist_fail[*]}]

# Scan
set_input_delay  {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min $input_hold  [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_hold [get_ports {scan_out[*]}]

# Row bus
# SRAM m runs on row_clk_m and faces the tile across a straight M4 wire of
# a few um. Its typical-only view gives 218 ps clock to output and 50 ps
# setup and hold, taken with 10% either way as 240 and 196 ps, and 55 ps.
# The wire, under 2 ps, is allowed 5 ps where it costs time. On hold at
# the SRAM inputs the clock and data wires are equally long and cancel.
foreach m {0 1 2 3 4 5} {
    set row_outputs [list "row_ce\[$m\]" "row_we\[$m\]"]
    for {set bit 0} {$bit < 8} {incr bit} { lappend row_outputs "row_addr\[[expr {8 * $m + $bit}]\]" }
    set row_inputs {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend row_outputs "row_wdata\[[expr {128 * $m + $bit}]\]"
        lappend row_inputs  "row_rdata\[[expr {128 * $m + $bit}]\]"
    }
    set_output_delay -clock row_clk_$m -max 60.0  [get_ports $row_outputs]
    set_output_delay -clock row_clk_$m -min -55.0 [get_ports $row_outputs]
    set_input_delay  -clock row_clk_$m -max 245.0 [get_ports $row_inputs]
    set_input_delay  -clock row_clk_$m -min 196.0 [get_ports $row_inputs]
}
