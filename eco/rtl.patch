--- a/rtl/hist_writer.sv
+++ b/rtl/hist_writer.sv
@@ -79,9 +79,10 @@
   end
 
   // bank arbitration
-  // A lane read goes first until the oldest write has waited two cycles. When both
-  // directions wait on one bank, the older write goes after one cycle, so that the
-  // second one still gets the bank within two.
+  // A write takes its bank in a cycle where no lane requests it. One lane leaves each
+  // bank free two cycles in four, so writes wait for those cycles and the lane never
+  // gives way. A write that has waited three cycles takes the bank anyway, which bounds
+  // the wait when more lanes hold both banks.
   logic [1:0][1:0] wants;
   logic [1:0]      head_is_ccw;
   logic [1:0][1:0] head_wait;
@@ -96,7 +97,7 @@
       end
       head_is_ccw[bank] = wants[bank][CCW] && (!wants[bank][CW] || (pending_wait[CCW] > pending_wait[CW]));
       head_wait[bank] = head_is_ccw[bank] ? pending_wait[CCW] : pending_wait[CW];
-      head_urgent[bank] = (head_wait[bank] >= 2'd2) || (wants[bank][CW] && wants[bank][CCW] && (head_wait[bank] >= 2'd1));
+      head_urgent[bank] = (head_wait[bank] == 2'd3);
       write_take[bank] = (wants[bank] != 2'b00) && (!read_request[bank] || head_urgent[bank]);
       read_grant[bank] = read_request[bank] && !write_take[bank];
       if (write_take[bank]) begin
@@ -191,11 +192,12 @@
 
   // take to history write
   // A flip is sampled at the first clk_core edge after its clk_ring edge, and its
-  // write reaches the bank at most three edges later, four clk_core cycles in all.
+  // write reaches the bank at most five edges later, six clk_core cycles in all. The
+  // fifth edge is reached only when both directions have waited three cycles on one bank.
   // Neither holds while the partition is in reset, when the registers may still hold their
   // power-up state.
   for (genvar channel = 0; channel < 2; channel++) begin : g_latency
-    assert property (@(posedge clk_core) disable iff (!rst_n) $past(flip[channel], 3) |-> written[channel] || $past(written[channel], 1) || $past(written[channel], 2));
+    assert property (@(posedge clk_core) disable iff (!rst_n) $past(flip[channel], 5) |-> written[channel] || $past(written[channel], 1) || $past(written[channel], 2) || $past(written[channel], 3) || $past(written[channel], 4));
     assert property (@(posedge clk_core) disable iff (!rst_n) flip[channel] |-> !pending_valid[channel] || written[channel]);
   end
 
--- a/rtl/interp_lane.sv
+++ b/rtl/interp_lane.sv
@@ -368,4 +368,13 @@
     end
   end
 
+  // idle at every start
+  // A start restarts the issue logic only. Results still in the pipeline would enter
+  // the new record, so the partition is used only where a start finds the lane idle.
+  logic pipeline_busy;
+
+  assign pipeline_busy = running || issue_valid || granted_valid || returned_valid || sample_valid || (divide_valid != '0) || product_valid || correction_valid || result_valid;
+
+  assert property (@(posedge clk_core) disable iff (!rst_n) start |-> !pipeline_busy);
+
 endmodule
--- a/rtl/ring_conc.sv
+++ b/rtl/ring_conc.sv
@@ -427,6 +427,10 @@
     end
   end
 
+  // A strobe must find the queue empty and owing nothing, as the lanes keep no
+  // result or credit across a restart.
+  assert property (@(posedge clk_core) disable iff (!rst_n) strobe |-> (queue_used == '0) && (queue_owed == '0) && !res_valid);
+
   function automatic int rank(input logic [LANES-1:0] valid, input int lane);
     rank = 0;
     for (int lower = 0; lower < lane; lower++) begin
