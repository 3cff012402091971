Release 1.1: limited-range output (CTRL.LIMITED, bit 2). The RTL gains the
pending and active copies of LIMITED and the clamp of the output luma to
64..940; the model and the bench gain the field, the clamp and their tests.
Applied by make (eco-source) with patch -p1 to a copy of rtl/ and tb/.

diff -ruN a/rtl/avesta_edr.sv b/rtl/avesta_edr.sv
--- a/rtl/avesta_edr.sv
+++ b/rtl/avesta_edr.sv
@@ -88,6 +88,7 @@
   logic         bridge_abort;
 
   logic         cfg_enable;
+  logic         cfg_limited;
   logic [11:0]  cfg_frame_lines;
   logic [9:0]   cfg_agree;
   logic [9:0]   cfg_step;
@@ -138,6 +139,7 @@
     .error_set       ({fill_errors, line_errors}),
     .take_set        (take_set),
     .cfg_enable      (cfg_enable),
+    .cfg_limited     (cfg_limited),
     .cfg_frame_lines (cfg_frame_lines),
     .cfg_agree       (cfg_agree),
     .cfg_step        (cfg_step),
@@ -379,6 +381,7 @@
     .clk             (clk),
     .reset           (reset),
     .scan_en         (scan_en),
+    .cfg_limited     (cfg_limited),
     .tap_valid       (tap_valid),
     .tap_sof         (tap_sof),
     .tap_sol         (tap_sol),
diff -ruN a/rtl/edr_blend.sv b/rtl/edr_blend.sv
--- a/rtl/edr_blend.sv
+++ b/rtl/edr_blend.sv
@@ -6,6 +6,7 @@
   input  logic       clk,
   input  logic       reset,
   input  logic       scan_en,
+  input  logic       cfg_limited,
 
   // Tap record (stage 14)
   input  logic       tap_valid,
@@ -229,16 +230,45 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Stage 23: rne(d * w, 6), final add and output register
+  // Stage 23: rne(d * w, 6), final add, range clamp and output register
   // ---------------------------------------------------------------------------
 
+  localparam logic [9:0]  RANGE_LOW  = 10'd64;
+  localparam logic [9:0]  RANGE_HIGH = 10'd940;
+
   logic [15:0] product;
   logic        round_up;
+  logic [10:0] sum;
+  logic [10:0] sum_from_low;
+  logic [10:0] sum_past_high;
   logic [9:0]  blended;
