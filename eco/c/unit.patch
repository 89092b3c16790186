--- a/tests/unit/ctrl_tb_register.sv
+++ b/tests/unit/ctrl_tb_register.sv
@@ -33,6 +33,7 @@
 
   logic pair_enter = 1'b0;
   logic drain_start = 1'b0;
+  logic empty_close = 1'b0;
   logic draining = 1'b0;
   logic starved = 1'b1;
   logic pair_outside_run = 1'b0;
@@ -95,6 +96,7 @@
     .access_status(access_status),
     .pair_enter(pair_enter),
     .drain_start(drain_start),
+    .empty_close(empty_close),
     .draining(draining),
     .starved(starved),
     .pair_outside_run(pair_outside_run),
@@ -418,6 +420,29 @@
     read_register(8'h0A, 32'd68, "PERF_BUSY");
     read_register(8'h0B, 32'd18, "PERF_STALL_MAX");
 
+    $display("[tb] performance counters with empty runs, which close without a drain");
+    access(1'b1, 8'h01, 32'd1, status, value, latency);
+    repeat (5) events(0, 0, 0, 1);
+    for (int cycle = 0; cycle <= 60; cycle++) begin
+      bit enter;
+      bit start;
+      bit drain;
+      bit idle_gather;
+      enter = (cycle <= 4) || (cycle == 40) || (cycle == 41);
+      start = (cycle == 6) || (cycle == 43);
+      drain = (cycle >= 5 && cycle <= 21) || (cycle >= 42 && cycle <= 58);
+      idle_gather = (cycle >= 59);
+      events(enter, start, drain, idle_gather);
+      empty_close = (cycle == 30) || (cycle == 35);
+    end
+    events(0, 0, 0, 1);
+    empty_close = 1'b0;
+    repeat (10) events(0, 0, 0, 1);
+    read_register(8'h08, 32'd7, "PERF_PAIRS with empty runs");
+    read_register(8'h09, 32'd4, "PERF_RUNS counts the empty runs");
+    read_register(8'h0A, 32'd59, "PERF_BUSY with empty runs");
+    read_register(8'h0B, 32'd25, "PERF_STALL_MAX ends at the empty close");
+
     $display("[tb] counter clear wins over an increment");
     @(negedge core_clk);
     pair_enter = 1'b1;
--- a/tests/unit/ctrl_tb_stream.sv
+++ b/tests/unit/ctrl_tb_stream.sv
@@ -6,7 +6,7 @@
 
   localparam int COLUMNS = 8;
   localparam int DRAIN_CYCLES = 2 * COLUMNS;
-  localparam int TILES = 9;
+  localparam int TILES = 10;
   localparam int RANDOM_TILES = 6;
 
   logic clk = 1'b0;
@@ -72,6 +72,7 @@
   logic pair_outside_run;
   logic reserved_code;
   logic continue_mismatch;
+  logic empty_close;
   logic tile_held;
   logic run_open;
   logic close_pending;
@@ -163,6 +164,8 @@
   int expected_outside = 0;
   int expected_reserved = 0;
   int expected_mismatch = 0;
+  int expected_empty = 0;
+  int run_pairs = 0;
   int pair_count = 0;
 
   function automatic logic [33:0] marker(int code, int offset);
@@ -179,6 +182,18 @@
     return {valid, payload};
   endfunction
 
+  // close the open run: a run with pairs drains, an empty one closes without a drain
+  task automatic close_run(input logic [4:0] offset, input int tile);
+    item_t item;
+    item = '{close: 1'b1, readout: 1'b0, feature: 'x, gradient: 'x, offset: offset, scale: scale_of[tile]};
+    if (run_pairs > 0) begin
+      expected.push_back(item);
+    end else begin
+      expected_empty++;
+    end
+    run_pairs = 0;
+  endtask
+
   // reference of the gather rules
   task automatic model(input logic [33:0] entry, inout int tile, inout bit open, inout logic [4:0] offset);
     item_t item;
@@ -193,6 +208,7 @@
             item.gradient = tile_gradient[tile][entry[16*p+8 +: 8]];
             expected.push_back(item);
             pair_count++;
+            run_pairs++;
           end
         end
       end
@@ -203,10 +219,7 @@
           // a continue of the open run's offset is passed over, any other acts as offset start
           if (!(open && entry[12:8] == offset)) begin
             if (open) begin
-              item.close = 1'b1;
-              item.offset = offset;
-              item.scale = scale_of[tile];
-              expected.push_back(item);
+              close_run(offset, tile);
             end
             expected_mismatch++;
             open = 1'b1;
@@ -215,10 +228,7 @@
         end
         3'd1, 3'd3, 3'd4: begin
           if (open) begin
-            item.close = 1'b1;
-            item.offset = offset;
-            item.scale = scale_of[tile];
-            expected.push_back(item);
+            close_run(offset, tile);
           end
           open = (entry[2:0] <= 3'd2);
           offset = entry[12:8];
@@ -350,6 +360,10 @@
   int outside_seen = 0;
   int reserved_seen = 0;
   int mismatch_seen = 0;
+  int empty_seen = 0;
+  bit measure_empty = 1'b0;
+  longint last_empty_cycle = -1;
+  int empty_gaps[$];
   int quiet = 0;
   longint last_pair_cycle = -1;
   longint last_close_cycle = -100;
@@ -377,6 +391,13 @@
       if (pair_outside_run) outside_seen++;
       if (reserved_code) reserved_seen++;
       if (continue_mismatch) mismatch_seen++;
+      if (empty_close) empty_seen++;
+      // from an empty close to whatever the gather issues next
+      if (measure_empty && last_empty_cycle >= 0 && (in_valid || in_close || empty_close || readout_start)) begin
+        empty_gaps.push_back(int'(cycle - last_empty_cycle));
+        last_empty_cycle = -1;
+      end
+      if (empty_close) last_empty_cycle = cycle;
       if (pair_enter) entered_pairs++;
       if (fill_tvalid & fill_tready) begin
         check("fill beats at most every second cycle", cycle - fill_last > 1, 1'b1);
@@ -543,12 +564,39 @@
     end
     $display("[tb] phase 3: %0d pairs issued in all, %0d continue mismatches", issued_pairs, mismatch_seen);
 
+    $display("[tb] phase 4: empty runs in a row, before a run and before a readout, with the tile loaded");
+    entries = {};
+    buffers = {};
+    begin
+      int t;
+      t = RANDOM_TILES + 3;
+      send_tile(t);
+      last_empty_cycle = -1;
+      measure_empty = 1'b1;
+      // run 13 issues its one pair in its opening cycle and is closed in the next, so it must drain
+      buffers.push_back('{marker(1, 5), marker(1, 6), marker(2, 6), marker(1, 8), marker(1, 9), pair_entry(t, 2'b11),
+                          pair_entry(t, 2'b01), marker(1, 10), marker(2, 11), marker(4, 0), marker(1, 12),
+                          pair_entry(t, 2'b10), marker(1, 13), pair_entry(t, 2'b01), marker(1, 14), marker(1, 15),
+                          pair_entry(t, 2'b11), marker(3, 0)});
+      foreach (buffers[0][i]) model(buffers[0][i], tile, open, offset);
+      send_buffer(0);
+      settle();
+      measure_empty = 1'b0;
+      foreach (empty_gaps[i]) check("empty close to the next issue, no drain between", empty_gaps[i] < DRAIN_CYCLES, 1'b1);
+      check("empty closes measured", empty_gaps.size(), 6);
+      $write("[tb] phase 4: cycles from an empty close to the next issue:");
+      foreach (empty_gaps[i]) $write(" %0d", empty_gaps[i]);
+      $display("");
+    end
+
     check("every expected item seen", expected.size(), 0);
     check("pairs issued", issued_pairs, pair_count);
     check("pairs entering the accumulate stage", entered_pairs, pair_count);
     check("pairs outside a run reported", outside_seen, expected_outside);
     check("reserved codes reported", reserved_seen, expected_reserved);
     check("continue mismatches reported", mismatch_seen, expected_mismatch);
+    check("empty runs closed without a drain", empty_seen, expected_empty);
+    $display("[tb] %0d empty runs closed without a drain", empty_seen);
     check("tiles all released", {tile_loaded, u_gather.run_open}, 3'b000);
     $display("[tb] %0d outside-run entries, %0d reserved codes", expected_outside, expected_reserved);
     $display("[tb] %0d runs opened with a one-pair entry behind, %0d with a two-pair entry", start_with_single, start_with_double);
