// =============================================================================
// edr_regs.sv : register file and clk side of the bridge
// =============================================================================

module edr_regs #(
  parameter int NUM_ORIENT = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Bridge
  input  logic         req,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         error,
  output logic         abort,

  // Events
  input  logic [8:0]   error_set,
  input  logic         take_set,

  // Active settings
  output logic         cfg_enable,
  output logic [11:0]  cfg_frame_lines,
  output logic [9:0]   cfg_agree,
  output logic [9:0]   cfg_step,
  output logic [7:0]   cfg_gain,
  output logic [127:0] cfg_hcoef,
  output logic [63:0]  cfg_vcoef
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_STATUS      = 10'h002;
  localparam logic [9:0]  WORD_FRAME_LINES = 10'h003;
  localparam logic [9:0]  WORD_EDGE_THRESH = 10'h004;
  localparam logic [9:0]  WORD_BLEND_GAIN  = 10'h005;
  localparam logic [9:0]  WORD_HCOEF0      = 10'h008;
  localparam logic [9:0]  WORD_HCOEF1      = 10'h009;
  localparam logic [9:0]  WORD_HCOEF2      = 10'h00A;
  localparam logic [9:0]  WORD_HCOEF3      = 10'h00B;
  localparam logic [9:0]  WORD_VCOEF01     = 10'h00C;
  localparam logic [9:0]  WORD_VCOEF23     = 10'h00D;

  localparam logic [31:0] ID_VALUE         = 32'h4544_5210 | 32'(NUM_ORIENT);

  localparam logic        RESET_ENABLE     = 1'b1;
  localparam logic [11:0] RESET_LINES      = 12'd2160;
  localparam logic [9:0]  RESET_AGREE      = 10'd16;
  localparam logic [9:0]  RESET_STEP       = 10'd64;
  localparam logic [7:0]  RESET_GAIN       = 8'd32;
  localparam logic [31:0] RESET_HCOEF0     = 32'h0000_4000;
  localparam logic [31:0] RESET_HCOEF1     = 32'hFE10_36FC;
  localparam logic [31:0] RESET_HCOEF2     = 32'hFC24_24FC;
  localparam logic [31:0] RESET_HCOEF3     = 32'hFC36_10FE;
  localparam logic [31:0] RESET_VCOEF01    = 32'h1030_0040;
  localparam logic [31:0] RESET_VCOEF23    = 32'h3010_2020;

  localparam logic [11:0] MIN_LINES        = 12'd4;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  logic       req_seen;
  logic       req_low_seen;
  logic [4:0] settle;
  logic       settled;
  logic       answer;
  logic       access;
  logic       write_access;

  edr_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // A request that is already high when the domain leaves reset may be one
  // whose access the reset has undone, so it is answered with abort instead.
  // The APB side sees a reset up to two pclk periods late and then closes its
  // transfer with pslverr, so normal answers wait 31 clocks after a reset
  // (two 10 ns periods and margin) to keep such a transfer from landing.
  assign settled      = &settle;
  assign access       = req_seen && !ack && req_low_seen && settled;
  assign answer       = access || (req_seen && !ack && !req_low_seen);
  assign write_access = access && write;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack          <= 1'b0;
      req_low_seen <= 1'b0;
      settle       <= 5'd0;
    end else begin
      ack          <= answer || (ack && req_seen);
      req_low_seen <= req_low_seen || !req_seen;
      if (!settled) begin
        settle <= settle + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending copy
  // ---------------------------------------------------------------------------

  logic [9:0]       word;
  logic             pending_clk;

  logic             enable_pending;
  logic [11:0]      lines_pending;
  logic [9:0]       agree_pending;
  logic [9:0]       step_pending;
  logic [7:0]       gain_pending;
  logic [3:0][31:0] hcoef_pending;
  logic [1:0][31:0] vcoef_pending;

  assign word = addr[11:2];

  edr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || write_access),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      enable_pending <= RESET_ENABLE;
      lines_pending  <= RESET_LINES;
      agree_pending  <= RESET_AGREE;
      step_pending   <= RESET_STEP;
      gain_pending   <= RESET_GAIN;
      hcoef_pending  <= {RESET_HCOEF3, RESET_HCOEF2, RESET_HCOEF1, RESET_HCOEF0};
      vcoef_pending  <= {RESET_VCOEF23, RESET_VCOEF01};
    end else begin
      case (word)
        WORD_CTRL:        enable_pending   <= wdata[0];
        WORD_FRAME_LINES: lines_pending    <= wdata[11:0];
        WORD_EDGE_THRESH: begin
          agree_pending <= wdata[9:0];
          step_pending  <= wdata[25:16];
        end
        WORD_BLEND_GAIN:  gain_pending     <= wdata[7:0];
        WORD_HCOEF0:      hcoef_pending[0] <= wdata;
        WORD_HCOEF1:      hcoef_pending[1] <= wdata;
        WORD_HCOEF2:      hcoef_pending[2] <= wdata;
        WORD_HCOEF3:      hcoef_pending[3] <= wdata;
        WORD_VCOEF01:     vcoef_pending[0] <= wdata;
        WORD_VCOEF23:     vcoef_pending[1] <= wdata;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Commit and status
  // ---------------------------------------------------------------------------

  logic       commit;
  logic       take;
  logic [8:0] status;
  logic [8:0] status_clear;

  assign take         = take_set && commit;
  assign status_clear = (write_access && word == WORD_STATUS) ? wdata[8:0] : 9'd0;

  // A COMMIT write in the clock of a take keeps COMMIT set for the next frame
  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
      status <= 9'd0;
    end else begin
      if (write_access && word == WORD_CTRL && wdata[1]) begin
        commit <= 1'b1;
      end else if (take_set) begin
        commit <= 1'b0;
      end
      status <= (status & ~status_clear) | error_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Active copy
  // ---------------------------------------------------------------------------

  logic active_clk;

  edr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset || take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      cfg_enable      <= RESET_ENABLE;
      cfg_frame_lines <= RESET_LINES;
      cfg_agree       <= RESET_AGREE;
      cfg_step        <= RESET_STEP;
      cfg_gain        <= RESET_GAIN;
      cfg_hcoef       <= {RESET_HCOEF3, RESET_HCOEF2, RESET_HCOEF1, RESET_HCOEF0};
      cfg_vcoef       <= {RESET_VCOEF23, RESET_VCOEF01};
    end else begin
      cfg_enable      <= enable_pending;
      cfg_frame_lines <= (lines_pending < MIN_LINES) ? MIN_LINES : lines_pending;
      cfg_agree       <= agree_pending;
      cfg_step        <= step_pending;
      cfg_gain        <= gain_pending;
      cfg_hcoef       <= hcoef_pending;
      cfg_vcoef       <= vcoef_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        unmapped;

  always_comb begin
    read_value = 32'd0;
    unmapped   = 1'b0;
    case (word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value = {30'd0, commit, enable_pending};
      WORD_STATUS:      read_value = {23'd0, status};
      WORD_FRAME_LINES: read_value = {20'd0, lines_pending};
      WORD_EDGE_THRESH: read_value = {6'd0, step_pending, 6'd0, agree_pending};
      WORD_BLEND_GAIN:  read_value = {24'd0, gain_pending};
      WORD_HCOEF0:      read_value = hcoef_pending[0];
      WORD_HCOEF1:      read_value = hcoef_pending[1];
      WORD_HCOEF2:      read_value = hcoef_pending[2];
      WORD_HCOEF3:      read_value = hcoef_pending[3];
      WORD_VCOEF01:     read_value = vcoef_pending[0];
      WORD_VCOEF23:     read_value = vcoef_pending[1];
      default:          unmapped   = 1'b1;
    endcase
  end

  // Held without reset, so that an answer given just before a reset still
  // reaches the APB side. An abort leaves the read data and error as they were.
  always_ff @(posedge clk) begin
    if (answer) begin
      abort <= !req_low_seen;
      if (req_low_seen) begin
        rdata <= read_value;
        error <= unmapped;
      end
    end
  end

endmodule
