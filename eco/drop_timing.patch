--- a/rtl/edr_gather.sv
+++ b/rtl/edr_gather.sv
@@ -164,7 +164,9 @@
   // Read events
   // ---------------------------------------------------------------------------
 
-  // Each flag marks the pixel whose reads fall on the next edge
+  // Last-read flags mark the pixel whose reads fall on the next edge. A
+  // window closes at its first read, so the first-read flags mark the edge
+  // of that read, after the beats and drops of the clock before it have acted.
   logic stripe_first_read;
   logic row_first_read;
   logic row_last_read;
@@ -172,18 +174,17 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      stripe_first_read <= 1'b0;
-      row_first_read    <= 1'b0;
-      row_last_read     <= 1'b0;
-      stripe_last_read  <= 1'b0;
+      row_last_read    <= 1'b0;
+      stripe_last_read <= 1'b0;
     end else begin
-      stripe_first_read <= valid_10 & pixel_10.sof;
-      row_first_read    <= valid_10 & pixel_10.sol;
-      row_last_read     <= valid_10 & row_end_10 & ~last_row_10;
-      stripe_last_read  <= valid_10 & row_end_10 & last_row_10;
+      row_last_read    <= valid_10 & row_end_10 & ~last_row_10;
+      stripe_last_read <= valid_10 & row_end_10 & last_row_10;
     end
   end
 
+  assign stripe_first_read = valid_12 & pixel_12.sof;
+  assign row_first_read    = valid_12 & pixel_12.sol;
+
   // ---------------------------------------------------------------------------
   // Fill controllers
   // ---------------------------------------------------------------------------
@@ -253,13 +254,14 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       fill_errors <= '0;
-      fill_drop   <= 1'b0;
     end else begin
       fill_errors <= {next_short_error, next_beat_error, prev_short_error, prev_beat_error};
-      fill_drop   <= prev_beat_error | prev_short_error | next_beat_error | next_short_error;
     end
   end
 
+  // The sequencer drops the stripe from the edge after a fill error
+  assign fill_drop = prev_beat_error | prev_short_error | next_beat_error | next_short_error;
+
   // ---------------------------------------------------------------------------
   // Reference windows
   // ---------------------------------------------------------------------------
--- a/rtl/edr_stripe_control.sv
+++ b/rtl/edr_stripe_control.sv
@@ -126,15 +126,13 @@
   // Stripe sequence
   // ---------------------------------------------------------------------------
 
-  logic accept_line;
   logic flush_next;
 
-  // A fill error reported with an in_sol beat stops that line from starting.
-  assign accept_line = start_line && !fill_drop;
-  assign flush_next  = !resync && ((input_line && last_line) || (state == FLUSH1));
+  assign flush_next = !resync && ((input_line && last_line) || (state == FLUSH1));
 
   // Open marks where a prefill may begin: idle, or lines 0 and 1 of a stripe
-  // that is not dropped.
+  // that is not dropped. A fill error at the edge of a line start still lets
+  // that line start, and closes the window with it.
   always_ff @(posedge clk) begin
     if (reset) begin
       state       <= IDLE;
@@ -157,11 +155,11 @@
         resync <= 1'b1;
       end
 
-      if (accept_line) begin
+      if (start_line) begin
         position  <= 9'd1;
         line      <= line + 13'd1;
         last_line <= (line + 13'd2 == {1'b0, cfg_frame_lines});
