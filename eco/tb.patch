--- a/tb/vbc_hub_tb.sv
+++ b/tb/vbc_hub_tb.sv
@@ -10,7 +10,7 @@
   // ports
   logic        clk_core = 1'b0;
   logic        clk_scan = 1'b0;
-  logic        rst_n = 1'b0;
+  logic        rst_n = 1'b1;
   logic [31:0] rx_data [8];
   logic        rx_valid [8];
   logic        rx_frame_drive [8];
@@ -128,6 +128,10 @@
   // clk_core stays low in the scan run, whose clock is clk_scan alone
   localparam real SCAN_PERIOD = 40.0;
 
+  // The reset falls just after time zero, so that the asynchronous resets act before the first
+  // clock edge from any start, as they do in silicon.
+  initial #1ps rst_n = 1'b0;
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -395,6 +399,7 @@
   logic held_last;
   bit held = 1'b0;
   int last_seq = -1;
+  int last_drops = 0;
 
   // beat 258 releases a buffer, so it is held back from 24 cycles before a strobe to 4 after it
   // and the drop decision of every strobe is known
@@ -404,10 +409,17 @@
     return 1'b0;
   endfunction
 
-  // records whose strobe restarted a running lane
-  bit restart_loose = 1'b0;
-  bit restart_strict = 1'b0;
-  int contention_worst = 0;
+  // the bench's own traffic
+  // Its records take the place of a record file entry. A quiet record, whose lane meets no
+  // slot write, sets the fill cycles that every later record of the traffic must match.
+  localparam int OWN_RECORD = -1;
+  localparam int QUIET_RECORD = -2;
+  int traffic_first = 0;
+  int traffic_lag = 0;
+  int traffic_break = -1;
+  bit traffic_vary = 1'b0;
+  int quiet_fill = -1;
+  int missed_results = 0;
 
   // round robin at the window's end
   // The four rings carry the same traffic here, so their results reach the record buffers in
@@ -451,18 +463,14 @@
         any = 1'b1;
       end else if (words[n][22:0] != 0) fail($sformatf("missing submodule %0d word %08x", n, words[n]));
     end
