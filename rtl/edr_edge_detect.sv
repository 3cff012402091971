// =============================================================================
// edr_edge_detect.sv : orientation scores, edge flags and blend weight
// =============================================================================

module edr_edge_detect #(
  parameter int NUM_ORIENT = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cfg_enable,
  input  logic [9:0]   cfg_agree,
  input  logic [9:0]   cfg_step,
  input  logic [7:0]   cfg_gain,

  // Window (stage 2)
  input  logic         win_valid,
  input  logic [7:0]   win_x,
  input  logic [3:0]   win_y,
  input  logic         win_last_row,
  input  logic         win_sof,
  input  logic         win_sol,
  input  logic         win_frame_start,
  input  logic [249:0] win_luma,
  input  logic [549:0] win_mv,

  // Edge record (stage 6)
  output logic         edge_valid,
  output logic [7:0]   edge_x,
  output logic [3:0]   edge_y,
  output logic         edge_last_row,
  output logic         edge_sof,
  output logic         edge_sol,
  output logic         edge_frame_start,
  output logic [9:0]   edge_centre,
  output logic [6:0]   edge_weight,
  output logic [549:0] edge_mv,
  output logic [11:0]  edge_orient
);

  // ---------------------------------------------------------------------------
  // Orientation tables
  // ---------------------------------------------------------------------------

  // Window position w = 5*(dy+2) + (dx+2). Orientation index i follows the
  // order a0, a4, a2, a6, a1, a7, a3, a5.
  localparam int CENTRE = 12;

  // Luma pairs shared by the scores. Pairs 0 to 7 are the neighbours against
  // the centre (A then B of each axis), and pairs 8 to 11 are A against B.
  localparam int PAIRS = 40;

  localparam int PAIR_FIRST [PAIRS] = '{
    11, 13,  7, 17,  6, 18,  8, 16,
    11,  7,  6,  8,
    10, 13,  6,  7, 16, 17,
     2, 17,  6, 11,  8, 13,
     0, 18,  1,  7, 11, 17,
     4, 16,  3,  7, 13, 17,
     5, 13, 15, 13
  };

  localparam int PAIR_SECOND [PAIRS] = '{
    12, 12, 12, 12, 12, 12, 12, 12,
    13, 17, 18, 16,
    11, 14,  7,  8, 17, 18,
     7, 22, 11, 16, 13, 18,
     6, 24,  7, 13, 17, 23,
     8, 20,  7, 11, 17, 21,
    11, 19, 11,  9
  };

  // Score pairs, four along then four parallel
  localparam int SCORE_PAIR [8][8] = '{
    '{12,  0,  1, 13, 14, 15, 16, 17},
    '{18,  2,  3, 19, 20, 21, 22, 23},
    '{24,  4,  5, 25, 26, 27, 28, 29},
    '{30,  6,  7, 31, 32, 33, 34, 35},
    '{36,  0,  1, 37, 14, 15, 16, 17},
    '{38,  0,  1, 39, 14, 15, 16, 17},
    '{26,  2,  3, 29, 20, 21, 22, 23},
    '{32,  2,  3, 35, 20, 21, 22, 23}
  };

  // Axis of A and B: 0 horizontal, 1 vertical, 2 diagonal, 3 antidiagonal.
  // E and F lie on the perpendicular axis, axis ^ 1.
  localparam int AXIS [8] = '{0, 1, 2, 3, 0, 0, 1, 1};

  // Vectors that the selector reads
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

  // Later pairs are listed in the order in which the orientations first use
  // them, so the pairs in use form a prefix of the table.
  function automatic int pairs_used();
    int count = 12;
    for (int i = 0; i < NUM_ORIENT; i++) begin
      for (int t = 0; t < 8; t++) begin
        if (SCORE_PAIR[i][t] >= count) begin
          count = SCORE_PAIR[i][t] + 1;
        end
      end
    end
    return count;
  endfunction

  function automatic bit vector_used(int position);
    bit used = 1'b0;
    for (int i = 0; i < NUM_ORIENT; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (POSITION[i][k] == position) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  localparam int USED_PAIRS = pairs_used();

  // ---------------------------------------------------------------------------
  // Stage clocks and record
  // ---------------------------------------------------------------------------

  logic       valid_q [3:6];
  logic [3:0] flags_q [3:6];
  logic       stage3_clk;
  logic       stage4_clk;
  logic       stage5_clk;
  logic       stage6_clk;

  edr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (win_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  edr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid_q[3] || reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  edr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid_q[4] || reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  edr_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid_q[5] || reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  // Flags are cleared with valid, so that no stage shows a stale start flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '{default: '0};
      flags_q <= '{default: '0};
    end else begin
      valid_q[3] <= win_valid;
      flags_q[3] <= win_valid ? {win_last_row, win_frame_start, win_sol, win_sof} : 4'd0;
      for (int s = 4; s <= 6; s++) begin
        valid_q[s] <= valid_q[s-1];
        flags_q[s] <= flags_q[s-1];
      end
    end
  end

  // Centre luma, row and column
  logic [21:0] record3_q;
  logic [21:0] record4_q;
  logic [21:0] record5_q;
  logic [21:0] record6_q;

  always_ff @(posedge stage3_clk) begin
    record3_q <= {win_luma[10*CENTRE +: 10], win_y, win_x};
  end

  always_ff @(posedge stage4_clk) begin
    record4_q <= record3_q;
  end

  always_ff @(posedge stage5_clk) begin
    record5_q <= record4_q;
  end

  always_ff @(posedge stage6_clk) begin
    record6_q <= record5_q;
  end

  // Vector delay, read positions only
  for (genvar w = 0; w < 25; w++) begin : g_vector
    if (vector_used(w)) begin : g_used
      logic [21:0] vector3_q;
      logic [21:0] vector4_q;
      logic [21:0] vector5_q;
      logic [21:0] vector6_q;

      always_ff @(posedge stage3_clk) begin
        vector3_q <= win_mv[22*w +: 22];
      end

      always_ff @(posedge stage4_clk) begin
        vector4_q <= vector3_q;
      end

      always_ff @(posedge stage5_clk) begin
        vector5_q <= vector4_q;
      end

      always_ff @(posedge stage6_clk) begin
        vector6_q <= vector5_q;
      end

      assign edge_mv[22*w +: 22] = vector6_q;
    end else begin : g_unused
      assign edge_mv[22*w +: 22] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Absolute differences (stage 3)
  // ---------------------------------------------------------------------------

  logic [9:0] difference_q [USED_PAIRS];
  logic [7:0] below_q;
  logic [9:0] middle_q [4];

  for (genvar p = 0; p < USED_PAIRS; p++) begin : g_pair
    logic [9:0] first;
    logic [9:0] second;
    logic       below;

    assign first  = win_luma[10*PAIR_FIRST[p] +: 10];
    assign second = win_luma[10*PAIR_SECOND[p] +: 10];
    assign below  = (first < second);

    always_ff @(posedge stage3_clk) begin
      difference_q[p] <= below ? second - first : first - second;
    end

    if (p < 8) begin : g_neighbour
      always_ff @(posedge stage3_clk) begin
        below_q[p] <= below;
      end
    end
  end

  // M = rne((A + B) / 2) of each axis
  for (genvar x = 0; x < 4; x++) begin : g_middle
    logic [10:0] sum;

    assign sum = win_luma[10*PAIR_FIRST[8+x] +: 10] + win_luma[10*PAIR_SECOND[8+x] +: 10];

    always_ff @(posedge stage3_clk) begin
      middle_q[x] <= sum[10:1] + {9'd0, sum[1] && sum[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Scores and edge tests (stage 4)
  // ---------------------------------------------------------------------------

  logic [12:0] score_q [NUM_ORIENT];
  logic [3:0]  broken_q;
  logic [3:0]  thin_q;

  for (genvar i = 0; i < NUM_ORIENT; i++) begin : g_score
    logic [12:0] score;

    assign score = 13'(difference_q[SCORE_PAIR[i][0]])
                 + 13'(difference_q[SCORE_PAIR[i][1]])
                 + 13'(difference_q[SCORE_PAIR[i][2]])
                 + 13'(difference_q[SCORE_PAIR[i][3]])
                 + 13'(difference_q[SCORE_PAIR[i][4]])
                 + 13'(difference_q[SCORE_PAIR[i][5]])
                 + 13'(difference_q[SCORE_PAIR[i][6]])
                 + 13'(difference_q[SCORE_PAIR[i][7]]);

    always_ff @(posedge stage4_clk) begin
      score_q[i] <= score;
    end
  end

  // Neighbour n against the centre C, from |Y(n) - C| and the sign
  logic [7:0] agree;
  logic [7:0] above_step;
  logic [7:0] below_step;

  for (genvar n = 0; n < 8; n++) begin : g_neighbour
    logic stepped;

    assign stepped       = (difference_q[n] >= cfg_step);
    assign agree[n]      = (difference_q[n] <= cfg_agree);
    assign above_step[n] = stepped && (below_q[n] || difference_q[n] == 10'd0);
    assign below_step[n] = stepped && !below_q[n];
  end

  // Broken edge and thin line for A and B on axis x
  for (genvar x = 0; x < 4; x++) begin : g_axis
    localparam int PERPENDICULAR = x ^ 1;

    logic [10:0] middle_step;
    logic [10:0] centre_step;
    logic        broken;
    logic        thin;

    assign middle_step = middle_q[x] + cfg_step;
    assign centre_step = record3_q[21:12] + cfg_step;

    assign broken = (difference_q[8+x] <= cfg_agree)
                 && ({1'b0, record3_q[21:12]} >= middle_step || centre_step <= {1'b0, middle_q[x]});

    assign thin = !broken
               && agree[2*x] && agree[2*x+1]
               && ((above_step[2*PERPENDICULAR] && above_step[2*PERPENDICULAR+1])
                || (below_step[2*PERPENDICULAR] && below_step[2*PERPENDICULAR+1]));

    always_ff @(posedge stage4_clk) begin
      broken_q[x] <= broken;
      thin_q[x]   <= thin;
    end
  end

  // ---------------------------------------------------------------------------
  // Minimum, maximum and orientation (stage 5)
  // ---------------------------------------------------------------------------

  // One comparator per pair of scores. The winner is the least index of the
  // minimum. The maximum takes the greatest index on a tie, which keeps the
  // select one-hot without changing its value.
  logic [NUM_ORIENT-1:0] later_lower [NUM_ORIENT];
  logic [NUM_ORIENT-1:0] winner;
  logic [NUM_ORIENT-1:0] top;

  for (genvar i = 0; i < NUM_ORIENT; i++) begin : g_compare_row
    for (genvar j = 0; j < NUM_ORIENT; j++) begin : g_compare
      if (j > i) begin : g_pair
        assign later_lower[i][j] = (score_q[j] < score_q[i]);
      end else begin : g_none
        assign later_lower[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_ORIENT; i++) begin
      winner[i] = 1'b1;
      top[i]    = 1'b1;
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] && later_lower[j][i];
        top[i]    = top[i] && !later_lower[j][i];
      end
      for (int j = i + 1; j < NUM_ORIENT; j++) begin
        winner[i] = winner[i] && !later_lower[i][j];
        top[i]    = top[i] && later_lower[i][j];
      end
    end
  end

  logic [12:0] minimum;
  logic [12:0] maximum;
  logic [2:0]  orient;
  logic        broken;
  logic        thin;

  always_comb begin
    minimum = '0;
    maximum = '0;
    orient  = '0;
    broken  = 1'b0;
    thin    = 1'b0;
    for (int i = 0; i < NUM_ORIENT; i++) begin
      minimum = minimum | (score_q[i] & {13{winner[i]}});
      maximum = maximum | (score_q[i] & {13{top[i]}});
      orient  = orient | (3'(i) & {3{winner[i]}});
      broken  = broken || (winner[i] && broken_q[AXIS[i]]);
      thin    = thin || (winner[i] && thin_q[AXIS[i]]);
    end
  end

  logic [12:0] confidence_q;
  logic [2:0]  orient_q;
  logic        broken_edge_q;
  logic        thin_line_q;

  always_ff @(posedge stage5_clk) begin
    confidence_q  <= maximum - minimum;
    orient_q      <= orient;
    broken_edge_q <= broken;
    thin_line_q   <= thin;
  end

  // ---------------------------------------------------------------------------
  // Blend weight and orientation copies (stage 6)
  // ---------------------------------------------------------------------------

  // wb = min(64, rne(conf * GAIN, 8)). A quotient of 64 or more saturates
  // whatever the rounding, so only bits 13:8 need the rounding add.
  logic [20:0] product;
  logic        saturate;
  logic        round_up;
  logic [6:0]  limited;
  logic [6:0]  halved;
  logic [6:0]  weight;

  assign product  = confidence_q * cfg_gain;
  assign saturate = |product[20:14];
  assign round_up = product[7] && (|product[6:0] || product[8]);
  assign limited  = saturate ? 7'd64 : {1'b0, product[13:8]} + {6'd0, round_up};
  assign halved   = {1'b0, limited[6:1]} + {6'd0, limited[1] && limited[0]};

  always_comb begin
    if (!cfg_enable) begin
      weight = 7'd0;
    end else if (broken_edge_q) begin
      weight = 7'd64;
    end else if (thin_line_q) begin
      weight = halved;
    end else begin
      weight = limited;
    end
  end

  // Four copies of the orientation, one for each neighbour multiplexer of the
  // vector selector (p(-2), p(-1), p(1), p(2)), to split its fanout.
  logic [2:0] orient_minus2_q;
  logic [2:0] orient_minus1_q;
  logic [2:0] orient_plus1_q;
  logic [2:0] orient_plus2_q;

  always_ff @(posedge stage6_clk) begin
    edge_weight     <= weight;
    orient_minus2_q <= orient_q;
    orient_minus1_q <= orient_q;
    orient_plus1_q  <= orient_q;
    orient_plus2_q  <= orient_q;
  end

  assign edge_orient = {orient_plus2_q, orient_plus1_q, orient_minus1_q, orient_minus2_q};

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------

  assign edge_valid       = valid_q[6];
  assign edge_sof         = flags_q[6][0];
  assign edge_sol         = flags_q[6][1];
  assign edge_frame_start = flags_q[6][2];
  assign edge_last_row    = flags_q[6][3];
  assign edge_x           = record6_q[7:0];
  assign edge_y           = record6_q[11:8];
  assign edge_centre      = record6_q[21:12];

endmodule
