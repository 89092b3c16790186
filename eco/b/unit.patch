--- a/tests/unit/ctrl_tb_register.sv
+++ b/tests/unit/ctrl_tb_register.sv
@@ -49,6 +49,7 @@
   logic pair_outside_run = 1'b0;
   logic reserved_code = 1'b0;
   logic overflow = 1'b0;
+  logic continue_mismatch = 1'b0;
 
   int errors = 0;
   int checks = 0;
@@ -114,6 +115,7 @@
     .starved(starved),
     .pair_outside_run(pair_outside_run),
     .reserved_code(reserved_code),
+    .continue_mismatch(continue_mismatch),
     .overflow(overflow),
     .clearing(1'b0),
     .tile_held(1'b1),
@@ -385,6 +387,42 @@
     access(1'b1, 8'h03, 32'd3, status, value, latency);
     read_register(8'h03, 32'd0, "ERROR cleared");
 
+    $display("[tb] ERROR bit 2: sticky and cleared on its own, a set beats a clear");
+    @(negedge core_clk);
+    continue_mismatch = 1'b1;
+    @(negedge core_clk);
+    continue_mismatch = 1'b0;
+    read_register(8'h03, 32'd4, "ERROR bit 2 set");
+    access(1'b1, 8'h03, 32'd3, status, value, latency);
+    read_register(8'h03, 32'd4, "ERROR bit 2 kept by a clear of bits 0 and 1");
+    @(negedge core_clk);
+    pair_outside_run = 1'b1;
+    reserved_code = 1'b1;
+    @(negedge core_clk);
+    pair_outside_run = 1'b0;
+    reserved_code = 1'b0;
+    read_register(8'h03, 32'd7, "ERROR all three set");
+    access(1'b1, 8'h03, 32'd4, status, value, latency);
+    read_register(8'h03, 32'd3, "ERROR bit 2 cleared alone");
+    access(1'b1, 8'h03, 32'd3, status, value, latency);
+    read_register(8'h03, 32'd0, "ERROR cleared");
+    @(negedge core_clk);
+    continue_mismatch = 1'b1;
+    @(negedge core_clk);
+    continue_mismatch = 1'b0;
+    fork
+      access(1'b1, 8'h03, 32'd4, status, value, latency);
+      begin
+        @(negedge core_clk iff (u_regs.write_take && u_regs.access_address == 8'h03));
+        continue_mismatch = 1'b1;
+        @(negedge core_clk);
+        continue_mismatch = 1'b0;
+      end
+    join
+    read_register(8'h03, 32'd4, "ERROR bit 2 set in the cycle of its clear");
+    access(1'b1, 8'h03, 32'd4, status, value, latency);
+    read_register(8'h03, 32'd0, "ERROR bit 2 cleared");
+
     $display("[tb] performance counters");
     access(1'b1, 8'h01, 32'd1, status, value, latency);
     repeat (5) events(0, 0, 0, 1);
--- a/tests/unit/ctrl_tb_stream.sv
+++ b/tests/unit/ctrl_tb_stream.sv
@@ -6,7 +6,8 @@
 
   localparam int COLUMNS = 8;
   localparam int DRAIN_CYCLES = 2 * COLUMNS;
-  localparam int TILES = 7;
+  localparam int TILES = 9;
+  localparam int RANDOM_TILES = 6;
 
   logic clk = 1'b0;
   logic reset = 1'b1;
@@ -70,6 +71,7 @@
   logic starved;
   logic pair_outside_run;
   logic reserved_code;
+  logic continue_mismatch;
   logic tile_held;
   logic run_open;
   logic close_pending;
@@ -81,7 +83,10 @@
 
   always #625 clk = ~clk;
 
-  wge_rulebook u_rulebook (.*);
+  // connect by position, since the ECO B rulebook names its write data port list_write_word
+  wge_rulebook u_rulebook (clk, reset, reset_early, clearing, rb_tvalid, rb_tready, rb_tdata, rb_tuser, rb_tlast,
+                           entry_read, entry_available, entry_valid, entry_data, list_waiting, list_enable, list_write,
+                           list_address, list_write_data, list_read_data_0, list_read_data_1);
   wge_fill u_fill (.*);
   wge_gather #(.COLUMNS(COLUMNS)) u_gather (.*);
 
@@ -135,7 +140,8 @@
     checks++;
     if (got !== want) begin
       errors++;
-      if (errors < 20) begin
+      // Print the first 40 mismatches, since a bad copy can fail 15 times in the runs over many buffers alone.
+      if (errors <= 40) begin
         $display("[tb] MISMATCH %s at cycle %0d: got %h, expected %h", what, cycle, got, want);
       end
     end
@@ -160,6 +166,7 @@
   logic [33:0] entries[$];
   int expected_outside = 0;
   int expected_reserved = 0;
+  int expected_mismatch = 0;
   int pair_count = 0;
 
   function automatic logic [33:0] marker(int code, int offset);
@@ -196,7 +203,21 @@
     end else begin
       case (entry[2:0])
         3'd0: ;
-        3'd1, 3'd2, 3'd3, 3'd4: begin
+        3'd2: begin
+          // a continue of the open run's offset is passed over, any other acts as offset start
+          if (!(open && entry[12:8] == offset)) begin
+            if (open) begin
+              item.close = 1'b1;
+              item.offset = offset;
+              item.scale = scale_of[tile];
+              expected.push_back(item);
+            end
+            expected_mismatch++;
+            open = 1'b1;
+            offset = entry[12:8];
+          end
+        end
+        3'd1, 3'd3, 3'd4: begin
           if (open) begin
             item.close = 1'b1;
             item.offset = offset;
@@ -228,11 +249,17 @@
     end
     for (int r = 0; r < runs; r++) begin
       int length;
-      entries.push_back(marker((!plain && ($urandom % 4 == 0)) ? 2 : 1, $urandom % 32));
+      int run_offset;
+      run_offset = $urandom % 32;
+      entries.push_back(marker((!plain && ($urandom % 4 == 0)) ? 2 : 1, run_offset));
       length = plain ? 6 + 5 * r : (($urandom % 5 == 0) ? 0 : 1 + ($urandom % 40));
       for (int i = 0; i < length; i++) begin
         logic [1:0] valid;
         valid = plain ? ((i % 3 == 0) ? 2'b01 : (i % 3 == 1) ? 2'b11 : 2'b10) : 2'(1 + ($urandom % 3));
+        // a continue of the run's own offset, which the buffer cut may put at a buffer start
+        if (!plain && ($urandom % 12 == 0)) begin
+          entries.push_back(marker(2, run_offset));
+        end
         entries.push_back(pair_entry(tile, valid));
         if (!plain && ($urandom % 40 == 0)) begin
           entries.push_back(marker(5 + ($urandom % 3), 0));
@@ -309,16 +336,38 @@
     end
   endtask
 
+  // run left open by the entries sent
+  bit sent_open = 1'b0;
+  logic [4:0] sent_offset = '0;
+  bit beat_skipped = 1'b0;
+  int buffers_sent = 0;
+
+  function automatic void follow_run(input logic [33:0] entry);
+    if (entry[33:32] == 2'b00 && (entry[2:0] == 3'd1 || entry[2:0] == 3'd2)) begin
+      sent_open = 1'b1;
+      sent_offset = entry[12:8];
+    end else if (entry[33:32] == 2'b00 && (entry[2:0] == 3'd3 || entry[2:0] == 3'd4)) begin
+      sent_open = 1'b0;
+    end
+  endfunction
+
   task automatic send_buffer(input int index);
     for (int n = 0; n < buffers[index].size(); n += 2) begin
       rb_tdata = {buffers[index][n+1][31:0], buffers[index][n][31:0]};
       rb_tuser = {buffers[index][n+1][33:32], buffers[index][n][33:32]};
       rb_tlast = (n + 2 == buffers[index].size()) && (buffers[index].size() < 256 || $urandom % 2 == 0);
+      // A buffer's first beat with a continue of the open run and then a pair, not closing the buffer, is skipped.
+      beat_skipped = (n == 0) && !rb_tlast && sent_open && buffers[index][0][33:32] == 2'b00
+                     && buffers[index][0][2:0] == 3'd2 && buffers[index][0][12:8] == sent_offset
+                     && buffers[index][1][33:32] != 2'b00;
+      follow_run(buffers[index][n]);
+      follow_run(buffers[index][n+1]);
       repeat ($urandom % (list_gap + 1)) @(negedge clk);
       rb_tvalid = 1'b1;
       wait_transfer(1'b1);
       rb_tvalid = 1'b0;
     end
+    buffers_sent++;
   endtask
 
   // compare what reaches the array with the reference
@@ -326,6 +375,7 @@
   int entered_pairs = 0;
   int outside_seen = 0;
   int reserved_seen = 0;
+  int mismatch_seen = 0;
   int quiet = 0;
   longint last_pair_cycle = -1;
   longint last_close_cycle = -100;
@@ -336,12 +386,18 @@
   bit in_readout = 1'b0;
   int fill_last = -5;
   int list_last = -5;
+  bit list_last_skipped = 1'b0;
+  int skipped_beats = 0;
+  int beats_at_once = 0;
 
-  // strict spacing while every pair-list buffer of a case is closed before its run opens
+  // strict spacing in the directed runs
   bit spacing_strict = 1'b0;
   int spacing_checked = 0;
+  int spacing_lost = 0;
+  int spacing_lost_expected = 0;
   bit spacing_gap = 1'b0;
   longint run_cycles[$];
+  longint stretch_first;
 
   // cover the offset start that issues the next entry's first pair with it
   int start_with_single = 0;
@@ -358,14 +414,19 @@
     if (!reset) begin
       if (pair_outside_run) outside_seen++;
       if (reserved_code) reserved_seen++;
+      if (continue_mismatch) mismatch_seen++;
       if (pair_enter) entered_pairs++;
       if (fill_tvalid & fill_tready) begin
         check("fill beats at most every second cycle", cycle - fill_last > 1, 1'b1);
         fill_last = int'(cycle);
       end
       if (rb_tvalid & rb_tready) begin
-        check("rulebook beats at most every second cycle", cycle - list_last > 1, 1'b1);
+        check("rulebook beats at most every second cycle, or at once after a skipped beat",
+              cycle - list_last > 1 || (cycle - list_last == 1 && list_last_skipped), 1'b1);
+        if (cycle - list_last == 1 && list_last_skipped) beats_at_once++;
+        if (beat_skipped) skipped_beats++;
         list_last = int'(cycle);
+        list_last_skipped = beat_skipped;
       end
       if (quiet > 0) begin
         check("nothing enters during a drain", in_valid | in_close, 1'b0);
@@ -397,9 +458,14 @@
         if (last_pair_cycle >= 0 && last_close_cycle < last_pair_cycle) begin
           run_gaps.push_back(int'(cycle - last_pair_cycle));
           if (spacing_strict) begin
-            check("pair one cycle after the last of its run", cycle - last_pair_cycle, 1);
+            if (spacing_lost_expected == 0) begin
+              check("pair one cycle after the last of its run", cycle - last_pair_cycle, 1);
+            end
             spacing_checked++;
-            if (cycle - last_pair_cycle != 1) spacing_gap = 1'b1;
+            if (cycle - last_pair_cycle != 1) begin
+              spacing_gap = 1'b1;
+              spacing_lost += int'(cycle - last_pair_cycle) - 1;
+            end
           end
         end
         run_cycles.push_back(cycle);
@@ -422,8 +488,15 @@
         quiet = DRAIN_CYCLES;
         last_close_cycle = cycle;
         if (spacing_gap) begin
+          // print each stretch of consecutive cycles as its first and last
           $write("[tb] run closed at cycle %0d, its pairs at cycles", cycle);
-          foreach (run_cycles[i]) $write(" %0d", run_cycles[i] - run_cycles[0]);
+          foreach (run_cycles[i]) begin
+            if (i == 0 || run_cycles[i] != run_cycles[i-1] + 1) stretch_first = run_cycles[i];
+            if (i == run_cycles.size() - 1 || run_cycles[i+1] != run_cycles[i] + 1) begin
+              if (stretch_first == run_cycles[i]) $write(" %0d", stretch_first - run_cycles[0]);
+              else $write(" %0d-%0d", stretch_first - run_cycles[0], run_cycles[i] - run_cycles[0]);
+            end
+          end
           $display(" from %0d", run_cycles[0]);
           spacing_gap = 1'b0;
         end
@@ -441,28 +514,71 @@
     end
   endtask
 
+  // build one run of offset 4 over many buffers
+  // The first buffer opens the run, each full buffer goes on with a continue and 255 one-pair entries, and the last
+  // holds a continue, eight one-pair entries, a readout and an end of tile.
+  task automatic split_run(input int per_entry, input int first_pairs, input int full_buffers);
+    logic [33:0] buffer[$];
+    int tile;
+    tile = spacing_tile;
+    buffer.push_back(marker(1, 4));
+    for (int pair = 0; pair < first_pairs; pair += per_entry) begin
+      buffer.push_back(pair_entry(tile, per_entry == 2 ? 2'b11 : 2'b01));
+    end
+    buffers.push_back(buffer);
+    repeat (full_buffers) begin
+      buffer = '{marker(2, 4)};
+      repeat (255) buffer.push_back(pair_entry(tile, 2'b01));
+      buffers.push_back(buffer);
+    end
+    buffer = '{marker(2, 4)};
+    repeat (8) buffer.push_back(pair_entry(tile, 2'b01));
+    buffer.push_back(marker(4, 0));
+    buffer.push_back(marker(3, 0));
+    buffer.push_back(marker(0, 0));
+    buffers.push_back(buffer);
+  endtask
+
   // model and send the cases in buffers, closed ahead of the tile or behind it, and count the spacings checked
   int spacing_tile = 0;
   bit spacing_open = 1'b0;
   logic [4:0] spacing_offset;
 
-  task automatic spacing_case(input string name, input bit tile_first, input int gaps);
+  task automatic spacing_case(input string name, input bit tile_first, input int gaps, input int lost = 0);
     int tile_sent;
+    int pairs_before;
+    int issued_before;
+    int mismatches_before;
+    int seen_before;
     tile_sent = spacing_tile;
+    pairs_before = pair_count;
+    issued_before = issued_pairs;
+    mismatches_before = expected_mismatch;
+    seen_before = mismatch_seen;
     foreach (buffers[b]) foreach (buffers[b][i]) model(buffers[b][i], spacing_tile, spacing_open, spacing_offset);
     spacing_checked = 0;
+    spacing_lost = 0;
+    spacing_lost_expected = lost;
     spacing_strict = 1'b1;
     if (tile_first) send_tile(tile_sent);
-    foreach (buffers[b]) send_buffer(b);
-    if (!tile_first) begin
-      // let the gather fill its queue and wait for the tile
-      repeat (20) @(negedge clk);
-      send_tile(tile_sent);
-    end
+    // Only two buffers fit, so the tile goes in beside a longer list, once its first two buffers are in.
+    buffers_sent = 0;
+    fork
+      foreach (buffers[b]) send_buffer(b);
+      if (!tile_first) begin
+        // let the gather fill its queue and wait for the tile
+        wait (buffers_sent >= 2 || buffers_sent == buffers.size());
+        repeat (20) @(negedge clk);
+        send_tile(tile_sent);
+      end
+    join
     settle();
     spacing_strict = 1'b0;
     check({name, ": pair spacings checked"}, spacing_checked, gaps);
-    $display("[tb] %s: %0d pair spacings checked", name, spacing_checked);
+    check({name, ": cycles lost between pairs"}, spacing_lost, lost);
+    check({name, ": pairs issued"}, issued_pairs - issued_before, pair_count - pairs_before);
+    check({name, ": continue mismatches"}, mismatch_seen - seen_before, expected_mismatch - mismatches_before);
+    $display("[tb] %s: %0d pair spacings checked, lost cycles %0d", name, spacing_checked, spacing_lost);
     buffers = {};
   endtask
 
@@ -527,30 +643,161 @@
                         pair_entry(1, 2'b01), marker(3, 0)});
     spacing_case("runs behind readouts", 1'b1, 13);
 
-    $display("[tb] phase 2: random traffic over %0d tiles with gaps, refills, readouts and bad entries", TILES - 1);
+    // one run over two buffers, continued at the second buffer's start
+    buffers.push_back('{marker(1, 4), pair_entry(2, 2'b11), pair_entry(2, 2'b11), pair_entry(2, 2'b11),
+                        pair_entry(2, 2'b11), pair_entry(2, 2'b11), pair_entry(2, 2'b11), pair_entry(2, 2'b11),
+                        pair_entry(2, 2'b11), marker(0, 0)});
+    buffers.push_back('{marker(2, 4), pair_entry(2, 2'b01), pair_entry(2, 2'b01), pair_entry(2, 2'b01),
+                        pair_entry(2, 2'b01), pair_entry(2, 2'b01), pair_entry(2, 2'b01), pair_entry(2, 2'b01),
+                        pair_entry(2, 2'b01), marker(4, 0), marker(3, 0), marker(0, 0)});
+    spacing_case("run continued behind two-pair entries", 1'b0, 23);
+    buffers.push_back('{marker(1, 9), pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01),
+                        pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01)});
+    buffers.push_back('{marker(2, 9), pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01),
+                        pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01), pair_entry(3, 2'b01),
+                        marker(3, 0), marker(0, 0)});
+    spacing_case("run continued behind one-pair entries", 1'b0, 13);
+
+    $display("[tb] runs over three or more buffers, each continued by a skipped beat");
+    split_run(1, 17, 1);
+    spacing_case("run over three buffers", 1'b0, 279);
+    split_run(2, 18, 2);
+    spacing_case("run over four buffers", 1'b0, 535);
+    split_run(1, 17, 10);
+    spacing_case("run over twelve buffers", 1'b0, 2574);
+
+    $display("[tb] continues at a buffer start that are not skipped");
+    begin
+      logic [33:0] opening[$];
+      logic [33:0] following[$];
+
+      // open with two-pair entries, then a one-beat buffer that its continue and pair close
+      opening = '{marker(1, 6)};
+      repeat (9) opening.push_back(pair_entry(spacing_tile, 2'b11));
+      buffers.push_back(opening);
+      buffers.push_back('{marker(2, 6), pair_entry(spacing_tile, 2'b01)});
+      buffers.push_back('{marker(3, 0), marker(0, 0)});
+      spacing_case("continue and pair that close their buffer", 1'b0, 18);
+
+      // open again, then a continue followed by a marker, which costs the gather a cycle without a pair
+      opening = '{marker(1, 8)};
+      repeat (9) opening.push_back(pair_entry(spacing_tile, 2'b11));
+      following = '{marker(2, 8), marker(2, 8)};
+      repeat (6) following.push_back(pair_entry(spacing_tile, 2'b01));
+      buffers.push_back(opening);
+      buffers.push_back(following);
+      buffers.push_back('{marker(3, 0), marker(0, 0)});
+      spacing_case("continue followed by a marker", 1'b0, 23, 1);
+    end
+
+    $display("[tb] phase 2: random traffic over %0d tiles with gaps, refills, readouts and bad entries", RANDOM_TILES);
     entries = {};
     buffers = {};
-    for (int t = 1; t < TILES; t++) build_tile_entries(t, 1'b0);
+    for (int t = 1; t <= RANDOM_TILES; t++) build_tile_entries(t, 1'b0);
     cut_buffers(1'b0);
     foreach (entries[i]) model(entries[i], tile, open, offset);
     fill_gap = 3;
     list_gap = 3;
     fork
-      for (int t = 1; t < TILES; t++) send_tile(t);
+      for (int t = 1; t <= RANDOM_TILES; t++) send_tile(t);
       for (int b = 0; b < buffers.size(); b++) send_buffer(b);
     join
     settle();
     $display("[tb] phase 2: %0d pair-list buffers, %0d pairs issued in all, %0d readouts", buffers.size(), issued_pairs, readouts_seen);
 
+    $display("[tb] buffers that begin with a continue of a closed run or with a pair entry, on tiles 0 to 2 again");
+    buffers = {};
+    spacing_tile = 0;
+    begin
+      logic [33:0] opening[$];
+      logic [33:0] following[$];
+      logic [33:0] pair_as_marker;
+      int mismatch_before;
+
+      // close run 11 with a readout, then begin the next buffer with a continue of offset 11 and a pair, which opens
+      // a run with a continue mismatch
+      mismatch_before = expected_mismatch;
+      opening = '{marker(1, 11)};
+      repeat (4) opening.push_back(pair_entry(spacing_tile, 2'b01));
+      opening.push_back(marker(4, 0));
+      following = '{marker(2, 11)};
+      repeat (4) following.push_back(pair_entry(spacing_tile, 2'b01));
+      following.push_back(marker(3, 0));
+      buffers.push_back(opening);
+      buffers.push_back(following);
+      spacing_case("continue of a run closed by a readout", 1'b0, 6);
+
+      // the end of tile above closed the run of offset 11, so this continue opens a run as well
+      following = '{marker(2, 11)};
+      repeat (4) following.push_back(pair_entry(spacing_tile, 2'b01));
+      following.push_back(marker(3, 0));
+      buffers.push_back(following);
+      spacing_case("continue of a run closed by an end of tile", 1'b0, 3);
+      check("continues of closed runs act as offset starts in the model", expected_mismatch - mismatch_before, 2);
+
+      // The second buffer breaks the rule that every buffer starts with a marker, and the case only records what
+      // the block does with it. Its first pair entry, whose payload would read as a continue of the open run 14,
+      // issues in that run with the pairs behind it.
+      opening = '{marker(1, 14)};
+      repeat (5) opening.push_back(pair_entry(spacing_tile, 2'b01));
+      pair_as_marker = pair_entry(spacing_tile, 2'b01);
+      pair_as_marker[2:0] = 3'd2;
+      pair_as_marker[12:8] = 5'd14;
+      following = '{pair_as_marker};
+      repeat (3) following.push_back(pair_entry(spacing_tile, 2'b01));
+      following.push_back(marker(3, 0));
+      following.push_back(marker(0, 0));
+      buffers.push_back(opening);
+      buffers.push_back(following);
+      spacing_case("buffer that begins with a pair entry", 1'b0, 8);
+    end
+
+    $display("[tb] phase 3: continue markers of the open run's offset and of others, over two tiles");
+    entries = {};
+    buffers = {};
+    begin
+      logic [33:0] first[$];
+      logic [33:0] second[$];
+      logic [33:0] third[$];
+      int mismatch_before;
+      int t;
+      t = RANDOM_TILES + 1;
+      mismatch_before = expected_mismatch;
+      // no run open, then the open run's offset twice, then another offset
+      first = '{marker(2, 4), pair_entry(t, 2'b11), marker(2, 4), pair_entry(t, 2'b01), marker(2, 4),
+                marker(2, 4), pair_entry(t, 2'b10), marker(2, 7), pair_entry(t, 2'b11), pair_entry(t, 2'b11)};
+      // a run split at a buffer start, a continue of another offset at the next one
+      second = '{marker(2, 7), pair_entry(t, 2'b11), pair_entry(t, 2'b01), marker(0, 0)};
+      third = '{marker(2, 12), pair_entry(t, 2'b10), marker(4, 0), marker(2, 12), pair_entry(t, 2'b11),
+                marker(3, 12), marker(2, 12), pair_entry(t + 1, 2'b01), marker(1, 3), marker(2, 3),
+                marker(3, 0), marker(0, 0)};
+      buffers.push_back(first);
+      buffers.push_back(second);
+      buffers.push_back(third);
+      foreach (buffers[b]) foreach (buffers[b][i]) model(buffers[b][i], tile, open, offset);
+      check("phase 3 mismatches in the model", expected_mismatch - mismatch_before, 5);
+      fork
+        begin
+          send_tile(t);
+          send_tile(t + 1);
+        end
+        for (int b = 0; b < buffers.size(); b++) send_buffer(b);
+      join
+      settle();
+    end
+    $display("[tb] phase 3: %0d pairs issued in all, %0d continue mismatches", issued_pairs, mismatch_seen);
+
     check("every expected item seen", expected.size(), 0);
     check("pairs issued", issued_pairs, pair_count);
     check("pairs entering the accumulate stage", entered_pairs, pair_count);
     check("pairs outside a run reported", outside_seen, expected_outside);
     check("reserved codes reported", reserved_seen, expected_reserved);
+    check("continue mismatches reported", mismatch_seen, expected_mismatch);
     check("tiles all released", {tile_loaded, u_gather.run_open}, 3'b000);
     $display("[tb] %0d outside-run entries, %0d reserved codes", expected_outside, expected_reserved);
     $display("[tb] %0d runs opened with a one-pair entry behind, %0d with a two-pair entry", start_with_single, start_with_double);
     check("both lookahead cases seen", (start_with_single > 0) && (start_with_double > 0), 1'b1);
+    $display("[tb] %0d skipped beats, %0d beats taken in the cycle after one", skipped_beats, beats_at_once);
     $display("[tb] %0d checks", checks);
     if (errors == 0) begin
       $display("[tb] PASS");
