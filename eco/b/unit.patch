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
@@ -160,6 +162,7 @@
   logic [33:0] entries[$];
   int expected_outside = 0;
   int expected_reserved = 0;
+  int expected_mismatch = 0;
   int pair_count = 0;
 
   function automatic logic [33:0] marker(int code, int offset);
@@ -196,7 +199,21 @@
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
@@ -228,11 +245,17 @@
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
@@ -326,6 +349,7 @@
   int entered_pairs = 0;
   int outside_seen = 0;
   int reserved_seen = 0;
+  int mismatch_seen = 0;
   int quiet = 0;
   longint last_pair_cycle = -1;
   longint last_close_cycle = -100;
@@ -358,6 +382,7 @@
     if (!reset) begin
       if (pair_outside_run) outside_seen++;
       if (reserved_code) reserved_seen++;
+      if (continue_mismatch) mismatch_seen++;
       if (pair_enter) entered_pairs++;
       if (fill_tvalid & fill_tready) begin
         check("fill beats at most every second cycle", cycle - fill_last > 1, 1'b1);
@@ -527,26 +552,77 @@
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
