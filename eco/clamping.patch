CTRL bit 3, CLAMPING (release 1.4): read-only, it returns the active copy of
LIMITED, the one taken at the last frame start. Applied after
eco/limited_range.patch and eco/bench_timing.patch. The register file's read
value gains the bit, the model predicts it, and the bench checks it in its
existing runs (registers, limited, limited_reset), across both resets and in
a sweep of CTRL reads across a take.

--- a/rtl/edr_regs.sv
+++ b/rtl/edr_regs.sv
@@ -242,7 +242,7 @@
     unmapped   = 1'b0;
     case (word)
       WORD_ID:          read_value = ID_VALUE;
-      WORD_CTRL:        read_value = {29'd0, limited_pending, commit, enable_pending};
+      WORD_CTRL:        read_value = {28'd0, cfg_limited, limited_pending, commit, enable_pending};
       WORD_STATUS:      read_value = {23'd0, status};
       WORD_FRAME_LINES: read_value = {20'd0, lines_pending};
       WORD_EDGE_THRESH: read_value = {6'd0, step_pending, 6'd0, agree_pending};
--- a/tb/edr_model.sv
+++ b/tb/edr_model.sv
@@ -453,7 +453,7 @@
       error = 1'b0;
       case ({address[11:2], 2'b00})
         ADDR_ID:          return 32'h45445210 | num_orient;
-        ADDR_CTRL:        return {29'd0, pending.limited, commit, pending.enable};
+        ADDR_CTRL:        return {28'd0, active.limited, pending.limited, commit, pending.enable};
         ADDR_STATUS:      return {23'd0, status};
         ADDR_FRAME_LINES: return {20'd0, pending.frame_lines};
         ADDR_EDGE_THRESH: return {6'd0, pending.step, 6'd0, pending.agree};
--- a/tb/edr_bench.sv
+++ b/tb/edr_bench.sv
@@ -1683,6 +1683,12 @@
         reg_write(writable[i], (pass == 0) ? source.next() : ~model.reg_read(writable[i], error));
         reg_check(writable[i]);
       end
+
+    // CLAMPING ignores writes
+    reg_write(ADDR_CTRL, 32'h8);
+    expect_clamping(1'b0);
+    reg_write(ADDR_CTRL, 32'hD);
+    expect_clamping(1'b0);
     reg_write(ADDR_CTRL, 32'h0);
     reg_check(ADDR_CTRL);
 
@@ -1877,6 +1883,18 @@
     reg_write(ADDR_CTRL, {29'd0, limited, commit, enable});
   endtask
 
+  task automatic expect_clamping(bit intended);
+    logic [31:0] read_data;
+    logic        error;
+    bit [31:0]   expected;
+    bit          unused;
+    reg_read(ADDR_CTRL, read_data, error);
+    expected = model.reg_read(ADDR_CTRL, unused);
+    if (error !== 1'b0 || read_data !== expected || model.active.limited !== intended)
+      report_error($sformatf("CTRL 0x%08h pslverr %b, model 0x%08h, intended CLAMPING %0d", read_data, error,
+                             expected, intended));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run: limited range
   // ---------------------------------------------------------------------------
@@ -1886,18 +1904,20 @@
     limited_directed();
     limited_mid_frame();
     take_sweep();
+    take_read_sweep();
   endtask
 
   // COMMIT is sticky, so the writes without it come first. Odd writes carry
-  // random upper bits, which must read 0.
+  // random upper bits. No frame has started, so bits 31 to 3 must read 0.
   task automatic ctrl_readback();
     int values [12];
-    values = '{0, 1, 4, 5, 2, 0, 4, 1, 5, 3, 6, 7};
+    values = '{8, 1, 12, 5, 2, 8, 4, 1, 13, 3, 14, 15};
     reg_check(ADDR_CTRL);
     foreach (values[i]) begin
       reg_write(ADDR_CTRL, (i % 2 == 1) ? ((source.next() & 32'hFFFF_FFF8) | values[i]) : values[i]);
       reg_check(ADDR_CTRL);
     end
+    expect_clamping(1'b0);
   endtask
 
   // One frame for each pair of LIMITED and ENABLE
@@ -1907,22 +1927,25 @@
     int            starts [];
     bit            limited_values [4];
     bit            enable_values [4];
+    bit            clamping;
 
     limited_values = '{0, 0, 1, 1};
     enable_values  = '{1, 0, 0, 1};
+    clamping       = 1'b0;
     foreach (limited_values[f]) begin
       set         = default_set(4);
       set.limited = limited_values[f];
       set.enable  = enable_values[f];
       configure(set, 1'b1);
-      reg_check(ADDR_CTRL);
+      expect_clamping(clamping);
 
       picture = directed_picture(4);
       make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
       plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
       add_watch($sformatf("directed frame %0d", f), starts[0], idle_edge(starts, 4), set.limited);
       wait_edge(starts[1]);
-      reg_check(ADDR_CTRL);
+      clamping = set.limited;
+      expect_clamping(clamping);
       wait_done();
     end
   endtask
@@ -1958,18 +1981,18 @@
 
     wait_edge(line_edge[1]);
     write_ctrl(1'b1, 1'b1, 1'b1);
-    reg_check(ADDR_CTRL);
+    expect_clamping(expected[1]);
     require_before(first_edge[2], "LIMITED write");
     wait_edge(line_edge[2]);
-    reg_check(ADDR_CTRL);
+    expect_clamping(expected[2]);
     wait_edge(line_edge[3]);
-    reg_check(ADDR_CTRL);
+    expect_clamping(expected[3]);
     wait_edge(line_edge[4]);
     write_ctrl(1'b0, 1'b1, 1'b1);
-    reg_check(ADDR_CTRL);
+    expect_clamping(expected[4]);
     require_before(first_edge[5], "LIMITED clear");
     wait_edge(line_edge[6]);
-    reg_check(ADDR_CTRL);
+    expect_clamping(expected[6]);
     wait_done();
   endtask
 
@@ -1978,7 +2001,8 @@
   // is taken and clears COMMIT. A write in the clock of the take or after it
   // stays pending with COMMIT set. The model sees the write only when the
   // transfer ends, after the take, so its active copy is set here from the
-  // COMMIT that is read back, before the first pixel of the stripe.
+  // COMMIT that is read back, before the first pixel of the stripe. CLAMPING
+  // read with it must then match that active copy.
   task automatic take_sweep();
     stripe_picture picture;
     int            starts [];
@@ -2017,20 +2041,26 @@
         report_error($sformatf("testbench: take outcome read at edge %0d, before the take at %0d", cycle + 1,
                                sof_edge));
       require_before(starts[2], "take outcome");
-      if (error !== 1'b0 || read_data[31:3] !== '0 || read_data[2] !== !old_limited ||
+      if (error !== 1'b0 || read_data[31:4] !== '0 || read_data[2] !== !old_limited ||
           read_data[0] !== !old_enable)
         report_error($sformatf("CTRL after a write at a take: 0x%08h pslverr %b, expected 0x%0h or 0x%0h",
-                               read_data, error, data & 32'h5, data));
-      else if (read_data[1] === 1'b1) begin
-        model.active.enable  = old_enable;
-        model.active.limited = old_limited;
-        model.commit         = 1'b1;
-        landed_after++;
-      end else begin
-        model.active.enable  = !old_enable;
-        model.active.limited = !old_limited;
-        model.commit         = 1'b0;
-        landed_before++;
+                               read_data, error, (data & 32'h5) | {28'd0, !old_limited, 3'd0},
+                               data | {28'd0, old_limited, 3'd0}));
+      else begin
+        if (read_data[1] === 1'b1) begin
+          model.active.enable  = old_enable;
+          model.active.limited = old_limited;
+          model.commit         = 1'b1;
+          landed_after++;
+        end else begin
+          model.active.enable  = !old_enable;
+          model.active.limited = !old_limited;
+          model.commit         = 1'b0;
+          landed_before++;
+        end
+        if (read_data[3] !== model.active.limited)
+          report_error($sformatf("CLAMPING after a write at a take: %0d with COMMIT %0d, expected %0d",
+                                 read_data[3], read_data[1], model.active.limited));
       end
       add_watch($sformatf("take sweep %0d, COMMIT %0d", offset, read_data[1]), starts[0], idle_edge(starts, 4),
                 model.active.limited);
@@ -2041,6 +2071,62 @@
       report_error("the CTRL writes did not fall on both sides of the take");
   endtask
 
+  // A CTRL read swept across a take that flips LIMITED. COMMIT and CLAMPING
+  // are answered from one clock, so a read in the clock of the take returns
+  // COMMIT 1 with the old CLAMPING and a later one COMMIT 0 with the new.
+  task automatic take_read_sweep();
+    stripe_picture picture;
+    int            starts [];
+    int            sof_edge;
+    bit            old_limited;
+    logic [31:0]   before_take;
+    logic [31:0]   after_take;
+    logic [31:0]   read_data;
+    logic          error;
+    bit            unused;
+    int            read_before;
+    int            read_after;
+
+    read_before = 0;
+    read_after  = 0;
+    for (int offset = -TAKE_SPAN; offset <= TAKE_SPAN; offset++) begin
+      wait_done();
+      old_limited = model.active.limited;
+      write_ctrl(!old_limited, 1'b1, model.pending.enable);
+
+      // Stripe planned at a pclk falling edge, the read set up at once
+      @(negedge pclk);
+      sof_edge = cycle + TAKE_DELAY + offset;
+      picture  = range_picture(4);
+      make_starts(starts, sof_edge, 4, MIN_PERIOD, MIN_PERIOD);
+      plan_stripe(picture, starts, 1'b1, sof_edge, FIRST, FIRST);
+      add_watch($sformatf("take read sweep %0d", offset), starts[0], idle_edge(starts, 4), !old_limited);
+      apb_setup(1'b0, ADDR_CTRL, 0);
+      apb_finish(read_data, error);
+      if (cycle + 1 <= sof_edge)
+        report_error($sformatf("testbench: CTRL read ended at edge %0d, before the take at %0d", cycle + 1,
+                               sof_edge));
+
+      after_take     = model.reg_read(ADDR_CTRL, unused);
+      before_take    = after_take;
+      before_take[3] = old_limited;
+      before_take[1] = 1'b1;
+      if (error !== 1'b0)
+        report_error("CTRL read at a take ended with pslverr");
+      else if (read_data === before_take)
+        read_before++;
+      else if (read_data === after_take)
+        read_after++;
+      else
+        report_error($sformatf("CTRL read at a take: 0x%08h, expected 0x%0h before it or 0x%0h after it",
+                               read_data, before_take, after_take));
+    end
+    wait_done();
+    $display("CTRL reads at a take: %0d before it, %0d after it", read_before, read_after);
+    if (read_before == 0 || read_after == 0)
+      report_error("the CTRL reads did not fall on both sides of the take");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Run: limited range across resets
   // ---------------------------------------------------------------------------
@@ -2095,8 +2181,8 @@
     presetn = 1'b1;
     apb_setup(1'b0, ADDR_CTRL, 0);
     apb_finish(read_data, error);
-    if (error !== 1'b0 || read_data !== 32'h5)
-      report_error($sformatf("first CTRL read after presetn: 0x%08h pslverr %b, expected 0x5", read_data, error));
+    if (error !== 1'b0 || read_data !== 32'hD)
+      report_error($sformatf("first CTRL read after presetn: 0x%08h pslverr %b, expected 0xD", read_data, error));
     check_all_registers();
 
     // rst_n alone in the third stripe with reads in flight. Its watch ends at
@@ -2136,6 +2222,7 @@
       report_error($sformatf("first CTRL read after rst_n: 0x%08h pslverr %b", read_data, error));
     wait_clocks(APB_QUIET);
     check_all_registers();
+    expect_clamping(1'b0);
     wait_done();
     expect_status(9'(1 << LINE_SHORT));
     clear_status(9'(1 << LINE_SHORT));
@@ -2152,11 +2239,13 @@
 
     // LIMITED set again and taken
     write_ctrl(1'b1, 1'b1, 1'b1);
+    expect_clamping(1'b0);
     picture = range_picture(4);
     make_starts(starts, cycle + PREFILL_BEATS + 40, 4, MIN_PERIOD, MIN_PERIOD);
     plan_stripe(picture, starts, 1'b1, cycle + 20, FIRST, FIRST);
     add_watch("frame after LIMITED is set again", starts[0], idle_edge(starts, 4), 1'b1);
     wait_done();
+    expect_clamping(1'b1);
     check_all_registers();
   endtask
 
--- a/tb/edr_model_check.sv
+++ b/tb/edr_model_check.sv
@@ -39,6 +39,7 @@
     int          first_out;
     int          last_out;
     int          dot_luma;
+    bit          unused;
     logic [127:0] data;
 
     // -------------------------------------------------------------------------
@@ -174,6 +175,7 @@
 
     // Flat input of 300 with a dot of 700 at (100, 1), zero vectors, previous
     // reference equal to its window column and next reference 10 above it.
+    // LIMITED is taken as 1, which changes none of the expected values.
     model = new();
     model.num_orient = 8;
     sampled = '0;
@@ -183,7 +185,8 @@
     for (int e = 2; e < 10; e++)
       model.step(e, sampled);
     void'(model.reg_write(ADDR_FRAME_LINES, 4));
-    void'(model.reg_write(ADDR_CTRL, 3));
+    void'(model.reg_write(ADDR_CTRL, 32'hF));
+    expect_value("CTRL before the take", model.reg_read(ADDR_CTRL, unused), 32'h7);
 
     first_edge = 600;
     for (int n = 0; n < 4; n++)
@@ -250,6 +253,13 @@
     expect_value("dot luma", dot_luma, 169);
     expect_value("status", model.status, 0);
     expect_value("idle", model.idle, 1);
+    expect_value("CTRL after the take", model.reg_read(ADDR_CTRL, unused), 32'hD);
+
+    // Reset of the clk domain
+    sampled = '0;
+    sampled.reset = 1'b1;
+    model.step(first_edge + 2400, sampled);
+    expect_value("CTRL after a reset", model.reg_read(ADDR_CTRL, unused), 32'h1);
 
     if (failures == 0)
       $display("MODEL CHECK PASS");
