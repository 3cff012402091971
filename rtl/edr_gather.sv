// =============================================================================
// edr_gather.sv : reference gather, fill control and window memories
// =============================================================================

module edr_gather (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Reference fill
  input  logic         fill_prev_valid,
  input  logic         fill_prev_sof,
  input  logic         fill_prev_sol,
  input  logic [127:0] fill_prev_data,
  input  logic         fill_next_valid,
  input  logic         fill_next_sof,
  input  logic         fill_next_sol,
  input  logic [127:0] fill_next_data,
  input  logic         prefill_open,
  input  logic         stripe_drop,
  output logic         fill_drop,
  output logic [3:0]   fill_errors,

  // Selected vector record (stage 9)
  input  logic         sel_valid,
  input  logic [7:0]   sel_x,
  input  logic [3:0]   sel_y,
  input  logic         sel_last_row,
  input  logic         sel_sof,
  input  logic         sel_sol,
  input  logic         sel_frame_start,
  input  logic [9:0]   sel_centre,
  input  logic [6:0]   sel_weight,
  input  logic [10:0]  sel_mv_x,
  input  logic [10:0]  sel_mv_y,

  // Tap record (stage 14)
  output logic         tap_valid,
  output logic         tap_sof,
  output logic         tap_sol,
  output logic         tap_frame_start,
  output logic [9:0]   tap_centre,
  output logic [6:0]   tap_weight,
  output logic [79:0]  tap_prev,
  output logic [79:0]  tap_next,
  output logic [7:0]   tap_prev_phase,
  output logic [7:0]   tap_next_phase
);

  typedef struct packed {
    logic       sof;
    logic       sol;
    logic       frame_start;
    logic [9:0] centre;
    logic [6:0] weight;
  } pixel_t;

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic valid_10;
  logic valid_11;
  logic valid_12;
  logic valid_13;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_10  <= 1'b0;
      valid_11  <= 1'b0;
      valid_12  <= 1'b0;
      valid_13  <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      valid_10  <= sel_valid;
      valid_11  <= valid_10;
      valid_12  <= valid_11;
      valid_13  <= valid_12;
      tap_valid <= valid_13;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel record
  // ---------------------------------------------------------------------------

  logic clk_10;
  logic clk_11;
  logic clk_12;
  logic clk_13;
  logic clk_14;

  edr_clock_gate u_gate_10 (
    .clk         (clk),
    .enable      (sel_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_10)
  );

  edr_clock_gate u_gate_11 (
    .clk         (clk),
    .enable      (valid_10 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_11)
  );

  edr_clock_gate u_gate_12 (
    .clk         (clk),
    .enable      (valid_11 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_12)
  );

  edr_clock_gate u_gate_13 (
    .clk         (clk),
    .enable      (valid_12 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_13)
  );

  edr_clock_gate u_gate_14 (
    .clk         (clk),
    .enable      (valid_13 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_14)
  );

  pixel_t     pixel_10;
  pixel_t     pixel_11;
  pixel_t     pixel_12;
  pixel_t     pixel_13;
  logic [3:0] row_10;
  logic       last_row_10;
  logic       row_end_10;

  always_ff @(posedge clk_10) begin
    pixel_10    <= '{sel_sof, sel_sol, sel_frame_start, sel_centre, sel_weight};
    row_10      <= sel_y;
    last_row_10 <= sel_last_row;
    row_end_10  <= sel_x == 8'd255;
  end

  always_ff @(posedge clk_11) begin
    pixel_11 <= pixel_10;
  end

  always_ff @(posedge clk_12) begin
    pixel_12 <= pixel_11;
  end

  always_ff @(posedge clk_13) begin
    pixel_13 <= pixel_12;
  end

  always_ff @(posedge clk_14) begin
    tap_sof         <= pixel_13.sof;
    tap_sol         <= pixel_13.sol;
    tap_frame_start <= pixel_13.frame_start;
    tap_centre      <= pixel_13.centre;
    tap_weight      <= pixel_13.weight;
  end

  // ---------------------------------------------------------------------------
  // Read events
  // ---------------------------------------------------------------------------

  // Each flag marks the pixel whose reads fall on the next edge
  logic stripe_first_read;
  logic row_first_read;
  logic row_last_read;
  logic stripe_last_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_first_read <= 1'b0;
      row_first_read    <= 1'b0;
      row_last_read     <= 1'b0;
      stripe_last_read  <= 1'b0;
    end else begin
      stripe_first_read <= valid_10 & pixel_10.sof;
      row_first_read    <= valid_10 & pixel_10.sol;
      row_last_read     <= valid_10 & row_end_10 & ~last_row_10;
      stripe_last_read  <= valid_10 & row_end_10 & last_row_10;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill controllers
  // ---------------------------------------------------------------------------

  logic         prev_write_enable;
  logic         prev_write_slot_odd;
  logic [7:0]   prev_write_address;
  logic [127:0] prev_write_data;
  logic         prev_beat_error;
  logic         prev_short_error;

  logic         next_write_enable;
  logic         next_write_slot_odd;
  logic [7:0]   next_write_address;
  logic [127:0] next_write_data;
  logic         next_beat_error;
  logic         next_short_error;

  logic         quiet;

  assign quiet = stripe_drop | prev_beat_error | prev_short_error | next_beat_error | next_short_error;

  edr_fill_control u_fill_prev (
    .clk               (clk),
    .reset             (reset),
    .fill_valid        (fill_prev_valid),
    .fill_sof          (fill_prev_sof),
    .fill_sol          (fill_prev_sol),
    .fill_data         (fill_prev_data),
    .prefill_open      (prefill_open),
    .read_next         (valid_11),
    .stripe_first_read (stripe_first_read),
    .row_first_read    (row_first_read),
    .row_last_read     (row_last_read),
    .stripe_last_read  (stripe_last_read),
    .quiet             (quiet),
    .write_enable      (prev_write_enable),
    .write_slot_odd    (prev_write_slot_odd),
    .write_address     (prev_write_address),
    .write_data        (prev_write_data),
    .beat_error        (prev_beat_error),
    .short_error       (prev_short_error)
  );

  edr_fill_control u_fill_next (
    .clk               (clk),
    .reset             (reset),
    .fill_valid        (fill_next_valid),
    .fill_sof          (fill_next_sof),
    .fill_sol          (fill_next_sol),
    .fill_data         (fill_next_data),
    .prefill_open      (prefill_open),
    .read_next         (valid_11),
    .stripe_first_read (stripe_first_read),
    .row_first_read    (row_first_read),
    .row_last_read     (row_last_read),
    .stripe_last_read  (stripe_last_read),
    .quiet             (quiet),
    .write_enable      (next_write_enable),
    .write_slot_odd    (next_write_slot_odd),
    .write_address     (next_write_address),
    .write_data        (next_write_data),
    .beat_error        (next_beat_error),
    .short_error       (next_short_error)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_errors <= '0;
      fill_drop   <= 1'b0;
    end else begin
      fill_errors <= {next_short_error, next_beat_error, prev_short_error, prev_beat_error};
      fill_drop   <= prev_beat_error | prev_short_error | next_beat_error | next_short_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference windows
  // ---------------------------------------------------------------------------

  edr_reference_window #(
    .PREVIOUS (1'b1)
  ) u_prev (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sel_valid      (sel_valid),
    .sel_x          (sel_x),
    .sel_mv_x       (sel_mv_x),
    .sel_mv_y       (sel_mv_y),
    .valid_10       (valid_10),
    .row_10         (row_10),
    .valid_11       (valid_11),
    .valid_12       (valid_12),
    .valid_13       (valid_13),
    .write_enable   (prev_write_enable),
    .write_slot_odd (prev_write_slot_odd),
    .write_address  (prev_write_address),
    .write_data     (prev_write_data),
    .taps           (tap_prev),
    .phase          (tap_prev_phase)
  );

  edr_reference_window #(
    .PREVIOUS (1'b0)
  ) u_next (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sel_valid      (sel_valid),
    .sel_x          (sel_x),
    .sel_mv_x       (sel_mv_x),
    .sel_mv_y       (sel_mv_y),
    .valid_10       (valid_10),
    .row_10         (row_10),
    .valid_11       (valid_11),
    .valid_12       (valid_12),
    .valid_13       (valid_13),
    .write_enable   (next_write_enable),
    .write_slot_odd (next_write_slot_odd),
    .write_address  (next_write_address),
    .write_data     (next_write_data),
    .taps           (tap_next),
    .phase          (tap_next_phase)
  );

endmodule
