Correction of the bench's planning of its first beats after a clk reset in
+test=core_reset, applied after eco/limited_range.patch.

The run releases rst_n after 40 clocks inside a fork whose other branch reads
a register across the reset, and plans the stream beats at k + 2 and k + 3
only after the join. The read ends on pclk while the 40 clocks scale with the
core clock: at 1 ns the read ends inside the reset, but at 909 ps the 40
clocks (36.4 ns) end first, the join returns at edge 2594, and the beats that
it then plans for edges 2593 and 2594 already lie in the past ("testbench
planned a beat for past edge 2593"). rst_n is therefore released after the
join, so that the release waits for the read as well as for the 40 clocks.
At 1 ns the run's log is unchanged.

--- a/tb/edr_bench.sv
+++ b/tb/edr_bench.sv
@@ -1367,12 +1367,16 @@
         core_reset_low();
         $display("rst_n falls before edge %0d", cycle + 1);
         wait_clocks(40);
-        core_reset_high();
-        release_edge = cycle + 1;
-        $display("rst_n rises before edge %0d", release_edge);
       end
     join
 
+    // rst_n is released only once the read has ended, because the beats at
+    // k + 2 and k + 3 are planned after the join. At 909 ps the 40 clocks end
+    // before the read does.
+    core_reset_high();
+    release_edge = cycle + 1;
+    $display("rst_n rises before edge %0d", release_edge);
+
     // Stream and fill of the old stripe end with the reset
     clear_plans(release_edge);
 