-    if (trailer[0][47:42] !== 0 || (!restart_loose && (trailer[0][31:0] !== total || trailer[0][41:32] !== 10'(count))))
+    if (trailer[0][47:42] !== 0 || trailer[0][31:0] !== total || trailer[0][41:32] !== 10'(count))
       fail($sformatf("trailer beat 256 %016x against sum %08x count %0d", trailer[0], total, count));
-    if (restart_loose || restart_strict) begin
-      for (int n = 0; n < 512; n++)
-        if (words[n] !== result_word(n, 1'b0) && words[n] !== result_word(n, 1'b1))
-          fail($sformatf("restart record: submodule %0d word %08x, expected %08x or missing", n, words[n], result_word(n, 1'b1)));
-      round_robin_check("restart record");
-    end
     if (trailer[1] !== {7'h0, 9'(high_number), 16'(high), 7'h0, 9'(low_number), 16'(low)})
       fail($sformatf("trailer beat 257 %016x against high %0d at %0d, low %0d at %0d", trailer[1], high, high_number, low, low_number));
     if (trailer[2][63:32] !== 0) fail("trailer beat 258 bits 63:32 not zero");
-    if (fill > 300) fail($sformatf("fill cycles %0d over the window", fill));
+    if (fill < 256 || fill > 300) fail($sformatf("fill cycles %0d outside 256 to 300", fill));
+    if (int'(trailer[0][63:48]) < last_drops) fail($sformatf("dropped count %0d below the previous record's %0d", trailer[0][63:48], last_drops));
+    last_drops = trailer[0][63:48];
     if (periodic && queue_head == queue_tail) begin
       periodic_records++;
       if (int'(trailer[2][31:16]) <= last_seq) fail("sequence number did not advance");
@@ -475,11 +483,13 @@
     end
     begin
       int slot = queue_head % 8;
-      int base = queue_record[slot] * RECORD_WORDS;
+      bit own = queue_record[slot] < 0;
+      int base = own ? 0 : queue_record[slot] * RECORD_WORDS;
       int t0 = queue_time[slot];
-      logic [31:0] header = record_memory[base];
+      logic [31:0] header = own ? {8'hA5, 8'h00, 16'(t0)} : record_memory[base];
       bit determined = header[16];
       bit fill_window = header[17];
+      int missed [4] = '{0, 0, 0, 0};
       queue_head++;
       occupied--;
       if (header[31:24] !== 8'hA5 || header[15:0] !== 16'(t0)) begin
@@ -487,12 +497,18 @@
         return;
       end
       for (int n = 0; n < 512; n++) begin
-        logic [31:0] fresh = record_memory[base + 1 + 3 * n];
-        logic [31:0] stale = record_memory[base + 2 + 3 * n];
-        logic [31:0] probe = record_memory[base + 3 + 3 * n];
-        int offset = probe[7:0];
+        logic [31:0] fresh, stale, probe;
+        int offset;
         bit either = 1'b0;
-        logic [31:0] expected = fresh;
+        logic [31:0] expected;
+        if (own) traffic_expect(n, t0, fresh, stale, probe);
+        else begin
+          fresh = record_memory[base + 1 + 3 * n];
+          stale = record_memory[base + 2 + 3 * n];
+          probe = record_memory[base + 3 + 3 * n];
+        end
+        offset = probe[7:0];
+        expected = fresh;
 
         // a slot whose last word came 2 to 4 ring cycles before the strobe may be in the record or not
 
@@ -504,10 +520,18 @@
             if (words[n] == stale && offset > latency_old[n]) latency_old[n] = offset;
           end
         end
-        if (either ? (words[n] !== fresh && words[n] !== stale) : words[n] !== expected)
-          fail($sformatf("strobe %0d submodule %0d: %08x, expected %08x%s", t0, n, words[n], expected,
-                         either ? $sformatf(" or %08x", stale) : ""));
+        if (either ? (words[n] !== fresh && words[n] !== stale) : words[n] !== expected) begin
+          if (words[n] === result_word(n, 1'b0)) missed[n / 128]++;
+          else fail($sformatf("strobe %0d submodule %0d: %08x, expected %08x%s", t0, n, words[n], expected,
+                              either ? $sformatf(" or %08x", stale) : ""));
+        end
+      end
+      if (missed[0] + missed[1] + missed[2] + missed[3] > 0) begin
+        missed_results += missed[0] + missed[1] + missed[2] + missed[3];
+        fail($sformatf("strobe %0d: %0d %0d %0d %0d results of present submodules missing on rings 0 to 3", t0,
+                       missed[0], missed[1], missed[2], missed[3]));
       end
+      if (own) round_robin_check($sformatf("strobe %0d", t0));
       if (determined) begin
         logic [31:0] sum = record_memory[base + 1537];
         logic [31:0] present = record_memory[base + 1538];
@@ -521,7 +545,11 @@
       if (fill_window) begin
         if (fill != 300) fail($sformatf("strobe %0d with a partition in reset closed after %0d cycles", t0, fill));
       end else begin
-        if (fill < 256 || fill >= 300) fail($sformatf("strobe %0d fill cycles %0d", t0, fill));
+        if (own && quiet_fill >= 0 && queue_record[slot] != QUIET_RECORD) begin
+          if (fill != quiet_fill)
+            fail($sformatf("strobe %0d fill cycles %0d, against %0d with no slot writes during the lane's run", t0, fill, quiet_fill));
+        end else if (fill < 256 || fill >= 300) fail($sformatf("strobe %0d fill cycles %0d", t0, fill));
+        if (queue_record[slot] == QUIET_RECORD) quiet_fill = fill;
         if (fill > worst_fill) worst_fill = fill;
         if (first_valid_edge - 4 * t0 < fill + 1) fail($sformatf("strobe %0d first beat at %0d cycles, before its last write at %0d", t0, first_valid_edge - 4 * t0, fill));
         if (first_valid_edge - 4 * t0 > worst_first_beat) worst_first_beat = first_valid_edge - 4 * t0;
@@ -866,6 +894,7 @@
     beat = 0;
     first_valid_edge = -1;
     last_seq = -1;
+    last_drops = 0;
   endtask
 
   // test-mode clocking
@@ -1032,7 +1061,7 @@
 
   // frames on one receive port from ring cycle first on; with break_slot at 0 or above,
   // the counterclockwise port carries good slots below it and the clockwise port the rest
-  task automatic generate_frames(input int port, input int first, input int break_slot);
+  task automatic generate_frames(input int port, input int first, input int break_slot, input bit vary = 1'b0);
     int ring = port / 2;
     bit ccw = port % 2 == 1;
     for (int n = first; n < 16384; n++) begin
@@ -1044,7 +1073,7 @@
         logic [31:0] word_a;
         logic [15:0] word_b;
         bit good;
-        word_a = {slot_voltage(ring, slot), slot_status(ring, slot), 12'd5};
+        word_a = {slot_voltage(ring, slot), slot_status(ring, slot) + 4'(vary ? (n - first) / 280 : 0), 12'd5};
         word_b = {7'(slot), 9'd0};
         good = break_slot < 0 || (ccw ? slot < break_slot : slot >= break_slot);
         if (good) data = (j - 17) % 2 == 0 ? word_a : {word_b, crc16({word_a, word_b})};
@@ -1053,6 +1082,53 @@
     end
   endtask
 
+  // bank contention
+  // The counterclockwise frames trail the clockwise ones by 128 ring cycles and the break
+  // lies at slot 64, so both directions deliver slots of one bank in the same ring cycle,
+  // every second ring cycle from ring cycle 146 to 272 of each clockwise frame, and no slot
+  // arrives from 273 to 145. With vary set, the status of every slot steps with the frame,
+  // so that a result shows which frame its newest sample came from.
+  task automatic contention_traffic(input int first, input bit vary);
+    traffic_first = first;
+    traffic_lag = 128;
+    traffic_break = 64;
+    traffic_vary = vary;
+    for (int p = 0; p < 8; p++) generate_frames(p, first + (p % 2) * traffic_lag, traffic_break, vary);
+  endtask
+
+  // result words of a strobe at t0, as the record check takes them from the case files
+  task automatic traffic_expect(input int n, input int t0, output logic [31:0] fresh, output logic [31:0] stale,
+                                output logic [31:0] probe);
+    int ring = n / 128;
+    int slot = n % 128;
+    int last_word = traffic_first + 18 + 2 * slot + (traffic_break >= 0 && slot < traffic_break ? traffic_lag : 0);
+    int frame = (t0 - last_word) / 280;
+    int offset = t0 - last_word - 280 * frame;
+    logic [31:0] word = result_word(n, 1'b1);
+    fresh = {word[31:20], word[19:16] + 4'(traffic_vary ? frame : 0), word[15:0]};
+    stale = {word[31:20], word[19:16] + 4'(traffic_vary ? frame - 1 : 0), word[15:0]};
+    probe = offset <= 8 ? {23'd0, 1'b1, 8'(offset)} : 32'd0;
+  endtask
+
+  // a one-shot strobe whose record is checked like those of the case files
+  task automatic queued_strobe(input int t0, input bit quiet);
+    logic [1:0] response;
+    while (ring_cycle() < t0 - 8) ring_tick();
+    strobe_time[strobe_count] = t0;
+    strobe_record[strobe_count] = quiet ? QUIET_RECORD : OWN_RECORD;
+    axi_write(12'h00C, t0, 4'hF, response);
+    strobe_count++;
+    if (ring_cycle() > t0 - 4) fail($sformatf("strobe %0d written too late", t0));
+    if (response !== 2'b00) fail("STROBE_AT write response");
+  endtask
+
+  // from periodic records to queued ones, the counts taken from the last record
+  task automatic queue_records();
+    periodic = 1'b0;
+    epoch_fired = last_seq + 1;
+    drops = trailer[0][63:48];
+  endtask
+
   task automatic oneshot_strobe(input int lead);
     logic [1:0] response;
     axi_write(12'h00C, ring_cycle() + lead, 4'hF, response);
@@ -1123,6 +1199,7 @@
       int ring = order[index];
       logic [3:0] mask;
       bit arrived;
+      int missed = 0;
       mask = 4'hF & ~(4'b1 << ring);
       control_write({28'd0, mask}, 4'h1, response);
       repeat (3 * 280 + 40) ring_tick();
@@ -1133,98 +1210,44 @@
         continue;
       end
       for (int n = 0; n < 512; n++)
-        if (words[n] !== result_word(n, n / 128 == ring))
+        if (n / 128 == ring && words[n] === result_word(n, 1'b0)) missed++;
+        else if (words[n] !== result_word(n, n / 128 == ring))
           fail($sformatf("ring %0d alone: submodule %0d word %08x, expected %08x", ring, n, words[n], result_word(n, n / 128 == ring)));
+      if (missed > 0) begin
+        missed_results += missed;
+        fail($sformatf("ring %0d alone: %0d results of present submodules missing", ring, missed));
+      end
       if (trailer[2][15:0] !== 16'd300) fail($sformatf("ring %0d alone: fill cycles %0d, expected 300", ring, trailer[2][15:0]));
     end
     control_write(32'h0, 4'h1, response);
   endtask
 
-  // bank contention
-  // The counterclockwise frames trail the clockwise ones by 128 ring cycles and the break
-  // lies at slot 64, so both directions deliver slots of one bank in the same ring cycle,
-  // every second ring cycle from ring cycle 147 to 273 of each clockwise frame. Each pair's
-  // second write may wait no more than two cycles, so the lane gives way to the writes and
-  // no partition gets all of its results into the window. Records start with the fourth
-  // frame, once the break location has moved and every submodule holds two new samples.
+  // records under the contention
+  // The first strobe comes where no slot arrives until its lane has finished, and every later
+  // record of this traffic must take exactly as long, because a slot write never takes a bank
+  // that the lane requests. Three records follow at ring cycle 150 of their frames, then four
+  // pairs of strobes 77 to 80 ring cycles apart, and a last record once the pairs are done, so
+  // that a lane left running or a credit left owing shows in the records after it. Records
+  // start with the fourth frame, once the break location has moved and every submodule holds
+  // two new samples.
   task automatic contention_records();
     logic [1:0] response;
-    int first;
-    control_write(32'h0, 4'h1, response);
-    first = ring_cycle() + 4;
-    for (int p = 0; p < 8; p++) generate_frames(p, first + (p % 2) * 128, 64);
-    for (int frame = 3; frame < 6; frame++) begin
-      int strobe_at = first + 280 * frame + 150;
-      int missing [4] = '{0, 0, 0, 0};
-      bit arrived;
-      while (ring_cycle() < strobe_at - 8) ring_tick();
-      axi_write(12'h00C, strobe_at, 4'hF, response);
-      wait_record(arrived);
-      if (!arrived) begin
-        fail($sformatf("contention: no record for frame %0d", frame));
-        continue;
-      end
-      for (int n = 0; n < 512; n++) begin
-        if (words[n] === result_word(n, 1'b0)) missing[n / 128]++;
-        else if (words[n] !== result_word(n, 1'b1))
-          fail($sformatf("contention: frame %0d, submodule %0d word %08x, expected %08x", frame, n, words[n], result_word(n, 1'b1)));
-      end
-      for (int r = 0; r < 4; r++) begin
-        if (missing[r] == 0) fail($sformatf("contention: ring %0d delivered every result of frame %0d inside the window", r, frame));
-        if (missing[r] > contention_worst) contention_worst = missing[r];
-      end
-      round_robin_check($sformatf("contention frame %0d", frame));
-      if (debug) $display("contention frame %0d: missing %0d %0d %0d %0d, fill %0d", frame, missing[0], missing[1], missing[2], missing[3], trailer[2][15:0]);
-    end
-  endtask
-
-  // strobes that restart a running lane
-  // Under the contention above a lane takes about 345 cycles over its submodules, so a strobe
-  // 77 to 80 ring cycles after the previous one finds it running and restarts it. The results
-  // still in its pipeline then enter the new record too and are counted twice in the trailer,
-  // and the result-queue credits that they hold are never returned, so each restart slows the
-  // lane for good. The words are held to their results or the missing word. The trailer's sum
-  // and count, and a later record with the lane idle at its strobe, are held only with
-  // +strict_restarts, which the frozen RTL fails.
-  task automatic restart_records();
-    logic [1:0] response;
-    int first;
+    int times [13];
     int received;
-    int quiet = 0;
-    first = ring_cycle() + 4;
-    for (int p = 0; p < 8; p++) generate_frames(p, first + (p % 2) * 128, 64);
-    restart_strict = $test$plusargs("strict_restarts");
-    restart_loose = !restart_strict;
+    control_write(32'h0, 4'h1, response);
+    contention_traffic(ring_cycle() + 4, 1'b0);
+    queue_records();
     received = records_received;
+    times[0] = 280 * 3 + 10;
+    for (int frame = 3; frame < 6; frame++) times[frame - 2] = 280 * frame + 150;
     for (int pair = 0; pair < 4; pair++) begin
-      int strobe_at = first + 280 * (pair + 3) + 150;
-      while (ring_cycle() < strobe_at - 8) ring_tick();
-      axi_write(12'h00C, strobe_at, 4'hF, response);
-      while (ring_cycle() < strobe_at + 2) ring_tick();
-      axi_write(12'h00C, strobe_at + 77 + pair, 4'hF, response);
+      times[4 + 2 * pair] = 280 * (pair + 6) + 150;
+      times[5 + 2 * pair] = 280 * (pair + 6) + 227 + pair;
     end
-    while (quiet < 2000) begin
-      @(negedge clk_core);
-      quiet = vc_rec_valid === 1'b1 ? 0 : quiet + 1;
-    end
-    if (records_received - received != 8) fail($sformatf("restarts: %0d records for 8 strobes", records_received - received));
-    restart_loose = 1'b0;
-
-    if (restart_strict) begin
-      int strobe_at = first + 280 * 10 + 150;
-      int missing [4] = '{0, 0, 0, 0};
-      bit arrived;
-      while (ring_cycle() < strobe_at - 8) ring_tick();
-      axi_write(12'h00C, strobe_at, 4'hF, response);
-      wait_record(arrived);
-      if (!arrived) fail("restarts: no record after the restarts");
-      for (int n = 0; n < 512; n++)
-        if (words[n] === result_word(n, 1'b0)) missing[n / 128]++;
-      for (int r = 0; r < 4; r++)
-        if (missing[r] > contention_worst)
-          fail($sformatf("restarts: ring %0d misses %0d results after the restarts, against %0d before them", r, missing[r], contention_worst));
-    end
-    restart_strict = 1'b0;
+    times[12] = 280 * 11 + 150;
+    for (int index = 0; index < 13; index++) queued_strobe(traffic_first + times[index], index == 0);
+    drain_records();
+    if (records_received - received != 13) fail($sformatf("contention: %0d records for 13 strobes", records_received - received));
   endtask
 
   // after the case script of the resets run
@@ -1242,10 +1265,64 @@
     stretch_check();
     single_partition_records();
     contention_records();
-    restart_records();
     $display("resets tail: stretch, single-partition, contention and restart records checked");
   endtask
 
+  task automatic drain_records();
+    int wait_count = 0;
+    while ((strobe_next < strobe_count || queue_head != queue_tail) && wait_count < 20000) begin
+      @(negedge clk_core);
+      wait_count++;
+    end
+    if (queue_head != queue_tail || strobe_next < strobe_count) fail($sformatf("%0d records never arrived", queue_tail - queue_head));
+    repeat (100) @(negedge clk_core);
+    if (vc_rec_valid === 1'b1 && !periodic) fail("record beats with no strobe");
+  endtask
+
+  // slot latency
+  // The worst over the records checked so far, after which the bookkeeping starts afresh.
+  int worst_latency = -1;
+
+  task automatic latency_figure(input string name);
+    int worst = -1;
+    int bracketed = 0;
+    for (int n = 0; n < 512; n++) begin
+      if (latency_new[n] == 1000 && latency_old[n] == 0) continue;
+      if (latency_new[n] == latency_old[n] + 1) bracketed++;
+      if (latency_old[n] + 1 > worst) worst = latency_old[n] + 1;
+      if (latency_new[n] != 1000 && latency_new[n] <= latency_old[n])
+        $display("submodule %0d carried its new sample at offset %0d but not at %0d", n, latency_new[n], latency_old[n]);
+    end
+    $display("%s: slot latency %0d ring cycles, %0d slots with their latency bracketed", name, worst, bracketed);
+    if (worst > 5) fail($sformatf("%s: slot latency %0d ring cycles", name, worst));
+    if (bracketed < 16) fail($sformatf("%s: too few slots with their latency bracketed", name));
+    if (worst > worst_latency) worst_latency = worst;
+    for (int n = 0; n < 512; n++) begin
+      latency_new[n] = 1000;
+      latency_old[n] = 0;
+    end
+  endtask
+
+  // slot latency under the contention
+  // Two strobes a frame, 77 ring cycles apart and one ring cycle later in each frame, meet
+  // the pairs of slot writes at every offset, the second one as close behind the first
+  // record's lane as the strobe spacing allows.
+  task automatic contention_sweep();
+    logic [1:0] response;
+    int times [17];
+    latency_figure("case records");
+    control_write(32'h0, 4'h1, response);
+    contention_traffic(ring_cycle() + 4, 1'b1);
+    times[0] = 280 * 3 + 10;
+    for (int frame = 3; frame < 11; frame++) begin
+      times[2 * frame - 5] = 280 * frame + 157 + frame;
+      times[2 * frame - 4] = 280 * frame + 234 + frame;
+    end
+    for (int index = 0; index < 17; index++) queued_strobe(traffic_first + times[index], index == 0);
+    drain_records();
+    latency_figure("contention sweep");
+  endtask
+
   // long runs for the 16-bit counters
   // 16,400 commands for every ring carry each RING_CMD sent count past bit 14.
   localparam int LONG_COMMANDS = 16400;
@@ -1422,38 +1499,16 @@
       endcase
     end
 
-    // drain the records still expected
-    begin
-      automatic int wait_count = 0;
-      while ((strobe_next < strobe_count || queue_head != queue_tail) && wait_count < 20000) begin
-        @(negedge clk_core);
-        wait_count++;
-      end
-      if (queue_head != queue_tail || strobe_next < strobe_count) fail($sformatf("%0d records never arrived", queue_tail - queue_head));
-    end
-    repeat (100) @(negedge clk_core);
-    if (vc_rec_valid === 1'b1 && !periodic) fail("record beats with no strobe");
+    drain_records();
     if (test == "resets") partition_tail();
+    if (latency_mode) contention_sweep();
 
     $display("records checked %0d, received %0d, periodic %0d, dropped %0d", records_checked, records_received, periodic_records, drops);
     $display("commands sent on rings 0 to 3: %0d %0d %0d %0d, frames checked %0d", commands_sent[0], commands_sent[1], commands_sent[2], commands_sent[3], frames_checked);
     if (worst_first_beat >= 0) $display("strobe to first record beat, worst %0d cycles", worst_first_beat);
-    if (latency_mode) begin
-      automatic int worst = -1;
-      automatic int bracketed = 0;
-      for (int n = 0; n < 512; n++) begin
-        if (latency_new[n] == 1000 && latency_old[n] == 0) continue;
-        if (latency_new[n] == latency_old[n] + 1) bracketed++;
-        if (latency_old[n] + 1 > worst) worst = latency_old[n] + 1;
-        if (latency_new[n] != 1000 && latency_new[n] <= latency_old[n])
-          $display("submodule %0d carried its new sample at offset %0d but not at %0d", n, latency_new[n], latency_old[n]);
-      end
-      $display("slots with their latency bracketed %0d", bracketed);
-      if (worst > 5) fail($sformatf("slot latency %0d ring cycles", worst));
-      if (bracketed < 16) fail("too few slots with their latency bracketed");
-      $display("FIGURE slot_latency_ring_cycles %0d", worst);
-    end
+    if (latency_mode) $display("FIGURE slot_latency_ring_cycles %0d", worst_latency);
     if (worst_fill >= 0) $display("FIGURE interp_cycles %0d", worst_fill);
+    if (records_checked > 0) $display("FIGURE missed_results %0d", missed_results);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