-        open      <= open && (line == 13'd0);
+        open      <= open && (line == 13'd0) && !drop;
       end else if (!idle && line_end) begin
         if (resync || drop || state == FLUSH2) begin
           state    <= IDLE;
@@ -189,13 +187,15 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       line_errors <= '0;
-      stripe_drop <= 1'b0;
     end else begin
       line_errors <= {stray_beat, sof_early, gap_short, line_long, line_short};
-      stripe_drop <= line_error;
     end
   end
 
+  // The fill controllers leave for QUIET at the edge after the error, as the
+  // sequencer does, so the drop is passed on before its register.
+  assign stripe_drop = line_error;
+
   // The edge whose beat starts line 2 already belongs to line 2, so that beat
   // closes the window at once.
   assign prefill_open = open && !(start_line && line == 13'd1);
--- a/tb/edr_bench.sv
+++ b/tb/edr_bench.sv
@@ -128,6 +128,8 @@
   int           object_expected [int];
   int           object_checked  = 0;
   int           clamp_hits [5]  = '{0, 0, 0, 0, 0};
+  int           valid_edges [$];
+  int           sof_edges [$];
 
   // Limited range coverage
   int           target_hits [32];
@@ -145,6 +147,12 @@
       $display("ERROR edge %0d (%0.2f ns): %s", cycle + 1, $realtime / 1.0ns, message);
   endfunction
 
+  // Shown past the limit of 40, so that a run's own checks are never hidden
+  function automatic void report_case_error(string message);
+    error_count++;
+    $display("ERROR edge %0d (%0.2f ns): %s", cycle + 1, $realtime / 1.0ns, message);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Clocks
   // ---------------------------------------------------------------------------
@@ -291,6 +299,9 @@
 
     if (out_valid === 1'b1) begin
       pixels_seen++;
+      valid_edges.push_back(edge_number);
+      if (out_sof === 1'b1)
+        sof_edges.push_back(edge_number);
 
       // Latency from the slot of the next pixel in order
       if (model.order.size() != 0) begin
@@ -757,6 +768,18 @@
     end
   endtask
 
+  task automatic expect_case_status(string name, bit [8:0] bits);
+    logic [31:0] read_data;
+    logic        error;
+    reg_read(ADDR_STATUS, read_data, error);
+    $display("%s: STATUS 0x%03h, model 0x%03h, intended 0x%03h", name, read_data[8:0], model.status, bits);
+    if (error !== 1'b0 || read_data !== {23'd0, model.status} || model.status !== bits) begin
+      report_case_error($sformatf("%s: STATUS 0x%03h, model 0x%03h, intended 0x%03h", name, read_data,
+                                  model.status, bits));
+      model.status = read_data[8:0];
+    end
+  endtask
+
   task automatic clear_status(bit [8:0] bits);
     reg_write(ADDR_STATUS, {23'd0, bits});
     expect_status('0);
@@ -1109,8 +1132,10 @@
         bits = 9'(1 << FILL_NEXT_BEAT);
       end
       2: begin
+        // The beat meets the first read and drops the stripe, so both
+        // controllers are quiet when the prefill window closes.
         put_fill(PREV, starts[2] + READ_STAGE + 1, 1'b0, 1'b0, '1);
-        bits = 9'(1 << FILL_PREV_BEAT);
+        bits = 9'((1 << FILL_PREV_BEAT) | (1 << FILL_PREV_SHORT) | (1 << FILL_NEXT_SHORT));
       end
       default: begin
         // Prefill of the next stripe one clock before the block is idle
@@ -1129,8 +1154,9 @@
       recovery_stripe(lines);
   endtask
 
-  // Correct stripe after a drop, with quiet-state junk ahead of the prefill
-  task automatic recovery_stripe(int lines);
+  // Correct stripe after a drop, with quiet-state junk ahead of the prefill.
+  // A named run also checks that every row of it leaves.
+  task automatic recovery_stripe(int lines, string name = "");
     stripe_picture picture;
     int            starts [];
     int            junk_first;
@@ -1142,6 +1168,8 @@
     plan_stripe(picture, starts, 1'b0, junk_first + 40, FIRST, FIRST);
     wait_done();
     expect_status('0);
+    if (name != "")
+      expect_stripe_output({name, ": stripe after the drop"}, starts, lines);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1257,12 +1285,12 @@
         bits = 9'(1 << FILL_NEXT_BEAT);
       end
       12: begin
-        // The short prefill sets both controllers quiet at the first read, so
-        // a beat of the other port sampled at that edge is discarded.
+        // The beat of the other port at the first read is judged before the
+        // short prefill sets both controllers quiet, so it is a beat error.
         for (int n = PREFILL_BEATS - 12; n < PREFILL_BEATS; n++)
           drop_fill(NEXT, prefill_first + n);
         put_fill(PREV, fill_starts[2] + FIRST_READ, 1'b0, 1'b0, '1);
-        bits = 9'(1 << FILL_NEXT_SHORT);
+        bits = 9'((1 << FILL_NEXT_SHORT) | (1 << FILL_PREV_BEAT));
       end
       13: begin
         drop_fill(PREV, window_open(starts, 1) + LINE_BEATS - 1);
@@ -1341,6 +1369,322 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Runs: errors around a drop
+  // ---------------------------------------------------------------------------
+
+  // Last pixel that left at or before the given edge, -1 if none
+  function automatic int last_pixel_until(int edge_number);
+    for (int i = valid_edges.size() - 1; i >= 0; i--)
+      if (valid_edges[i] <= edge_number)
+        return valid_edges[i];
+    return -1;
+  endfunction
+
+  function automatic int pixels_between(int first, int last);
+    int count;
+    count = 0;
+    foreach (valid_edges[i])
+      if (valid_edges[i] >= first && valid_edges[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  function automatic void expect_last_pixel(string name, int expected, int until_edge);
+    int found;
+    found = last_pixel_until(until_edge);
+    if (found != expected)
+      report_case_error($sformatf("%s: last pixel up to edge %0d left at edge %0d, expected %0d", name,
+                                  until_edge, found, expected));
+  endfunction
+
+  // Every row of an accepted stripe leaves, from out_sof at e2 + 26
+  function automatic void expect_stripe_output(string name, int starts [], int lines);
+    int first;
+    int last;
+    bit found;
+    first = starts[2] + 2 + LATENCY;
+    last  = starts[lines + 1] + LAST_POSITION + LATENCY;
+    found = 1'b0;
+    foreach (sof_edges[i])
+      if (sof_edges[i] == first)
+        found = 1'b1;
+    if (!found)
+      report_case_error($sformatf("%s: no out_sof at edge %0d for the stripe started at edge %0d", name, first,
+                                  starts[0]));
+    if (pixels_between(first, last) != WIDTH * lines)
+      report_case_error($sformatf("%s: %0d pixels left at edges %0d to %0d, expected %0d", name,
+                                  pixels_between(first, last), first, last, WIDTH * lines));
+  endfunction
+
+  function automatic stripe_picture plan_complete(int lines, int sof_edge, bit frame_start, int prefill_first,
+                                                  output int starts []);
+    stripe_picture picture;
+    picture = textured_picture(lines, 300, 5);
+    make_starts(starts, sof_edge, lines, MIN_PERIOD, MIN_PERIOD);
+    plan_stripe(picture, starts, frame_start, prefill_first, FIRST, FIRST);
+    return picture;
+  endfunction
+
+  // Early in_sof one clock before the block is idle, next stripe and its
+  // prefill from the idle edge
+  task automatic run_drop_next_sof();
+    int starts [];
+    int next_starts [];
+    int idle;
+
+    configure(random_set(4), 1'b1);
+    void'(plan_complete(4, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    idle = idle_edge(starts, 4);
+    $display("drop_next_sof: in_sof at edge %0d, block idle at edge %0d", idle - 1, idle);
+    put_input(idle - 1, 1'b1, 1'b1, 1'b0, 5, 0, 0);
+    void'(plan_complete(4, idle, 1'b1, idle, next_starts));
+    wait_done();
+    expect_case_status("drop_next_sof", 9'(1 << SOF_EARLY));
+    expect_stripe_output("drop_next_sof: first stripe", starts, 4);
+    expect_stripe_output("drop_next_sof: stripe from the idle edge", next_starts, 4);
+    clear_status(9'(1 << SOF_EARLY));
+  endtask
+
+  // Stray beat while idle, prefill from the next edge
+  task automatic run_drop_stray_sof();
+    int starts [];
+    int stray;
+
+    configure(random_set(4), 1'b1);
+    void'(plan_complete(4, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    wait_done();
+    expect_status('0);
+
+    stray = cycle + 20;
+    $display("drop_stray_sof: stray beat at edge %0d, prefill from edge %0d", stray, stray + 1);
+    put_input(stray, 1'b0, 1'b0, 1'b0, 5, 0, 0);
+    void'(plan_complete(4, stray + 30, 1'b0, stray + 1, starts));
+    wait_done();
+    expect_case_status("drop_stray_sof", 9'(1 << STRAY_BEAT));
+    expect_stripe_output("drop_stray_sof", starts, 4);
+    clear_status(9'(1 << STRAY_BEAT));
+  endtask
+
+  // Short line 3, then a fill beat outside every window
+  task automatic run_drop_fill_quiet();
+    int starts [];
+
+    configure(random_set(5), 1'b1);
+    void'(plan_complete(5, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    $display("drop_fill_quiet: in_valid low at edge %0d, fill beat at edge %0d", starts[3] + 100,
+             starts[3] + 101);
+    input_plan.delete(starts[3] + 100);
+    put_fill(PREV, starts[3] + 101, 1'b0, 1'b0, '1);
+    wait_done();
+    expect_case_status("drop_fill_quiet", 9'(1 << LINE_SHORT));
+    expect_last_pixel("drop_fill_quiet", starts[3] + LAST_POSITION + LATENCY, cycle);
+    clear_status(9'(1 << LINE_SHORT));
+    recovery_stripe(5, "drop_fill_quiet");
+  endtask
+
+  // Prefill start in the last line window, next stripe at e_last + 288
+  task automatic run_drop_fill_last();
+    stripe_picture picture;
+    int            starts [];
+    int            next_starts [];
+    int            error_edge;
+
+    configure(random_set(5), 1'b1);
+    picture    = plan_complete(5, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts);
+    error_edge = starts[4] + MIN_PERIOD - 1;
+    $display("drop_fill_last: fill_prev_sof at edge %0d, next in_sof at edge %0d", error_edge, error_edge + 1);
+    clear_plans(error_edge);
+    put_fill(PREV, error_edge, 1'b1, 1'b1, picture.fill_data(PREV, -8, 0, 8'd0));
+    void'(plan_complete(5, error_edge + 1, 1'b0, error_edge + 2, next_starts));
+    wait_done();
+    expect_case_status("drop_fill_last", 9'(1 << FILL_PREV_BEAT));
+    expect_last_pixel("drop_fill_last: rows of the dropped stripe", starts[4] + LAST_POSITION + LATENCY,
+                      next_starts[2] + 1 + LATENCY);
+    expect_stripe_output("drop_fill_last: stripe from e_last + 288", next_starts, 5);
+    clear_status(9'(1 << FILL_PREV_BEAT));
+  endtask
+
+  // Beat 513 of the prefill while the block waits for line 2
+  task automatic run_drop_fill_wait();
+    stripe_picture picture;
+    int            starts [];
+    int            next_starts [];
+    int            error_edge;
+
+    configure(random_set(4), 1'b1);
+    picture = textured_picture(4, 300, 5);
+    make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
+    plan_line(picture, starts[0], 0, 1'b1, 1'b1);
+    plan_line(picture, starts[1], 1, 1'b0, 1'b0);
+    for (int port = 0; port < 2; port++)
+      plan_prefill(port, picture, cycle + 20, starts[0] - 1, FIRST);
+    error_edge = starts[1] + MIN_PERIOD - 1;
+    $display("drop_fill_wait: prefill beat 513 at edge %0d, next in_sof at edge %0d", error_edge,
+             error_edge + 1);
+    put_fill(PREV, error_edge, 1'b0, 1'b1, picture.fill_data(PREV, 8, 0, 8'd0));
+    void'(plan_complete(4, error_edge + 1, 1'b0, error_edge + 2, next_starts));
+    wait_done();
+    expect_case_status("drop_fill_wait", 9'(1 << FILL_PREV_BEAT));
+    if (pixels_between(starts[0], next_starts[2] + 1 + LATENCY) != 0)
+      report_case_error($sformatf("drop_fill_wait: %0d pixels of the dropped stripe left",
+                                  pixels_between(starts[0], next_starts[2] + 1 + LATENCY)));
+    expect_stripe_output("drop_fill_wait: stripe 288 clocks after line 1", next_starts, 4);
+    clear_status(9'(1 << FILL_PREV_BEAT));
+  endtask
+
+  // Fill beat inside the reads of line 3, then in_valid low
+  task automatic run_drop_fill_resync();
+    int starts [];
+
+    configure(random_set(5), 1'b1);
+    void'(plan_complete(5, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    $display("drop_fill_resync: fill beat at edge %0d, in_valid low at edge %0d", starts[3] + 100,
+             starts[3] + 101);
+    put_fill(PREV, starts[3] + 100, 1'b0, 1'b0, '1);
+    input_plan.delete(starts[3] + 101);
+    wait_done();
+    expect_case_status("drop_fill_resync", 9'(1 << FILL_PREV_BEAT));
+    expect_last_pixel("drop_fill_resync", starts[3] + LAST_POSITION + LATENCY, cycle);
+    clear_status(9'(1 << FILL_PREV_BEAT));
+    recovery_stripe(5, "drop_fill_resync");
+  endtask
+
+  // Next-frame prefill of 511 beats and its last beat at e2 + 13
+  task automatic run_drop_prefill_close();
+    stripe_picture picture;
+    int            starts [];
+    int            prefill_first;
+    bit [8:0]      bits;
+
+    configure(random_set(5), 1'b1);
+    prefill_first = cycle + 20;
+    picture       = plan_complete(5, prefill_first + PREFILL_BEATS + 20, 1'b1, prefill_first, starts);
+    $display("drop_prefill_close: next-frame prefill beat 512 at edge %0d", starts[2] + READ_STAGE + 1);
+    drop_fill(NEXT, prefill_first + PREFILL_BEATS - 1);
+    put_fill(NEXT, starts[2] + READ_STAGE + 1, 1'b0, 1'b0, picture.fill_data(NEXT, 7, LINE_BEATS - 1, 8'd0));
+    bits = 9'((1 << FILL_NEXT_BEAT) | (1 << FILL_PREV_SHORT) | (1 << FILL_NEXT_SHORT));
+    wait_done();
+    expect_case_status("drop_prefill_close", bits);
+    expect_last_pixel("drop_prefill_close", starts[2] + LAST_POSITION + LATENCY, cycle);
+    clear_status(bits);
+    recovery_stripe(5, "drop_prefill_close");
+  endtask
+
+  // Next-frame line window of 31 beats and its last beat at e' + 13
+  task automatic run_drop_line_close();
+    stripe_picture picture;
+    int            starts [];
+
+    configure(random_set(5), 1'b1);
+    picture = plan_complete(5, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts);
+    $display("drop_line_close: next-frame window beat 32 at edge %0d", starts[4] + READ_STAGE + 1);
+    drop_fill(NEXT, window_close(starts, 1));
+    put_fill(NEXT, window_close(starts, 1) + 1, 1'b0, 1'b0, picture.fill_data(NEXT, 9, LINE_BEATS - 1, 8'd0));
+    wait_done();
+    expect_case_status("drop_line_close", 9'(1 << FILL_NEXT_BEAT));
+    expect_last_pixel("drop_line_close", starts[4] + LAST_POSITION + LATENCY, cycle);
+    clear_status(9'(1 << FILL_NEXT_BEAT));
+    recovery_stripe(5, "drop_line_close");
+  endtask
+
+  // Short line 2 before the first read, which the dropped stripe still makes
+  task automatic run_drop_before_read();
+    int       starts [];
+    bit [8:0] bits;
+
+    configure(random_set(5), 1'b1);
+    void'(plan_complete(5, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    $display("drop_before_read: in_valid low at edge %0d, first read at edge %0d", starts[2] + 5,
+             starts[2] + FIRST_READ);
+    input_plan.delete(starts[2] + 5);
+    bits = 9'((1 << LINE_SHORT) | (1 << FILL_PREV_SHORT) | (1 << FILL_NEXT_SHORT));
+    wait_done();
+    expect_case_status("drop_before_read", bits);
+    expect_last_pixel("drop_before_read", starts[2] + LAST_POSITION + LATENCY, cycle);
+    clear_status(bits);
+    recovery_stripe(5, "drop_before_read");
+  endtask
+
+  // Fill error at the edge of an accepted in_sof. The stripe starts, and both
+  // prefills begin again from the next edge.
+  task automatic run_start_fill_error();
+    stripe_picture picture;
+    int            starts [];
+    int            next_starts [];
+    int            idle;
+
+    configure(random_set(4), 1'b1);
+    void'(plan_complete(4, cycle + PREFILL_BEATS + 40, 1'b1, cycle + 20, starts));
+    idle    = idle_edge(starts, 4);
+    picture = textured_picture(4, 300, 5);
+    make_starts(next_starts, idle, 4, MIN_PERIOD, MIN_PERIOD);
+    plan_input(picture, next_starts, 4, 1'b0);
+    for (int port = 0; port < 2; port++) begin
+      plan_prefill(port, picture, idle + 1, next_starts[2] + READ_STAGE, FIRST);
+      plan_windows(port, picture, next_starts, FIRST);
+    end
+    $display("start_fill_error: in_sof and a next-frame beat without fill_next_sof at edge %0d", idle);
+    put_fill(NEXT, idle, 1'b0, 1'b1, '1);
+    put_fill(PREV, idle, 1'b1, 1'b1, picture.fill_data(PREV, -8, 0, 8'd0));
+    wait_done();
+    expect_case_status("start_fill_error", 9'(1 << FILL_NEXT_BEAT));
+    expect_stripe_output("start_fill_error: first stripe", starts, 4);
+    expect_stripe_output("start_fill_error: stripe started at the error", next_starts, 4);
+    clear_status(9'(1 << FILL_NEXT_BEAT));
+  endtask
+
+  // Beat 513 of the prefill at the edge that starts line 1. Line 1 still
+  // runs, but a later fill_next_sof in it must be discarded, because the
+  // stripe is dropped and the prefill window closed at e1.
+  task automatic run_drop_line_start();
+    stripe_picture picture;
+    int            starts [];
+    int            next_starts [];
+    int            sof_edge;
+
+    configure(random_set(4), 1'b1);
+    picture = textured_picture(4, 300, 5);
+    make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
+    plan_line(picture, starts[0], 0, 1'b1, 1'b1);
+    plan_line(picture, starts[1], 1, 1'b0, 1'b0);
+    for (int port = 0; port < 2; port++)
+      plan_prefill(port, picture, cycle + 20, starts[0] - 1, FIRST);
+    put_fill(PREV, starts[1], 1'b0, 1'b1, picture.fill_data(PREV, 8, 0, 8'd0));
+
+    // sof beat, then beat 1 with fill_next_sol set
+    sof_edge = starts[1] + 50;
+    put_fill(NEXT, sof_edge, 1'b1, 1'b1, picture.fill_data(NEXT, -8, 0, 8'd0));
+    put_fill(NEXT, sof_edge + 1, 1'b0, 1'b1, picture.fill_data(NEXT, -8, 1, 8'd0));
+    $display("drop_line_start: prefill beat 513 at edge %0d, fill_next_sof at edge %0d, next in_sof at edge %0d",
+             starts[1], sof_edge, starts[1] + MIN_PERIOD);
+
+    void'(plan_complete(4, starts[1] + MIN_PERIOD, 1'b0, starts[1] + MIN_PERIOD + 1, next_starts));
+    wait_done();
+    expect_case_status("drop_line_start", 9'(1 << FILL_PREV_BEAT));
+    if (pixels_between(starts[0], next_starts[2] + 1 + LATENCY) != 0)
+      report_case_error($sformatf("drop_line_start: %0d pixels of the dropped stripe left",
+                                  pixels_between(starts[0], next_starts[2] + 1 + LATENCY)));
+    expect_stripe_output("drop_line_start: stripe 288 clocks after line 1", next_starts, 4);
+    clear_status(9'(1 << FILL_PREV_BEAT));
+  endtask
+
+  // The bench takes at most twelve runs, so the errors run goes on with every
+  // case above, each of which can also run alone under its own name
+  task automatic run_drop_cases();
+    run_drop_next_sof();
+    run_drop_stray_sof();
+    run_drop_fill_quiet();
+    run_drop_fill_last();
+    run_drop_fill_wait();
+    run_drop_fill_resync();
+    run_drop_prefill_close();
+    run_drop_line_close();
+    run_drop_before_read();
+    run_start_fill_error();
+    run_drop_line_start();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run: clk reset
   // ---------------------------------------------------------------------------
 
@@ -2271,19 +2615,33 @@
     read_id();
 
     case (test_name)
-      "workload":      run_workload();
-      "edges":         run_edges();
-      "vectors":       run_vectors();
-      "moving":        run_moving();
-      "fill":          run_fill();
-      "errors":        run_errors();
-      "core_reset":    run_core_reset();
-      "apb_reset":     run_apb_reset();
-      "registers":     run_registers();
-      "no_prefill":    run_no_prefill();
-      "limited":       run_limited();
-      "limited_reset": run_limited_reset();
-      default:         report_error($sformatf("unknown test %s", test_name));
+      "workload":           run_workload();
+      "edges":              run_edges();
+      "vectors":            run_vectors();
+      "moving":             run_moving();
+      "fill":               run_fill();
+      "errors": begin
+        run_errors();
+        run_drop_cases();
+      end
+      "core_reset":         run_core_reset();
+      "apb_reset":          run_apb_reset();
+      "registers":          run_registers();
+      "no_prefill":         run_no_prefill();
+      "drop_next_sof":      run_drop_next_sof();
+      "drop_stray_sof":     run_drop_stray_sof();
+      "drop_fill_quiet":    run_drop_fill_quiet();
+      "drop_fill_last":     run_drop_fill_last();
+      "drop_fill_wait":     run_drop_fill_wait();
+      "drop_fill_resync":   run_drop_fill_resync();
+      "drop_prefill_close": run_drop_prefill_close();
+      "drop_line_close":    run_drop_line_close();
+      "drop_before_read":   run_drop_before_read();
+      "start_fill_error":   run_start_fill_error();
+      "drop_line_start":    run_drop_line_start();
+      "limited":            run_limited();
+      "limited_reset":      run_limited_reset();
+      default:              report_error($sformatf("unknown test %s", test_name));
     endcase
 
     wait_done();
--- a/tb/edr_internal_checks.sv
+++ b/tb/edr_internal_checks.sv
@@ -6,10 +6,13 @@
 // Gather read flags
 // -----------------------------------------------------------------------------
 
+// The first-read flags mark the edge of the read itself, and the last-read
+// flags the edge before it, so the last-read flags are delayed by one clock
+// and every rule is checked at the read.
 module edr_read_flag_check (
   input logic clk,
   input logic reset,
-  input logic valid_11,
+  input logic valid_12,
   input logic row_first_read,
   input logic row_last_read,
   input logic stripe_last_read
@@ -17,42 +20,50 @@
 
   logic       armed = 1'b0;
   logic       row_active;
+  logic       row_last_at_read;
+  logic       stripe_last_at_read;
   logic [8:0] reads;
   logic [8:0] column;
   logic       in_row;
   logic       last_expected;
 
-  // Column of the pixel whose reads fall on the next edge
+  // Column of the pixel read at this edge
   assign in_row        = row_first_read || row_active;
   assign column        = row_first_read ? 9'd0 : reads;
-  assign last_expected = valid_11 && in_row && (column == 9'd255);
+  assign last_expected = valid_12 && in_row && (column == 9'd255);
 
   initial $display("internal check %m");
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      armed      <= 1'b1;
-      row_active <= 1'b0;
-      reads      <= '0;
-    end else if (valid_11 && in_row) begin
-      row_active <= (column != 9'd255);
-      reads      <= column + 9'd1;
+      armed               <= 1'b1;
+      row_active          <= 1'b0;
+      reads               <= '0;
+      row_last_at_read    <= 1'b0;
+      stripe_last_at_read <= 1'b0;
+    end else begin
+      row_last_at_read    <= row_last_read;
+      stripe_last_at_read <= stripe_last_read;
+      if (valid_12 && in_row) begin
+        row_active <= (column != 9'd255);
+        reads      <= column + 9'd1;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (armed && !reset) begin
-      if (row_first_read && !valid_11)
+      if (row_first_read && !valid_12)
         $error("read flags: first read of a row without a read");
       if (row_first_read && row_active)
         $error("read flags: row restarted after %0d reads", reads);
-      if (row_active && !valid_11)
+      if (row_active && !valid_12)
         $error("read flags: reads of a row stopped after %0d reads", reads);
-      if (row_last_read && stripe_last_read)
+      if (row_last_at_read && stripe_last_at_read)
         $error("read flags: row and stripe last read together");
-      if ((row_last_read || stripe_last_read) != last_expected)
+      if ((row_last_at_read || stripe_last_at_read) != last_expected)
         $error("read flags: last read %0b at column %0d of the row (row active %0b, read %0b)",
-               row_last_read || stripe_last_read, column, in_row, valid_11);
+               row_last_at_read || stripe_last_at_read, column, in_row, valid_12);
     end
   end
 
@@ -107,7 +118,7 @@
 bind edr_gather edr_read_flag_check u_read_flag_check (
   .clk              (clk),
   .reset            (reset),
-  .valid_11         (valid_11),
+  .valid_12         (valid_12),
   .row_first_read   (row_first_read),
   .row_last_read    (row_last_read),
   .stripe_last_read (stripe_last_read)
--- a/tb/edr_model.sv
+++ b/tb/edr_model.sv
@@ -388,6 +388,9 @@
     bit          idle;
     bit          resync;
     bit          dropped;
+    bit          idle_before;
+    bit [8:0]    input_errors;
+    bit [8:0]    fill_errors;
     int          lines;
     bit          frame_start;
     int          line;
@@ -423,6 +426,9 @@
       idle          = 1'b1;
       resync        = 1'b0;
       dropped       = 1'b0;
+      idle_before   = 1'b1;
+      input_errors  = '0;
+      fill_errors   = '0;
       lines         = 4;
       frame_start   = 1'b0;
       line          = -1;
@@ -558,8 +564,11 @@
         return;
       end
       do_reads(edge_number);
+      input_errors = '0;
+      fill_errors  = '0;
       stripe_step(edge_number, sampled);
       fill_step(edge_number, sampled);
+      settle_errors(edge_number);
     endfunction
 
     function void reset_block(int edge_number, bit bypass);
@@ -630,26 +639,26 @@
         fill_state[port] = QUIET;
     endfunction
 
-    function void raise_input(bit [8:0] bits, int edge_number);
-      status |= bits;
-      events.push_back($sformatf("edge %0d: input error %b", edge_number, bits));
-      if (!idle && !dropped)
+    // Every check of an edge is judged from the state before it, so the
+    // errors of an edge act only once all of them are known. A stripe started
+    // from idle at this edge is not dropped, and a prefill begun at this edge
+    // is lost with the move to QUIET.
+    function void settle_errors(int edge_number);
+      if (input_errors == 0 && fill_errors == 0)
+        return;
+      status |= input_errors | fill_errors;
+      if (input_errors != 0)
+        events.push_back($sformatf("edge %0d: input error %b", edge_number, input_errors));
+      if (fill_errors != 0)
+        events.push_back($sformatf("edge %0d: fill error %b", edge_number, fill_errors));
+      if (!idle_before && !dropped)
         drop_stripe(edge_number);
-      else if (idle)
+      else if (idle_before && input_errors != 0)
         resync = 1'b1;
       for (int port = 0; port < 2; port++)
         fill_state[port] = QUIET;
     endfunction
 
-    function void raise_fill(bit [8:0] bits, int edge_number);
-      status |= bits;
-      events.push_back($sformatf("edge %0d: fill error %b", edge_number, bits));
-      if (!idle && !dropped)
-        drop_stripe(edge_number);
-      for (int port = 0; port < 2; port++)
-        fill_state[port] = QUIET;
-    endfunction
-
     function void begin_stripe(int edge_number, edge_input_t sampled);
       if (sampled.in_frame_start && commit) begin
         active = pending;
@@ -678,7 +687,8 @@
       if (!idle && !dropped && line >= lines - 1 && line <= lines &&
           edge_number == line_start + MIN_PERIOD)
         begin_line(edge_number);
-      position = edge_number - line_start;
+      position    = edge_number - line_start;
+      idle_before = idle;
 
       // Input checks
       if (idle) begin
@@ -722,8 +732,7 @@
           store(0, sampled);
         end
       end
-      if (errors != 0)
-        raise_input(errors, edge_number);
+      input_errors = errors;
 
       // Slot
       if (!idle && line >= 2) begin
@@ -852,10 +861,11 @@
       bit       sof;
       bit       sol;
 
-      // Window ends
+      // Window ends. A stripe dropped before its first read still reads at
+      // e2 + 14, and its quiet controllers then set FILL_*_SHORT.
       errors   = '0;
       position = edge_number - line_start;
-      if (!idle && !dropped) begin
+      if (!idle) begin
         for (int port = 0; port < 2; port++) begin
           short_bit = (port == PREV) ? FILL_PREV_SHORT : FILL_NEXT_SHORT;
           if (line == 2 && position == FIRST_READ) begin
@@ -876,11 +886,8 @@
           end
         end
       end
-      if (errors != 0)
-        raise_fill(errors, edge_number);
 
-      // Beats
-      errors = '0;
+      // Beats, in the state from before the errors of this edge
       for (int port = 0; port < 2; port++) begin
         if (!sampled.fill_valid[port])
           continue;
@@ -923,8 +930,7 @@
           end
         endcase
       end
-      if (errors != 0)
-        raise_fill(errors, edge_number);
+      fill_errors = errors;
     endfunction
 
   endclass
