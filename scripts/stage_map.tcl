# =============================================================================
# stage_map.tcl : pipeline stage of every datapath register
# =============================================================================

# A pattern is an instance name as the flat netlist writes it, without the bit
# and the synthesis suffix. It matches names that go on with "[", "$", "." or
# end there, and "*" stands for any run of characters. Control registers
# (stripe and fill control, register file, bridge, resets) belong to no stage.
#
# The macros are placed at the stage of their read: the line buffer reads at
# stage 0 and the reference banks at stage 12. Their write ports (line buffer
# row write, reference fill) end on the same pins and count for that stage.
#
# The blender delays its pixel record through stages 15 to 20 beside the
# interpolators, so those registers are listed with the interpolator stages.

set stage_map {
  0  edr_line_buffer {
    u_line_buffer.beat_*
    u_line_buffer.u_rows0
    u_line_buffer.u_rows1
  }
  1  edr_line_buffer {
    u_line_buffer.column_q
    u_line_buffer.u_control.slot_*
  }
  2  edr_line_buffer {
    u_line_buffer.window_q
    u_line_buffer.win_*
  }
  3  edr_edge_detect {
    u_edge_detect.valid_q[3]
    u_edge_detect.flags_q[3]
    u_edge_detect.record3_q
    u_edge_detect.g_vector[*].g_used.vector3_q
    u_edge_detect.difference_q
    u_edge_detect.below_q
    u_edge_detect.middle_q
  }
  4  edr_edge_detect {
    u_edge_detect.valid_q[4]
    u_edge_detect.flags_q[4]
    u_edge_detect.record4_q
    u_edge_detect.g_vector[*].g_used.vector4_q
    u_edge_detect.score_q
    u_edge_detect.broken_q
    u_edge_detect.thin_q
  }
  5  edr_edge_detect {
    u_edge_detect.valid_q[5]
    u_edge_detect.flags_q[5]
    u_edge_detect.record5_q
    u_edge_detect.g_vector[*].g_used.vector5_q
    u_edge_detect.confidence_q
    u_edge_detect.orient_q
    u_edge_detect.broken_edge_q
    u_edge_detect.thin_line_q
  }
  6  edr_edge_detect {
    u_edge_detect.valid_q[6]
    u_edge_detect.flags_q[6]
    u_edge_detect.record6_q
    u_edge_detect.g_vector[*].g_used.vector6_q
    u_edge_detect.edge_weight
    u_edge_detect.orient_minus2_q
    u_edge_detect.orient_minus1_q
    u_edge_detect.orient_plus1_q
    u_edge_detect.orient_plus2_q
  }
  7  edr_vector_select {
    u_vector_select.valid_q[7]
    u_vector_select.flags_q[7]
    u_vector_select.record7_q
    u_vector_select.vector_q
  }
  8  edr_vector_select {
    u_vector_select.valid_q[8]
    u_vector_select.flags_q[8]
    u_vector_select.record8_q
    u_vector_select.value_q
    u_vector_select.lower_q
  }
  9  edr_vector_select {
    u_vector_select.valid_q[9]
    u_vector_select.flags_q[9]
    u_vector_select.record9_q
    u_vector_select.sel_mv_x
    u_vector_select.sel_mv_y
  }
  10 edr_gather {
    u_gather.valid_10
    u_gather.pixel_10
    u_gather.row_10
    u_gather.last_row_10
    u_gather.row_end_10
    u_gather.u_*.column_10
    u_gather.u_*.row_position_10
  }
  11 edr_gather {
    u_gather.valid_11
    u_gather.pixel_11
    u_gather.stripe_first_read
    u_gather.row_first_read
    u_gather.row_last_read
    u_gather.stripe_last_read
    u_gather.u_*.read_11
    u_gather.u_*.address_11
    u_gather.u_*.offset_11
    u_gather.u_*.phase_11
  }
  12 edr_gather {
    u_gather.valid_12
    u_gather.pixel_12
    u_gather.u_*.bank[*].u_sram
    u_gather.u_*.offset_12
    u_gather.u_*.phase_12
  }
  13 edr_gather {
    u_gather.valid_13
    u_gather.pixel_13
    u_gather.u_*.data_13
    u_gather.u_*.offset_pair0_q
    u_gather.u_*.offset_pair1_q
    u_gather.u_*.swap_row0_q
    u_gather.u_*.swap_row1_q
    u_gather.u_*.phase_13
  }
  14 edr_gather {
    u_gather.tap_*
    u_gather.u_*.taps
    u_gather.u_*.phase_copy0_q
    u_gather.u_*.phase_copy1_q
  }
  15 edr_interp {
    u_interp_*.valid_15
    u_interp_*.product_15
    u_interp_*.phase_y_15
    u_blend.valid_15
    u_blend.record_15
  }
  16 edr_interp {
    u_interp_*.valid_16
    u_interp_*.pair_16
    u_interp_*.phase_y_16
    u_blend.valid_16
    u_blend.record_16
  }
  17 edr_interp {
    u_interp_*.valid_17
    u_interp_*.filtered_17
    u_interp_*.vcoef_17
    u_blend.valid_17
    u_blend.record_17
  }
  18 edr_interp {
    u_interp_*.valid_18
    u_interp_*.product_low_18
    u_interp_*.product_high_18
    u_blend.valid_18
    u_blend.record_18
  }
  19 edr_interp {
    u_interp_*.valid_19
    u_interp_*.product_19
    u_blend.valid_19
    u_blend.record_19
  }
  20 edr_interp {
    u_interp_*.sample
    u_blend.valid_20
    u_blend.record_20
  }
  21 edr_blend {
    u_blend.valid_21
    u_blend.flags_21
    u_blend.centre_21
    u_blend.weight_high_21
    u_blend.difference_21
    u_blend.product_low_21
  }
  22 edr_blend {
    u_blend.valid_22
    u_blend.flags_22
    u_blend.centre_22
    u_blend.product_low_22
    u_blend.product_high_22
  }
  23 edr_blend {
    u_blend.out_*
  }
}

# The interpolator and blender stages must lie within this share of the clk
# period of each other
set stage_spread_first 15
set stage_spread_last  23
set stage_spread_share 0.30
