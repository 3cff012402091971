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

  // Samples (stage 20)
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
  // Stages 15 to 20: record delay to meet the samples
  // ---------------------------------------------------------------------------

  // A record holds {frame_start, sol, sof, centre, weight}
  logic [19:0] record_15;
  logic [19:0] record_16;
  logic [19:0] record_17;
  logic [19:0] record_18;
  logic [19:0] record_19;
  logic [19:0] record_20;

  always_ff @(posedge clk_15) begin
    record_15 <= {tap_frame_start, tap_sol, tap_sof, tap_centre, tap_weight};
  end

  always_ff @(posedge clk_16) begin
    record_16 <= record_15;
  end

  always_ff @(posedge clk_17) begin
    record_17 <= record_16;
  end

  always_ff @(posedge clk_18) begin
    record_18 <= record_17;
  end

  always_ff @(posedge clk_19) begin
    record_19 <= record_18;
  end

  always_ff @(posedge clk_20) begin
    record_20 <= record_19;
  end

  logic [2:0] flags_20;
  logic [9:0] centre_20;
  logic [6:0] weight_20;

  assign {flags_20, centre_20, weight_20} = record_20;

  // ---------------------------------------------------------------------------
  // Stage 21: frame average, difference, low partial product
  // ---------------------------------------------------------------------------

  // The weight is split after bit 1. d * w[1:0] is formed here, behind the
  // difference, so that the multiply is shared between stages 21 and 22.
  logic [10:0]        sample_sum;
  logic [9:0]         average;
  logic signed [10:0] difference;

  assign sample_sum = sample_prev + sample_next;
  assign average    = sample_sum[10:1] + {9'b0, sample_sum[1] & sample_sum[0]};
  assign difference = $signed({1'b0, average}) - $signed({1'b0, centre_20});

  logic [2:0]         flags_21;
  logic [9:0]         centre_21;
  logic [4:0]         weight_high_21;
  logic signed [10:0] difference_21;
  logic signed [12:0] product_low_21;

  always_ff @(posedge clk_21) begin
    flags_21       <= flags_20;
    centre_21      <= centre_20;
    weight_high_21 <= weight_20[6:2];
    difference_21  <= difference;
    product_low_21 <= difference * $signed({1'b0, weight_20[1:0]});
  end

  // ---------------------------------------------------------------------------
  // Stage 22: high partial product
  // ---------------------------------------------------------------------------

  // While w is at most 64 the result lies between C and avg, so the final
  // saturation to 0..1023 can never act. It is left out, and the products and
  // the rounded adjustment keep only the bits that the 10-bit result needs.
  logic [2:0]         flags_22;
  logic [9:0]         centre_22;
  logic signed [12:0] product_low_22;
  logic [13:0]        product_high_22;

  always_ff @(posedge clk_22) begin
    flags_22        <= flags_21;
    centre_22       <= centre_21;
    product_low_22  <= product_low_21;
    product_high_22 <= 14'(difference_21 * $signed({1'b0, weight_high_21}));
  end

  // ---------------------------------------------------------------------------
  // Stage 23: rne(d * w, 6), final add and output register
  // ---------------------------------------------------------------------------

  logic [15:0] product;
  logic        round_up;
  logic [9:0]  blended;

  assign product  = {product_high_22, 2'b0} + 16'(product_low_22);
  assign round_up = product[5] & (product[6] | (|product[4:0]));
  assign blended  = centre_22 + product[15:6] + {9'b0, round_up};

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
