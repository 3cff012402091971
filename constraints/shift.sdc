# =============================================================================
# shift.sdc : scan test mode constraints
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Core clock period of the func mode. The 1.1 GHz grade sets CLK_PERIOD_PS to
# 909, and the reset and crossing bounds below, which are one such period,
# follow it.
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Reset ports drive the resets directly. scan_en stays free, so that shift and
# capture paths are both timed and every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]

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

# Chains 0 to 7
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_ref -max 4000 $clk_scan_in
set_input_delay  {*}$clk_ref -min 0    $clk_scan_in
set_output_delay {*}$clk_ref -max 4000 $clk_scan_out
set_output_delay {*}$clk_ref -min 0    $clk_scan_out

# -----------------------------------------------------------------------------
# pclk ports
# -----------------------------------------------------------------------------

set pclk_ref [at_mean_arrival pclk]

# Chain 8
set_input_delay  {*}$pclk_ref -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_ref -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_ref -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_ref -min 0    [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# scan_en is sampled by the flops and clock gates of both domains
set_input_delay  {*}$clk_ref  -max 4000 [get_ports scan_en]
set_input_delay  {*}$clk_ref  -min 0    [get_ports scan_en]
set_input_delay  {*}$pclk_ref -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$pclk_ref -min 0    -add_delay [get_ports scan_en]

# -----------------------------------------------------------------------------
# Resets and functional ports
# -----------------------------------------------------------------------------

# The reset ports reach every register of their domain through the bypass and
# carry no budget in this mode. They are bounded to one clk period, as in the
# flow, and have no hold check because the tester keeps them steady around
# capture.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The tester holds the stream, fill and APB inputs steady in scan test, and
# they carry no budget in this mode. They are bounded to the 6000 ps that a
# 40% port share leaves of the shift period.
set held_inputs [get_ports {in_* fill_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_max_delay 6000 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Their outputs are not strobed in scan test and get the same bound
set unstrobed_outputs [get_ports {out_* apb_prdata* apb_pready apb_pslverr}]
set_max_delay 6000 -ignore_clock_latency -to $unstrobed_outputs
set_false_path -hold -to $unstrobed_outputs

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# clk and pclk stay asynchronous in this mode. Every crossing is bounded to
# one clk period from the launching register, without clock latency, and has no hold
# check. The bound keeps each held word settled before its qualifier has passed
# the two synchronizer flops on the other side.

# First synchronizer stages (request, acknowledge, clk-domain reset). Here the
# reset comes from rst_n through the bypass. Only the D pins are named, so that
# scan paths into these flops keep their checks.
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
