// =============================================================================
// edr_stimulus.sv : pictures, references and random source for the testbench
// =============================================================================

package edr_stimulus;

  import edr_model::WIDTH;

  localparam int WINDOW_WIDTH = 384;
  localparam int MARGIN       = 64;

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // Own xorshift generator, so that stimulus does not change when a
  // simulator reseeds $urandom.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Texture with edges, lines and noise
  // ---------------------------------------------------------------------------

  class texture;
    int base;
    int slope_x;
    int slope_y;
    int edge_a [4];
    int edge_b [4];
    int edge_c [4];
    int edge_step [4];
    int line_u;
    int line_v;
    int line_period;
    int line_step;
    int noise;
    random_source source;

    function new(random_source parent);
      source      = new(longint'(parent.next()) << 32 | parent.next());
      base        = parent.range(150, 600);
      slope_x     = parent.range(-3, 3);
      slope_y     = parent.range(-3, 3);
      for (int i = 0; i < 4; i++) begin
        edge_a[i]    = parent.range(-8, 8);
        edge_b[i]    = parent.range(-8, 8);
        edge_c[i]    = parent.range(-600, 600);
        edge_step[i] = parent.range(-300, 300);
      end
      line_u      = parent.range(1, 5);
      line_v      = parent.range(-5, 5);
      line_period = parent.range(17, 61);
      line_step   = parent.range(-350, 350);
      noise       = parent.range(0, 12);
    endfunction

    function int value(int x, int y);
      int result;
      int phase;
      result = base + (slope_x * x + slope_y * y) / 4;
      for (int i = 0; i < 4; i++)
        if (edge_a[i] * x + edge_b[i] * y > edge_c[i])
          result += edge_step[i];
      phase = (line_u * x + line_v * y) % line_period;
      if (phase == 0)
        result += line_step;
      if (noise != 0)
        result += source.range(-noise, noise);
      if (result < 0)
        result = 0;
      if (result > 1023)
        result = 1023;
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Stripe picture with its two reference frames
  // ---------------------------------------------------------------------------

  class stripe_picture;
    int lines;
    int luma [];
    int mv_x [];
    int mv_y [];
    int reference_prev [];
    int reference_next [];

    function new(int line_count);
      lines          = line_count;
      luma           = new[lines * WIDTH];
      mv_x           = new[lines * WIDTH];
      mv_y           = new[lines * WIDTH];
      reference_prev = new[(lines + 15) * WINDOW_WIDTH];
      reference_next = new[(lines + 15) * WINDOW_WIDTH];
      foreach (luma[i]) begin
        luma[i] = 0;
        mv_x[i] = 0;
        mv_y[i] = 0;
      end
      foreach (reference_prev[i]) begin
        reference_prev[i] = 0;
        reference_next[i] = 0;
      end
    endfunction

    function int index(int x, int y);
      return y * WIDTH + x;
    endfunction

    function void set_pixel(int x, int y, int value, int vector_x, int vector_y);
      luma[index(x, y)] = value;
      mv_x[index(x, y)] = vector_x;
      mv_y[index(x, y)] = vector_y;
    endfunction

    // Reference rows run from -8 to lines + 6, columns from 0 to 383
    function int reference(int frame, int row, int column);
      int position;
      position = (row + 8) * WINDOW_WIDTH + column;
      return (frame == 0) ? reference_prev[position] : reference_next[position];
    endfunction

    function void set_reference(int frame, int row, int column, int value);
      int position;
      position = (row + 8) * WINDOW_WIDTH + column;
      if (frame == 0)
        reference_prev[position] = value;
      else
        reference_next[position] = value;
    endfunction

    // Beat of a window line: words 2k and 2k + 1, unused bits filled
    function logic [127:0] fill_data(int frame, int row, int beat, logic [7:0] unused);
      logic [127:0] data;
      int           column;
      data = '0;
      for (int i = 0; i < 12; i++) begin
        column = 12 * beat + i;
        data[64 * (i / 6) + 10 * (i % 6) +: 10] = 10'(reference(frame, row, column));
      end
      data[63:60]   = unused[3:0];
      data[127:124] = unused[7:4];
      return data;
    endfunction

    // Textured luma with varied vectors
    function void fill_textured(random_source source, int vector_spread, int outlier_percent);
      texture pattern;
      int     region_x;
      int     region_y;
      int     vector_x;
      int     vector_y;
      int     gradient_x;
      int     gradient_y;
      pattern    = new(source);
      region_x   = source.range(-vector_spread, vector_spread);
      region_y   = source.range(-vector_spread, vector_spread);
      gradient_x = source.range(-4, 4);
      gradient_y = source.range(-4, 4);
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < WIDTH; x++) begin
          vector_x = region_x + (gradient_x * x) / 8 + source.range(-2, 2);
          vector_y = region_y + (gradient_y * y) / 2 + source.range(-2, 2);
          if ((x / 32 + y / 4) % 3 == 1) begin
            vector_x = -vector_x / 2;
            vector_y = vector_y + 12;
          end
          if (source.chance(outlier_percent)) begin
            vector_x = source.range(-1024, 1023);
            vector_y = source.range(-1024, 1023);
          end
          set_pixel(x, y, pattern.value(x, y), clamp_vector(vector_x), clamp_vector(vector_y));
        end
    endfunction

    // References from textures, rows outside the stripe replicated
    function void fill_references(random_source source);
      texture pattern [2];
      int     row;
      for (int frame = 0; frame < 2; frame++) begin
        pattern[frame] = new(source);
        for (int r = 0; r < lines; r++)
          for (int c = 0; c < WINDOW_WIDTH; c++)
            set_reference(frame, r, c, pattern[frame].value(c - MARGIN, r));
        for (int r = -8; r < lines + 7; r++) begin
          if (r >= 0 && r < lines)
            continue;
          row = (r < 0) ? 0 : lines - 1;
          for (int c = 0; c < WINDOW_WIDTH; c++)
            set_reference(frame, r, c, reference(frame, row, c));
        end
      end
    endfunction

    function int clamp_vector(int value);
      if (value < -1024)
        return -1024;
      if (value > 1023)
        return 1023;
      return value;
    endfunction
  endclass

endpackage
