// =============================================================================
// edr_reset_sync.sv : reset synchronizer with scan bypass
// =============================================================================

module edr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic sync;
  logic delay;
  logic release_n;

  // Asynchronous clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The last two flops carry no clear, so that reset also asserts on a clock
  // edge and both of its edges are timed paths.
  always_ff @(posedge clk) begin
    delay     <= sync;
    release_n <= delay;
  end

  // Scan bypass
  logic functional;
  logic port_reset;
  logic chain_reset;

  assign functional  = !test_mode;
  assign port_reset  = !rst_n;
  assign chain_reset = !release_n;

  // The select is one kit cell, so that synthesis adds no consensus term
  // through which rst_n would reach the registers in functional mode.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (port_reset),
    .B1 (functional),
    .B2 (chain_reset),
    .Y  (reset)
  );

endmodule
