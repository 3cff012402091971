// =============================================================================
// edr_line_buffer.sv : input register, line buffer and 5x5 window
// =============================================================================

module edr_line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Input stream
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic         in_sol,
  input  logic         in_frame_start,
  input  logic [9:0]   in_luma,
  input  logic [10:0]  in_mv_x,
  input  logic [10:0]  in_mv_y,

  // Stripe control
  input  logic [11:0]  cfg_frame_lines,
  input  logic         fill_drop,
  output logic         take_set,
  output logic [4:0]   line_errors,
  output logic         stripe_drop,
  output logic         prefill_open,

  // Window (stage 2)
  output logic         win_valid,
  output logic [7:0]   win_x,
  output logic [3:0]   win_y,
  output logic         win_last_row,
  output logic         win_sof,
  output logic         win_sol,
  output logic         win_frame_start,
  output logic [249:0] win_luma,
  output logic [549:0] win_mv
);

  // ---------------------------------------------------------------------------
  // Input register (stage 0)
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_sof;
  logic        beat_sol;
  logic        beat_frame_start;
  logic [31:0] beat_word;

  always_ff @(posedge clk) begin
    beat_valid       <= in_valid;
    beat_sof         <= in_sof;
    beat_sol         <= in_sol;
    beat_frame_start <= in_frame_start;
    beat_word        <= {in_mv_y, in_mv_x, in_luma};
  end

  // ---------------------------------------------------------------------------
  // Stripe control
  // ---------------------------------------------------------------------------

  logic       read_enable;
  logic [7:0] read_address;
  logic       write_enable;
  logic [7:0] write_address;
  logic       read_bank;
  logic       data_bank;
  logic       column_enable;

  logic       slot_valid;
  logic [7:0] slot_x;
  logic [3:0] slot_y;
  logic       slot_sof;
  logic       slot_sol;
  logic       slot_frame_start;
  logic       slot_first_column;
  logic       slot_second_column;
  logic       slot_second_last_column;
  logic       slot_last_column;
  logic       slot_first_row;
  logic       slot_second_row;
  logic       slot_second_last_row;
  logic       slot_last_row;

  edr_stripe_control u_control (
    .clk                     (clk),
    .reset                   (reset),
    .beat_valid              (beat_valid),
    .beat_sof                (beat_sof),
    .beat_sol                (beat_sol),
    .beat_frame_start        (beat_frame_start),
    .cfg_frame_lines         (cfg_frame_lines),
    .fill_drop               (fill_drop),
    .take_set                (take_set),
    .line_errors             (line_errors),
    .stripe_drop             (stripe_drop),
    .prefill_open            (prefill_open),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .read_bank               (read_bank),
    .data_bank               (data_bank),
    .column_enable           (column_enable),
    .slot_valid              (slot_valid),
    .slot_x                  (slot_x),
    .slot_y                  (slot_y),
    .slot_sof                (slot_sof),
    .slot_sol                (slot_sol),
    .slot_frame_start        (slot_frame_start),
    .slot_first_column       (slot_first_column),
    .slot_second_column      (slot_second_column),
    .slot_second_last_column (slot_second_last_column),
    .slot_last_column        (slot_last_column),
    .slot_first_row          (slot_first_row),
    .slot_second_row         (slot_second_row),
    .slot_second_last_row    (slot_second_last_row),
    .slot_last_row           (slot_last_row)
  );

  // ---------------------------------------------------------------------------
  // Line-buffer macros
  // ---------------------------------------------------------------------------

  // Each word holds rows y-4 to y-1 of one column, oldest in bits 31:0. The
  // macro that is not read takes the word shifted by one row with the beat on
  // top, straight from the other macro's read data.
  logic         enable0;
  logic         enable1;
  logic         write0;
  logic         write1;
  logic [7:0]   address0;
  logic [7:0]   address1;
  logic [127:0] rdata0;
  logic [127:0] rdata1;

  // Bank routing
  assign enable0  = read_bank ? write_enable : read_enable;
  assign enable1  = read_bank ? read_enable : write_enable;
  assign write0   = read_bank && write_enable;
  assign write1   = !read_bank && write_enable;
  assign address0 = read_bank ? write_address : read_address;
  assign address1 = read_bank ? read_address : write_address;

  edr_sram_256x128 u_rows0 (
    .clk   (clk),
    .ce    (enable0),
    .we    (write0),
    .addr  (address0),
    .wdata ({beat_word, rdata1[127:32]}),
    .rdata (rdata0)
  );

  edr_sram_256x128 u_rows1 (
    .clk   (clk),
    .ce    (enable1),
    .we    (write1),
    .addr  (address1),
    .wdata ({beat_word, rdata0[127:32]}),
    .rdata (rdata1)
  );

  // ---------------------------------------------------------------------------
  // Column shift register (stage 1)
  // ---------------------------------------------------------------------------

  logic [159:0] column_in;
  logic [159:0] column_q [5];
  logic         column_clk;

  assign column_in = {beat_word, data_bank ? rdata1 : rdata0};

  edr_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q[0] <= column_in;
    column_q[1] <= column_q[0];
    column_q[2] <= column_q[1];
    column_q[3] <= column_q[2];
    column_q[4] <= column_q[3];
  end

  // ---------------------------------------------------------------------------
  // Window with edge replication (stage 2)
  // ---------------------------------------------------------------------------

  // Column c of the shift register holds stripe column x+2-c and row r of a
  // column holds row y-2+r, so the clamps only move the select towards the
  // centre (column 2, row 2).
  logic [2:0] column_select [5];
  logic [2:0] row_select [5];

  assign column_select[0] = slot_first_column ? 3'd2 : slot_second_column ? 3'd3 : 3'd4;
  assign column_select[1] = slot_first_column ? 3'd2 : 3'd3;
  assign column_select[2] = 3'd2;
  assign column_select[3] = slot_last_column ? 3'd2 : 3'd1;
  assign column_select[4] = slot_last_column ? 3'd2 : slot_second_last_column ? 3'd1 : 3'd0;

  assign row_select[0] = slot_first_row ? 3'd2 : slot_second_row ? 3'd1 : 3'd0;
  assign row_select[1] = slot_first_row ? 3'd2 : 3'd1;
  assign row_select[2] = 3'd2;
  assign row_select[3] = slot_last_row ? 3'd2 : 3'd3;
  assign row_select[4] = slot_last_row ? 3'd2 : slot_second_last_row ? 3'd3 : 3'd4;

  // Window register
  logic [31:0] window_in [5][5];
  logic [31:0] window_q [5][5];
  logic        window_clk;

  for (genvar dy = 0; dy < 5; dy++) begin : g_row
    for (genvar dx = 0; dx < 5; dx++) begin : g_column
      assign window_in[dy][dx] = column_q[column_select[dx]][32*row_select[dy] +: 32];
    end
  end

  edr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= window_in;
    win_x    <= slot_x;
    win_y    <= slot_y;
  end

  // Window outputs
  for (genvar dy = 0; dy < 5; dy++) begin : g_pack_row
    for (genvar dx = 0; dx < 5; dx++) begin : g_pack_column
      assign win_luma[10*(5*dy+dx) +: 10] = window_q[dy][dx][9:0];
      assign win_mv[22*(5*dy+dx) +: 22]   = window_q[dy][dx][31:10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid       <= 1'b0;
      win_sof         <= 1'b0;
      win_sol         <= 1'b0;
      win_frame_start <= 1'b0;
      win_last_row    <= 1'b0;
    end else begin
      win_valid       <= slot_valid;
      win_sof         <= slot_sof;
      win_sol         <= slot_sol;
      win_frame_start <= slot_frame_start;
      win_last_row    <= slot_last_row;
    end
  end

endmodule
