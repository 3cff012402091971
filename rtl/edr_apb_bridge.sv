// =============================================================================
// edr_apb_bridge.sv : APB3 slave and pclk side of the bridge
// =============================================================================

module edr_apb_bridge (
  input  logic        pclk,
  input  logic        preset,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Bridge
  input  logic        core_reset,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        error,
  input  logic        abort
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_seen;
  logic core_reset_seen;

  edr_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  edr_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic access;
  logic start;
  logic finish;

  // A request starts only once the previous acknowledge has fallen, which
  // also covers a request that a pclk reset dropped before it was answered.
  assign access = apb_psel && apb_penable && !apb_pready;
  assign start  = access && !req && !ack_seen && !core_reset_seen;
  assign finish = (req && ack_seen) || (access && core_reset_seen);

  always_ff @(posedge pclk) begin
    if (preset) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= finish;
      if (start) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
      if (finish) begin
        apb_pslverr <= core_reset_seen || error || abort;
        apb_prdata  <= core_reset_seen ? 32'd0 : rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------

  logic [11:2] addr_word;

  always_ff @(posedge pclk) begin
    if (start) begin
      write     <= apb_pwrite;
      addr_word <= apb_paddr[11:2];
      wdata     <= apb_pwdata;
    end
  end

  assign addr = {addr_word, 2'b00};

endmodule
