// =============================================================================
// edr_interp.sv : quarter-pel interpolator of one reference frame
// =============================================================================

module edr_interp (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] cfg_hcoef,
  input  logic [63:0]  cfg_vcoef,
  input  logic         tap_valid,
  input  logic [79:0]  taps,
  /* verilator lint_off UNUSEDSIGNAL */
  // Copy 0 gives fx and copy 1 gives fy, so the other half of each is unread
  input  logic [7:0]   phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   sample
);

  // ---------------------------------------------------------------------------
  // Stage valids and clock gates
  // ---------------------------------------------------------------------------

  logic valid_15;
  logic valid_16;
  logic valid_17;
  logic valid_18;
  logic valid_19;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      valid_19 <= 1'b0;
    end else begin
      valid_15 <= tap_valid;
      valid_16 <= valid_15;
      valid_17 <= valid_16;
      valid_18 <= valid_17;
      valid_19 <= valid_18;
    end
  end

  logic clk_15;
  logic clk_16;
  logic clk_17;
  logic clk_18;
  logic clk_19;
  logic clk_20;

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

  // ---------------------------------------------------------------------------
  // Stage 15: horizontal products
  // ---------------------------------------------------------------------------

  // Each row takes fx from its own phase copy, so the two copies share the
  // coefficient selects evenly. The copies hold equal values, so the selects
  // are kept apart, or synthesis would join them onto one copy.
  (* keep *) logic [1:0] phase_x [2];
  logic signed [7:0]     hcoef [2][4];

  assign phase_x[0] = phase[1:0];
  assign phase_x[1] = phase[5:4];

  always_comb begin
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < 4; t++)
        hcoef[r][t] = $signed(cfg_hcoef[32 * phase_x[r] + 8 * t +: 8]);
  end

  logic signed [17:0] product_15 [2][4];
  logic [1:0]         phase_y_15;

  always_ff @(posedge clk_15) begin
    for (int r = 0; r < 2; r++)
      for (int t = 0; t < 4; t++)
        product_15[r][t] <= $signed({1'b0, taps[10 * (4 * r + t) +: 10]}) * hcoef[r][t];
    // fy of copy 1 is held for the vertical select
    phase_y_15 <= phase[7:6];
  end

  // ---------------------------------------------------------------------------
  // Stage 16: sums of tap pairs
  // ---------------------------------------------------------------------------

  logic signed [18:0] pair_16 [2][2];
  logic [1:0]         phase_y_16;

  always_ff @(posedge clk_16) begin
    for (int r = 0; r < 2; r++)
      for (int p = 0; p < 2; p++)
        pair_16[r][p] <= 19'(product_15[r][2 * p]) + 19'(product_15[r][2 * p + 1]);
    phase_y_16 <= phase_y_15;
  end

  // ---------------------------------------------------------------------------
  // Stage 17: horizontal sums, rne(H, 3), saturation to 14 bits
  // ---------------------------------------------------------------------------

  logic signed [19:0] sum_h [2];
  logic               round_up_h [2];
  logic signed [16:0] rounded_h [2];
  logic signed [13:0] filtered [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sum_h[r]      = 20'(pair_16[r][0]) + 20'(pair_16[r][1]);
      round_up_h[r] = sum_h[r][2] & (sum_h[r][3] | sum_h[r][1] | sum_h[r][0]);
      rounded_h[r]  = 17'(sum_h[r] >>> 3) + $signed({16'b0, round_up_h[r]});
      if (rounded_h[r] > 17'sd8191)
        filtered[r] = 14'sd8191;
      else if (rounded_h[r] < -17'sd8192)
        filtered[r] = -14'sd8192;
      else
        filtered[r] = rounded_h[r][13:0];
    end
  end

  // The vertical coefficients are selected here, beside the horizontal
  // arithmetic, to keep the select off the path of the vertical products
  logic signed [13:0] filtered_17 [2];
  logic signed [7:0]  vcoef_17 [2];

  always_ff @(posedge clk_17) begin
    filtered_17 <= filtered;
    for (int r = 0; r < 2; r++)
      vcoef_17[r] <= $signed(cfg_vcoef[16 * phase_y_16 + 8 * r +: 8]);
  end

  // ---------------------------------------------------------------------------
  // Stage 18: vertical products by coefficient nibble
  // ---------------------------------------------------------------------------

  // The low nibble is unsigned and the high nibble carries the sign, so
  // G * VC = 16 * (G * VC[7:4]) + G * VC[3:0]
  logic signed [17:0] product_low_18 [2];
  logic signed [17:0] product_high_18 [2];

  always_ff @(posedge clk_18) begin
    for (int r = 0; r < 2; r++) begin
      product_low_18[r]  <= filtered_17[r] * $signed({1'b0, vcoef_17[r][3:0]});
      product_high_18[r] <= filtered_17[r] * $signed(vcoef_17[r][7:4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 19: vertical products
  // ---------------------------------------------------------------------------

  logic signed [21:0] product_19 [2];

  always_ff @(posedge clk_19) begin
    for (int r = 0; r < 2; r++)
      product_19[r] <= (22'(product_high_18[r]) <<< 4) + 22'(product_low_18[r]);
  end

  // ---------------------------------------------------------------------------
  // Stage 20: vertical sum, rne(V, 9), saturation to 0..1023
  // ---------------------------------------------------------------------------

  logic signed [22:0] sum_v;
  logic               round_up_v;
  logic signed [13:0] rounded_v;
  logic [9:0]         luma;

  always_comb begin
    sum_v      = 23'(product_19[0]) + 23'(product_19[1]);
    round_up_v = sum_v[8] & (sum_v[9] | (|sum_v[7:0]));
    rounded_v  = 14'(sum_v >>> 9) + $signed({13'b0, round_up_v});
    if (rounded_v < 0)
      luma = '0;
    else if (rounded_v > 14'sd1023)
      luma = 10'd1023;
    else
      luma = rounded_v[9:0];
  end

  always_ff @(posedge clk_20) begin
    sample <= luma;
  end

endmodule
