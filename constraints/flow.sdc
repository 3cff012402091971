# =============================================================================
# flow.sdc : constraints for synthesis, placement and routing
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock period. The 1.1 GHz grade sets CLK_PERIOD_PS to 909, and every
# bound below that is one clk period follows it.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# This file is read again once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk ports
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# Input stream
set_input_delay  {*}$clk_ref -max 400 [get_ports in_*]
set_input_delay  {*}$clk_ref -min 0   [get_ports in_*]

# Output stream
set_output_delay {*}$clk_ref -max 450 [get_ports out_*]
set_output_delay {*}$clk_ref -min 0   [get_ports out_*]

# Reference fill
set_input_delay  {*}$clk_ref -max 500 [get_ports fill_*]
set_input_delay  {*}$clk_ref -min 0   [get_ports fill_*]

# Chains 0 to 7
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_ref -max 400 $clk_scan_in
set_input_delay  {*}$clk_ref -min 0   $clk_scan_in
set_output_delay {*}$clk_ref -max 400 $clk_scan_out
set_output_delay {*}$clk_ref -min 0   $clk_scan_out

# Resets and test controls are left free, so that shift and bypass paths get
# hold repair and the clock gates pass the clock. They are timed as if a
# register of the reading clock launched them, which is tighter than the shift
# mode and no tighter than the synchronizer outputs that they bypass.
set_input_delay {*}$clk_ref 0 [get_ports {rst_n scan_en test_mode}]

# -----------------------------------------------------------------------------
# pclk ports
# -----------------------------------------------------------------------------

set pclk_ref [at_mean_arrival pclk]

# APB3
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$pclk_ref -max 4000 $apb_in
set_input_delay  {*}$pclk_ref -min 0    $apb_in
set_output_delay {*}$pclk_ref -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_ref -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chain 8
set_input_delay  {*}$pclk_ref -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_ref -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_ref -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_ref -min 0    [get_ports {scan_out[8]}]

# Resets and test controls, as on clk
set_input_delay {*}$pclk_ref 0 [get_ports presetn]
set_input_delay {*}$pclk_ref 0 -add_delay [get_ports {scan_en test_mode}]

# Where the clk period does not divide the pclk period (909 ps), a setup
# check between a test-control launch by one clock and a capture by the other
# has a window of 1 ps, so those pairs are not timed for setup. The launch by
# the capturing clock still is. Hold between the two clocks stays, because
# the shift mode runs both at 10 ns and checks it. At 1000 ps the pairs are a
# full clk period apart and stay in.
if {fmod(10000.0, $clk_period) != 0.0} {
  set test_ports [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_clocks pclk] -through $test_ports -to [get_clocks clk]
  set_false_path -setup -from [get_clocks clk] -through $test_ports -to [get_clocks pclk]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing is bounded to one clk period
# from the launching register, without clock latency, and has no hold check.
# The bound keeps each held word settled before its qualifier has passed the
# two synchronizer flops on the other side.

# First synchronizer stages (request, acknowledge, clk-domain reset). Only the
# D pins are named, so that scan paths into these flops keep their checks.
set sync_inputs [get_pins {u_regs.u_req_sync.meta*/D u_bridge.u_ack_sync.meta*/D u_bridge.u_core_reset_sync.meta*/D}]
set_max_delay $clk_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held address, direction and write data
set held_request [get_cells {u_bridge.write* u_bridge.addr* u_bridge.wdata*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data, error and abort
set held_answer [get_cells {u_regs.rdata* u_regs.error* u_regs.abort*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_answer -to [get_clocks pclk]
set_false_path -hold -from $held_answer -to [get_clocks pclk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
