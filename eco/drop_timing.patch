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
