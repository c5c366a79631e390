# ==========================================================================
# interfaces.sdc   reach_engine constraints common to every mode
# ==========================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# ==========================================================================
# Clock margins and derates
# ==========================================================================
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has only a typical view, so its arcs get 10% either way instead
# of the 5% of the cells that have slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# Drivers and loads
# ==========================================================================
# The flow sets timing_view while it writes the top's Liberty, which must
# leave the drivers to the chip, or every arc would count the clock
# port's driver.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ==========================================================================
# Port budgets
# ==========================================================================
# Budgets count from the mean clock arrival at this level's registers, so
# the tree's insertion delay does not eat into them.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set ring_chain 16
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in  [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# Update bus, west edge
set update_inputs [get_ports {upd_valid* upd_dest* upd_link* upd_count*}]
set_input_delay  {*}$core_reference -max 480 $update_inputs
set_input_delay  {*}$core_reference -min 0   $update_inputs
set_output_delay {*}$core_reference -max 480 [get_ports upd_ready]
set_output_delay {*}$core_reference -min 0   [get_ports upd_ready]

# Result bus, east edge
set result_outputs [get_ports {res_valid* res_dest* res_min* res_mask*}]
set_output_delay {*}$core_reference -max 300 $result_outputs
set_output_delay {*}$core_reference -min 0   $result_outputs

# Register ring, south edge
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_reference -max [expr {0.5 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_reference -min 0                            $ring_inputs
set_output_delay {*}$ring_reference -max [expr {0.5 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_reference -min 0                            $ring_outputs

# Scan ports, south edge. Chains 0 to 15 shift on clk and chain 16 on
# ring_clk. The ports only shift at 100 MHz, but the flow times them at the
# functional period, so they get a fixed budget that the shift period
# covers many times over.
set scan_budget 100
set_input_delay  {*}$core_reference -max $scan_budget $core_scan_in
set_input_delay  {*}$core_reference -min 0            $core_scan_in
set_input_delay  {*}$ring_reference -max $scan_budget $ring_scan_in
set_input_delay  {*}$ring_reference -min 0            $ring_scan_in
set_output_delay {*}$core_reference -max $scan_budget $core_scan_out
set_output_delay {*}$core_reference -min 0            $core_scan_out
set_output_delay {*}$ring_reference -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_reference -min 0            $ring_scan_out

# scan_en is held by case analysis in every mode and left free only in the
# flow, where its paths get hold repair. The tester settles it a whole
# shift period before the next shift edge, so it has no setup budget to
# share with the tiles.
set_input_delay  {*}$core_reference -max 0 [get_ports scan_en]
set_input_delay  {*}$core_reference -min 0 [get_ports scan_en]

# ==========================================================================
# Resets
# ==========================================================================
# Both resets are asynchronous at the pins and pass a two-flop synchronizer
# in their own domain. The pin is bounded to one period of that clock with
# no hold check, because the synchronizer, not the pin timing, decides the
# cycle in which the reset is seen.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The BIST request test_mbist is asynchronous to clk as well and passes a
# two-flop synchronizer, so it is bounded in the same way.
set_input_delay -clock clk 0 [get_ports test_mbist]
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mbist]
set_false_path -hold -from [get_ports test_mbist]

# ==========================================================================
# Crossings between clk and ring_clk
# ==========================================================================
# Configuration and status cross as held data with a request and an
# acknowledge, each through a two-flop synchronizer. The data is stable for
# at least two cycles of the receiving clock before it is loaded, so every
# path between the clocks is bounded to one core period, which keeps data
# and request close in time, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                              -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold                              -from [get_clocks clk] -to [get_clocks ring_clk]
