// =============================================================================
// edr_reference_window.sv : one reference window, addresses and taps
// =============================================================================

module edr_reference_window #(
  parameter bit PREVIOUS = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Selected vector (stage 9)
  input  logic         sel_valid,
  input  logic [7:0]   sel_x,
  input  logic [10:0]  sel_mv_x,
  input  logic [10:0]  sel_mv_y,

  // Stage control
  input  logic         valid_10,
  input  logic [3:0]   row_10,
  input  logic         valid_11,
  input  logic         valid_12,
  input  logic         valid_13,

  // Fill write
  input  logic         write_enable,
  input  logic         write_slot_odd,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // Taps (stage 14)
  output logic [79:0]  taps,
  output logic [7:0]   phase
);

  // Positions are kept one column (4 quarter pixels) low, so that the clamp
  // floor is 0 and bits 10:2 are c - 1 directly.
  localparam int COLUMN_BASE = 4 * 64 - 4;
  localparam int COLUMN_MAX  = 1527 - 4;
  localparam int ROW_BASE    = 32;
  localparam int ROW_MAX     = 59;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic clk_10;
  logic clk_11;
  logic clk_12;
  logic clk_13;
  logic clk_14;

  edr_clock_gate u_gate_10 (
    .clk         (clk),
    .enable      (sel_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_10)
  );

  edr_clock_gate u_gate_11 (
    .clk         (clk),
    .enable      (valid_10 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_11)
  );

  edr_clock_gate u_gate_12 (
    .clk         (clk),
    .enable      (valid_11 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_12)
  );

  edr_clock_gate u_gate_13 (
    .clk         (clk),
    .enable      (valid_12 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_13)
  );

  edr_clock_gate u_gate_14 (
    .clk         (clk),
    .enable      (valid_13 | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_14)
  );

  // ---------------------------------------------------------------------------
  // Stage 10: half vector, positions and clamps
  // ---------------------------------------------------------------------------

  logic signed [10:0] half_x;
  logic signed [10:0] half_y;
  logic signed [11:0] column_sum;
  logic signed [10:0] row_sum;
  logic [10:0]        column;
  logic [5:0]         row;

  // rne(m, 1): a tie rounds up only from an odd floor
  assign half_x = ($signed(sel_mv_x) >>> 1) + $signed({10'b0, sel_mv_x[1] & sel_mv_x[0]});
  assign half_y = ($signed(sel_mv_y) >>> 1) + $signed({10'b0, sel_mv_y[1] & sel_mv_y[0]});

  if (PREVIOUS) begin : backward
    assign column_sum = $signed({2'b00, sel_x, 2'b00}) + 12'(COLUMN_BASE) - half_x;
    assign row_sum    = 11'(ROW_BASE) - half_y;
  end else begin : forward
    assign column_sum = $signed({2'b00, sel_x, 2'b00}) + 12'(COLUMN_BASE) + half_x;
    assign row_sum    = 11'(ROW_BASE) + half_y;
  end

  always_comb begin
    if (column_sum < 0)
      column = '0;
    else if (column_sum > 12'(COLUMN_MAX))
      column = 11'(COLUMN_MAX);
    else
      column = column_sum[10:0];

    if (row_sum < 0)
      row = '0;
    else if (row_sum > 11'(ROW_MAX))
      row = 6'(ROW_MAX);
    else
      row = row_sum[5:0];
  end

  logic [10:0] column_10;
  logic [5:0]  row_position_10;

  always_ff @(posedge clk_10) begin
    column_10       <= column;
    row_position_10 <= row;
  end

  // ---------------------------------------------------------------------------
  // Stage 11: words, slots and bank addresses
  // ---------------------------------------------------------------------------

  // Twelve columns make a pair of words, so c - 1 is split by 4 and then by 3
  logic [6:0] quad;
  logic [4:0] pair;
  logic [1:0] pair_rest;
  logic [3:0] pair_column;
  logic       word_odd;
  logic [4:0] pair_even;
  logic [3:0] slot;
  logic [2:0] slot_half_even;

  assign quad        = column_10[10:4];
  assign pair        = 5'(quad / 7'd3);
  assign pair_rest   = 2'(quad % 7'd3);
  assign pair_column = {pair_rest, column_10[3:2]};
  assign word_odd    = pair_column >= 4'd6;

  // Word w + 1 wraps to word 0 at the right edge of the window
  assign pair_even = pair + 5'(word_odd);

  // Window row j is kept in slot (y + 8 + j) mod 16
  assign slot           = row_10 + 4'd8 + row_position_10[5:2];
  assign slot_half_even = slot[3:1] + 3'(slot[0]);

  logic [3:0]       read_11;
  logic [3:0][7:0]  address_11;
  logic [4:0]       offset_11;
  logic [3:0]       phase_11;

  // One read enable and address register per bank, each placed by its macro
  always_ff @(posedge clk) begin
    if (reset)
      read_11 <= '0;
    else
      read_11 <= {4{valid_10}};
  end

  always_ff @(posedge clk_11) begin
    address_11[0] <= {slot_half_even, pair_even};
    address_11[1] <= {slot_half_even, pair};
    address_11[2] <= {slot[3:1], pair_even};
    address_11[3] <= {slot[3:1], pair};
    offset_11     <= {slot[0], pair_column};
    phase_11      <= {row_position_10[1:0], column_10[1:0]};
  end

  // ---------------------------------------------------------------------------
  // Stage 12: banks
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : bank
    logic write_bank;

    assign write_bank = write_enable & (write_slot_odd == (b >= 2));

    // The controller never writes in a read clock, so the read enable alone
    // picks the address
    edr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_11[b] | write_bank),
      .we    (write_bank),
      .addr  (read_11[b] ? address_11[b] : write_address),
      .wdata (write_data[64 * (b % 2) +: 64]),
      .rdata (read_data[b])
    );
  end

  logic [4:0] offset_12;
  logic [3:0] phase_12;

  always_ff @(posedge clk_12) begin
    offset_12 <= offset_11;
    phase_12  <= phase_11;
  end

  // ---------------------------------------------------------------------------
  // Stage 13: read data
  // ---------------------------------------------------------------------------

  // Banks 0 and 1 hold the even slots and banks 2 and 3 the odd slots. Each
  // such pair has its own one-hot offset copy, and each tap row its own swap
  // copy.
  logic [3:0][59:0] data_13;
  logic [11:0]      offset_pair0_q;
  logic [11:0]      offset_pair1_q;
  logic             swap_row0_q;
  logic             swap_row1_q;
  logic [3:0]       phase_13;

  // Bits 63:60 of a word hold no pixel
  always_ff @(posedge clk_13) begin
    for (int b = 0; b < 4; b++)
      data_13[b] <= read_data[b][59:0];
    offset_pair0_q <= 12'(1) << offset_12[3:0];
    offset_pair1_q <= 12'(1) << offset_12[3:0];
    swap_row0_q    <= offset_12[4];
    swap_row1_q    <= offset_12[4];
    phase_13       <= phase_12;
  end

  // ---------------------------------------------------------------------------
  // Stage 14: tap multiplexers
  // ---------------------------------------------------------------------------

  // The even and odd words of a pair form a ring of twelve columns, and the
  // taps are the four that start at column (c - 1) mod 12
  function automatic logic [39:0] pair_taps(
    input logic [59:0] even_word,
    input logic [59:0] odd_word,
    input logic [11:0] start
  );
    logic [149:0] ring;
    logic [39:0]  selected;

    ring     = {even_word[29:0], odd_word, even_word};
    selected = '0;
    for (int position = 0; position < 12; position++)
      selected = selected | ({40{start[position]}} & ring[10 * position +: 40]);
    return selected;
  endfunction

  logic [39:0] taps_pair0;
  logic [39:0] taps_pair1;

  assign taps_pair0 = pair_taps(data_13[0], data_13[1], offset_pair0_q);
  assign taps_pair1 = pair_taps(data_13[2], data_13[3], offset_pair1_q);

  logic [3:0] phase_copy0_q;
  logic [3:0] phase_copy1_q;

  // Row j lies in the pair of its slot parity and row j + 1 in the other
  always_ff @(posedge clk_14) begin
    taps[39:0]    <= swap_row0_q ? taps_pair1 : taps_pair0;
    taps[79:40]   <= swap_row1_q ? taps_pair0 : taps_pair1;
    phase_copy0_q <= phase_13;
    phase_copy1_q <= phase_13;
  end

  assign phase = {phase_copy1_q, phase_copy0_q};

endmodule
