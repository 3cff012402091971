// =============================================================================
// clamping_logic.sv : CTRL bit 3 read cone of the metal-only change
// =============================================================================

// The change maps these gates onto spare cells of release 1.3. Register
// outputs arrive as the QN nets of the scan flops, so they are inverted here,
// and rdata_d is the net that drove the D pin of rdata[3] before the change.
module clamping_logic (
  input  logic [11:2] addr_word_n,
  input  logic        req_seen_n,
  input  logic        ack_n,
  input  logic        req_low_seen_n,
  input  logic [4:0]  settle_n,
  input  logic        limited_active_n,
  input  logic        rdata_d,
  output logic        rdata_next
);

  logic ctrl_word;
  logic access;

  assign ctrl_word = (~addr_word_n == 10'h001);
  assign access    = ~req_seen_n & ack_n & ~req_low_seen_n & (settle_n == 5'd0);

  // The read value of CTRL bit 3 was 0, so the active LIMITED is ORed in
  assign rdata_next = rdata_d | (access & ctrl_word & ~limited_active_n);

endmodule
