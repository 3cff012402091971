// =============================================================================
// edr_bench.sv : stimulus, reference model and checks of the top level
// =============================================================================

module edr_bench (
  output logic         clk             = 1'b0,
  output logic         rst_n           = 1'b0,
  output logic         in_valid        = 1'b0,
  output logic         in_sof          = 1'b0,
  output logic         in_sol          = 1'b0,
  output logic         in_frame_start  = 1'b0,
  output logic [9:0]   in_luma         = '0,
  output logic [10:0]  in_mv_x         = '0,
  output logic [10:0]  in_mv_y         = '0,
  input  logic         out_valid,
  input  logic         out_sof,
  input  logic         out_sol,
  input  logic         out_frame_start,
  input  logic [9:0]   out_luma,
  output logic         fill_prev_valid = 1'b0,
  output logic         fill_prev_sof   = 1'b0,
  output logic         fill_prev_sol   = 1'b0,
  output logic [127:0] fill_prev_data  = '0,
  output logic         fill_next_valid = 1'b0,
  output logic         fill_next_sof   = 1'b0,
  output logic         fill_next_sol   = 1'b0,
  output logic [127:0] fill_next_data  = '0,
  output logic         pclk            = 1'b0,
  output logic         presetn         = 1'b0,
  output logic         apb_psel        = 1'b0,
  output logic         apb_penable     = 1'b0,
  output logic         apb_pwrite      = 1'b0,
  output logic [11:0]  apb_paddr       = '0,
  output logic [31:0]  apb_pwdata      = '0,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output logic         test_mode       = 1'b0,
  output logic         scan_en         = 1'b0,
  output logic [8:0]   scan_in         = '0,
  input  logic [8:0]   scan_out
);

  import edr_model::*;
  import edr_stimulus::*;

  // ---------------------------------------------------------------------------
  // Settings and state
  // ---------------------------------------------------------------------------

  localparam int FIRST    = 0;
  localparam int LAST     = 1;
  localparam int SPREAD   = 2;
  localparam int SCATTER  = 3;

  localparam int PCLK_PERIOD_NS = 10;
  localparam int APB_QUIET      = 40;
  localparam int WATCHDOG_NS    = 500_000;

  typedef struct packed {
    logic        sof;
    logic        sol;
    logic        frame_start;
    logic [9:0]  luma;
    logic [10:0] mv_x;
    logic [10:0] mv_y;
  } input_beat_t;

  typedef struct packed {
    logic         sof;
    logic         sol;
    logic [127:0] data;
  } fill_beat_t;

  typedef struct {
    pixel_record pixel;
    int          luma;
    int          edge_number;
  } deferred_t;

  string        test_name       = "workload";
  int           seed            = 1;
  real          period_ns       = 1.0;
  bit           bench_ready     = 1'b0;
  bit           checking        = 1'b0;
  bit           idle_junk       = 1'b1;
  int           cycle           = 0;
  int           error_count     = 0;
  bit           reset_fell      = 1'b0;

  block_model   model;
  random_source source;

  input_beat_t  input_plan [int];
  fill_beat_t   prev_plan [int];
  fill_beat_t   next_plan [int];
  deferred_t    deferred [$];

  // Output measurements
  int           worst_latency   = 0;
  int           pixels_seen     = 0;
  int           held_luma       = 0;
  int           last_sol_edge   = -1;
  int           line_clocks     = 0;
  int           line_period     = 0;
  int           out_stripe      = 0;
  int           out_x           = 0;
  int           out_y           = 0;
  int           object_expected [int];
  int           object_checked  = 0;
  int           clamp_hits [5]  = '{0, 0, 0, 0, 0};

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d (%0.2f ns): %s", cycle + 1, $realtime / 1.0ns, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // pclk starts 3.37 ns late, which keeps its edges off the clk grid
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
      begin
        #(3.37ns);
        forever #(PCLK_PERIOD_NS * 0.5ns) pclk = ~pclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge rst_n)
    reset_fell = 1'b1;

  // ---------------------------------------------------------------------------
  // Driver, model and output checks, once per clk cycle
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin : cycle_process
    int          edge_number;
    edge_input_t sampled;
    if (bench_ready) begin
      edge_number = cycle + 1;
      check_outputs(edge_number);
      sampled = drive_inputs(edge_number);
      model.step(edge_number, sampled);
      check_deferred(1'b0);
    end
  end

  function automatic edge_input_t drive_inputs(int edge_number);
    edge_input_t sampled;
    input_beat_t beat;
    fill_beat_t  fill;

    sampled        = '0;
    sampled.reset  = !rst_n || reset_fell;
    sampled.bypass = test_mode;
    reset_fell     = 1'b0;

    // Input stream
    if (input_plan.exists(edge_number)) begin
      beat = input_plan[edge_number];
      input_plan.delete(edge_number);
      in_valid       = 1'b1;
      in_sof         = beat.sof;
      in_sol         = beat.sol;
      in_frame_start = beat.frame_start;
      in_luma        = beat.luma;
      in_mv_x        = beat.mv_x;
      in_mv_y        = beat.mv_y;
    end else begin
      in_valid = 1'b0;
      if (idle_junk) begin
        in_sof         = source.chance(10);
        in_sol         = source.chance(10);
        in_frame_start = source.chance(10);
        in_luma        = 10'(source.next());
        in_mv_x        = 11'(source.next());
        in_mv_y        = 11'(source.next());
      end else begin
        in_sof         = 1'b0;
        in_sol         = 1'b0;
        in_frame_start = 1'b0;
      end
    end
    sampled.in_valid       = in_valid;
    sampled.in_sof         = in_sof;
    sampled.in_sol         = in_sol;
    sampled.in_frame_start = in_frame_start;
    sampled.in_luma        = in_luma;
    sampled.in_mv_x        = in_mv_x;
    sampled.in_mv_y        = in_mv_y;

    // Previous-frame fill
    if (prev_plan.exists(edge_number)) begin
      fill = prev_plan[edge_number];
      prev_plan.delete(edge_number);
      fill_prev_valid = 1'b1;
      fill_prev_sof   = fill.sof;
      fill_prev_sol   = fill.sol;
      fill_prev_data  = fill.data;
    end else begin
      fill_prev_valid = 1'b0;
      fill_prev_sof   = idle_junk && source.chance(10);
      fill_prev_sol   = idle_junk && source.chance(10);
      if (idle_junk)
        fill_prev_data = {source.next(), source.next(), source.next(), source.next()};
    end
    sampled.fill_valid[PREV] = fill_prev_valid;
    sampled.fill_sof[PREV]   = fill_prev_sof;
    sampled.fill_sol[PREV]   = fill_prev_sol;
    sampled.fill_data[PREV]  = fill_prev_data;

    // Next-frame fill
    if (next_plan.exists(edge_number)) begin
      fill = next_plan[edge_number];
      next_plan.delete(edge_number);
      fill_next_valid = 1'b1;
      fill_next_sof   = fill.sof;
      fill_next_sol   = fill.sol;
      fill_next_data  = fill.data;
    end else begin
      fill_next_valid = 1'b0;
      fill_next_sof   = idle_junk && source.chance(10);
      fill_next_sol   = idle_junk && source.chance(10);
      if (idle_junk)
        fill_next_data = {source.next(), source.next(), source.next(), source.next()};
    end
    sampled.fill_valid[NEXT] = fill_next_valid;
    sampled.fill_sof[NEXT]   = fill_next_sof;
    sampled.fill_sol[NEXT]   = fill_next_sol;
    sampled.fill_data[NEXT]  = fill_next_data;
    return sampled;
  endfunction

  function automatic void check_outputs(int edge_number);
    output_t     expected;
    pixel_record pixel;
    deferred_t   record;
    int          latency;
    int          key;

    expected = model.output_at(edge_number);
    if (!checking)
      return;

    // Flags in every clock
    if (out_valid !== expected.valid)
      report_error($sformatf("out_valid %b, expected %b%s", out_valid, expected.valid,
                             expected.valid ? $sformatf(" for pixel (%0d, %0d)", expected.pixel.x,
                                                        expected.pixel.y) : ""));
    if (out_sof !== expected.sof || out_sol !== expected.sol || out_frame_start !== expected.frame_start)
      report_error($sformatf("out_sof/sol/frame_start %b%b%b, expected %b%b%b", out_sof, out_sol,
                             out_frame_start, expected.sof, expected.sol, expected.frame_start));

    if (out_valid === 1'b1) begin
      pixels_seen++;

      // Latency from the slot of the next pixel in order
      if (model.order.size() != 0) begin
        pixel   = model.order.pop_front();
        latency = edge_number - pixel.slot;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency != LATENCY)
          report_error($sformatf("pixel (%0d, %0d) left %0d clocks after its slot, expected %0d",
                                 pixel.x, pixel.y, latency, LATENCY));
        record.pixel       = pixel;
        record.luma        = int'(out_luma);
        record.edge_number = edge_number;
        deferred.push_back(record);
      end else
        report_error("output pixel with no pixel expected");
      held_luma = int'(out_luma);

      // Position and line period
      if (out_sof === 1'b1) begin
        out_stripe++;
        out_x         = 0;
        out_y         = 0;
        last_sol_edge = -1;
      end else if (out_sol === 1'b1) begin
        out_x = 0;
        out_y++;
      end else
        out_x++;
      if (out_sol === 1'b1) begin
        if (last_sol_edge >= 0) begin
          if (edge_number - last_sol_edge > line_clocks)
            line_clocks = edge_number - last_sol_edge;
          if (line_period != 0 && edge_number - last_sol_edge != line_period)
            report_error($sformatf("output line start %0d clocks after the previous, expected %0d",
                                   edge_number - last_sol_edge, line_period));
        end
        last_sol_edge = edge_number;
      end

      // Hand-computed pixels
      key = (out_stripe << 16) | (out_y << 8) | out_x;
      if (object_expected.exists(key)) begin
        object_checked++;
        if (int'(out_luma) != object_expected[key])
          report_error($sformatf("moving object: pixel (%0d, %0d) of stripe %0d is %0d, hand value %0d",
                                 out_x, out_y, out_stripe, out_luma, object_expected[key]));
      end
    end else begin
      if (expected.zeroed) begin
        held_luma     = 0;
        last_sol_edge = -1;
      end
      if (out_luma !== 10'(held_luma))
        report_error($sformatf("out_luma %0d between pixels, expected held value %0d", out_luma, held_luma));
    end
  endfunction

  // Luma is compared once the pixel's line can no longer be dropped
  function automatic void check_deferred(bit all);
    deferred_t record;
    while (deferred.size() != 0 && (all || model.line_final(deferred[0].pixel.line_id))) begin
      record = deferred.pop_front();
      if (model.line_dropped(record.pixel.line_id))
        continue;
      count_clamps(record.pixel);
      if (!record.pixel.luma_done)
        report_error($sformatf("pixel (%0d, %0d) left before its reference read", record.pixel.x,
                               record.pixel.y));
      else if (record.luma != record.pixel.luma)
        report_error($sformatf("out_luma of pixel (%0d, %0d) at edge %0d is %0d, expected %0d",
                               record.pixel.x, record.pixel.y, record.edge_number, record.luma,
                               record.pixel.luma));
    end
  endfunction

  // Reads at the window edges: columns 0 and 383, rows 0 and 15, and the
  // reference row H + 6 from the last row of a stripe
  function automatic void count_clamps(pixel_record pixel);
    for (int frame = 0; frame < 2; frame++) begin
      if (pixel.fetch[frame].column == 1)
        clamp_hits[0]++;
      if (pixel.fetch[frame].column == 381 && pixel.fetch[frame].phase_x == 3)
        clamp_hits[1]++;
      if (pixel.fetch[frame].row == 0)
        clamp_hits[2]++;
      if (pixel.fetch[frame].row == 14 && pixel.fetch[frame].phase_y == 3)
        clamp_hits[3]++;
      if (pixel.fetch[frame].row == 14 && pixel.y == pixel.lines - 1)
        clamp_hits[4]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus planning
  // ---------------------------------------------------------------------------

  function automatic void check_future(int edge_number);
    if (edge_number <= cycle + 1)
      report_error($sformatf("testbench planned a beat for past edge %0d", edge_number));
  endfunction

  function automatic void put_input(int edge_number, bit sof, bit sol, bit frame_start, int luma,
                                    int mv_x, int mv_y);
    input_beat_t beat;
    check_future(edge_number);
    beat.sof         = sof;
    beat.sol         = sol;
    beat.frame_start = frame_start;
    beat.luma        = 10'(luma);
    beat.mv_x        = 11'(mv_x);
    beat.mv_y        = 11'(mv_y);
    input_plan[edge_number] = beat;
  endfunction

  function automatic void put_fill(int port, int edge_number, bit sof, bit sol, logic [127:0] data);
    fill_beat_t beat;
    check_future(edge_number);
    beat.sof  = sof;
    beat.sol  = sol;
    beat.data = data;
    if (port == PREV)
      prev_plan[edge_number] = beat;
    else
      next_plan[edge_number] = beat;
  endfunction

  function automatic void drop_fill(int port, int edge_number);
    if (port == PREV)
      prev_plan.delete(edge_number);
    else
      next_plan.delete(edge_number);
  endfunction

  // Line starts of a stripe, flush lines included
  function automatic void make_starts(output int starts [], input int first_edge, int lines,
                                      int low_period, int high_period);
    starts    = new[lines + 2];
    starts[0] = first_edge;
    for (int n = 1; n < lines; n++)
      starts[n] = starts[n - 1] + source.range(low_period, high_period);
    starts[lines]     = starts[lines - 1] + MIN_PERIOD;
    starts[lines + 1] = starts[lines] + MIN_PERIOD;
  endfunction

  function automatic int idle_edge(int starts [], int lines);
    return starts[lines + 1] + MIN_PERIOD;
  endfunction

  function automatic void plan_line(stripe_picture picture, int start, int line, bit sof, bit frame_start);
    int index;
    for (int x = 0; x < WIDTH; x++) begin
      index = picture.index(x, line);
      put_input(start + x, sof && x == 0, x == 0, frame_start && x == 0, picture.luma[index],
                picture.mv_x[index], picture.mv_y[index]);
    end
  endfunction

  function automatic void plan_input(stripe_picture picture, int starts [], int lines, bit frame_start);
    for (int n = 0; n < lines; n++)
      plan_line(picture, starts[n], n, n == 0, frame_start);
  endfunction

  // Sorted edges for a number of beats inside [first, last]
  function automatic void pick_edges(output int edges [], input int first, int last, int count, int mode);
    int room;
    int needed;
    int index;
    edges = new[count];
    if (last - first + 1 < count) begin
      report_error($sformatf("testbench: %0d beats do not fit in edges %0d to %0d", count, first, last));
      return;
    end
    case (mode)
      FIRST:
        for (int i = 0; i < count; i++)
          edges[i] = first + i;
      LAST:
        for (int i = 0; i < count; i++)
          edges[i] = last - count + 1 + i;
      default: begin
        index  = 0;
        needed = count;
        if (mode == SPREAD) begin
          edges[0]         = first;
          edges[count - 1] = last;
          index            = 1;
          needed           = count - 2;
          first++;
          last--;
        end
        room = last - first + 1;
        for (int e = first; e <= last && needed > 0; e++) begin
          if (source.range(1, room) <= needed) begin
            edges[index++] = e;
            needed--;
          end
          room--;
        end
      end
    endcase
  endfunction

  function automatic void plan_prefill(int port, stripe_picture picture, int first, int last, int mode);
    int edges [];
    pick_edges(edges, first, last, PREFILL_BEATS, mode);
    for (int n = 0; n < PREFILL_BEATS; n++)
      put_fill(port, edges[n], n == 0, n % LINE_BEATS == 0,
               picture.fill_data(port, -8 + n / LINE_BEATS, n % LINE_BEATS, 8'(source.next())));
  endfunction

  // Window of output row y: from the read of pixel (255, y) to that of (0, y + 1)
  function automatic int window_open(int starts [], int row);
    return starts[row + 2] + LAST_READ;
  endfunction

  function automatic int window_close(int starts [], int row);
    return starts[row + 3] + READ_STAGE;
  endfunction

  function automatic void plan_window(int port, stripe_picture picture, int starts [], int row, int mode);
    int edges [];
    pick_edges(edges, window_open(starts, row), window_close(starts, row), LINE_BEATS, mode);
    for (int k = 0; k < LINE_BEATS; k++)
      put_fill(port, edges[k], 1'b0, k == 0, picture.fill_data(port, row + 8, k, 8'(source.next())));
  endfunction

  function automatic void plan_windows(int port, stripe_picture picture, int starts [], int mode);
    for (int row = 0; row <= picture.lines - 2; row++)
      plan_window(port, picture, starts, row, mode);
  endfunction

  // Complete stripe with prefill and every line window on both ports
  function automatic void plan_stripe(stripe_picture picture, int starts [], bit frame_start,
                                      int prefill_first, int prefill_mode, int window_mode);
    plan_input(picture, starts, picture.lines, frame_start);
    for (int port = 0; port < 2; port++) begin
      plan_prefill(port, picture, prefill_first, starts[2] + READ_STAGE, prefill_mode);
      plan_windows(port, picture, starts, window_mode);
    end
  endfunction

  // Beats without fill_*_sof, which a quiet controller discards
  function automatic void plan_fill_junk(int port, int first, int count);
    for (int i = 0; i < count; i++)
      put_fill(port, first + i, 1'b0, source.chance(30),
               {source.next(), source.next(), source.next(), source.next()});
  endfunction

  function automatic stripe_picture textured_picture(int lines, int vector_spread, int outliers);
    stripe_picture picture;
    picture = new(lines);
    picture.fill_textured(source, vector_spread, outliers);
    picture.fill_references(source);
    return picture;
  endfunction

  function automatic void clear_plans(int from_edge);
    int keys [$];
    foreach (input_plan[e])
      if (e >= from_edge)
        keys.push_back(e);
    foreach (keys[i])
      input_plan.delete(keys[i]);
    keys.delete();
    foreach (prev_plan[e])
      if (e >= from_edge)
        keys.push_back(e);
    foreach (keys[i])
      prev_plan.delete(keys[i]);
    keys.delete();
    foreach (next_plan[e])
      if (e >= from_edge)
        keys.push_back(e);
    foreach (keys[i])
      next_plan.delete(keys[i]);
  endfunction

  function automatic bit plans_empty();
    return input_plan.size() == 0 && prev_plan.size() == 0 && next_plan.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic wait_clocks(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_edge(int edge_number);
    while (cycle + 1 < edge_number)
      @(negedge clk);
  endtask

  task automatic wait_done();
    while (!plans_empty() || model.busy())
      @(negedge clk);
    wait_clocks(8);
  endtask

  // Settings must land before the stripe that should take them
  task automatic require_before(int edge_number, string what);
    if (cycle + 4 >= edge_number)
      report_error($sformatf("testbench: %s finished at edge %0d, not before edge %0d", what, cycle,
                             edge_number));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_low();
    @(posedge clk);
    #(period_ns * 0.25ns);
    rst_n = 1'b0;
  endtask

  // Released between two edges, so the next edge is k
  task automatic core_reset_high();
    @(posedge clk);
    #(period_ns * 0.25ns);
    rst_n = 1'b1;
  endtask

  task automatic core_pulse(int clocks);
    core_reset_low();
    repeat (clocks - 1)
      @(posedge clk);
    core_reset_high();
  endtask

  // Outputs are judged only once the reset has acted
  task automatic start_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (20)
      @(negedge clk);
    checking = 1'b1;
    core_reset_high();
    repeat (2)
      @(posedge pclk);
    #(1.3ns);
    presetn = 1'b1;
    repeat (6)
      @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : source.next();
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = source.chance(50);
    apb_paddr   = 12'(source.next());
    apb_pwdata  = source.next();
  endtask

  // Access phase from the next pclk negedge until apb_pready
  task automatic apb_finish(output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waits++;
      if (waits > 100) begin
        report_error("APB transfer not completed within 100 pclk cycles");
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_setup(write, address, data);
    apb_finish(read_data, error);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bit          expected;
    apb_transfer(1'b1, address, data, read_data, error);
    expected = model.reg_write(address, data);
    if (error !== expected)
      report_error($sformatf("APB write of 0x%03h: pslverr %b, expected %b", address, error, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_transfer(1'b0, address, 32'd0, read_data, error);
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    bit [31:0]   expected;
    bit          expected_error;
    reg_read(address, read_data, error);
    expected = model.reg_read(address, expected_error);
    if (error !== expected_error || read_data !== expected)
      report_error($sformatf("APB read of 0x%03h: 0x%08h pslverr %b, expected 0x%08h pslverr %b", address,
                             read_data, error, expected, expected_error));
  endtask

  task automatic check_all_registers();
    logic [11:0] addresses [12];
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_LINES, ADDR_EDGE_THRESH, ADDR_BLEND_GAIN,
                  ADDR_HCOEF0, ADDR_HCOEF1, ADDR_HCOEF2, ADDR_HCOEF3, ADDR_VCOEF01, ADDR_VCOEF23};
    foreach (addresses[i])
      reg_check(addresses[i]);
  endtask

  task automatic expect_status(bit [8:0] bits);
    logic [31:0] read_data;
    logic        error;
    reg_read(ADDR_STATUS, read_data, error);
    if (error !== 1'b0 || read_data !== {23'd0, model.status} || model.status !== bits) begin
      report_error($sformatf("STATUS 0x%03h, model 0x%03h, intended 0x%03h", read_data, model.status, bits));
      model.status = read_data[8:0];
    end
  endtask

  task automatic clear_status(bit [8:0] bits);
    reg_write(ADDR_STATUS, {23'd0, bits});
    expect_status('0);
  endtask

  task automatic read_id();
    logic [31:0] read_data;
    logic        error;
    reg_read(ADDR_ID, read_data, error);
    if (error !== 1'b0 || read_data[31:4] !== 28'h4544521 || read_data[3:0] < 4 || read_data[3:0] > 8) begin
      report_error($sformatf("ID reads 0x%08h pslverr %b", read_data, error));
      model.num_orient = 8;
    end else
      model.num_orient = int'(read_data[3:0]);
    $display("NUM_ORIENT %0d", model.num_orient);
  endtask

  task automatic configure(reg_set_t set, bit commit);
    reg_write(ADDR_FRAME_LINES, {20'd0, set.frame_lines});
    reg_write(ADDR_EDGE_THRESH, {6'd0, set.step, 6'd0, set.agree});
    reg_write(ADDR_BLEND_GAIN, {24'd0, set.gain});
    reg_write(ADDR_HCOEF0, set.hcoef[31:0]);
    reg_write(ADDR_HCOEF1, set.hcoef[63:32]);
    reg_write(ADDR_HCOEF2, set.hcoef[95:64]);
    reg_write(ADDR_HCOEF3, set.hcoef[127:96]);
    reg_write(ADDR_VCOEF01, set.vcoef[31:0]);
    reg_write(ADDR_VCOEF23, set.vcoef[63:32]);
    reg_write(ADDR_CTRL, {30'd0, commit, set.enable});
  endtask

  function automatic reg_set_t default_set(int lines);
    reg_set_t set;
    set             = reset_set();
    set.frame_lines = 12'(lines);
    return set;
  endfunction

  // Coefficients near the default filters, so that some sums overflow
  function automatic reg_set_t random_set(int lines);
    reg_set_t set;
    set             = default_set(lines);
    set.agree       = 10'(source.range(0, 80));
    set.step        = 10'(source.range(8, 200));
    set.gain        = 8'(source.range(4, 255));
    for (int i = 0; i < 16; i++)
      set.hcoef[8 * i +: 8] = 8'(int'($signed(set.hcoef[8 * i +: 8])) + source.range(-40, 40));
    for (int i = 0; i < 8; i++)
      set.vcoef[8 * i +: 8] = 8'(int'($signed(set.vcoef[8 * i +: 8])) + source.range(-30, 30));
    if (source.chance(30))
      set.hcoef[8 * source.range(0, 15) +: 8] = source.chance(50) ? 8'h7F : 8'h80;
    return set;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    stripe_picture picture;
    int            starts [];
    int            sof_edge;
    int            prefill_first;
    int            first_edge;
    int            last_edge;

    idle_junk   = 1'b0;
    line_period = MIN_PERIOD;
    configure(default_set(16), 1'b1);

    // Four stripes at the shortest spacing, two frames
    prefill_first = cycle + 20;
    sof_edge      = prefill_first + PREFILL_BEATS + 8;
    first_edge    = sof_edge;
    for (int stripe = 0; stripe < 4; stripe++) begin
      picture = textured_picture(16, 300, 3);
      make_starts(starts, sof_edge, 16, MIN_PERIOD, MIN_PERIOD);
      plan_stripe(picture, starts, stripe % 2 == 0, prefill_first, FIRST, FIRST);
      sof_edge      = idle_edge(starts, 16);
      prefill_first = sof_edge;
    end
    last_edge = sof_edge;

    wait_done();
    $display("FIGURE line_clocks %0d", line_clocks);
    $display("FIGURE steady_start_ns %0d", int'(first_edge * period_ns));
    $display("FIGURE steady_end_ns %0d", int'(last_edge * period_ns));
    if (line_clocks != MIN_PERIOD)
      report_error($sformatf("steady-state output line period %0d, expected %0d", line_clocks, MIN_PERIOD));
  endtask

  // ---------------------------------------------------------------------------
  // Run: edges
  // ---------------------------------------------------------------------------

  task automatic run_edges();
    stripe_picture picture;
    int            starts [];
    int            heights [6];
    int            written [6];
    bit            frame [6];
    int            gap_before [6];
    int            high_period [6];
    int            sof_edge;
    int            prefill_first;

    // FRAME_LINES as written and as used
    written     = '{4, 4, 3, 5, 0, 7};
    heights     = '{4, 4, 4, 5, 4, 7};
    frame       = '{1, 0, 1, 1, 1, 1};
    gap_before  = '{0, 0, 0, 37, 0, 0};
    high_period = '{288, 288, 330, 400, 288, 360};

    configure(random_set(4), 1'b1);
    prefill_first = cycle + 20;
    sof_edge      = prefill_first + PREFILL_BEATS + 30;
    for (int stripe = 0; stripe < 6; stripe++) begin
      picture = textured_picture(heights[stripe], 1024, 20);
      make_starts(starts, sof_edge, heights[stripe], MIN_PERIOD, high_period[stripe]);
      plan_stripe(picture, starts, frame[stripe], prefill_first, SCATTER, SCATTER);

      // Settings for the next stripe land during this one
      if (stripe < 5 && written[stripe + 1] != written[stripe]) begin
        wait_edge(starts[1]);
        reg_write(ADDR_FRAME_LINES, written[stripe + 1]);
        reg_write(ADDR_BLEND_GAIN, source.range(8, 255));
        reg_write(ADDR_CTRL, 32'h3);
        require_before(idle_edge(starts, heights[stripe]), "COMMIT");
      end
      if (stripe < 5) begin
        sof_edge      = idle_edge(starts, heights[stripe]) + gap_before[stripe + 1];
        prefill_first = (stripe == 2) ? sof_edge + 5 : sof_edge;
      end
    end
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Run: vectors
  // ---------------------------------------------------------------------------

  task automatic run_vectors();
    stripe_picture picture;
    int            starts [];
    int            sof_edge;
    int            values [21];
    int            block_x;
    int            block_y;
    int            lines;
    int            index;

    values = '{-1024, 1023, -1023, 1022, -1, 1, -3, 3, 5, -5, 7, 0, 2, -2, 4, 100, -100, 57, -57, 511, -512};
    lines  = 16;
    configure(random_set(lines), 1'b1);
    reg_write(ADDR_BLEND_GAIN, 200);
    reg_write(ADDR_CTRL, 32'h3);
    sof_edge = cycle + PREFILL_BEATS + 40;

    for (int stripe = 0; stripe < 2; stripe++) begin
      picture = textured_picture(lines, 100, 0);
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < WIDTH; x++) begin
          index = picture.index(x, y);
          if (stripe == 0) begin
            // Uniform 4x4 blocks of every value class
            block_x = x / 4;
            block_y = y / 4;
            picture.mv_x[index] = values[(block_x * 7 + block_y * 3) % 21];
            picture.mv_y[index] = values[(block_x * 5 + block_y * 11 + 4) % 21];
          end else begin
            picture.mv_x[index] = source.range(-1024, 1023);
            picture.mv_y[index] = source.range(-1024, 1023);
          end

          // Outward vectors at the window edges
          if (x < 4)
            picture.mv_x[index] = (y % 2 == 0) ? 1023 : -1024;
          if (x >= WIDTH - 4)
            picture.mv_x[index] = (y % 2 == 0) ? -1024 : 1023;
          if (y >= 3 && y <= 9 && x >= 64 && x < 192)
            picture.mv_y[index] = (x < 128) ? -1024 : 1023;

          // Large downward vectors on the last rows
          if (y >= lines - 3)
            picture.mv_y[index] = (x % 16 < 8) ? 1023 : 56 + 2 * (x % 8);
        end
      make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD + 20);
      plan_stripe(picture, starts, stripe == 0, cycle + 20, SCATTER, SCATTER);
      wait_done();
      sof_edge = cycle + PREFILL_BEATS + 40;
    end
    $display("clamped reads: column 0 %0d, column 383 %0d, row 0 %0d, row 15 %0d, row H+6 %0d",
             clamp_hits[0], clamp_hits[1], clamp_hits[2], clamp_hits[3], clamp_hits[4]);
    foreach (clamp_hits[i])
      if (clamp_hits[i] == 0)
        report_error("vectors: a window edge was never read");
  endtask

  // ---------------------------------------------------------------------------
  // Run: moving object
  // ---------------------------------------------------------------------------

  // The background input is flat, so that isolated dots are broken edges with
  // weight 64 and leave as the plain average of both reference samples.
  task automatic run_moving();
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            sof_edge;

    lines = 12;
    configure(default_set(lines), 1'b1);

    // Stripe 1: bar at column 100 in the previous frame and 102 in the next
    picture = new(lines);
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < WIDTH; x++)
        picture.set_pixel(x, y, 300, 8, 0);
    for (int r = -8; r < lines + 7; r++)
      for (int c = 0; c < 384; c++) begin
        picture.set_reference(PREV, r, c, (c == 100 + 64) ? 900 : 100);
        picture.set_reference(NEXT, r, c, (c == 102 + 64) ? 500 : 100);
      end
    expect_dot(picture, 1, 101, 2, 700);
    expect_dot(picture, 1, 150, 2, 100);
    expect_dot(picture, 1, 100, 5, 100);
    expect_dot(picture, 1, 103, 5, 100);
    expect_dot(picture, 1, 102, 8, 100);
    expect_dot(picture, 1, 99, 8, 100);
    expect_ramp(picture, 1, 200, 6);
    sof_edge = cycle + PREFILL_BEATS + 40;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
    wait_done();

    // Stripe 2: bar on row 4 in the previous frame and row 6 in the next
    picture = new(lines);
    for (int y = 0; y < lines; y++)
      for (int x = 0; x < WIDTH; x++)
        picture.set_pixel(x, y, 300, 0, 8);
    for (int r = -8; r < lines + 7; r++)
      for (int c = 0; c < 384; c++) begin
        picture.set_reference(PREV, r, c, (r == 4) ? 900 : 100);
        picture.set_reference(NEXT, r, c, (r == 6) ? 500 : 100);
      end
    expect_dot(picture, 2, 120, 5, 700);
    expect_dot(picture, 2, 40, 4, 100);
    expect_dot(picture, 2, 80, 6, 100);
    expect_dot(picture, 2, 200, 3, 100);
    sof_edge = cycle + PREFILL_BEATS + 40;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
    wait_done();

    if (object_checked != 11)
      report_error($sformatf("%0d of 11 hand-computed pixels seen", object_checked));
  endtask

  function automatic void expect_dot(stripe_picture picture, int stripe, int x, int y, int value);
    picture.luma[picture.index(x, y)] = 700;
    object_expected[(stripe << 16) | (y << 8) | x] = value;
  endfunction

  // Ramp along the 135 degree line with its centre 60 below that line, which is
  // 4 short of STEP, so the pixel is no broken edge. Scores of 120 (a6) to 480
  // give weight 45, so 440 blends with the reference average of 100 to 201.
  function automatic void expect_ramp(stripe_picture picture, int stripe, int x, int y);
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++)
        picture.luma[picture.index(x + dx, y + dy)] = 500 + 30 * (dx + dy);
    picture.luma[picture.index(x, y)] = 440;
    object_expected[(stripe << 16) | (y << 8) | x] = 201;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: fill windows
  // ---------------------------------------------------------------------------

  task automatic run_fill();
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            sof_edge;

    lines = 6;
    configure(random_set(lines), 1'b1);

    // Stripe A: last prefill beat on the last clock of the prefill window
    picture  = textured_picture(lines, 200, 5);
    sof_edge = cycle + PREFILL_BEATS + 60;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_input(picture, starts, lines, 1'b1);
    plan_prefill(PREV, picture, cycle + 20, starts[2] + READ_STAGE, LAST);
    plan_prefill(NEXT, picture, cycle + 20, starts[2] + READ_STAGE, SPREAD);
    plan_windows(PREV, picture, starts, FIRST);
    plan_windows(NEXT, picture, starts, LAST);

    // Stripe B: prefill from the first idle clock, beats on both ends of every window
    sof_edge = idle_edge(starts, lines);
    picture  = textured_picture(lines, 200, 5);
    make_starts(starts, sof_edge, lines, MIN_PERIOD + 2, MIN_PERIOD + 40);
    plan_stripe(picture, starts, 1'b0, sof_edge, SPREAD, SPREAD);

    // Stripe C: 32-clock gaps again, prefill starting in line 0
    sof_edge = idle_edge(starts, lines);
    picture  = textured_picture(lines, 200, 5);
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b0, sof_edge + 3, SPREAD, LAST);

    // Stripe D: prefill starting in line 1, which lasts 560 clocks
    sof_edge = idle_edge(starts, lines);
    picture  = textured_picture(lines, 200, 5);
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    for (int n = 2; n < lines + 2; n++)
      starts[n] += 272;
    plan_stripe(picture, starts, 1'b0, starts[1] + 20, FIRST, SCATTER);
    wait_done();
    expect_status('0);

    // Beats one clock outside a window
    fill_outside(0);
    fill_outside(1);
    fill_outside(2);
    fill_outside(3);
  endtask

  task automatic fill_outside(int kind);
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            sof_edge;
    int            next_sof;
    bit [8:0]      bits;

    $display("beat outside a window, case %0d at edge %0d", kind, cycle);
    lines = 6;
    picture  = textured_picture(lines, 200, 5);
    sof_edge = cycle + PREFILL_BEATS + 60;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b0, cycle + 20, FIRST, FIRST);
    case (kind)
      0: begin
        put_fill(PREV, window_open(starts, 1) - 1, 1'b0, 1'b1, '1);
        bits = 9'(1 << FILL_PREV_BEAT);
      end
      1: begin
        put_fill(NEXT, window_close(starts, lines - 2) + 1, 1'b0, 1'b0, '1);
        bits = 9'(1 << FILL_NEXT_BEAT);
      end
      2: begin
        put_fill(PREV, starts[2] + READ_STAGE + 1, 1'b0, 1'b0, '1);
        bits = 9'(1 << FILL_PREV_BEAT);
      end
      default: begin
        // Prefill of the next stripe one clock before the block is idle
        next_sof = idle_edge(starts, lines) + 10;
        put_fill(NEXT, idle_edge(starts, lines) - 1, 1'b1, 1'b1, '1);
        picture = textured_picture(lines, 200, 5);
        make_starts(starts, next_sof, lines, MIN_PERIOD, MIN_PERIOD);
        plan_stripe(picture, starts, 1'b0, next_sof - 6, FIRST, FIRST);
        bits = 9'(1 << FILL_NEXT_BEAT);
      end
    endcase
    wait_done();
    expect_status(bits);
    clear_status(bits);
    if (kind != 3)
      recovery_stripe(lines);
  endtask

  // Correct stripe after a drop, with quiet-state junk ahead of the prefill
  task automatic recovery_stripe(int lines);
    stripe_picture picture;
    int            starts [];
    int            junk_first;
    junk_first = cycle + 10;
    plan_fill_junk(PREV, junk_first, 20);
    plan_fill_junk(NEXT, junk_first + 3, 20);
    picture = textured_picture(lines, 200, 5);
    make_starts(starts, junk_first + 40 + PREFILL_BEATS + 20, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b0, junk_first + 40, FIRST, FIRST);
    wait_done();
    expect_status('0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: stripe and fill errors
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    configure(random_set(4), 1'b1);
    for (int kind = 0; kind < 16; kind++)
      error_case(kind);
  endtask

  task automatic error_case(int kind);
    string         names [16];
    stripe_picture picture;
    stripe_picture extra;
    int            starts [];
    int            fill_starts [];
    int            lines;
    int            sof_edge;
    int            prefill_first;
    bit [8:0]      bits;

    names = '{"short line, in_valid low", "short line, early in_sol", "long line", "short gap",
              "early in_sof", "in_sof in a flush line", "stray beat while idle", "line after the last",
              "fill beat inside the reads", "fill beat beyond the count", "fill_sol on beat 5",
              "prefill beat 32 without fill_sol", "prefill of 500 beats", "fill line of 31 beats",
              "missing fill line", "short line 1, then a prefill start"};
    $display("case %0d at edge %0d: %s", kind, cycle, names[kind]);
    lines         = 4;
    picture       = textured_picture(lines, 300, 10);
    prefill_first = cycle + 20;
    sof_edge      = prefill_first + PREFILL_BEATS + 20;
    if (kind == 11)
      prefill_first = sof_edge;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);

    // Stripe timing of the fault
    case (kind)
      3: begin
        fill_starts = starts;
        for (int n = 3; n < lines + 2; n++)
          starts[n] = starts[n] - 1;
      end
      4, 9: begin
        for (int n = 3; n < lines + 2; n++)
          starts[n] = starts[n] + 42;
        fill_starts = starts;
      end
      default:
        fill_starts = starts;
    endcase

    plan_input(picture, starts, lines, 1'b1);
    for (int port = 0; port < 2; port++) begin
      plan_prefill(port, picture, prefill_first, fill_starts[2] + READ_STAGE, FIRST);
      plan_windows(port, picture, fill_starts, FIRST);
    end

    case (kind)
      0: begin
        // Short line by in_valid low, then a prefill start in the dropped line
        input_plan.delete(starts[2] + 100);
        for (int port = 0; port < 2; port++)
          for (int i = 0; i < 8; i++)
            put_fill(port, starts[2] + 150 + i, i == 0, i == 0, '1);
        bits = 9'(1 << LINE_SHORT);
      end
      1: begin
        input_plan[starts[3] + 200].sol = 1'b1;
        bits = 9'(1 << LINE_SHORT);
      end
      2: begin
        put_input(starts[1] + 256, 1'b0, 1'b0, 1'b0, 5, 0, 0);
        bits = 9'(1 << LINE_LONG);
      end
      3:
        bits = 9'(1 << GAP_SHORT);
      4: begin
        put_input(starts[2] + 300, 1'b1, 1'b1, 1'b0, 5, 0, 0);
        bits = 9'(1 << SOF_EARLY);
      end
      5: begin
        // Next stripe 600 clocks after the last line
        extra = textured_picture(1, 10, 0);
        plan_line(extra, starts[lines - 1] + 600, 0, 1'b1, 1'b0);
        bits = 9'(1 << SOF_EARLY);
      end
      6: begin
        put_input(idle_edge(starts, lines) + 100, 1'b0, 1'b0, 1'b0, 5, 0, 0);
        bits = 9'(1 << STRAY_BEAT);
      end
      7: begin
        // One line more than FRAME_LINES
        extra = textured_picture(1, 10, 0);
        plan_line(extra, starts[lines - 1] + MIN_PERIOD, 0, 1'b0, 1'b0);
        bits = 9'(1 << STRAY_BEAT);
      end
      8: begin
        put_fill(PREV, starts[3] + 100, 1'b0, 1'b0, '1);
        bits = 9'(1 << FILL_PREV_BEAT);
      end
      9: begin
        put_fill(NEXT, window_open(starts, 0) + LINE_BEATS, 1'b0, 1'b0, '1);
        bits = 9'(1 << FILL_NEXT_BEAT);
      end
      10: begin
        prev_plan[window_open(starts, 1) + 5].sol = 1'b1;
        bits = 9'(1 << FILL_PREV_BEAT);
      end
      11: begin
        next_plan[prefill_first + LINE_BEATS].sol = 1'b0;
        bits = 9'(1 << FILL_NEXT_BEAT);
      end
      12: begin
        // The short prefill sets both controllers quiet at the first read, so
        // a beat of the other port sampled at that edge is discarded.
        for (int n = PREFILL_BEATS - 12; n < PREFILL_BEATS; n++)
          drop_fill(NEXT, prefill_first + n);
        put_fill(PREV, fill_starts[2] + FIRST_READ, 1'b0, 1'b0, '1);
        bits = 9'(1 << FILL_NEXT_SHORT);
      end
      13: begin
        drop_fill(PREV, window_open(starts, 1) + LINE_BEATS - 1);
        bits = 9'(1 << FILL_PREV_SHORT);
      end
      15: begin
        // Short line 1 and a prefill start in the dropped line, which must be
        // discarded. A running prefill would fail the fill_sol beat once idle.
        input_plan.delete(starts[1] + 50);
        for (int port = 0; port < 2; port++) begin
          for (int i = 0; i < 8; i++)
            put_fill(port, starts[1] + 100 + i, i == 0, i == 0, '1);
          put_fill(port, starts[2] + 20, 1'b0, 1'b1, '1);
        end
        bits = 9'(1 << LINE_SHORT);
      end
      default: begin
        for (int k = 0; k < LINE_BEATS; k++)
          drop_fill(NEXT, window_open(starts, 0) + k);
        bits = 9'(1 << FILL_NEXT_SHORT);
      end
    endcase

    wait_done();
    expect_status(bits);
    clear_status(bits);
    recovery_stripe(lines);
  endtask

  // ---------------------------------------------------------------------------
  // Run: stripes without a prefill
  // ---------------------------------------------------------------------------

  // A stripe that starts while a controller is in WAIT or QUIET closes its
  // prefill window with no beat, so FILL_*_SHORT is set at its first read.
  task automatic run_no_prefill();
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            sof_edge;

    lines = 4;
    configure(random_set(lines), 1'b1);

    // Complete stripe, which leaves both controllers in WAIT
    picture  = textured_picture(lines, 300, 5);
    sof_edge = cycle + PREFILL_BEATS + 40;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);

    // Next stripe with a prefill on the previous-frame port only
    sof_edge = idle_edge(starts, lines);
    picture  = textured_picture(lines, 300, 5);
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_input(picture, starts, lines, 1'b0);
    plan_prefill(PREV, picture, sof_edge, starts[2] + READ_STAGE, FIRST);
    plan_windows(PREV, picture, starts, FIRST);
    plan_windows(NEXT, picture, starts, FIRST);
    wait_done();
    expect_status(9'(1 << FILL_NEXT_SHORT));
    clear_status(9'(1 << FILL_NEXT_SHORT));

    // Both controllers are quiet after the drop. Prefill on the next-frame port only.
    picture  = textured_picture(lines, 300, 5);
    sof_edge = cycle + PREFILL_BEATS + 40;
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_input(picture, starts, lines, 1'b0);
    plan_prefill(NEXT, picture, cycle + 20, starts[2] + READ_STAGE, FIRST);
    plan_windows(PREV, picture, starts, FIRST);
    plan_windows(NEXT, picture, starts, FIRST);
    wait_done();
    expect_status(9'(1 << FILL_PREV_SHORT));
    clear_status(9'(1 << FILL_PREV_SHORT));

    recovery_stripe(lines);
  endtask

  // ---------------------------------------------------------------------------
  // Run: clk reset
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            release_edge;
    int            first_edge;
    logic [31:0]   read_data;
    logic          error;

    // Stripe in progress with a read in flight when rst_n falls
    lines = 6;
    configure(random_set(lines), 1'b1);
    picture = textured_picture(lines, 300, 5);
    make_starts(starts, cycle + PREFILL_BEATS + 40, lines, MIN_PERIOD, MIN_PERIOD + 10);
    plan_stripe(picture, starts, 1'b1, cycle + 20, SCATTER, SCATTER);
    wait_edge(starts[3] + 140);
    fork
      read_across_reset(ADDR_FRAME_LINES);
      begin
        wait_edge(starts[3] + 150);
        core_reset_low();
        $display("rst_n falls before edge %0d", cycle + 1);
        wait_clocks(40);
        core_reset_high();
        release_edge = cycle + 1;
        $display("rst_n rises before edge %0d", release_edge);
      end
    join

    // Stream and fill of the old stripe end with the reset
    clear_plans(release_edge);

    // Beats at k + 2 and k + 3: only the second starts a stripe, which uses the
    // reset values and is dropped by a short line 7
    first_edge = release_edge + 3;
    picture    = textured_picture(8, 300, 5);
    put_input(first_edge - 1, 1'b1, 1'b1, 1'b1, 1, 0, 0);
    make_starts(starts, first_edge, 8, MIN_PERIOD, MIN_PERIOD);
    plan_input(picture, starts, 8, 1'b1);
    input_plan.delete(starts[7] + 100);
    plan_prefill(PREV, picture, first_edge, starts[2] + READ_STAGE, FIRST);
    plan_fill_junk(NEXT, first_edge, 10);
    plan_prefill(NEXT, picture, first_edge + 17, starts[2] + READ_STAGE, FIRST);
    for (int port = 0; port < 2; port++)
      for (int row = 0; row <= 4; row++)
        plan_window(port, picture, starts, row, SCATTER);

    // APB read in the first pclk cycle after the release, then every register
    @(negedge pclk);
    apb_setup(1'b0, ADDR_FRAME_LINES, 0);
    apb_finish(read_data, error);
    if (error !== 1'b1 && read_data !== 32'h870)
      report_error($sformatf("first read after rst_n: 0x%08h pslverr %b", read_data, error));
    wait_clocks(APB_QUIET);
    check_all_registers();
    require_before(starts[7] + 100, "register read-back");
    wait_done();
    expect_status(9'(1 << LINE_SHORT));
    clear_status(9'(1 << LINE_SHORT));

    // Short pulses against writes and reads
    pulse_sweep(1'b1);
    pulse_sweep(1'b0);
    long_pulse(1'b1);
    long_pulse(1'b0);

    // Rest of a cut line and one more line after a reset raise no error
    picture = textured_picture(2, 300, 5);
    for (int x = 100; x < WIDTH; x++)
      put_input(cycle + x, 1'b0, 1'b0, 1'b0, picture.luma[x], 0, 0);
    plan_line(picture, cycle + 400, 1, 1'b0, 1'b0);
    wait_done();
    expect_status('0);

    bypass_reset();

    // Correct stripe afterwards
    lines = 5;
    configure(random_set(lines), 1'b1);
    picture = textured_picture(lines, 300, 5);
    make_starts(starts, cycle + PREFILL_BEATS + 40, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
    wait_done();
  endtask

  // With test_mode high rst_n resets the clk domain directly. Outputs stop at
  // the first edge after rst_n falls, and the beat sampled at the first edge
  // after it rises starts a stripe. No beat is planned while rst_n is low,
  // because the first accepted beat of this mode is not defined.
  task automatic bypass_reset();
    stripe_picture picture;
    int            starts [];
    int            lines;
    int            release_edge;

    // Stripe with reads in flight
    wait_clocks(10);
    test_mode = 1'b1;
    lines     = 6;
    picture   = textured_picture(lines, 300, 5);
    make_starts(starts, cycle + PREFILL_BEATS + 40, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, SCATTER);
    wait_edge(starts[3] + 150);
    core_reset_low();
    $display("test_mode reset: rst_n falls before edge %0d", cycle + 1);
    clear_plans(cycle + 1);
    wait_clocks(6);

    // Stripe and prefill from the first edge after the release, on the reset
    // set, dropped by a short line 5
    release_edge = cycle + 2;
    picture      = textured_picture(lines, 300, 5);
    make_starts(starts, release_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_input(picture, starts, lines, 1'b1);
    input_plan.delete(starts[5] + 100);
    plan_prefill(PREV, picture, release_edge, starts[2] + READ_STAGE, FIRST);
    plan_prefill(NEXT, picture, release_edge + 1, starts[2] + READ_STAGE, SPREAD);
    for (int port = 0; port < 2; port++)
      for (int row = 0; row <= 2; row++)
        plan_window(port, picture, starts, row, SCATTER);
    core_reset_high();
    $display("test_mode reset: rst_n rises before edge %0d", cycle + 1);
    if (cycle + 1 != release_edge)
      report_error($sformatf("testbench: rst_n released before edge %0d, planned %0d", cycle + 1,
                             release_edge));
    wait_clocks(APB_QUIET);
    check_all_registers();
    wait_done();
    expect_status(9'(1 << LINE_SHORT));
    clear_status(9'(1 << LINE_SHORT));

    // Back to functional mode inside a normal reset
    core_reset_low();
    wait_clocks(3);
    test_mode = 1'b0;
    wait_clocks(5);
    core_reset_high();
    wait_clocks(APB_QUIET);
    check_all_registers();
  endtask

  // A read that meets the reset ends with an error, or with the value from
  // before the reset (acknowledged first) or the reset value (answered after).
  task automatic read_across_reset(logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    bit [31:0]   old_value;
    bit          unused;
    old_value = model.reg_read(address, unused);
    reg_read(address, read_data, error);
    if (error !== 1'b1 && read_data !== old_value && read_data !== 32'h870)
      report_error($sformatf("read across rst_n: 0x%08h pslverr %b, expected 0x%08h or 0x870 or an error",
                             read_data, error, old_value));
  endtask

  // Transfer with a rst_n pulse starting a given time after the setup phase
  task automatic transfer_with_pulse(bit write, logic [11:0] address, logic [31:0] data, real offset_ns,
                                     int clocks, output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    fork
      begin
        #((offset_ns + PCLK_PERIOD_NS) * 1ns);
        core_pulse(clocks);
      end
      begin
        @(negedge pclk);
        apb_setup(write, address, data);
        apb_finish(read_data, error);
      end
    join
    wait_clocks(APB_QUIET);
  endtask

  task automatic pulse_sweep(bit write);
    logic [31:0] read_data;
    logic [31:0] check_data;
    logic [31:0] value;
    logic        error;
    logic        check_error;
    logic [31:0] old_value;
    int          aborts;

    aborts = 0;
    for (int offset = -3; offset <= 24; offset++) begin
      old_value = 32'h100 + offset + 3;
      reg_write(ADDR_FRAME_LINES, old_value);

      // The last answer before the pulse holds ID as its read data, which no
      // outcome of the read below may return.
      if (!write)
        reg_check(ADDR_ID);
      value = 32'h800 + offset + 3;
      transfer_with_pulse(write, ADDR_FRAME_LINES, value, offset, (offset % 4 == 3) ? 3 : 1, read_data, error);
      if (error === 1'b1)
        aborts++;
      if (write) begin
        reg_read(ADDR_FRAME_LINES, check_data, check_error);
        if (check_data === value && error === 1'b0)
          void'(model.reg_write(ADDR_FRAME_LINES, value));
        else if (check_data !== 32'h870)
          report_error($sformatf("write meeting rst_n at %0d ns: pslverr %b, then FRAME_LINES 0x%08h",
                                 offset, error, check_data));
      end else if (error !== 1'b1 && read_data !== old_value && read_data !== 32'h870)
        report_error($sformatf("read meeting rst_n at %0d ns: 0x%08h, expected 0x%08h, 0x870 or an error",
                               offset, read_data, old_value));
      reg_check(ADDR_FRAME_LINES);
    end
    $display("rst_n pulses against %s: %0d of 28 transfers aborted", write ? "writes" : "reads", aborts);
    if (aborts == 0)
      report_error($sformatf("no %s was aborted by a short rst_n pulse", write ? "write" : "read"));
  endtask

  // A pulse from before the setup phase past the access phase must abort
  task automatic long_pulse(bit write);
    logic [31:0] read_data;
    logic        error;
    reg_write(ADDR_FRAME_LINES, 32'h155);
    transfer_with_pulse(write, ADDR_FRAME_LINES, 32'h2AA, -4, 22, read_data, error);
    if (error !== 1'b1)
      report_error($sformatf("%s across a 22-clock rst_n pulse ended without pslverr",
                             write ? "write" : "read"));
    reg_check(ADDR_FRAME_LINES);
  endtask

  // ---------------------------------------------------------------------------
  // Run: pclk reset
  // ---------------------------------------------------------------------------

  task automatic run_apb_reset();
    stripe_picture picture;
    int            starts [];
    int            first_starts [];
    int            lines;
    int            sof_edge;
    logic [31:0]   read_data;
    logic          error;
    logic [31:0]   gain;
    bit            unused;

    lines = 8;
    configure(random_set(lines), 1'b1);
    sof_edge = cycle + PREFILL_BEATS + 40;
    for (int stripe = 0; stripe < 2; stripe++) begin
      picture = textured_picture(lines, 300, 5);
      make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
      plan_stripe(picture, starts, stripe == 0, (stripe == 0) ? cycle + 20 : sof_edge, FIRST, SCATTER);
      if (stripe == 0)
        first_starts = starts;
      sof_edge = idle_edge(starts, lines);
    end

    // presetn in the access phase of a write, in mid-stripe
    wait_edge(first_starts[2]);
    reg_write(ADDR_EDGE_THRESH, 32'h0050_0020);
    gain = 32'h0000_00C3;
    @(negedge pclk);
    apb_setup(1'b1, ADDR_BLEND_GAIN, gain);
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    #(2.1ns);
    presetn = 1'b0;
    apb_idle();
    repeat (3)
      @(posedge pclk);
    #(2.9ns);

    // Access in the first pclk cycle after presetn rises
    presetn = 1'b1;
    apb_setup(1'b0, ADDR_FRAME_LINES, 0);
    apb_finish(read_data, error);
    if (error !== 1'b0 || read_data !== {20'd0, model.pending.frame_lines})
      report_error($sformatf("first read after presetn: 0x%08h pslverr %b", read_data, error));

    // The interrupted write may or may not have landed
    reg_read(ADDR_BLEND_GAIN, read_data, error);
    if (read_data === gain)
      void'(model.reg_write(ADDR_BLEND_GAIN, gain));
    else if (read_data !== model.reg_read(ADDR_BLEND_GAIN, unused))
      report_error($sformatf("BLEND_GAIN after presetn: 0x%08h", read_data));
    check_all_registers();

    // presetn in a read, then a write in the first cycle after it
    @(negedge pclk);
    apb_setup(1'b0, ADDR_HCOEF2, 0);
    @(negedge pclk);
    apb_penable = 1'b1;
    #(3.3ns);
    presetn = 1'b0;
    apb_idle();
    repeat (3)
      @(posedge pclk);
    #(4.4ns);
    presetn = 1'b1;
    apb_setup(1'b1, ADDR_HCOEF1, 32'h02_30_1C_FC);
    apb_finish(read_data, error);
    if (error !== 1'b0)
      report_error("write in the first cycle after presetn ended with pslverr");
    void'(model.reg_write(ADDR_HCOEF1, 32'h02_30_1C_FC));
    check_all_registers();

    // The kept settings are taken by the next frame
    reg_write(ADDR_CTRL, 32'h3);
    require_before(sof_edge, "COMMIT");
    picture = textured_picture(lines, 300, 5);
    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------

  task automatic run_registers();
    stripe_picture picture;
    int            starts [];
    int            sof_edge;
    logic [11:0]   unmapped [7];
    logic [11:0]   writable [11];
    logic [31:0]   read_data;
    logic          error;
    reg_set_t      first_set;
    reg_set_t      second_set;
    reg_set_t      bypass_set;

    // Reset values, then every register written and read back
    check_all_registers();
    writable = '{ADDR_CTRL, ADDR_FRAME_LINES, ADDR_EDGE_THRESH, ADDR_BLEND_GAIN, ADDR_HCOEF0, ADDR_HCOEF1,
                 ADDR_HCOEF2, ADDR_HCOEF3, ADDR_VCOEF01, ADDR_VCOEF23, ADDR_ID};
    for (int pass = 0; pass < 2; pass++)
      foreach (writable[i]) begin
        reg_write(writable[i], (pass == 0) ? source.next() : ~model.reg_read(writable[i], error));
        reg_check(writable[i]);
      end
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL);

    // Byte offsets and unmapped addresses
    reg_write(ADDR_FRAME_LINES | 12'h3, 32'h0000_0ABC);
    reg_check(ADDR_FRAME_LINES | 12'h1);
    reg_check(ADDR_EDGE_THRESH | 12'h2);
    unmapped = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_all_registers();

    // Settings written in mid-stripe take effect only at a frame start after COMMIT
    first_set  = random_set(5);
    second_set = random_set(6);
    bypass_set = random_set(4);
    bypass_set.enable = 1'b0;
    configure(first_set, 1'b1);

    sof_edge = cycle + PREFILL_BEATS + 40;
    picture  = textured_picture(5, 300, 5);
    make_starts(starts, sof_edge, 5, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
    wait_edge(starts[1]);
    configure(second_set, 1'b0);
    reg_check(ADDR_CTRL);

    // Frame start without COMMIT keeps the first set
    sof_edge = idle_edge(starts, 5);
    require_before(sof_edge, "second set");
    picture = textured_picture(5, 300, 5);
    make_starts(starts, sof_edge, 5, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
    wait_edge(starts[1]);
    reg_write(ADDR_CTRL, {30'd0, 1'b1, second_set.enable});
    reg_check(ADDR_CTRL);

    // Stripe without in_frame_start keeps the set and COMMIT
    sof_edge = idle_edge(starts, 5);
    require_before(sof_edge, "COMMIT");
    picture = textured_picture(5, 300, 5);
    make_starts(starts, sof_edge, 5, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b0, sof_edge, FIRST, FIRST);
    wait_edge(starts[1]);
    reg_check(ADDR_CTRL);

    // Frame start takes the second set and clears COMMIT
    sof_edge = idle_edge(starts, 5);
    picture  = textured_picture(6, 300, 5);
    make_starts(starts, sof_edge, 6, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
    wait_edge(starts[1]);
    reg_check(ADDR_CTRL);

    // ENABLE = 0 passes the centre pixel through
    configure(bypass_set, 1'b1);
    sof_edge = idle_edge(starts, 6);
    require_before(sof_edge, "bypass set");
    picture = textured_picture(4, 300, 5);
    make_starts(starts, sof_edge, 4, MIN_PERIOD, MIN_PERIOD);
    plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
    wait_edge(starts[2]);
    reg_write(ADDR_BLEND_GAIN, 32'hFF);
    reg_write(ADDR_CTRL, 32'h1);
    wait_done();
    check_all_registers();

    // Write-one-to-clear on a stray beat and a prefill of 513 beats
    picture = textured_picture(4, 10, 0);
    put_input(cycle + 20, 1'b0, 1'b1, 1'b0, 3, 0, 0);
    plan_prefill(PREV, picture, cycle + 30, cycle + 30 + PREFILL_BEATS, FIRST);
    put_fill(PREV, cycle + 30 + PREFILL_BEATS, 1'b0, 1'b0, '0);
    wait_done();
    expect_status(9'(1 << STRAY_BEAT | 1 << FILL_PREV_BEAT));
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, 32'(1 << STRAY_BEAT));
    expect_status(9'(1 << FILL_PREV_BEAT));
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status('0);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : main
    longint unsigned mixed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    mixed = longint'(seed);
    for (int i = 0; i < test_name.len(); i++)
      mixed = mixed * 131 + test_name[i];
    source      = new(mixed);
    model       = new();
    bench_ready = 1'b1;
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    start_resets();
    read_id();

    case (test_name)
      "workload":   run_workload();
      "edges":      run_edges();
      "vectors":    run_vectors();
      "moving":     run_moving();
      "fill":       run_fill();
      "errors":     run_errors();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "registers":  run_registers();
      "no_prefill": run_no_prefill();
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_done();
    reg_check(ADDR_STATUS);
    check_deferred(1'b1);
    finish_run();
  end

  initial begin : watchdog
    #(WATCHDOG_NS * 1ns);
    report_error("watchdog: run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    $display("pixels %0d, clocks %0d", pixels_seen, cycle);
    $display("FIGURE latency_clocks %0d", worst_latency);
    if (error_count != 0) begin
      foreach (model.events[i])
        if (i >= model.events.size() - 40)
          $display("model: %s", model.events[i]);
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

endmodule
