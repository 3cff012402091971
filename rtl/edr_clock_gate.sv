// =============================================================================
// edr_clock_gate.sv : integrated clock gate
// =============================================================================

module edr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not a latch and an AND, so that synthesis
  // keeps one ICG with its gating check and simulation takes the cell's model.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
