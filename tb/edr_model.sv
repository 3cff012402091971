// =============================================================================
// edr_model.sv : bit-exact reference model of the block
// =============================================================================

package edr_model;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int WIDTH         = 256;
  localparam int MIN_PERIOD    = 288;
  localparam int LATENCY       = 24;
  localparam int READ_STAGE    = 12;
  localparam int LAST_POSITION = 257;
  localparam int PREFILL_BEATS = 512;
  localparam int LINE_BEATS    = 32;

  localparam int FIRST_READ    = 2 + READ_STAGE;
  localparam int LAST_READ     = LAST_POSITION + READ_STAGE;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h00C;
  localparam logic [11:0] ADDR_EDGE_THRESH = 12'h010;
  localparam logic [11:0] ADDR_BLEND_GAIN  = 12'h014;
  localparam logic [11:0] ADDR_HCOEF0      = 12'h020;
  localparam logic [11:0] ADDR_HCOEF1      = 12'h024;
  localparam logic [11:0] ADDR_HCOEF2      = 12'h028;
  localparam logic [11:0] ADDR_HCOEF3      = 12'h02C;
  localparam logic [11:0] ADDR_VCOEF01     = 12'h030;
  localparam logic [11:0] ADDR_VCOEF23     = 12'h034;

  localparam int LINE_SHORT      = 0;
  localparam int LINE_LONG       = 1;
  localparam int GAP_SHORT       = 2;
  localparam int SOF_EARLY       = 3;
  localparam int STRAY_BEAT      = 4;
  localparam int FILL_PREV_BEAT  = 5;
  localparam int FILL_PREV_SHORT = 6;
  localparam int FILL_NEXT_BEAT  = 7;
  localparam int FILL_NEXT_SHORT = 8;

  localparam int PREV = 0;
  localparam int NEXT = 1;

  localparam int QUIET   = 0;
  localparam int PREFILL = 1;
  localparam int LINES   = 2;
  localparam int WAIT    = 3;

  // ---------------------------------------------------------------------------
  // Angle table
  // ---------------------------------------------------------------------------

  // Points p(-2) to p(2) of angles a0 to a7
  localparam int POINT_X [8][5] = '{
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{-1,  0,  0,  0,  1},
    '{ 0,  0,  0,  0,  0},
    '{ 1,  0,  0,  0, -1},
    '{ 2,  1,  0, -1, -2},
    '{-2, -1,  0,  1,  2}
  };

  localparam int POINT_Y [8][5] = '{
    '{ 0,  0,  0,  0,  0},
    '{-1,  0,  0,  0,  1},
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{-2, -1,  0,  1,  2},
    '{ 1,  0,  0,  0, -1}
  };

  localparam int SHIFT_X [8]       = '{0, 0, 0, 1, 1, 1, 0, 0};
  localparam int SHIFT_Y [8]       = '{1, 1, 1, 0, 0, 0, 1, 1};
  localparam int PERPENDICULAR [8] = '{4, 5, 6, 7, 0, 1, 2, 3};
  localparam int SCORE_ORDER [8]   = '{0, 4, 2, 6, 1, 7, 3, 5};

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic         enable;
    logic [11:0]  frame_lines;
    logic [9:0]   agree;
    logic [9:0]   step;
    logic [7:0]   gain;
    logic [127:0] hcoef;
    logic [63:0]  vcoef;
  } reg_set_t;

  typedef struct packed {
    logic              reset;
    logic              bypass;
    logic              in_valid;
    logic              in_sof;
    logic              in_sol;
    logic              in_frame_start;
    logic [9:0]        in_luma;
    logic [10:0]       in_mv_x;
    logic [10:0]       in_mv_y;
    logic [1:0]        fill_valid;
    logic [1:0]        fill_sof;
    logic [1:0]        fill_sol;
    logic [1:0][127:0] fill_data;
  } edge_input_t;

  typedef struct {
    int column;
    int phase_x;
    int row;
    int phase_y;
  } fetch_t;

  typedef struct {
    int orient;
    int angle;
    int score_min;
    int score_max;
    bit broken;
    bit thin;
    int weight;
  } edge_t;

  typedef int window_t [25];
  typedef int taps_t [8];

  class pixel_record;
    int     slot;
    int     read_edge;
    int     out_edge;
    int     x;
    int     y;
    int     line_id;
    int     lines;
    bit     sof;
    bit     sol;
    bit     frame_start;
    int     centre;
    int     weight;
    fetch_t fetch [2];
    int     sample [2];
    int     luma;
    bit     luma_done;
  endclass

  typedef struct {
    bit          valid;
    bit          sof;
    bit          sol;
    bit          frame_start;
    bit          zeroed;
    pixel_record pixel;
  } output_t;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half)
      return quotient + 1;
    if (remainder == half)
      return quotient + (quotient & 1);
    return quotient;
  endfunction

  function automatic longint sat(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int wrap16(int row);
    return ((row % 16) + 16) % 16;
  endfunction

  function automatic int hcoef(reg_set_t set, int phase, int tap);
    return int'($signed(set.hcoef[32 * phase + 8 * tap +: 8]));
  endfunction

  function automatic int vcoef(reg_set_t set, int phase, int tap);
    return int'($signed(set.vcoef[16 * phase + 8 * tap +: 8]));
  endfunction

  function automatic reg_set_t reset_set();
    reg_set_t set;
    set.enable      = 1'b1;
    set.frame_lines = 12'h870;
    set.agree       = 10'd16;
    set.step        = 10'd64;
    set.gain        = 8'd32;
    set.hcoef       = {32'hFC3610FE, 32'hFC2424FC, 32'hFE1036FC, 32'h00004000};
    set.vcoef       = {32'h30102020, 32'h10300040};
    return set;
  endfunction

  // Window sample at offset (dx, dy)
  function automatic int at(window_t window, int dx, int dy);
    return window[(dy + 2) * 5 + dx + 2];
  endfunction

  function automatic int angle_score(window_t window, int angle);
    int score;
    score = 0;
    for (int k = 0; k < 4; k++)
      score += magnitude(at(window, POINT_X[angle][k], POINT_Y[angle][k]) -
                         at(window, POINT_X[angle][k + 1], POINT_Y[angle][k + 1]));
    for (int t = -1; t <= 1; t += 2)
      for (int k = 1; k < 3; k++)
        score += magnitude(at(window, POINT_X[angle][k] + t * SHIFT_X[angle],
                                      POINT_Y[angle][k] + t * SHIFT_Y[angle]) -
                           at(window, POINT_X[angle][k + 1] + t * SHIFT_X[angle],
                                      POINT_Y[angle][k + 1] + t * SHIFT_Y[angle]));
    return score;
  endfunction

  function automatic edge_t detect_edge(window_t window, int num_orient, reg_set_t set);
    edge_t  result;
    int     score;
    int     centre;
    int     a;
    int     b;
    int     e;
    int     f;
    int     mean;
    int     agree;
    int     step;
    int     confidence;
    int     weight_base;
    int     perpendicular;

    result.score_min = 1 << 30;
    result.score_max = -1;
    result.orient    = 0;
    for (int i = 0; i < num_orient; i++) begin
      score = angle_score(window, SCORE_ORDER[i]);
      if (score < result.score_min) begin
        result.score_min = score;
        result.orient    = i;
      end
      if (score > result.score_max)
        result.score_max = score;
    end
    result.angle = SCORE_ORDER[result.orient];

    // Flags
    centre        = at(window, 0, 0);
    a             = at(window, POINT_X[result.angle][1], POINT_Y[result.angle][1]);
    b             = at(window, POINT_X[result.angle][3], POINT_Y[result.angle][3]);
    perpendicular = PERPENDICULAR[result.angle];
    e             = at(window, POINT_X[perpendicular][1], POINT_Y[perpendicular][1]);
    f             = at(window, POINT_X[perpendicular][3], POINT_Y[perpendicular][3]);
    mean          = int'(rne(a + b, 1));
    agree         = int'(set.agree);
    step          = int'(set.step);
    result.broken = magnitude(a - b) <= agree && (centre >= mean + step || centre + step <= mean);
    result.thin   = !result.broken && magnitude(a - centre) <= agree && magnitude(b - centre) <= agree &&
                    ((centre >= e + step && centre >= f + step) ||
                     (centre + step <= e && centre + step <= f));

    // Weight
    confidence  = result.score_max - result.score_min;
    weight_base = int'(rne(longint'(confidence) * int'(set.gain), 8));
    if (weight_base > 64)
      weight_base = 64;
    if (result.broken)
      result.weight = 64;
    else if (result.thin)
      result.weight = int'(rne(weight_base, 1));
    else
      result.weight = weight_base;
    if (!set.enable)
      result.weight = 0;
    return result;
  endfunction

  function automatic int median5(int v0, int v1, int v2, int v3, int v4);
    int values [5];
    int swap;
    values = '{v0, v1, v2, v3, v4};
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 4 - i; j++)
        if (values[j] > values[j + 1]) begin
          swap          = values[j];
          values[j]     = values[j + 1];
          values[j + 1] = swap;
        end
    return values[2];
  endfunction

  function automatic fetch_t fetch_position(int x, int half_x, int half_y, int frame);
    fetch_t fetch;
    int     px;
    int     py;
    px = 4 * (x + 64) + ((frame == NEXT) ? half_x : -half_x);
    py = 32 + ((frame == NEXT) ? half_y : -half_y);
    px = int'(sat(px, 4, 1527));
    py = int'(sat(py, 0, 59));
    fetch.column  = px >> 2;
    fetch.phase_x = px & 3;
    fetch.row     = py >> 2;
    fetch.phase_y = py & 3;
    return fetch;
  endfunction

  // Taps are T(r, t) at index 4 * r + t
  function automatic int interpolate(taps_t taps, int phase_x, int phase_y, reg_set_t set);
    longint horizontal;
    longint filtered [2];
    longint vertical;
    for (int r = 0; r < 2; r++) begin
      horizontal = 0;
      for (int t = 0; t < 4; t++)
        horizontal += longint'(taps[4 * r + t]) * hcoef(set, phase_x, t);
      filtered[r] = sat(rne(horizontal, 3), -8192, 8191);
    end
    vertical = filtered[0] * vcoef(set, phase_y, 0) + filtered[1] * vcoef(set, phase_y, 1);
    return int'(sat(rne(vertical, 9), 0, 1023));
  endfunction

  function automatic int blend(int centre, int sample_prev, int sample_next, int weight);
    int average;
    int difference;
    average    = int'(rne(sample_prev + sample_next, 1));
    difference = average - centre;
    return int'(sat(centre + rne(difference * weight, 6), 0, 1023));
  endfunction

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------

  class block_model;
    int          num_orient;

    // Registers
    reg_set_t    pending;
    reg_set_t    active;
    bit          commit;
    bit [8:0]    status;

    // Reset
    bit          reset_seen;
    int          release_edges;
    bit          zero_pending;
    int          zero_edge;

    // Stripe
    bit          idle;
    bit          resync;
    bit          dropped;
    int          lines;
    bit          frame_start;
    int          line;
    int          line_start;
    int          line_id;
    bit          dropped_lines [int];
    int          row_luma [8][WIDTH];
    int          row_mv_x [8][WIDTH];
    int          row_mv_y [8][WIDTH];

    // Reference fill
    int          fill_state [2];
    int          fill_count [2];
    int          fill_row [2];
    bit [63:0]   memory [2][16][64];

    // Pipeline
    pixel_record reads [$];
    pixel_record outputs [$];
    pixel_record order [$];
    string       events [$];

    function new();
      num_orient    = 8;
      pending       = reset_set();
      active        = reset_set();
      commit        = 1'b0;
      status        = '0;
      reset_seen    = 1'b0;
      release_edges = 0;
      zero_pending  = 1'b0;
      zero_edge     = 0;
      idle          = 1'b1;
      resync        = 1'b0;
      dropped       = 1'b0;
      lines         = 4;
      frame_start   = 1'b0;
      line          = -1;
      line_start    = 0;
      line_id       = 0;
      for (int port = 0; port < 2; port++) begin
        fill_state[port] = QUIET;
        fill_count[port] = 0;
        fill_row[port]   = 0;
      end
      for (int r = 0; r < 8; r++)
        for (int x = 0; x < WIDTH; x++) begin
          row_luma[r][x] = 0;
          row_mv_x[r][x] = 0;
          row_mv_y[r][x] = 0;
        end
      for (int frame = 0; frame < 2; frame++)
        for (int slot = 0; slot < 16; slot++)
          for (int word = 0; word < 64; word++)
            memory[frame][slot][word] = '0;
    endfunction

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    function bit [31:0] reg_read(logic [11:0] address, output bit error);
      error = 1'b0;
      case ({address[11:2], 2'b00})
        ADDR_ID:          return 32'h45445210 | num_orient;
        ADDR_CTRL:        return {30'd0, commit, pending.enable};
        ADDR_STATUS:      return {23'd0, status};
        ADDR_FRAME_LINES: return {20'd0, pending.frame_lines};
        ADDR_EDGE_THRESH: return {6'd0, pending.step, 6'd0, pending.agree};
        ADDR_BLEND_GAIN:  return {24'd0, pending.gain};
        ADDR_HCOEF0:      return pending.hcoef[31:0];
        ADDR_HCOEF1:      return pending.hcoef[63:32];
        ADDR_HCOEF2:      return pending.hcoef[95:64];
        ADDR_HCOEF3:      return pending.hcoef[127:96];
        ADDR_VCOEF01:     return pending.vcoef[31:0];
        ADDR_VCOEF23:     return pending.vcoef[63:32];
        default: begin
          error = 1'b1;
          return 32'd0;
        end
      endcase
    endfunction

    function bit reg_write(logic [11:0] address, logic [31:0] data);
      case ({address[11:2], 2'b00})
        ADDR_ID: ;
        ADDR_CTRL: begin
          pending.enable = data[0];
          if (data[1])
            commit = 1'b1;
        end
        ADDR_STATUS:      status &= ~data[8:0];
        ADDR_FRAME_LINES: pending.frame_lines = data[11:0];
        ADDR_EDGE_THRESH: begin
          pending.agree = data[9:0];
          pending.step  = data[25:16];
        end
        ADDR_BLEND_GAIN:  pending.gain = data[7:0];
        ADDR_HCOEF0:      pending.hcoef[31:0] = data;
        ADDR_HCOEF1:      pending.hcoef[63:32] = data;
        ADDR_HCOEF2:      pending.hcoef[95:64] = data;
        ADDR_HCOEF3:      pending.hcoef[127:96] = data;
        ADDR_VCOEF01:     pending.vcoef[31:0] = data;
        ADDR_VCOEF23:     pending.vcoef[63:32] = data;
        default:          return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the testbench
    // -------------------------------------------------------------------------

    function bit in_reset();
      return release_edges < 3;
    endfunction

    function bit line_final(int id);
      return id < line_id || idle || dropped_lines.exists(id);
    endfunction

    function bit line_dropped(int id);
      return dropped_lines.exists(id);
    endfunction

    function bit busy();
      return !idle || reads.size() != 0 || outputs.size() != 0;
    endfunction

    // Expected output sampled at the given edge
    function output_t output_at(int edge_number);
      output_t result;
      result.valid       = 1'b0;
      result.sof         = 1'b0;
      result.sol         = 1'b0;
      result.frame_start = 1'b0;
      result.zeroed      = 1'b0;
      result.pixel       = null;
      while (outputs.size() != 0 && outputs[0].out_edge < edge_number)
        void'(outputs.pop_front());
      if (outputs.size() != 0 && outputs[0].out_edge == edge_number) begin
        result.pixel       = outputs.pop_front();
        result.valid       = 1'b1;
        result.sof         = result.pixel.sof;
        result.sol         = result.pixel.sol;
        result.frame_start = result.pixel.frame_start;
        if (edge_number >= zero_edge)
          zero_pending = 1'b0;
      end else if (zero_pending && edge_number >= zero_edge) begin
        result.zeroed = 1'b1;
      end
      return result;
    endfunction

    // -------------------------------------------------------------------------
    // One clock edge
    // -------------------------------------------------------------------------

    function void step(int edge_number, edge_input_t sampled);
      if (sampled.reset) begin
        reset_block(edge_number, sampled.bypass);
        return;
      end
      reset_seen = 1'b0;
      if (release_edges < 3) begin
        release_edges++;
        return;
      end
      do_reads(edge_number);
      stripe_step(edge_number, sampled);
      fill_step(edge_number, sampled);
    endfunction

    function void reset_block(int edge_number, bit bypass);
      pixel_record kept [$];

      // Registers take their reset values two edges after the first reset edge,
      // so the pixels sampled at the next two edges still leave. With test_mode
      // high rst_n is the reset itself, which acts at the first edge that sees
      // it low and ends at the first edge that sees it high.
      if (!reset_seen) begin
        zero_pending = 1'b1;
        zero_edge    = edge_number + (bypass ? 1 : 3);
      end
      reset_seen = 1'b1;
      foreach (outputs[i])
        if (outputs[i].out_edge < zero_edge)
          kept.push_back(outputs[i]);
      outputs = kept;
      kept.delete();
      foreach (order[i])
        if (order[i].out_edge < zero_edge)
          kept.push_back(order[i]);
      order = kept;
      reads.delete();

      pending       = reset_set();
      active        = reset_set();
      commit        = 1'b0;
      status        = '0;
      release_edges = bypass ? 3 : 0;
      idle          = 1'b1;
      resync        = 1'b1;
      dropped       = 1'b0;
      line          = -1;
      line_id++;
      for (int port = 0; port < 2; port++) begin
        fill_state[port] = QUIET;
        fill_count[port] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Stripe sequence, checks and slots
    // -------------------------------------------------------------------------

    function void begin_line(int edge_number);
      line++;
      line_start = edge_number;
      line_id++;
    endfunction

    function void store(int position, edge_input_t sampled);
      if (line < lines) begin
        row_luma[line % 8][position] = int'(sampled.in_luma);
        row_mv_x[line % 8][position] = int'($signed(sampled.in_mv_x));
        row_mv_y[line % 8][position] = int'($signed(sampled.in_mv_y));
      end
    endfunction

    function void drop_stripe(int edge_number);
      if (!idle && !dropped) begin
        dropped = 1'b1;
        dropped_lines[line_id] = 1'b1;
        events.push_back($sformatf("edge %0d: stripe dropped in line %0d", edge_number, line));
      end
      resync = 1'b1;
      for (int port = 0; port < 2; port++)
        fill_state[port] = QUIET;
    endfunction

    function void raise_input(bit [8:0] bits, int edge_number);
      status |= bits;
      events.push_back($sformatf("edge %0d: input error %b", edge_number, bits));
      if (!idle && !dropped)
        drop_stripe(edge_number);
      else if (idle)
        resync = 1'b1;
      for (int port = 0; port < 2; port++)
        fill_state[port] = QUIET;
    endfunction

    function void raise_fill(bit [8:0] bits, int edge_number);
      status |= bits;
      events.push_back($sformatf("edge %0d: fill error %b", edge_number, bits));
      if (!idle && !dropped)
        drop_stripe(edge_number);
      for (int port = 0; port < 2; port++)
        fill_state[port] = QUIET;
    endfunction

    function void begin_stripe(int edge_number, edge_input_t sampled);
      if (sampled.in_frame_start && commit) begin
        active = pending;
        commit = 1'b0;
      end
      lines       = (active.frame_lines < 4) ? 4 : int'(active.frame_lines);
      frame_start = sampled.in_frame_start;
      idle        = 1'b0;
      dropped     = 1'b0;
      resync      = 1'b0;
      line        = -1;
      begin_line(edge_number);
      store(0, sampled);
    endfunction

    function void stripe_step(int edge_number, edge_input_t sampled);
      bit [8:0] errors;
      int       position;
      bit       sol;
      errors = '0;
      sol    = sampled.in_sol || sampled.in_sof;

      // Idle and flush lines
      if (!idle && (line == lines + 1 || dropped) && edge_number >= line_start + MIN_PERIOD)
        idle = 1'b1;
      if (!idle && !dropped && line >= lines - 1 && line <= lines &&
          edge_number == line_start + MIN_PERIOD)
        begin_line(edge_number);
      position = edge_number - line_start;

      // Input checks
      if (idle) begin
        if (sampled.in_valid) begin
          if (sampled.in_sof)
            begin_stripe(edge_number, sampled);
          else if (!resync)
            errors[STRAY_BEAT] = 1'b1;
        end
      end else if (dropped) begin
        // Resynchronizing, every beat ignored
      end else if (line >= lines) begin
        if (sampled.in_valid) begin
          if (sampled.in_sof)
            errors[SOF_EARLY] = 1'b1;
          else
            errors[STRAY_BEAT] = 1'b1;
        end
      end else if (position >= 1 && position <= WIDTH - 1) begin
        if (!sampled.in_valid)
          errors[LINE_SHORT] = 1'b1;
        else begin
          if (sol)
            errors[LINE_SHORT] = 1'b1;
          if (sampled.in_sof)
            errors[SOF_EARLY] = 1'b1;
          if (!sol)
            store(position, sampled);
        end
      end else if (position >= WIDTH && sampled.in_valid) begin
        if (sampled.in_sof) begin
          errors[SOF_EARLY] = 1'b1;
          if (position < MIN_PERIOD)
            errors[GAP_SHORT] = 1'b1;
        end else if (!sol)
          errors[LINE_LONG] = 1'b1;
        else if (position < MIN_PERIOD)
          errors[GAP_SHORT] = 1'b1;
        else begin
          begin_line(edge_number);
          store(0, sampled);
        end
      end
      if (errors != 0)
        raise_input(errors, edge_number);

      // Slot
      if (!idle && line >= 2) begin
        position = edge_number - line_start;
        if (position >= 2 && position <= LAST_POSITION)
          compute_pixel(edge_number, position - 2, line - 2);
      end
    endfunction

    function void compute_pixel(int edge_number, int x, int y);
      window_t     window_luma;
      window_t     window_mv_x;
      window_t     window_mv_y;
      edge_t       found;
      int          row;
      int          column;
      int          median_x;
      int          median_y;
      int          half_x;
      int          half_y;
      int          index;
      pixel_record pixel;

      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++) begin
          row    = int'(sat(y + dy, 0, lines - 1)) % 8;
          column = int'(sat(x + dx, 0, WIDTH - 1));
          index  = (dy + 2) * 5 + dx + 2;
          window_luma[index] = row_luma[row][column];
          window_mv_x[index] = row_mv_x[row][column];
          window_mv_y[index] = row_mv_y[row][column];
        end
      found = detect_edge(window_luma, num_orient, active);

      // Vectors along the winning angle
      median_x = median5(at(window_mv_x, POINT_X[found.angle][0], POINT_Y[found.angle][0]),
                         at(window_mv_x, POINT_X[found.angle][1], POINT_Y[found.angle][1]),
                         at(window_mv_x, POINT_X[found.angle][2], POINT_Y[found.angle][2]),
                         at(window_mv_x, POINT_X[found.angle][3], POINT_Y[found.angle][3]),
                         at(window_mv_x, POINT_X[found.angle][4], POINT_Y[found.angle][4]));
      median_y = median5(at(window_mv_y, POINT_X[found.angle][0], POINT_Y[found.angle][0]),
                         at(window_mv_y, POINT_X[found.angle][1], POINT_Y[found.angle][1]),
                         at(window_mv_y, POINT_X[found.angle][2], POINT_Y[found.angle][2]),
                         at(window_mv_y, POINT_X[found.angle][3], POINT_Y[found.angle][3]),
                         at(window_mv_y, POINT_X[found.angle][4], POINT_Y[found.angle][4]));
      half_x = int'(rne(median_x, 1));
      half_y = int'(rne(median_y, 1));

      pixel             = new();
      pixel.slot        = edge_number;
      pixel.read_edge   = edge_number + READ_STAGE;
      pixel.out_edge    = edge_number + LATENCY;
      pixel.x           = x;
      pixel.y           = y;
      pixel.line_id     = line_id;
      pixel.lines       = lines;
      pixel.sol         = (x == 0);
      pixel.sof         = (x == 0 && y == 0);
      pixel.frame_start = pixel.sof && frame_start;
      pixel.centre      = at(window_luma, 0, 0);
      pixel.weight      = found.weight;
      pixel.fetch[PREV] = fetch_position(x, half_x, half_y, PREV);
      pixel.fetch[NEXT] = fetch_position(x, half_x, half_y, NEXT);
      pixel.luma        = 0;
      pixel.luma_done   = 1'b0;
      reads.push_back(pixel);
      outputs.push_back(pixel);
      order.push_back(pixel);
    endfunction

    // -------------------------------------------------------------------------
    // Reference windows
    // -------------------------------------------------------------------------

    function int window_pixel(int frame, int row, int column);
      bit [63:0] word;
      word = memory[frame][wrap16(row)][column / 6];
      return int'(word[10 * (column % 6) +: 10]);
    endfunction

    function int fetch_sample(int frame, pixel_record pixel);
      taps_t taps;
      for (int r = 0; r < 2; r++)
        for (int t = 0; t < 4; t++)
          taps[4 * r + t] = window_pixel(frame, pixel.y - 8 + pixel.fetch[frame].row + r,
                                         pixel.fetch[frame].column - 1 + t);
      return interpolate(taps, pixel.fetch[frame].phase_x, pixel.fetch[frame].phase_y, active);
    endfunction

    function void do_reads(int edge_number);
      pixel_record pixel;
      while (reads.size() != 0 && reads[0].read_edge <= edge_number) begin
        pixel = reads.pop_front();
        pixel.sample[PREV] = fetch_sample(PREV, pixel);
        pixel.sample[NEXT] = fetch_sample(NEXT, pixel);
        pixel.luma         = blend(pixel.centre, pixel.sample[PREV], pixel.sample[NEXT], pixel.weight);
        pixel.luma_done    = 1'b1;
      end
    endfunction

    function void write_beat(int port, int row, int beat, logic [127:0] data);
      memory[port][wrap16(row)][2 * beat]     = data[63:0];
      memory[port][wrap16(row)][2 * beat + 1] = data[127:64];
    endfunction

    function bit may_prefill();
      return idle || (!dropped && line <= 1);
    endfunction

    function void start_prefill(int port, edge_input_t sampled);
      fill_state[port] = PREFILL;
      fill_count[port] = 1;
      write_beat(port, -8, 0, sampled.fill_data[port]);
    endfunction

    function void fill_step(int edge_number, edge_input_t sampled);
      bit [8:0] errors;
      int       position;
      int       short_bit;
      int       beat_bit;
      bit       open;
      bit       sof;
      bit       sol;

      // Window ends
      errors   = '0;
      position = edge_number - line_start;
      if (!idle && !dropped) begin
        for (int port = 0; port < 2; port++) begin
          short_bit = (port == PREV) ? FILL_PREV_SHORT : FILL_NEXT_SHORT;
          if (line == 2 && position == FIRST_READ) begin
            if (fill_state[port] == PREFILL && fill_count[port] == PREFILL_BEATS)
              fill_state[port] = LINES;
            else
              errors[short_bit] = 1'b1;
          end else if (fill_state[port] == LINES) begin
            if (line >= 3 && position == FIRST_READ && fill_count[port] < LINE_BEATS)
              errors[short_bit] = 1'b1;
            if (line >= 2 && position == LAST_READ) begin
              if (line - 2 <= lines - 2) begin
                fill_row[port]   = line - 2;
                fill_count[port] = 0;
              end else
                fill_state[port] = WAIT;
            end
          end
        end
      end
      if (errors != 0)
        raise_fill(errors, edge_number);

      // Beats
      errors = '0;
      for (int port = 0; port < 2; port++) begin
        if (!sampled.fill_valid[port])
          continue;
        beat_bit = (port == PREV) ? FILL_PREV_BEAT : FILL_NEXT_BEAT;
        sof      = sampled.fill_sof[port];
        sol      = sampled.fill_sol[port];
        case (fill_state[port])
          QUIET: begin
            if (sof && may_prefill())
              start_prefill(port, sampled);
          end
          WAIT: begin
            if (!may_prefill() || !sof)
              errors[beat_bit] = 1'b1;
            else
              start_prefill(port, sampled);
          end
          PREFILL: begin
            if (!idle && line >= 2 && position >= FIRST_READ - 1)
              errors[beat_bit] = 1'b1;
            else if (sof)
              start_prefill(port, sampled);
            else if (fill_count[port] >= PREFILL_BEATS || sol != (fill_count[port] % LINE_BEATS == 0))
              errors[beat_bit] = 1'b1;
            else begin
              write_beat(port, -8 + fill_count[port] / LINE_BEATS, fill_count[port] % LINE_BEATS,
                         sampled.fill_data[port]);
              fill_count[port]++;
            end
          end
          default: begin
            open = !idle && ((line >= 3 && position <= READ_STAGE) ||
                             (line >= 2 && position >= LAST_READ && line - 2 <= lines - 2));
            if (sof || !open || fill_count[port] >= LINE_BEATS || sol != (fill_count[port] == 0))
              errors[beat_bit] = 1'b1;
            else begin
              write_beat(port, fill_row[port] + 8, fill_count[port], sampled.fill_data[port]);
              fill_count[port]++;
            end
          end
        endcase
      end
      if (errors != 0)
        raise_fill(errors, edge_number);
    endfunction

  endclass

endpackage
