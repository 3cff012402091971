# =============================================================================
# clamping_logic.sdc : timing of the CTRL bit 3 read cone
# =============================================================================

# The cone runs between registers of the core clock, whose QN outputs are
# valid about 60 ps after the edge at SS. The spares lie up to 20 um from the
# gates that they stand for, so the gates get half of the 909 ps period and
# the wires the rest. The active LIMITED comes from the take register about
# 55 um east of the read register, and the old D net from the read
# multiplexer, so both are given late arrivals and enter at the last gates
# (run 017: entered first, the active LIMITED passed seven gates and missed
# setup by 7.1 ps).
create_clock -name clk -period 909

set_input_delay  60  -clock clk [all_inputs]
set_input_delay  350 -clock clk [get_ports {limited_active_n rdata_d}]
set_output_delay 400 -clock clk [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
