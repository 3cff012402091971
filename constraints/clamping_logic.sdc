# =============================================================================
# clamping_logic.sdc : timing of the CTRL bit 3 read cone
# =============================================================================

# The cone runs between registers of the core clock, whose QN outputs are
# valid about 60 ps after the edge at SS. Spare cells stand up to 20 um from
# the register file, so the gates get half of the 909 ps period and the wires
# the rest.
create_clock -name clk -period 909

set_input_delay  60  -clock clk [all_inputs]
set_output_delay 400 -clock clk [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
