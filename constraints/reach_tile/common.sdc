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

# The SRAM has only a typical view, so its arcs get 10% either way instead
# of the 5% of the cells that have slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
# Each input is driven by a register or a buffer of the top's strip, and
# each output loads a register pin there plus a short wire. The flow sets
# timing_view while it writes the tile's Liberty, which must leave the
# drivers to the top, or every arc would count the clock port's driver.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4.0 [all_outputs]

# ==========================================================================
# Port budgets
# ==========================================================================
# Every tile input is registered next to its pin and every output comes
# straight from a register, so each side of a tile port path gets half the
# period, counted from the mean clock arrival at the tile's registers. The
# hold side assumes the fastest clock-to-output of a top register (15 ps).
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