+  logic        below_range;
+  logic        above_range;
+  logic [9:0]  luma;
 
   assign product  = {product_high_22, 2'b0} + 16'(product_low_22);
   assign round_up = product[5] & (product[6] | (|product[4:0]));
-  assign blended  = centre_22 + product[15:6] + {9'b0, round_up};
+  assign sum      = {1'b0, centre_22} + {1'b0, product[15:6]} + {10'b0, round_up};
+  assign blended  = sum[9:0];
+
+  // The range tests are taken from the operands of the final add, each as
+  // its own carry chain, so that the output path gains only the select. The
+  // rounded value carries out of ten bits with 960 added exactly when it is
+  // 64 or more, and with 83 added when it is 941 or more. Bit 10 of each
+  // total against bit 10 of the sum gives that carry without the wrap of
+  // the 10-bit add.
+  assign sum_from_low  = {1'b0, centre_22} + {1'b0, product[15:6]} + {10'b0, round_up} + 11'd960;
+  assign sum_past_high = {1'b0, centre_22} + {1'b0, product[15:6]} + {10'b0, round_up} + 11'd83;
+  assign below_range   = ~(sum_from_low[10] ^ sum[10]);
+  assign above_range   = sum_past_high[10] ^ sum[10];
+
+  always_comb begin
+    luma = blended;
+    if (cfg_limited && below_range)
+      luma = RANGE_LOW;
+    else if (cfg_limited && above_range)
+      luma = RANGE_HIGH;
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -258,7 +288,7 @@
     if (reset)
       out_luma <= '0;
     else
-      out_luma <= blended;
+      out_luma <= luma;
   end
 
 endmodule
diff -ruN a/rtl/edr_regs.sv b/rtl/edr_regs.sv
--- a/rtl/edr_regs.sv
+++ b/rtl/edr_regs.sv
@@ -25,6 +25,7 @@
 
   // Active settings
   output logic         cfg_enable,
+  output logic         cfg_limited,
   output logic [11:0]  cfg_frame_lines,
   output logic [9:0]   cfg_agree,
   output logic [9:0]   cfg_step,
@@ -53,6 +54,7 @@
   localparam logic [31:0] ID_VALUE         = 32'h4544_5210 | 32'(NUM_ORIENT);
 
   localparam logic        RESET_ENABLE     = 1'b1;
+  localparam logic        RESET_LIMITED    = 1'b0;
   localparam logic [11:0] RESET_LINES      = 12'd2160;
   localparam logic [9:0]  RESET_AGREE      = 10'd16;
   localparam logic [9:0]  RESET_STEP       = 10'd64;
@@ -116,6 +118,7 @@
   logic             pending_clk;
 
   logic             enable_pending;
+  logic             limited_pending;
   logic [11:0]      lines_pending;
   logic [9:0]       agree_pending;
   logic [9:0]       step_pending;
@@ -134,16 +137,20 @@
 
   always_ff @(posedge pending_clk) begin
     if (reset) begin
-      enable_pending <= RESET_ENABLE;
-      lines_pending  <= RESET_LINES;
-      agree_pending  <= RESET_AGREE;
-      step_pending   <= RESET_STEP;
-      gain_pending   <= RESET_GAIN;
-      hcoef_pending  <= {RESET_HCOEF3, RESET_HCOEF2, RESET_HCOEF1, RESET_HCOEF0};
-      vcoef_pending  <= {RESET_VCOEF23, RESET_VCOEF01};
+      enable_pending  <= RESET_ENABLE;
+      limited_pending <= RESET_LIMITED;
+      lines_pending   <= RESET_LINES;
+      agree_pending   <= RESET_AGREE;
+      step_pending    <= RESET_STEP;
+      gain_pending    <= RESET_GAIN;
+      hcoef_pending   <= {RESET_HCOEF3, RESET_HCOEF2, RESET_HCOEF1, RESET_HCOEF0};
+      vcoef_pending   <= {RESET_VCOEF23, RESET_VCOEF01};
     end else begin
       case (word)
-        WORD_CTRL:        enable_pending   <= wdata[0];
+        WORD_CTRL: begin
+          enable_pending  <= wdata[0];
+          limited_pending <= wdata[2];
+        end
         WORD_FRAME_LINES: lines_pending    <= wdata[11:0];
         WORD_EDGE_THRESH: begin
           agree_pending <= wdata[9:0];
@@ -204,6 +211,7 @@
   always_ff @(posedge active_clk) begin
     if (reset) begin
       cfg_enable      <= RESET_ENABLE;
+      cfg_limited     <= RESET_LIMITED;
       cfg_frame_lines <= RESET_LINES;
       cfg_agree       <= RESET_AGREE;
       cfg_step        <= RESET_STEP;
@@ -212,6 +220,7 @@
       cfg_vcoef       <= {RESET_VCOEF23, RESET_VCOEF01};
     end else begin
       cfg_enable      <= enable_pending;
+      cfg_limited     <= limited_pending;
       cfg_frame_lines <= (lines_pending < MIN_LINES) ? MIN_LINES : lines_pending;
       cfg_agree       <= agree_pending;
       cfg_step        <= step_pending;
@@ -233,7 +242,7 @@
     unmapped   = 1'b0;
     case (word)
       WORD_ID:          read_value = ID_VALUE;
-      WORD_CTRL:        read_value = {30'd0, commit, enable_pending};
+      WORD_CTRL:        read_value = {29'd0, limited_pending, commit, enable_pending};
       WORD_STATUS:      read_value = {23'd0, status};
       WORD_FRAME_LINES: read_value = {20'd0, lines_pending};
       WORD_EDGE_THRESH: read_value = {6'd0, step_pending, 6'd0, agree_pending};
diff -ruN a/tb/edr_bench.sv b/tb/edr_bench.sv
--- a/tb/edr_bench.sv
+++ b/tb/edr_bench.sv
@@ -57,6 +57,16 @@
   localparam int APB_QUIET      = 40;
   localparam int WATCHDOG_NS    = 500_000;
 
+  // Limited range: blended values and sums (in 1/64) that must occur
+  localparam int RANGE_TARGETS [8] = '{0, 63, 64, 65, 939, 940, 941, 1023};
+  localparam int SUM_TIE           = 60192;
+  localparam int SUM_ABOVE         = 60208;
+
+  // A CTRL write set up at a pclk falling edge lands 17 clk edges later at a
+  // 1 ns period. The take is swept 5 edges either side of that edge.
+  localparam int TAKE_DELAY        = 17;
+  localparam int TAKE_SPAN         = 5;
+
   typedef struct packed {
     logic        sof;
     logic        sol;
@@ -78,8 +88,17 @@
     int          edge_number;
   } deferred_t;
 
+  // Stripe whose pixels must all leave with one LIMITED value
+  typedef struct {
+    int first_edge;
+    int last_edge;
+    bit limited;
+    int outside;
+  } range_watch_t;
+
   string        test_name       = "workload";
   int           seed            = 1;
+  int           limited_option  = 0;
   real          period_ns       = 1.0;
   bit           bench_ready     = 1'b0;
   bit           checking        = 1'b0;
@@ -110,6 +129,12 @@
   int           object_checked  = 0;
   int           clamp_hits [5]  = '{0, 0, 0, 0, 0};
 
+  // Limited range coverage
+  int           target_hits [32];
+  int           sum_hits [2]    = '{0, 0};
+  range_watch_t watches [$];
+  string        watch_names [$];
+
   // ---------------------------------------------------------------------------
   // Reporting
   // ---------------------------------------------------------------------------
@@ -332,6 +357,8 @@
       if (model.line_dropped(record.pixel.line_id))
         continue;
       count_clamps(record.pixel);
+      if (record.pixel.luma_done)
+        count_range(record.pixel);
       if (!record.pixel.luma_done)
         report_error($sformatf("pixel (%0d, %0d) left before its reference read", record.pixel.x,
                                record.pixel.y));
@@ -359,6 +386,30 @@
     end
   endfunction
 
+  // Blended values at the clamp limits, the two sums near 940, and the
+  // LIMITED value of every pixel of a watched stripe
+  function automatic void count_range(pixel_record pixel);
+    int sum;
+    foreach (RANGE_TARGETS[i])
+      if (pixel.blended == RANGE_TARGETS[i] && (!pixel.enable || pixel.weight != 0))
+        target_hits[(2 * pixel.limited + pixel.enable) * 8 + i]++;
+    if (pixel.limited) begin
+      sum = blend_sum(pixel.centre, pixel.sample[PREV], pixel.sample[NEXT], pixel.weight);
+      if (sum == SUM_TIE)
+        sum_hits[0]++;
+      if (sum == SUM_ABOVE)
+        sum_hits[1]++;
+    end
+    foreach (watches[i])
+      if (pixel.slot >= watches[i].first_edge && pixel.slot <= watches[i].last_edge) begin
+        if (pixel.limited != watches[i].limited)
+          report_error($sformatf("%s: pixel (%0d, %0d) computed with LIMITED %0d, expected %0d", watch_names[i],
+                                 pixel.x, pixel.y, pixel.limited, watches[i].limited));
+        if (pixel.blended < LIMITED_LOW || pixel.blended > LIMITED_HIGH)
+          watches[i].outside++;
+      end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Stimulus planning
   // ---------------------------------------------------------------------------
@@ -733,7 +784,7 @@
     reg_write(ADDR_HCOEF3, set.hcoef[127:96]);
     reg_write(ADDR_VCOEF01, set.vcoef[31:0]);
     reg_write(ADDR_VCOEF23, set.vcoef[63:32]);
-    reg_write(ADDR_CTRL, {30'd0, commit, set.enable});
+    reg_write(ADDR_CTRL, {29'd0, set.limited, commit, set.enable});
   endtask
 
   function automatic reg_set_t default_set(int lines);
@@ -765,6 +816,7 @@
 
   task automatic run_workload();
     stripe_picture picture;
+    reg_set_t      set;
     int            starts [];
     int            sof_edge;
     int            prefill_first;
@@ -773,7 +825,9 @@
 
     idle_junk   = 1'b0;
     line_period = MIN_PERIOD;
-    configure(default_set(16), 1'b1);
+    set         = default_set(16);
+    set.limited = limited_option != 0;
+    configure(set, 1'b1);
 
     // Four stripes at the shortest spacing, two frames
     prefill_first = cycle + 20;
@@ -1709,6 +1763,400 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Limited range: pictures and checks
+  // ---------------------------------------------------------------------------
+
+  // Textured stripe with flat blocks of 1000 and 20, which leave outside
+  // 64..940 whatever the weight, so every stripe shows the clamp
+  function automatic stripe_picture range_picture(int lines);
+    stripe_picture picture;
+    picture = textured_picture(lines, 300, 5);
+    for (int y = 0; y < lines; y++)
+      for (int x = 200; x < 240; x++)
+        if (x < 216)
+          picture.luma[picture.index(x, y)] = 1000;
+        else if (x >= 224)
+          picture.luma[picture.index(x, y)] = 20;
+    return picture;
+  endfunction
+
+  // Zero vectors and the reset filters, so that each sample is the reference
+  // pixel at the same place. An isolated dot is a broken edge (weight 64) and
+  // blends to the average of its references. A vertical step of height D
+  // gives the pixel on its high side a confidence of 3 * D, which is a weight
+  // of rne(3 * D / 8) at the reset GAIN of 32.
+  function automatic stripe_picture directed_picture(int lines);
+    stripe_picture picture;
+    int            target;
+    int            ground;
+    int            dot_x;
+    int            step_x;
+    int            step_height [2];
+    int            step_average [2];
+
+    picture = new(lines);
+    for (int y = 0; y < lines; y++)
+      for (int x = 0; x < WIDTH; x++)
+        picture.set_pixel(x, y, 512, 0, 0);
+    for (int r = -8; r < lines + 7; r++)
+      for (int c = 0; c < WINDOW_WIDTH; c++) begin
+        picture.set_reference(PREV, r, c, 512);
+        picture.set_reference(NEXT, r, c, 512);
+      end
+
+    // Dots on row 1, each in its own block of 8 columns
+    foreach (RANGE_TARGETS[i]) begin
+      target = RANGE_TARGETS[i];
+      ground = (target < 512) ? target + 300 : target - 300;
+      dot_x  = 8 + 8 * i + 4;
+      for (int y = 0; y < lines; y++)
+        for (int x = dot_x - 4; x < dot_x + 4; x++)
+          picture.luma[picture.index(x, y)] = ground;
+      picture.luma[picture.index(dot_x, 1)] = target;
+      picture.set_reference(PREV, 1, dot_x + MARGIN, target);
+      picture.set_reference(NEXT, 1, dot_x + MARGIN, target);
+    end
+
+    // Steps of 85 (weight 32) and 43 (weight 16) below a centre of 940, with
+    // averages of 941 and 943: sums of 940.5 and 940.75
+    step_height  = '{85, 43};
+    step_average = '{941, 943};
+    for (int k = 0; k < 2; k++) begin
+      step_x = 96 + 16 * k + 4;
+      for (int y = 0; y < lines; y++) begin
+        for (int x = step_x - 4; x <= step_x; x++)
+          picture.luma[picture.index(x, y)] = 940;
+        for (int x = step_x + 1; x <= step_x + 5; x++)
+          picture.luma[picture.index(x, y)] = 940 - step_height[k];
+        picture.set_reference(PREV, y, step_x + MARGIN, step_average[k]);
+        picture.set_reference(NEXT, y, step_x + MARGIN, step_average[k]);
+      end
+    end
+    return picture;
+  endfunction
+
+  function automatic void add_watch(string name, int first_edge, int last_edge, bit limited);
+    range_watch_t watch;
+    watch.first_edge = first_edge;
+    watch.last_edge  = last_edge;
+    watch.limited    = limited;
+    watch.outside    = 0;
+    watches.push_back(watch);
+    watch_names.push_back(name);
+  endfunction
+
+  function automatic void check_watches();
+    foreach (watches[i]) begin
+      $display("%s: LIMITED %0d, %0d pixels blended outside 64..940", watch_names[i], watches[i].limited,
+               watches[i].outside);
+      if (watches[i].outside == 0)
+        report_error($sformatf("%s: no pixel blended outside 64..940", watch_names[i]));
+    end
+  endfunction
+
+  function automatic void check_range_cases();
+    int index;
+    for (int limited = 0; limited < 2; limited++)
+      for (int enable = 0; enable < 2; enable++)
+        foreach (RANGE_TARGETS[i]) begin
+          index = (2 * limited + enable) * 8 + i;
+          if (target_hits[index] == 0)
+            report_error($sformatf("no pixel blended to %0d with LIMITED %0d and ENABLE %0d%s", RANGE_TARGETS[i],
+                                   limited, enable, enable ? " and a weight above 0" : ""));
+        end
+    $display("sums of 940.5 and 940.75 with LIMITED 1: %0d and %0d pixels", sum_hits[0], sum_hits[1]);
+    if (sum_hits[0] == 0 || sum_hits[1] == 0)
+      report_error("a sum of 940.5 or 940.75 never occurred with LIMITED 1");
+  endfunction
+
+  task automatic write_ctrl(bit limited, bit commit, bit enable);
+    reg_write(ADDR_CTRL, {29'd0, limited, commit, enable});
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: limited range
+  // ---------------------------------------------------------------------------
+
+  task automatic run_limited();
+    ctrl_readback();
+    limited_directed();
+    limited_mid_frame();
+    take_sweep();
+  endtask
+
+  // COMMIT is sticky, so the writes without it come first. Odd writes carry
+  // random upper bits, which must read 0.
+  task automatic ctrl_readback();
+    int values [12];
+    values = '{0, 1, 4, 5, 2, 0, 4, 1, 5, 3, 6, 7};
+    reg_check(ADDR_CTRL);
+    foreach (values[i]) begin
+      reg_write(ADDR_CTRL, (i % 2 == 1) ? ((source.next() & 32'hFFFF_FFF8) | values[i]) : values[i]);
+      reg_check(ADDR_CTRL);
+    end
+  endtask
+
+  // One frame for each pair of LIMITED and ENABLE
+  task automatic limited_directed();
+    stripe_picture picture;
+    reg_set_t      set;
+    int            starts [];
+    bit            limited_values [4];
+    bit            enable_values [4];
+
+    limited_values = '{0, 0, 1, 1};
+    enable_values  = '{1, 0, 0, 1};
+    foreach (limited_values[f]) begin
+      set         = default_set(4);
+      set.limited = limited_values[f];
+      set.enable  = enable_values[f];
+      configure(set, 1'b1);
+      reg_check(ADDR_CTRL);
+
+      picture = directed_picture(4);
+      make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
+      plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
+      add_watch($sformatf("directed frame %0d", f), starts[0], idle_edge(starts, 4), set.limited);
+      wait_edge(starts[1]);
+      reg_check(ADDR_CTRL);
+      wait_done();
+    end
+  endtask
+
+  // Three frames of 3, 3 and 1 stripes. LIMITED and COMMIT are written in the
+  // second stripe of the first frame and cleared in the second stripe of the
+  // second, and take effect only at the next frame start.
+  task automatic limited_mid_frame();
+    stripe_picture picture;
+    int            starts [];
+    int            first_edge [7];
+    int            line_edge [7];
+    bit            frame [7];
+    bit            expected [7];
+    int            sof_edge;
+    int            prefill_first;
+
+    frame    = '{1, 0, 0, 1, 0, 0, 1};
+    expected = '{0, 0, 0, 1, 1, 1, 0};
+    configure(default_set(4), 1'b1);
+    prefill_first = cycle + 20;
+    sof_edge      = prefill_first + PREFILL_BEATS + 20;
+    foreach (frame[s]) begin
+      picture = range_picture(4);
+      make_starts(starts, sof_edge, 4, MIN_PERIOD, MIN_PERIOD + 20);
+      plan_stripe(picture, starts, frame[s], prefill_first, FIRST, SCATTER);
+      first_edge[s] = starts[0];
+      line_edge[s]  = starts[1];
+      add_watch($sformatf("mid-frame stripe %0d", s), starts[0], idle_edge(starts, 4), expected[s]);
+      sof_edge      = idle_edge(starts, 4);
+      prefill_first = sof_edge;
+    end
+
+    wait_edge(line_edge[1]);
+    write_ctrl(1'b1, 1'b1, 1'b1);
+    reg_check(ADDR_CTRL);
+    require_before(first_edge[2], "LIMITED write");
+    wait_edge(line_edge[2]);
+    reg_check(ADDR_CTRL);
+    wait_edge(line_edge[3]);
+    reg_check(ADDR_CTRL);
+    wait_edge(line_edge[4]);
+    write_ctrl(1'b0, 1'b1, 1'b1);
+    reg_check(ADDR_CTRL);
+    require_before(first_edge[5], "LIMITED clear");
+    wait_edge(line_edge[6]);
+    reg_check(ADDR_CTRL);
+    wait_done();
+  endtask
+
+  // A CTRL write that flips ENABLE and LIMITED with COMMIT, swept across the
+  // take of a frame start that COMMIT already allows. A write before the take
+  // is taken and clears COMMIT. A write in the clock of the take or after it
+  // stays pending with COMMIT set. The model sees the write only when the
+  // transfer ends, after the take, so its active copy is set here from the
+  // COMMIT that is read back, before the first pixel of the stripe.
+  task automatic take_sweep();
+    stripe_picture picture;
+    int            starts [];
+    int            sof_edge;
+    bit            old_enable;
+    bit            old_limited;
+    logic [31:0]   data;
+    logic [31:0]   read_data;
+    logic          error;
+    int            landed_before;
+    int            landed_after;
+
+    landed_before = 0;
+    landed_after  = 0;
+    for (int offset = -TAKE_SPAN; offset <= TAKE_SPAN; offset++) begin
+      wait_done();
+      old_enable  = model.pending.enable;
+      old_limited = model.pending.limited;
+      write_ctrl(old_limited, 1'b1, old_enable);
+
+      // Stripe planned at a pclk falling edge, the write set up at once
+      @(negedge pclk);
+      sof_edge = cycle + TAKE_DELAY + offset;
+      picture  = range_picture(4);
+      make_starts(starts, sof_edge, 4, MIN_PERIOD, MIN_PERIOD);
+      plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
+      data = {29'd0, !old_limited, 1'b1, !old_enable};
+      apb_setup(1'b1, ADDR_CTRL, data);
+      apb_finish(read_data, error);
+      if (error !== 1'b0)
+        report_error("CTRL write at a take ended with pslverr");
+      void'(model.reg_write(ADDR_CTRL, data));
+
+      reg_read(ADDR_CTRL, read_data, error);
+      if (cycle + 1 <= sof_edge)
+        report_error($sformatf("testbench: take outcome read at edge %0d, before the take at %0d", cycle + 1,
+                               sof_edge));
+      require_before(starts[2], "take outcome");
+      if (error !== 1'b0 || read_data[31:3] !== '0 || read_data[2] !== !old_limited ||
+          read_data[0] !== !old_enable)
+        report_error($sformatf("CTRL after a write at a take: 0x%08h pslverr %b, expected 0x%0h or 0x%0h",
+                               read_data, error, data & 32'h5, data));
+      else if (read_data[1] === 1'b1) begin
+        model.active.enable  = old_enable;
+        model.active.limited = old_limited;
+        model.commit         = 1'b1;
+        landed_after++;
+      end else begin
+        model.active.enable  = !old_enable;
+        model.active.limited = !old_limited;
+        model.commit         = 1'b0;
+        landed_before++;
+      end
+      add_watch($sformatf("take sweep %0d, COMMIT %0d", offset, read_data[1]), starts[0], idle_edge(starts, 4),
+                model.active.limited);
+    end
+    wait_done();
+    $display("CTRL writes at a take: %0d taken, %0d left pending", landed_before, landed_after);
+    if (landed_before == 0 || landed_after == 0)
+      report_error("the CTRL writes did not fall on both sides of the take");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run: limited range across resets
+  // ---------------------------------------------------------------------------
+
+  // presetn alone keeps both copies of LIMITED. rst_n alone clears them, so
+  // the stripe started at k + 3 and the next frame leave unclamped.
+  task automatic run_limited_reset();
+    stripe_picture picture;
+    reg_set_t      set;
+    int            starts [];
+    int            first_starts [];
+    int            last_starts [];
+    bit            frame [3];
+    int            sof_edge;
+    int            prefill_first;
+    int            last_watch;
+    int            reset_edge;
+    int            release_edge;
+    int            first_edge;
+    logic [31:0]   read_data;
+    logic          error;
+
+    set         = default_set(4);
+    set.limited = 1'b1;
+    configure(set, 1'b1);
+
+    // Frame of two stripes, then a frame start without COMMIT
+    frame         = '{1, 0, 1};
+    prefill_first = cycle + 20;
+    sof_edge      = prefill_first + PREFILL_BEATS + 20;
+    foreach (frame[s]) begin
+      picture = range_picture(4);
+      make_starts(starts, sof_edge, 4, MIN_PERIOD, MIN_PERIOD + 10);
+      plan_stripe(picture, starts, frame[s], prefill_first, FIRST, SCATTER);
+      if (s == 0)
+        first_starts = starts;
+      last_starts = starts;
+      add_watch($sformatf("stripe %0d with LIMITED set", s), starts[0], idle_edge(starts, 4), 1'b1);
+      sof_edge      = idle_edge(starts, 4);
+      prefill_first = sof_edge;
+    end
+
+    // presetn alone in mid-stripe, then a read in its first pclk cycle
+    wait_edge(first_starts[2] + 100);
+    @(negedge pclk);
+    #(2.1ns);
+    presetn = 1'b0;
+    $display("presetn falls at edge %0d", cycle + 1);
+    repeat (3)
+      @(posedge pclk);
+    #(2.9ns);
+    presetn = 1'b1;
+    apb_setup(1'b0, ADDR_CTRL, 0);
+    apb_finish(read_data, error);
+    if (error !== 1'b0 || read_data !== 32'h5)
+      report_error($sformatf("first CTRL read after presetn: 0x%08h pslverr %b, expected 0x5", read_data, error));
+    check_all_registers();
+
+    // rst_n alone in the third stripe with reads in flight. Its watch ends at
+    // the reset, because the stripe after the release overlaps its planned end.
+    wait_edge(last_starts[3] + 150);
+    core_reset_low();
+    reset_edge = cycle + 1;
+    $display("rst_n falls before edge %0d", reset_edge);
+    last_watch = watches.size() - 1;
+    watches[last_watch].last_edge = reset_edge;
+    wait_clocks(40);
+    core_reset_high();
+    release_edge = cycle + 1;
+    $display("rst_n rises before edge %0d", release_edge);
+    clear_plans(release_edge);
+
+    // Beat at k + 2 ignored, stripe without in_frame_start from k + 3. It
+    // runs on the reset set of 2160 lines, so a short line 5 ends it.
+    first_edge = release_edge + 3;
+    put_input(first_edge - 1, 1'b1, 1'b1, 1'b1, 1, 0, 0);
+    picture = range_picture(6);
+    make_starts(starts, first_edge, 6, MIN_PERIOD, MIN_PERIOD);
+    plan_input(picture, starts, 6, 1'b0);
+    input_plan.delete(starts[5] + 100);
+    for (int port = 0; port < 2; port++) begin
+      plan_prefill(port, picture, first_edge, starts[2] + READ_STAGE, FIRST);
+      for (int row = 0; row <= 2; row++)
+        plan_window(port, picture, starts, row, SCATTER);
+    end
+    add_watch("stripe from k + 3", starts[0], starts[5], 1'b0);
+
+    // CTRL read in the first pclk cycle after the release
+    @(negedge pclk);
+    apb_setup(1'b0, ADDR_CTRL, 0);
+    apb_finish(read_data, error);
+    if (error !== 1'b1 && read_data !== 32'h1)
+      report_error($sformatf("first CTRL read after rst_n: 0x%08h pslverr %b", read_data, error));
+    wait_clocks(APB_QUIET);
+    check_all_registers();
+    wait_done();
+    expect_status(9'(1 << LINE_SHORT));
+    clear_status(9'(1 << LINE_SHORT));
+
+    // Frame of 4 lines committed with the CTRL value read back
+    reg_read(ADDR_CTRL, read_data, error);
+    reg_write(ADDR_FRAME_LINES, 4);
+    reg_write(ADDR_CTRL, read_data | 32'h2);
+    picture = range_picture(4);
+    make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
+    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
+    add_watch("frame after rst_n", starts[0], idle_edge(starts, 4), 1'b0);
+    wait_done();
+
+    // LIMITED set again and taken
+    write_ctrl(1'b1, 1'b1, 1'b1);
+    picture = range_picture(4);
+    make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
+    plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
+    add_watch("frame after LIMITED is set again", starts[0], idle_edge(starts, 4), 1'b1);
+    wait_done();
+    check_all_registers();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
 
@@ -1717,6 +2165,7 @@
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("limited=%d", limited_option));
     mixed = longint'(seed);
     for (int i = 0; i < test_name.len(); i++)
       mixed = mixed * 131 + test_name[i];
@@ -1729,22 +2178,28 @@
     read_id();
 
     case (test_name)
-      "workload":   run_workload();
-      "edges":      run_edges();
-      "vectors":    run_vectors();
-      "moving":     run_moving();
-      "fill":       run_fill();
-      "errors":     run_errors();
-      "core_reset": run_core_reset();
-      "apb_reset":  run_apb_reset();
-      "registers":  run_registers();
-      "no_prefill": run_no_prefill();
-      default:      report_error($sformatf("unknown test %s", test_name));
+      "workload":      run_workload();
+      "edges":         run_edges();
+      "vectors":       run_vectors();
+      "moving":        run_moving();
+      "fill":          run_fill();
+      "errors":        run_errors();
+      "core_reset":    run_core_reset();
+      "apb_reset":     run_apb_reset();
+      "registers":     run_registers();
+      "no_prefill":    run_no_prefill();
+      "limited":       run_limited();
+      "limited_reset": run_limited_reset();
+      default:         report_error($sformatf("unknown test %s", test_name));
     endcase
 
     wait_done();
     reg_check(ADDR_STATUS);
     check_deferred(1'b1);
+    if (test_name == "limited")
+      check_range_cases();
+    if (watches.size() != 0)
+      check_watches();
     finish_run();
   end
 
diff -ruN a/tb/edr_model.sv b/tb/edr_model.sv
--- a/tb/edr_model.sv
+++ b/tb/edr_model.sv
@@ -19,6 +19,9 @@
   localparam int FIRST_READ    = 2 + READ_STAGE;
   localparam int LAST_READ     = LAST_POSITION + READ_STAGE;
 
+  localparam int LIMITED_LOW   = 64;
+  localparam int LIMITED_HIGH  = 940;
+
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_CTRL        = 12'h004;
   localparam logic [11:0] ADDR_STATUS      = 12'h008;
@@ -88,6 +91,7 @@
 
   typedef struct packed {
     logic         enable;
+    logic         limited;
     logic [11:0]  frame_lines;
     logic [9:0]   agree;
     logic [9:0]   step;
@@ -145,8 +149,11 @@
     bit     frame_start;
     int     centre;
     int     weight;
+    bit     enable;
+    bit     limited;
     fetch_t fetch [2];
     int     sample [2];
+    int     blended;
     int     luma;
     bit     luma_done;
   endclass
@@ -205,6 +212,7 @@
   function automatic reg_set_t reset_set();
     reg_set_t set;
     set.enable      = 1'b1;
+    set.limited     = 1'b0;
     set.frame_lines = 12'h870;
     set.agree       = 10'd16;
     set.step        = 10'd64;
@@ -346,6 +354,17 @@
     return int'(sat(centre + rne(difference * weight, 6), 0, 1023));
   endfunction
 
+  // C + d * w / 64 before rounding, in units of 1/64
+  function automatic int blend_sum(int centre, int sample_prev, int sample_next, int weight);
+    int average;
+    average = int'(rne(sample_prev + sample_next, 1));
+    return 64 * centre + (average - centre) * weight;
+  endfunction
+
+  function automatic int limit_range(int value);
+    return int'(sat(value, LIMITED_LOW, LIMITED_HIGH));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Block model
   // ---------------------------------------------------------------------------
@@ -434,7 +453,7 @@
       error = 1'b0;
       case ({address[11:2], 2'b00})
         ADDR_ID:          return 32'h45445210 | num_orient;
-        ADDR_CTRL:        return {30'd0, commit, pending.enable};
+        ADDR_CTRL:        return {29'd0, pending.limited, commit, pending.enable};
         ADDR_STATUS:      return {23'd0, status};
         ADDR_FRAME_LINES: return {20'd0, pending.frame_lines};
         ADDR_EDGE_THRESH: return {6'd0, pending.step, 6'd0, pending.agree};
@@ -456,7 +475,8 @@
       case ({address[11:2], 2'b00})
         ADDR_ID: ;
         ADDR_CTRL: begin
-          pending.enable = data[0];
+          pending.enable  = data[0];
+          pending.limited = data[2];
           if (data[1])
             commit = 1'b1;
         end
@@ -765,8 +785,11 @@
       pixel.frame_start = pixel.sof && frame_start;
       pixel.centre      = at(window_luma, 0, 0);
       pixel.weight      = found.weight;
+      pixel.enable      = active.enable;
+      pixel.limited     = active.limited;
       pixel.fetch[PREV] = fetch_position(x, half_x, half_y, PREV);
       pixel.fetch[NEXT] = fetch_position(x, half_x, half_y, NEXT);
+      pixel.blended     = 0;
       pixel.luma        = 0;
       pixel.luma_done   = 1'b0;
       reads.push_back(pixel);
@@ -799,7 +822,8 @@
         pixel = reads.pop_front();
         pixel.sample[PREV] = fetch_sample(PREV, pixel);
         pixel.sample[NEXT] = fetch_sample(NEXT, pixel);
-        pixel.luma         = blend(pixel.centre, pixel.sample[PREV], pixel.sample[NEXT], pixel.weight);
+        pixel.blended      = blend(pixel.centre, pixel.sample[PREV], pixel.sample[NEXT], pixel.weight);
+        pixel.luma         = pixel.limited ? limit_range(pixel.blended) : pixel.blended;
         pixel.luma_done    = 1'b1;
       end
     endfunction
