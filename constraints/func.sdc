# =============================================================================
# func.sdc : functional mode constraints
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

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off and both reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Scan ports carry no functional data while scan_en is held low, and the
# locked limits give them a budget only in the shift mode. Their paths into SI
# pins and out of the last flop of each chain are still live in the timer, so
# they are bounded by the shift period rather than left unconstrained.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 10000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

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

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# rst_n asserts asynchronously into the first two flops of its synchronizer
# and reaches nothing else in this mode. The bound holds the wire to one clk
# period, and hold is false because the release is resynchronized.
set core_reset_flops [get_cells {u_core_reset.meta* u_core_reset.sync*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_flops
set_false_path -hold -from [get_ports rst_n] -to $core_reset_flops

# presetn asserts asynchronously into its synchronizer in the same way
set apb_reset_flops [get_cells {u_apb_reset.meta* u_apb_reset.sync*}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_flops
set_false_path -hold -from [get_ports presetn] -to $apb_reset_flops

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

# Held address, direction and write data, read by clk registers once the
# request has been synchronized
set held_request [get_cells {u_bridge.write* u_bridge.addr* u_bridge.wdata*}]
set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data, error and abort, read by pclk registers once the
# acknowledge has been synchronized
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
