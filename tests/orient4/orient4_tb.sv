// =============================================================================
// orient4_tb.sv : testbench top with the block at four orientations
// =============================================================================

// The bench may not override the design's parameters, so this second top passes
// NUM_ORIENT, which run.sh sets with -GNUM_ORIENT=4, and shares edr_bench.
module orient4_tb #(
  parameter int NUM_ORIENT = 8
);

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_sof;
  logic         in_sol;
  logic         in_frame_start;
  logic [9:0]   in_luma;
  logic [10:0]  in_mv_x;
  logic [10:0]  in_mv_y;
  logic         out_valid;
  logic         out_sof;
  logic         out_sol;
  logic         out_frame_start;
  logic [9:0]   out_luma;
  logic         fill_prev_valid;
  logic         fill_prev_sof;
  logic         fill_prev_sol;
  logic [127:0] fill_prev_data;
  logic         fill_next_valid;
  logic         fill_next_sof;
  logic         fill_next_sol;
  logic [127:0] fill_next_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  avesta_edr #(
    .NUM_ORIENT (NUM_ORIENT)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sol          (in_sol),
    .in_frame_start  (in_frame_start),
    .in_luma         (in_luma),
    .in_mv_x         (in_mv_x),
    .in_mv_y         (in_mv_y),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_frame_start (out_frame_start),
    .out_luma        (out_luma),
    .fill_prev_valid (fill_prev_valid),
    .fill_prev_sof   (fill_prev_sof),
    .fill_prev_sol   (fill_prev_sol),
    .fill_prev_data  (fill_prev_data),
    .fill_next_valid (fill_next_valid),
    .fill_next_sof   (fill_next_sof),
    .fill_next_sol   (fill_next_sol),
    .fill_next_data  (fill_next_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  edr_bench bench (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sol          (in_sol),
    .in_frame_start  (in_frame_start),
    .in_luma         (in_luma),
    .in_mv_x         (in_mv_x),
    .in_mv_y         (in_mv_y),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_frame_start (out_frame_start),
    .out_luma        (out_luma),
    .fill_prev_valid (fill_prev_valid),
    .fill_prev_sof   (fill_prev_sof),
    .fill_prev_sol   (fill_prev_sol),
    .fill_prev_data  (fill_prev_data),
    .fill_next_valid (fill_next_valid),
    .fill_next_sof   (fill_next_sof),
    .fill_next_sol   (fill_next_sol),
    .fill_next_data  (fill_next_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
