// =============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 9;
  localparam int  CLK_CHAINS  = 8;
  localparam int  CHECK_BITS  = 128;
  localparam int  MAX_LENGTH  = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic         in_sol = 1'b0;
  logic         in_frame_start = 1'b0;
  logic [9:0]   in_luma = '0;
  logic [10:0]  in_mv_x = '0;
  logic [10:0]  in_mv_y = '0;
  logic         out_valid;
  logic         out_sof;
  logic         out_sol;
  logic         out_frame_start;
  logic [9:0]   out_luma;
  logic         fill_prev_valid = 1'b0;
  logic         fill_prev_sof = 1'b0;
  logic         fill_prev_sol = 1'b0;
  logic [127:0] fill_prev_data = '0;
  logic         fill_next_valid = 1'b0;
  logic         fill_next_sof = 1'b0;
  logic         fill_next_sol = 1'b0;
  logic [127:0] fill_next_data = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  avesta_edr dut (.*);

  // ---------------------------------------------------------------------------
  // Patterns and results
  // ---------------------------------------------------------------------------

  bit pattern [CHAINS][MAX_LENGTH + CHECK_BITS];
  int length  [CHAINS];
  int checked [CHAINS];
  int errors;

  // Each chain starts with 0011 0011 and goes on with its own LFSR sequence,
  // so that a chain fed from another port is seen
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECK_BITS; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  end

  // Each flop outputs QN, so a bit leaves a chain of odd length inverted
  function automatic void sample(int chain, int edges);
    logic expected;
    if (length[chain] == 0) begin
      if ($isunknown(scan_out[chain])) begin
        return;
      end
      length[chain] = edges;
    end
    if (checked[chain] == CHECK_BITS) begin
      return;
    end
    expected = pattern[chain][edges - length[chain]] ^ length[chain][0];
    if (scan_out[chain] !== expected) begin
      if (errors < 20) begin
        $display("chain %0d: bit %0d reads %b after %0d edges, expected %b",
                 chain, edges - length[chain], scan_out[chain], edges, expected);
      end
      errors++;
    end
    checked[chain]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Only the clock of the chains under test runs, so a flop of the other
  // clock in one of them stops the pattern
  task automatic shift(input int first, input int last, input bit on_pclk);
    logic [8:0] idle_out;
    bit         done;
    idle_out = scan_out;
    for (int edges = 1; edges <= MAX_LENGTH + CHECK_BITS; edges++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern[chain][edges - 1];
      end
      #(HALF_PERIOD);
      if (on_pclk) pclk = 1'b1;
      else         clk  = 1'b1;
      #(HALF_PERIOD);
      if (on_pclk) pclk = 1'b0;
      else         clk  = 1'b0;

      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain >= first && chain <= last) begin
          sample(chain, edges);
          done &= checked[chain] == CHECK_BITS;
        end else if (scan_out[chain] !== idle_out[chain]) begin
          $display("chain %0d moved with the clock of chains %0d to %0d", chain, first, last);
          errors++;
          idle_out[chain] = scan_out[chain];
        end
      end
      if (done) begin
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  initial begin
    int clk_flops;
    int pclk_flops;
    int clk_total;
    int shortest;
    string verdict;

    if (!$value$plusargs("clk_flops=%d", clk_flops) || !$value$plusargs("pclk_flops=%d", pclk_flops)) begin
      $fatal(1, "+clk_flops and +pclk_flops are required");
    end

    #(HALF_PERIOD);
    shift(0, CLK_CHAINS - 1, 1'b0);
    shift(CLK_CHAINS, CHAINS - 1, 1'b1);

    // Chains 0 to 7 share the clk flops within one flop, chain 8 has every
    // pclk flop
    shortest  = clk_flops / CLK_CHAINS;
    clk_total = 0;
    $display("chain  clock  length  expected  polarity  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    good;
      string expected;
      if (chain < CLK_CHAINS) begin
        clk_total += length[chain];
        good      = length[chain] == shortest || length[chain] == shortest + 1;
        expected  = $sformatf("%0d-%0d", shortest, shortest + 1);
      end else begin
        good      = length[chain] == pclk_flops;
        expected  = $sformatf("%0d", pclk_flops);
      end
      good &= checked[chain] == CHECK_BITS;
      errors += !good;
      $display("%5d  %s  %6d  %8s  %8s  %s", chain, chain < CLK_CHAINS ? "clk  " : "pclk ",
               length[chain], expected, length[chain] % 2 ? "inverted" : "true", good ? "pass" : "FAIL");
    end
    if (clk_total != clk_flops) begin
      $display("clk chains hold %0d flops of %0d", clk_total, clk_flops);
      errors++;
    end

    verdict = errors == 0 ? "SCAN PASS" : "SCAN FAIL";
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $display("%s", verdict);
    $finish;
  end

endmodule
