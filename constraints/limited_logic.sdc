# =============================================================================
# limited_logic.sdc : timing of the gates added for the limited-range output
# =============================================================================

# The gates sit between registers of the core clock, whose QN outputs are
# valid about 60 ps after the edge at SS. The final add of stage 23 reaches
# the old D nets of the output register near the end of the cycle, so the
# range tests must be ready before it and the select behind it must stay one
# gate deep. The budgets below are tighter than the layout by about the wire
# and clock-skew share that this estimate leaves out: 650 ps from the
# registers to the select, and 60 ps through the select.
create_clock -name clk -period 1000

set_input_delay  60  -clock clk [all_inputs]
set_input_delay  650 -clock clk [get_ports luma_d*]
set_output_delay 290 -clock clk [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
