// =============================================================================
// avesta_edr.sv : edge refinement block top level
// =============================================================================

module avesta_edr #(
  parameter int NUM_ORIENT = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Input stream
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic         in_frame_start,
  input  logic [9:0]   in_luma,
  input  logic [10:0]  in_mv_x,
  input  logic [10:0]  in_mv_y,

  // Output stream
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_sol,
  output logic         out_frame_start,
  output logic [9:0]   out_luma,

  // Reference fill
  input  logic         fill_prev_valid,
  input  logic         fill_prev_sof,
  input  logic         fill_prev_sol,
  input  logic [127:0] fill_prev_data,
  input  logic         fill_next_valid,
  input  logic         fill_next_sof,
  input  logic         fill_next_sol,
  input  logic [127:0] fill_next_data,

  // APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset;
  logic preset;

  edr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  edr_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset     (preset)
  );

  // ---------------------------------------------------------------------------
  // Registers and bridge
  // ---------------------------------------------------------------------------

  logic         bridge_req;
  logic         bridge_write;
  logic [11:0]  bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         bridge_ack;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;
  logic         bridge_abort;

  logic         cfg_enable;
  logic [11:0]  cfg_frame_lines;
  logic [9:0]   cfg_agree;
  logic [9:0]   cfg_step;
  logic [7:0]   cfg_gain;
  logic [127:0] cfg_hcoef;
  logic [63:0]  cfg_vcoef;

  logic         take_set;
  logic [4:0]   line_errors;
  logic [3:0]   fill_errors;

  edr_apb_bridge u_bridge (
    .pclk        (pclk),
    .preset      (preset),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_reset  (reset),
    .req         (bridge_req),
    .write       (bridge_write),
    .addr        (bridge_addr),
    .wdata       (bridge_wdata),
    .ack         (bridge_ack),
    .rdata       (bridge_rdata),
    .error       (bridge_error),
    .abort       (bridge_abort)
  );

  edr_regs #(
    .NUM_ORIENT (NUM_ORIENT)
  ) u_regs (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req             (bridge_req),
    .write           (bridge_write),
    .addr            (bridge_addr),
    .wdata           (bridge_wdata),
    .ack             (bridge_ack),
    .rdata           (bridge_rdata),
    .error           (bridge_error),
    .abort           (bridge_abort),
    .error_set       ({fill_errors, line_errors}),
    .take_set        (take_set),
    .cfg_enable      (cfg_enable),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_agree       (cfg_agree),
    .cfg_step        (cfg_step),
    .cfg_gain        (cfg_gain),
    .cfg_hcoef       (cfg_hcoef),
    .cfg_vcoef       (cfg_vcoef)
  );

  // ---------------------------------------------------------------------------
  // Line buffer and window (stages 0 to 2)
  // ---------------------------------------------------------------------------

  logic         win_valid;
  logic [7:0]   win_x;
  logic [3:0]   win_y;
  logic         win_last_row;
  logic         win_sof;
  logic         win_sol;
  logic         win_frame_start;
  logic [249:0] win_luma;
  logic [549:0] win_mv;

  logic         prefill_open;
  logic         stripe_drop;
  logic         fill_drop;

  edr_line_buffer u_line_buffer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sol          (in_sol),
    .in_frame_start  (in_frame_start),
    .in_luma         (in_luma),
    .in_mv_x         (in_mv_x),
    .in_mv_y         (in_mv_y),
    .cfg_frame_lines (cfg_frame_lines),
    .fill_drop       (fill_drop),
    .take_set        (take_set),
    .line_errors     (line_errors),
    .stripe_drop     (stripe_drop),
    .prefill_open    (prefill_open),
    .win_valid       (win_valid),
    .win_x           (win_x),
    .win_y           (win_y),
    .win_last_row    (win_last_row),
    .win_sof         (win_sof),
    .win_sol         (win_sol),
    .win_frame_start (win_frame_start),
    .win_luma        (win_luma),
    .win_mv          (win_mv)
  );

  // ---------------------------------------------------------------------------
  // Edge detector (stages 3 to 6)
  // ---------------------------------------------------------------------------

  logic         edge_valid;
  logic [7:0]   edge_x;
  logic [3:0]   edge_y;
  logic         edge_last_row;
  logic         edge_sof;
  logic         edge_sol;
  logic         edge_frame_start;
  logic [9:0]   edge_centre;
  logic [6:0]   edge_weight;
  logic [549:0] edge_mv;
  logic [11:0]  edge_orient;

  edr_edge_detect #(
    .NUM_ORIENT (NUM_ORIENT)
  ) u_edge_detect (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_agree        (cfg_agree),
    .cfg_step         (cfg_step),
    .cfg_gain         (cfg_gain),
    .win_valid        (win_valid),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_last_row     (win_last_row),
    .win_sof          (win_sof),
    .win_sol          (win_sol),
    .win_frame_start  (win_frame_start),
    .win_luma         (win_luma),
    .win_mv           (win_mv),
    .edge_valid       (edge_valid),
    .edge_x           (edge_x),
    .edge_y           (edge_y),
    .edge_last_row    (edge_last_row),
    .edge_sof         (edge_sof),
    .edge_sol         (edge_sol),
    .edge_frame_start (edge_frame_start),
    .edge_centre      (edge_centre),
    .edge_weight      (edge_weight),
    .edge_mv          (edge_mv),
    .edge_orient      (edge_orient)
  );

  // ---------------------------------------------------------------------------
  // Vector selector (stages 7 to 9)
  // ---------------------------------------------------------------------------

  logic         sel_valid;
  logic [7:0]   sel_x;
  logic [3:0]   sel_y;
  logic         sel_last_row;
  logic         sel_sof;
  logic         sel_sol;
  logic         sel_frame_start;
  logic [9:0]   sel_centre;
  logic [6:0]   sel_weight;
  logic [10:0]  sel_mv_x;
  logic [10:0]  sel_mv_y;

  edr_vector_select #(
    .NUM_ORIENT (NUM_ORIENT)
  ) u_vector_select (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .edge_valid       (edge_valid),
    .edge_x           (edge_x),
    .edge_y           (edge_y),
    .edge_last_row    (edge_last_row),
    .edge_sof         (edge_sof),
    .edge_sol         (edge_sol),
    .edge_frame_start (edge_frame_start),
    .edge_centre      (edge_centre),
    .edge_weight      (edge_weight),
    .edge_mv          (edge_mv),
    .edge_orient      (edge_orient),
    .sel_valid        (sel_valid),
    .sel_x            (sel_x),
    .sel_y            (sel_y),
    .sel_last_row     (sel_last_row),
    .sel_sof          (sel_sof),
    .sel_sol          (sel_sol),
    .sel_frame_start  (sel_frame_start),
    .sel_centre       (sel_centre),
    .sel_weight       (sel_weight),
    .sel_mv_x         (sel_mv_x),
    .sel_mv_y         (sel_mv_y)
  );

  // ---------------------------------------------------------------------------
  // Gather and reference windows (stages 10 to 14)
  // ---------------------------------------------------------------------------

  logic         tap_valid;
  logic         tap_sof;
  logic         tap_sol;
  logic         tap_frame_start;
  logic [9:0]   tap_centre;
  logic [6:0]   tap_weight;
  logic [79:0]  tap_prev;
  logic [79:0]  tap_next;
  logic [7:0]   tap_prev_phase;
  logic [7:0]   tap_next_phase;

  edr_gather u_gather (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fill_prev_valid (fill_prev_valid),
    .fill_prev_sof   (fill_prev_sof),
    .fill_prev_sol   (fill_prev_sol),
    .fill_prev_data  (fill_prev_data),
    .fill_next_valid (fill_next_valid),
    .fill_next_sof   (fill_next_sof),
    .fill_next_sol   (fill_next_sol),
    .fill_next_data  (fill_next_data),
    .prefill_open    (prefill_open),
    .stripe_drop     (stripe_drop),
    .fill_drop       (fill_drop),
    .fill_errors     (fill_errors),
    .sel_valid       (sel_valid),
    .sel_x           (sel_x),
    .sel_y           (sel_y),
    .sel_last_row    (sel_last_row),
    .sel_sof         (sel_sof),
    .sel_sol         (sel_sol),
    .sel_frame_start (sel_frame_start),
    .sel_centre      (sel_centre),
    .sel_weight      (sel_weight),
    .sel_mv_x        (sel_mv_x),
    .sel_mv_y        (sel_mv_y),
    .tap_valid       (tap_valid),
    .tap_sof         (tap_sof),
    .tap_sol         (tap_sol),
    .tap_frame_start (tap_frame_start),
    .tap_centre      (tap_centre),
    .tap_weight      (tap_weight),
    .tap_prev        (tap_prev),
    .tap_next        (tap_next),
    .tap_prev_phase  (tap_prev_phase),
    .tap_next_phase  (tap_next_phase)
  );

  // ---------------------------------------------------------------------------
  // Interpolators (stages 15 to 20)
  // ---------------------------------------------------------------------------

  logic [9:0] sample_prev;
  logic [9:0] sample_next;

  edr_interp u_interp_prev (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .cfg_hcoef (cfg_hcoef),
    .cfg_vcoef (cfg_vcoef),
    .tap_valid (tap_valid),
    .taps      (tap_prev),
    .phase     (tap_prev_phase),
    .sample    (sample_prev)
  );

  edr_interp u_interp_next (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .cfg_hcoef (cfg_hcoef),
    .cfg_vcoef (cfg_vcoef),
    .tap_valid (tap_valid),
    .taps      (tap_next),
    .phase     (tap_next_phase),
    .sample    (sample_next)
  );

  // ---------------------------------------------------------------------------
  // Blender and output register (stages 21 to 23)
  // ---------------------------------------------------------------------------

  edr_blend u_blend (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_sof         (tap_sof),
    .tap_sol         (tap_sol),
    .tap_frame_start (tap_frame_start),
    .tap_centre      (tap_centre),
    .tap_weight      (tap_weight),
    .sample_prev     (sample_prev),
    .sample_next     (sample_next),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_frame_start (out_frame_start),
    .out_luma        (out_luma)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
