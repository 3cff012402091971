// =============================================================================
// edr_vector_select.sv : median vector along the edge orientation
// =============================================================================

module edr_vector_select #(
  parameter int NUM_ORIENT = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Edge record (stage 6)
  input  logic         edge_valid,
  input  logic [7:0]   edge_x,
  input  logic [3:0]   edge_y,
  input  logic         edge_last_row,
  input  logic         edge_sof,
  input  logic         edge_sol,
  input  logic         edge_frame_start,
  input  logic [9:0]   edge_centre,
  input  logic [6:0]   edge_weight,
  input  logic [549:0] edge_mv,
  input  logic [11:0]  edge_orient,

  // Selected record (stage 9)
  output logic         sel_valid,
  output logic [7:0]   sel_x,
  output logic [3:0]   sel_y,
  output logic         sel_last_row,
  output logic         sel_sof,
  output logic         sel_sol,
  output logic         sel_frame_start,
  output logic [9:0]   sel_centre,
  output logic [6:0]   sel_weight,
  output logic [10:0]  sel_mv_x,
  output logic [10:0]  sel_mv_y
);

  // Positions of p(-2) to p(2) by orientation index
  localparam int POSITION [8][5] = '{
    '{10, 11, 12, 13, 14},
    '{ 2,  7, 12, 17, 22},
    '{ 0,  6, 12, 18, 24},
    '{ 4,  8, 12, 16, 20},
    '{ 5, 11, 12, 13, 19},
    '{15, 11, 12, 13,  9},
    '{ 1,  7, 12, 17, 23},
    '{ 3,  7, 12, 17, 21}
  };

  // ---------------------------------------------------------------------------
  // Stage clocks and record
  // ---------------------------------------------------------------------------

  logic       valid_q [7:9];
  logic [3:0] flags_q [7:9];
  logic       stage7_clk;
  logic       stage8_clk;
  logic       stage9_clk;

  edr_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (edge_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  edr_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid_q[7] || reset),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  edr_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (valid_q[8] || reset),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '{default: '0};
      flags_q <= '{default: '0};
    end else begin
      valid_q[7] <= edge_valid;
      flags_q[7] <= edge_valid ? {edge_last_row, edge_frame_start, edge_sol, edge_sof} : 4'd0;
      for (int s = 8; s <= 9; s++) begin
        valid_q[s] <= valid_q[s-1];
        flags_q[s] <= flags_q[s-1];
      end
    end
  end

  // Weight, centre luma, row and column
  logic [28:0] record7_q;
  logic [28:0] record8_q;
  logic [28:0] record9_q;

  always_ff @(posedge stage7_clk) begin
    record7_q <= {edge_weight, edge_centre, edge_y, edge_x};
  end

  always_ff @(posedge stage8_clk) begin
    record8_q <= record7_q;
  end

  always_ff @(posedge stage9_clk) begin
    record9_q <= record8_q;
  end

  // ---------------------------------------------------------------------------
  // Five vectors along the orientation (stage 7)
  // ---------------------------------------------------------------------------

  // Vector k is V(p(k-2)). Each neighbour multiplexer has its own copy of the
  // orientation, and the centre needs none.
  localparam int COPY [5] = '{0, 1, 0, 2, 3};

  logic [21:0] vector_q [5];

  for (genvar k = 0; k < 5; k++) begin : g_tap
    if (k == 2) begin : g_centre
      always_ff @(posedge stage7_clk) begin
        vector_q[k] <= edge_mv[22*POSITION[0][2] +: 22];
      end
    end else begin : g_neighbour
      logic [21:0] candidate [8];
      logic [2:0]  orient;

      assign orient = edge_orient[3*COPY[k] +: 3];

      for (genvar i = 0; i < 8; i++) begin : g_candidate
        if (i < NUM_ORIENT) begin : g_scored
          assign candidate[i] = edge_mv[22*POSITION[i][k] +: 22];
        end else begin : g_unscored
          assign candidate[i] = '0;
        end
      end

      always_ff @(posedge stage7_clk) begin
        vector_q[k] <= candidate[orient];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Comparisons (stage 8)
  // ---------------------------------------------------------------------------

  // Bit pair_index(a, b) of lower, a < b, is set when component b is less
  // than component a. Ties go to the lower index, so the five ranks differ.
  function automatic int pair_index(int a, int b);
    return a * (9 - a) / 2 + b - a - 1;
  endfunction

  logic signed [10:0] value [2][5];
  logic [9:0]         lower [2];
  logic signed [10:0] value_q [2][5];
  logic [9:0]         lower_q [2];

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar a = 0; a < 5; a++) begin : g_value
      assign value[c][a] = vector_q[a][11*c +: 11];

      for (genvar b = a + 1; b < 5; b++) begin : g_compare
        assign lower[c][pair_index(a, b)] = (value[c][b] < value[c][a]);
      end
    end
  end

  always_ff @(posedge stage8_clk) begin
    value_q <= value;
    lower_q <= lower;
  end

  // ---------------------------------------------------------------------------
  // Medians (stage 9)
  // ---------------------------------------------------------------------------

  // Rank of each value, and the one of rank 2
  logic [10:0] median [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      median[c] = '0;
      for (int a = 0; a < 5; a++) begin
        logic [2:0] rank;
        rank = '0;
        for (int b = 0; b < a; b++) begin
          rank = rank + {2'd0, !lower_q[c][pair_index(b, a)]};
        end
        for (int b = a + 1; b < 5; b++) begin
          rank = rank + {2'd0, lower_q[c][pair_index(a, b)]};
        end
        median[c] = median[c] | (value_q[c][a] & {11{rank == 3'd2}});
      end
    end
  end

  always_ff @(posedge stage9_clk) begin
    sel_mv_x <= median[0];
    sel_mv_y <= median[1];
  end

  // ---------------------------------------------------------------------------
  // Selected record
  // ---------------------------------------------------------------------------

  assign sel_valid       = valid_q[9];
  assign sel_sof         = flags_q[9][0];
  assign sel_sol         = flags_q[9][1];
  assign sel_frame_start = flags_q[9][2];
  assign sel_last_row    = flags_q[9][3];
  assign sel_x           = record9_q[7:0];
  assign sel_y           = record9_q[11:8];
  assign sel_centre      = record9_q[21:12];
  assign sel_weight      = record9_q[28:22];

endmodule
