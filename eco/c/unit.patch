--- a/tests/unit/ctrl_run.py
+++ b/tests/unit/ctrl_run.py
@@ -35,6 +35,7 @@
     "register": ["wge_reset_sync.sv", "wge_sync.sv", "wge_ring.sv", "wge_regs.sv", "wge_clock_gate.sv"],
     "stream": ["wge_rulebook.sv", "wge_fill.sv", "wge_gather.sv", "wge_tile_ram.sv", "wge_pairlist_ram.sv"],
     "readout": ["wge_readout.sv", "wge_bank_ram.sv", "wge_clock_gate.sv"],
+    "gather_reset": ["wge_gather.sv"],
 }
 
 
--- /dev/null
+++ b/tests/unit/ctrl_tb_gather_reset.sv
@@ -0,0 +1,294 @@
+// Gather core reset testbench
+
+`timescale 1ps/1ps
+
+module ctrl_tb_gather_reset;
+
+  localparam int COLUMNS = 8;
+  localparam int DRAIN_CYCLES = 2 * COLUMNS;
+
+  logic clk = 1'b0;
+  logic reset = 1'b1;
+
+  logic entry_read;
+  logic entry_available;
+  logic entry_valid = 1'b0;
+  logic [33:0] entry_data = '0;
+
+  logic [1:0] tile_loaded = 2'b00;
+  logic [1:0][7:0] tile_scale = {8'd200, 8'd3};
+  logic tile_read;
+  logic tile_read_buffer;
+  logic [7:0] tile_input_point;
+  logic [7:0] tile_output_point;
+  logic tile_release;
+  logic tile_release_buffer;
+  logic [63:0] feature_read_data_0 = '0;
+  logic [63:0] feature_read_data_1 = '0;
+  logic [63:0] gradient_read_data_0 = '0;
+  logic [63:0] gradient_read_data_1 = '0;
+
+  logic in_valid;
+  logic [63:0] in_feature;
+  logic [8*COLUMNS-1:0] in_gradient;
+  logic in_close;
+  logic [4:0] in_offset;
+  logic [7:0] in_scale;
+  logic drain_start = 1'b0;
+  logic draining;
+  logic flush_idle;
+  logic readout_start;
+  logic readout_done = 1'b0;
+  logic pair_enter;
+  logic starved;
+  logic pair_outside_run;
+  logic reserved_code;
+  logic continue_mismatch;
+  logic tile_held;
+  logic run_open;
+  logic close_pending;
+  logic readout_active;
+  logic empty_close;
+
+  int errors = 0;
+  int checks = 0;
+  longint cycle = 0;
+  bit break_expectation;
+
+  always #625 clk = ~clk;
+
+  wge_gather #(.COLUMNS(COLUMNS)) u_gather (.*);
+
+  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
+    checks++;
+    if (got !== want) begin
+      errors++;
+      if (errors < 20) begin
+        $display("[tb] MISMATCH %s at cycle %0d: got %h, expected %h", what, cycle, got, want);
+      end
+    end
+  endtask
+
+  function automatic logic [33:0] marker(int code, int offset);
+    return {2'b00, 19'(($urandom % 2) << 5), 5'(offset), 5'($urandom % 32), 3'(code)};
+  endfunction
+
+  function automatic logic [33:0] pair_entry(logic [1:0] valid);
+    return {valid, 32'($urandom)};
+  endfunction
+
+  // pair-list stand-in: an entry arrives two cycles after its read, as from the rulebook
+  logic [33:0] list[$];
+  int list_size = 0;
+  int requested = 0;
+  int delivered = 0;
+  logic read_pending = 1'b0;
+
+  assign entry_available = (requested < list_size);
+
+  always @(posedge clk) begin
+    if (reset) begin
+      read_pending <= 1'b0;
+      entry_valid <= 1'b0;
+    end else begin
+      read_pending <= entry_read & entry_available;
+      entry_valid <= read_pending;
+      if (entry_read & entry_available) requested <= requested + 1;
+      if (read_pending) begin
+        entry_data <= list[delivered];
+        delivered <= delivered + 1;
+      end
+    end
+  end
+
+  task automatic send(input logic [33:0] entries[$]);
+    foreach (entries[i]) list.push_back(entries[i]);
+    list_size = list.size();
+  endtask
+
+  // array and flush stand-in: drain starts two cycles after the close, as in the array
+  logic [DRAIN_CYCLES+1:0] close_history = '0;
+  int idle_hold = 0;
+  always @(posedge clk) begin
+    if (reset) begin
+      close_history <= '0;
+      drain_start <= 1'b0;
+      idle_hold <= 0;
+    end else begin
+      close_history <= {close_history[DRAIN_CYCLES:0], in_close};
+      drain_start <= close_history[0];
+      if (|{close_history[DRAIN_CYCLES:0], in_close}) begin
+        idle_hold <= 8;
+      end else if (idle_hold > 0) begin
+        idle_hold <= idle_hold - 1;
+      end
+    end
+  end
+  assign draining = |close_history[DRAIN_CYCLES:0];
+  assign flush_idle = (idle_hold == 0) & ~draining;
+
+  // readout stand-in
+  int readout_wait = -1;
+  always @(posedge clk) begin
+    readout_done <= 1'b0;
+    if (reset) begin
+      readout_wait <= -1;
+    end else if (readout_start) begin
+      readout_wait <= 5;
+    end else if (readout_wait > 0) begin
+      readout_wait <= readout_wait - 1;
+    end else if (readout_wait == 0) begin
+      readout_done <= 1'b1;
+      readout_wait <= -1;
+    end
+  end
+
+  // count what reaches the array and the register file after the last reset
+  int pairs_seen = 0;
+  int empty_seen = 0;
+  int readouts_seen = 0;
+  logic [4:0] closes_seen[$];
+  bit before_first = 1'b0;
+  longint empty_cycle = -1;
+  int empty_gaps[$];
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (!reset) begin
+      // Up to the first pair or readout after the reset only the empty run has closed, so nothing drains yet.
+      // The filled run's pending close may rise in the cycle of its last pair, which ends the watch first.
+      if (in_valid || readout_start) before_first = 1'b0;
+      if (before_first) begin
+        check("no close marker into the array for the empty run", in_close, 1'b0);
+        check("no pending close for the empty run", close_pending, 1'b0);
+        check("no drain for the empty run", draining, 1'b0);
+      end
+      if (empty_close) empty_cycle = cycle;
+      if (empty_cycle >= 0 && (in_valid || in_close || readout_start)) begin
+        empty_gaps.push_back(int'(cycle - empty_cycle));
+        empty_cycle = -1;
+      end
+      if (in_valid) pairs_seen++;
+      if (in_close) closes_seen.push_back(in_offset);
+      if (empty_close) empty_seen++;
+      if (readout_start) readouts_seen++;
+    end
+  end
+
+  task automatic wait_idle();
+    int idle;
+    idle = 0;
+    while (idle < 60) begin
+      @(negedge clk);
+      idle = (entry_available | read_pending | entry_valid | in_valid | in_close | draining | readout_active) ? 0 : idle + 1;
+    end
+  endtask
+
+  // Hold the reset for three cycles with the tile gone, as in a core reset of the block, and load the tile
+  // again four cycles after the release.
+  task automatic core_reset();
+    reset = 1'b1;
+    tile_loaded = 2'b00;
+    list = {};
+    list_size = 0;
+    requested = 0;
+    delivered = 0;
+    repeat (3) @(negedge clk);
+    reset = 1'b0;
+    pairs_seen = 0;
+    empty_seen = 0;
+    readouts_seen = 0;
+    closes_seen = {};
+    empty_gaps = {};
+    empty_cycle = -1;
+    before_first = 1'b1;
+    repeat (4) @(negedge clk);
+    tile_loaded = 2'b11;
+  endtask
+
+  task automatic check_after_reset(input string name, input int pairs, input int readouts, input logic [4:0] filled_offset);
+    check({name, ": one empty close"}, empty_seen, 1);
+    check({name, ": one close marker into the array"}, closes_seen.size(), 1);
+    if (closes_seen.size() > 0) begin
+      check({name, ": the close marker is the filled run's"}, closes_seen[0], filled_offset);
+    end
+    check({name, ": pairs into the array"}, pairs_seen, pairs);
+    check({name, ": readouts"}, readouts_seen, readouts);
+    check({name, ": empty close followed by the next issue"}, empty_gaps.size(), 1);
+    foreach (empty_gaps[i]) begin
+      check({name, ": empty close to the next issue, no drain between"}, empty_gaps[i] < DRAIN_CYCLES, 1'b1);
+    end
+    $display("[tb] %s: empty closes %0d, close markers for offsets %p, %0d cycles from the empty close to the next issue",
+             name, empty_seen, closes_seen, empty_gaps.size() > 0 ? empty_gaps[0] : -1);
+  endtask
+
+  initial begin
+    int seed;
+    int waited;
+
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    break_expectation = $test$plusargs("break");
+
+    repeat (4) @(negedge clk);
+    reset = 1'b0;
+    repeat (4) @(negedge clk);
+    tile_loaded = 2'b11;
+
+    $display("[tb] core reset with a filled run open, then an empty run closed by an offset start");
+    send('{marker(1, 3), pair_entry(2'b11)});
+    waited = 0;
+    while (pairs_seen < 2 && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    repeat (4) @(negedge clk);
+    check("filled run open at the reset", {u_gather.run_open, u_gather.run_filled}, 2'b11);
+    core_reset();
+    send('{marker(1, 7), marker(1, 9), pair_entry(2'b01), marker(3, 0)});
+    wait_idle();
+    check_after_reset("open run", 1, 0, break_expectation ? 5'd8 : 5'd9);
+
+    $display("[tb] core reset with the run's first pair in the tile read, then an empty run closed by an end of tile");
+    send('{marker(1, 12), pair_entry(2'b01)});
+    waited = 0;
+    while (!tile_read && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    @(negedge clk);
+    check("record set with the pair in the tile read", u_gather.run_filled, 1'b1);
+    core_reset();
+    send('{marker(1, 14), marker(3, 0), marker(1, 15), pair_entry(2'b10), marker(4, 0)});
+    wait_idle();
+    check_after_reset("pair in the tile read", 1, 1, 5'd15);
+
+    $display("[tb] core reset with a filled run's close in the tile read, then an empty run closed by a readout");
+    send('{marker(1, 20), pair_entry(2'b11), marker(1, 21)});
+    waited = 0;
+    while (!u_gather.stage_close && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    check("record set with the close in the tile read", {u_gather.stage_close, u_gather.run_filled}, 2'b11);
+    core_reset();
+    send('{marker(1, 22), marker(4, 0), marker(1, 23), pair_entry(2'b01), marker(3, 0)});
+    wait_idle();
+    check_after_reset("close in the tile read", 1, 1, 5'd23);
+
+    $display("[tb] %0d checks", checks);
+    if (errors == 0) begin
+      $display("[tb] PASS");
+    end else begin
+      $display("[tb] FAIL %0d", errors);
+    end
+    $finish;
+  end
+
+  initial begin
+    #(20_000_000);
+    $display("[tb] FAIL time-out");
+    $finish;
+  end
+
+endmodule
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
