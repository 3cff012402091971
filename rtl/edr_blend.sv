// =============================================================================
// edr_blend.sv : frame average, confidence blend and output register
// =============================================================================

module edr_blend (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // Tap record (stage 14)
  input  logic       tap_valid,
  input  logic       tap_sof,
  input  logic       tap_sol,
  input  logic       tap_frame_start,
  input  logic [9:0] tap_centre,
  input  logic [6:0] tap_weight,

  // Samples (stage 18)
  input  logic [9:0] sample_prev,
  input  logic [9:0] sample_next,

  // Output stream (stage 23)
  output logic       out_valid,
  output logic       out_sof,
  output logic       out_sol,
  output logic       out_frame_start,
  output logic [9:0] out_luma
);

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic valid_15;
  logic valid_16;
  logic valid_17;
  logic valid_18;
  logic valid_19;
  logic valid_20;
  logic valid_21;
  logic valid_22;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      valid_19 <= 1'b0;
      valid_20 <= 1'b0;
      valid_21 <= 1'b0;
      valid_22 <= 1'b0;
    end else begin
      valid_15 <= tap_valid;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      valid_18 <= valid_17;
      valid_19 <= valid_18;
      valid_20 <= valid_19;
      valid_21 <= valid_20;
      valid_22 <= valid_21;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic clk_15;
  logic clk_16;
  logic clk_17;
  logic clk_18;
  logic clk_19;
  logic clk_20;
  logic clk_21;
  logic clk_22;
  logic clk_23;

  edr_clock_gate u_gate_15 (
    .clk         (clk),
    .enable      (tap_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_15)
  );

  edr_clock_gate u_gate_16 (
    .clk         (clk),
    .enable      (valid_15 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_16)
  );

  edr_clock_gate u_gate_17 (
    .clk         (clk),
    .enable      (valid_16 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_17)
  );

  edr_clock_gate u_gate_18 (
    .clk         (clk),
    .enable      (valid_17 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_18)
  );

  edr_clock_gate u_gate_19 (
    .clk         (clk),
    .enable      (valid_18 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_19)
  );

  edr_clock_gate u_gate_20 (
    .clk         (clk),
    .enable      (valid_19 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_20)
  );

  edr_clock_gate u_gate_21 (
    .clk         (clk),
    .enable      (valid_20 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_21)
  );

  edr_clock_gate u_gate_22 (
    .clk         (clk),
    .enable      (valid_21 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_22)
  );

  edr_clock_gate u_gate_23 (
    .clk         (clk),
    .enable      (valid_22 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_23)
  );

  // ---------------------------------------------------------------------------
  // Stages 15 to 18: record delay to meet the samples
  // ---------------------------------------------------------------------------

  // flags hold {frame_start, sol, sof}
  logic [2:0] flags_15;
  logic [2:0] flags_16;
  logic [2:0] flags_17;
  logic [2:0] flags_18;
  logic [9:0] centre_15;
  logic [9:0] centre_16;
  logic [9:0] centre_17;
  logic [9:0] centre_18;
  logic [6:0] weight_15;
  logic [6:0] weight_16;
  logic [6:0] weight_17;
  logic [6:0] weight_18;

  always_ff @(posedge clk_15) begin
    flags_15  <= {tap_frame_start, tap_sol, tap_sof};
    centre_15 <= tap_centre;
    weight_15 <= tap_weight;
  end

  always_ff @(posedge clk_16) begin
    flags_16  <= flags_15;
    centre_16 <= centre_15;
    weight_16 <= weight_15;
  end

  always_ff @(posedge clk_17) begin
    flags_17  <= flags_16;
    centre_17 <= centre_16;
    weight_17 <= weight_16;
  end

  always_ff @(posedge clk_18) begin
    flags_18  <= flags_17;
    centre_18 <= centre_17;
    weight_18 <= weight_17;
  end

  // ---------------------------------------------------------------------------
  // Stage 19: frame average, rne(Sp + Sn, 1)
  // ---------------------------------------------------------------------------

  logic [10:0] sample_sum;
  logic [9:0]  average;

  assign sample_sum = sample_prev + sample_next;
  assign average    = sample_sum[10:1] + {9'b0, sample_sum[1] & sample_sum[0]};

  logic [2:0] flags_19;
  logic [9:0] centre_19;
  logic [6:0] weight_19;
  logic [9:0] average_19;

  always_ff @(posedge clk_19) begin
    flags_19   <= flags_18;
    centre_19  <= centre_18;
    weight_19  <= weight_18;
    average_19 <= average;
  end

  // ---------------------------------------------------------------------------
  // Stage 20: difference to the centre
  // ---------------------------------------------------------------------------

  logic [2:0]         flags_20;
  logic [9:0]         centre_20;
  logic [6:0]         weight_20;
  logic signed [10:0] difference_20;

  always_ff @(posedge clk_20) begin
    flags_20      <= flags_19;
    centre_20     <= centre_19;
    weight_20     <= weight_19;
    difference_20 <= $signed({1'b0, average_19}) - $signed({1'b0, centre_19});
  end

  // ---------------------------------------------------------------------------
  // Stage 21: weighted difference
  // ---------------------------------------------------------------------------

  // While w is at most 64 the result lies between C and avg, so the final
  // saturation to 0..1023 can never act. It is left out, and the product and
  // the rounded adjustment keep only the bits that the 10-bit result needs.
  logic [2:0]  flags_21;
  logic [9:0]  centre_21;
  logic [15:0] product_21;

  always_ff @(posedge clk_21) begin
    flags_21   <= flags_20;
    centre_21  <= centre_20;
    product_21 <= 16'(difference_20 * $signed({1'b0, weight_20}));
  end

  // ---------------------------------------------------------------------------
  // Stage 22: rne(d * w, 6)
  // ---------------------------------------------------------------------------

  logic       round_up;
  logic [9:0] adjust;

  assign round_up = product_21[5] & (product_21[6] | (|product_21[4:0]));
  assign adjust   = product_21[15:6] + {9'b0, round_up};

  logic [2:0] flags_22;
  logic [9:0] centre_22;
  logic [9:0] adjust_22;

  always_ff @(posedge clk_22) begin
    flags_22  <= flags_21;
    centre_22 <= centre_21;
    adjust_22 <= adjust;
  end

  // ---------------------------------------------------------------------------
  // Stage 23: output register
  // ---------------------------------------------------------------------------

  logic [9:0] blended;

  assign blended = centre_22 + adjust_22;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid       <= 1'b0;
      out_sof         <= 1'b0;
      out_sol         <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= valid_22;
      out_sof         <= valid_22 & flags_22[0];
      out_sol         <= valid_22 & flags_22[1];
      out_frame_start <= valid_22 & flags_22[2];
    end
  end

  always_ff @(posedge clk_23) begin
    if (reset)
      out_luma <= '0;
    else
      out_luma <= blended;
  end

endmodule
