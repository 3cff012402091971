// =============================================================================
// reset_x_tb.sv : outputs known after both resets, in four states
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 1.0;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_OFFSET  = 0.37;
  localparam int  RESET_CLOCKS = 40;
  localparam int  IDLE_CLOCKS  = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic         in_sol = 1'b0;
  logic         in_frame_start = 1'b0;
  logic [9:0]   in_luma;
  logic [10:0]  in_mv_x;
  logic [10:0]  in_mv_y;
  logic         out_valid;
  logic         out_sof;
  logic         out_sol;
  logic         out_frame_start;
  logic [9:0]   out_luma;
  logic         fill_prev_valid = 1'b0;
  logic         fill_prev_sof = 1'b0;
  logic         fill_prev_sol = 1'b0;
  logic [127:0] fill_prev_data;
  logic         fill_next_valid = 1'b0;
  logic         fill_next_sof = 1'b0;
  logic         fill_next_sol = 1'b0;
  logic [127:0] fill_next_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  avesta_edr dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // Data inputs idle at 0, or unknown with +idle_data=x, while every valid,
  // select and enable is low
  initial begin
    string idle_data;
    logic  level;
    level = 1'b0;
    if ($value$plusargs("idle_data=%s", idle_data) && idle_data == "x") begin
      level = 1'bx;
    end
    in_luma        = {10{level}};
    in_mv_x        = {11{level}};
    in_mv_y        = {11{level}};
    fill_prev_data = {128{level}};
    fill_next_data = {128{level}};
    apb_pwrite     = level;
    apb_paddr      = {12{level}};
    apb_pwdata     = {32{level}};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  bit    checking;
  real   check_start;
  string names [8] = '{"out_valid", "out_sof", "out_sol", "out_frame_start", "out_luma",
                       "apb_pready", "apb_pslverr", "apb_prdata"};
  int    unknown_samples [string];
  bit [31:0] unknown_bits [string];
  real   first_unknown [string];

  function automatic void check(string name, logic [31:0] value);
    logic [31:0] unknown;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      unknown[bit_index] = value[bit_index] === 1'bx || value[bit_index] === 1'bz;
    end
    if (unknown != 0) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        unknown_bits[name]    = '0;
        first_unknown[name]   = $realtime;
      end
      unknown_samples[name]++;
      unknown_bits[name] |= unknown;
    end
  endfunction

  // Outputs are read half a period after the edge of their own clock
  always @(negedge clk) begin
    if (checking) begin
      check("out_valid", out_valid);
      check("out_sof", out_sof);
      check("out_sol", out_sol);
      check("out_frame_start", out_frame_start);
      check("out_luma", out_luma);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  // Both resets are low from the start and rise a quarter period after an
  // edge of their clock. The outputs are checked from the release of the
  // later reset to the end of the idle time.
  initial begin
    repeat (RESET_CLOCKS) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    @(posedge pclk);
    #(PCLK_PERIOD / 4);
    presetn     = 1'b1;
    checking    = 1'b1;
    check_start = $realtime;

    repeat (IDLE_CLOCKS) @(posedge clk);
    checking = 1'b0;
    $display("outputs read from %0.2f ns to %0.2f ns", check_start, $realtime);
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (unknown_samples.exists(name)) begin
        $display("unknown %s: bits %h in %0d reads from %0.2f ns", name, unknown_bits[name],
                 unknown_samples[name], first_unknown[name]);
      end
    end
    if (unknown_samples.num() != 0) begin
      $error("outputs unknown after reset");
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
