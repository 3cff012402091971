// =============================================================================
// limited_logic.sv : logic added by the limited-range layout change
// =============================================================================

// The layout change splices these gates between nets of the released layout.
// Register outputs arrive as the QN nets of the scan flops, so they are
// inverted here, and each *_d input is the net that drove a D pin before the
// change.
module limited_logic (
  // Stage 23 operands
  input  logic [9:0]  centre_n,
  input  logic [13:0] product_high_n,
  input  logic [12:0] product_low_n,

  // Output register
  input  logic [9:0]  luma_d,
  output logic [9:0]  luma_next,

  // Register file
  input  logic        reset,
  input  logic [11:2] addr_word_n,
  input  logic        wdata_n,
  input  logic        req_seen_n,
  input  logic        ack_n,
  input  logic        req_low_seen_n,
  input  logic [4:0]  settle_n,
  input  logic        rdata_d,
  output logic        rdata_next,

  // New registers
  input  logic        limited_pending_n,
  input  logic        limited_active_n,
  output logic        pending_next,
  output logic        active_next
);

  // ---------------------------------------------------------------------------
  // Range tests
  // ---------------------------------------------------------------------------

  logic [9:0]  centre;
  logic [13:0] product_high;
  logic [12:0] product_low;
  logic [15:0] product;
  logic        round_up;
  logic [10:0] sum;
  logic [10:0] sum_from_low;
  logic [10:0] sum_past_high;
  logic        below_range;
  logic        above_range;

  assign centre       = ~centre_n;
  assign product_high = ~product_high_n;
  assign product_low  = ~product_low_n;

  assign product       = {product_high, 2'b0} + {{3{product_low[12]}}, product_low};
  assign round_up      = product[5] & (product[6] | (|product[4:0]));
  assign sum           = {1'b0, centre} + {1'b0, product[15:6]} + {10'b0, round_up};
  assign sum_from_low  = {1'b0, centre} + {1'b0, product[15:6]} + {10'b0, round_up} + 11'd960;
  assign sum_past_high = {1'b0, centre} + {1'b0, product[15:6]} + {10'b0, round_up} + 11'd83;
  assign below_range   = ~(sum_from_low[10] ^ sum[10]);
  assign above_range   = sum_past_high[10] ^ sum[10];

  // ---------------------------------------------------------------------------
  // Clamp
  // ---------------------------------------------------------------------------

  // luma_d is already 0 in reset, and the clamp must keep it so
  logic clamp_low;
  logic clamp_high;

  assign clamp_low  = ~limited_active_n & ~reset & below_range;
  assign clamp_high = ~limited_active_n & ~reset & above_range;

  assign luma_next = clamp_low  ? 10'd64  :
                     clamp_high ? 10'd940 :
                                  luma_d;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic ctrl_word;
  logic access;

  assign ctrl_word = (~addr_word_n == 10'h001);
  assign access    = ~req_seen_n & ack_n & ~req_low_seen_n & (settle_n == 5'd0);

  // The read value of CTRL bit 2 was 0, so the pending copy is ORed in
  assign rdata_next   = rdata_d | (access & ctrl_word & ~limited_pending_n);
  assign pending_next = ~reset & (ctrl_word ? ~wdata_n : ~limited_pending_n);
  assign active_next  = ~reset & ~limited_pending_n;

endmodule
