// =============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// =============================================================================

// The platform model ORs a write into the old word. This one stores the
// written word, as the macro does, and reads x wherever the result is undefined.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b0 || we_in === 1'b0) begin
      rd_out <= (ce_in === 1'b1) ? mem[addr_in] : 64'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out       <= mem[addr_in];
    end else begin
      // A write to an unknown word may have happened
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= 64'bx;
      rd_out <= 64'bx;
    end
  end

endmodule
