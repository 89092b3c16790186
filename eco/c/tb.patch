--- a/tb/wge_tb.sv
+++ b/tb/wge_tb.sv
@@ -5,6 +5,7 @@
   // figures of the interface document (Throughput, Clocks and resets, Register ring)
   localparam int DRAIN_CYCLES = 16;
   localparam int OFFSET_STALL_LIMIT = 24;
+  localparam int EMPTY_AFTER_FILLED_STALL = 14;
   localparam int BANK_CLEAR_CYCLES = 64;
   localparam int RING_FRAME_START_CYCLE = 4;
 
@@ -24,7 +25,7 @@
   localparam int FILL_DEPTH = 4096;
   localparam int RB_DEPTH = 8192;
   localparam int GRAD_DEPTH = 24 * READOUT_WORDS;
-  localparam int META_WORDS = 15;
+  localparam int META_WORDS = 17;
   localparam logic [31:0] META_TAG = 32'h57474556;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -177,6 +178,9 @@
   int filler_at;
   int filler_beats;
   logic expected_overflow;
+  int expected_tiles;
+  int expected_filled_runs;
+  int expected_filled_after_filled;
 
   task automatic load_set(input string name);
     string base;
@@ -200,6 +204,9 @@
     filler_at = int'(meta[12]);
     filler_beats = int'(meta[13]);
     expected_overflow = meta[14][0];
+    expected_tiles = int'(meta[7]);
+    expected_filled_runs = int'(meta[15]);
+    expected_filled_after_filled = int'(meta[16]);
     if (fill_total > FILL_DEPTH || rb_total > RB_DEPTH || grad_total > GRAD_DEPTH) begin
       fail_now({"vector set ", name, " is larger than the bench memories"});
     end
@@ -622,39 +629,41 @@
     check_set_registers();
   endtask
 
-  task automatic test_workload();
-    logic [31:0] busy;
+  // Throughput counters of the set just done, against the stimulus and the port timing. Only a filled run
+  // drains, so the lower bounds count filled runs, and the 16-cycle stall holds only between two of them.
+  task automatic check_throughput(input bit figures, input bit ports, output logic [31:0] busy,
+                                  output logic [31:0] stall_max);
     logic [31:0] pairs;
     logic [31:0] offsets;
-    logic [31:0] stall_max;
     longint first_work;
     longint port_busy;
     longint slack;
-    write_register(ADDRESS_CONTROL, 32'd1);
-    start_set("workload", 10, 10, 85);
-    wait_set_done();
-    check_set_registers(1'b0);
-
     read_register(ADDRESS_PERF_BUSY, busy);
     read_register(ADDRESS_PERF_PAIRS, pairs);
     read_register(ADDRESS_PERF_RUNS, offsets);
     read_register(ADDRESS_PERF_STALL_MAX, stall_max);
-    $display("FIGURE busy_cycles %0d", busy);
-    $display("FIGURE pairs %0d", pairs);
-    $display("FIGURE offsets %0d", offsets);
-    $display("FIGURE offset_stall_max %0d", stall_max);
+    if (figures) begin
+      $display("FIGURE busy_cycles %0d", busy);
+      $display("FIGURE pairs %0d", pairs);
+      $display("FIGURE offsets %0d", offsets);
+      $display("FIGURE offset_stall_max %0d", stall_max);
+    end
+    $display("set %s: PERF_BUSY %0d, PERF_PAIRS %0d, PERF_RUNS %0d (%0d filled), PERF_STALL_MAX %0d", set_name,
+             busy, pairs, offsets, expected_filled_runs, stall_max);
 
     // counts from the stimulus
     if (pairs != expected_pairs) error($sformatf("PERF_PAIRS %0d, stimulus has %0d", pairs, expected_pairs));
     if (offsets != expected_runs) error($sformatf("PERF_RUNS %0d, stimulus has %0d", offsets, expected_runs));
-    if (stall_max < DRAIN_CYCLES || stall_max > OFFSET_STALL_LIMIT) begin
-      error($sformatf("PERF_STALL_MAX %0d is outside %0d to %0d", stall_max, DRAIN_CYCLES, OFFSET_STALL_LIMIT));
+    if (stall_max > OFFSET_STALL_LIMIT
+        || (expected_filled_after_filled > 0 && stall_max < DRAIN_CYCLES)) begin
+      error($sformatf("PERF_STALL_MAX %0d is outside %0d to %0d", stall_max,
+                      expected_filled_after_filled > 0 ? DRAIN_CYCLES : 0, OFFSET_STALL_LIMIT));
     end
-    if (busy < expected_pairs + expected_runs * DRAIN_CYCLES
+    if (busy < expected_pairs + expected_filled_runs * DRAIN_CYCLES
         || busy > expected_pairs + expected_runs * OFFSET_STALL_LIMIT) begin
-      error($sformatf("PERF_BUSY %0d is outside pairs + runs x %0d to pairs + runs x %0d (%0d to %0d)",
+      error($sformatf("PERF_BUSY %0d is outside pairs + filled runs x %0d to pairs + runs x %0d (%0d to %0d)",
                       busy, DRAIN_CYCLES, OFFSET_STALL_LIMIT,
-                      expected_pairs + expected_runs * DRAIN_CYCLES,
+                      expected_pairs + expected_filled_runs * DRAIN_CYCLES,
                       expected_pairs + expected_runs * OFFSET_STALL_LIMIT));
     end
 
@@ -662,14 +671,25 @@
     first_work = first_tile_done_cycle > first_buffer_done_cycle ? first_tile_done_cycle : first_buffer_done_cycle;
     port_busy = last_beat_cycle - first_work - readout_span_total;
     slack = longint'(START_LATENCY) + longint'(expected_readouts) * longint'(READOUT_LATENCY);
-    $display("bench figures: busy from ports %0d (allowance %0d), stall per run %0.2f",
-             port_busy, slack, real'(busy - expected_pairs) / real'(expected_runs));
-    if (longint'(busy) > port_busy || port_busy - longint'(busy) > slack) begin
+    $display("bench figures: busy from ports %0d (allowance %0d), stall per run %0.2f, per filled run %0.2f",
+             port_busy, slack, real'(busy - expected_pairs) / real'(expected_runs),
+             real'(busy - expected_pairs) / real'(expected_filled_runs > 0 ? expected_filled_runs : 1));
+    if (ports && (longint'(busy) > port_busy || port_busy - longint'(busy) > slack)) begin
       error($sformatf("PERF_BUSY %0d disagrees with %0d busy cycles seen at the ports (allowance %0d)",
                       busy, port_busy, slack));
     end
   endtask
 
+  task automatic test_workload();
+    logic [31:0] busy;
+    logic [31:0] stall_max;
+    write_register(ADDRESS_CONTROL, 32'd1);
+    start_set("workload", 10, 10, 85);
+    wait_set_done();
+    check_set_registers(1'b0);
+    check_throughput(1'b1, 1'b1, busy, stall_max);
+  endtask
+
   // Repeat the workload until the counters pass 16 bits.
   task automatic test_counters(input int rounds);
     logic [31:0] value;
@@ -683,12 +703,12 @@
     expect_register(ADDRESS_PERF_RUNS, rounds * expected_runs, "PERF_RUNS after repeated workloads");
     read_register(ADDRESS_PERF_BUSY, value);
     $display("counters: PERF_BUSY %0d after %0d pairs", value, rounds * expected_pairs);
-    if (value < rounds * (expected_pairs + expected_runs * DRAIN_CYCLES)
+    if (value < rounds * (expected_pairs + expected_filled_runs * DRAIN_CYCLES)
         || value > rounds * (expected_pairs + expected_runs * OFFSET_STALL_LIMIT)) begin
       error($sformatf("PERF_BUSY %0d is outside the range that the repeated workload allows", value));
     end
     read_register(ADDRESS_PERF_STALL_MAX, value);
-    if (value < DRAIN_CYCLES || value > OFFSET_STALL_LIMIT) begin
+    if ((expected_filled_after_filled > 0 && value < DRAIN_CYCLES) || value > OFFSET_STALL_LIMIT) begin
       error($sformatf("PERF_STALL_MAX %0d after repeated workloads", value));
     end
     expect_register(ADDRESS_ERROR, 32'd0, "ERROR after repeated workloads");
@@ -1101,7 +1121,7 @@
   // The reset is held until the reply is in, and the next access starts in the first ring cycle after it.
   task automatic access_core_cut(input string label, input int aim, input bit write,
                                  input logic [31:0] data, input logic [1:0] want_status,
-                                 input logic [31:0] previous);
+                                 input logic [31:0] previous, input string restart = "reset_traffic");
     logic [55:0] frame;
     logic [55:0] reply;
     bit got;
@@ -1140,7 +1160,7 @@
 
     // restart the streams once the ports have closed
     repeat (RESET_ENTRY_CYCLES) @(posedge core_clk);
-    load_set("reset_traffic");
+    load_set(restart);
     grad_index = 0;
     readout_span_total = 0;
 
@@ -1291,7 +1311,9 @@
   // ends OVERFLOW_LATENCY core edges after the edge that takes the beat, which puts the centre at delay 29
   // at 1.25 ns. The bench still finds the overflow's delay itself within the window, AIM_REACH core cycles
   // on each side of the centre.
-  localparam int OVERFLOW_LATENCY = 44;
+  // The offset start of each attempt closes the empty run of offset 31, which no longer drains, so the
+  // attempt's pair issues 16 cycles earlier: the latency falls to 28 and the centre moves to delay 45.
+  localparam int OVERFLOW_LATENCY = 28;
   localparam int AIM_REACH = 6;
   localparam int AIM_SETTLE_CYCLES = 120;
   localparam real AIM_QUEUE_NS = 1.0;
@@ -1642,6 +1664,153 @@
     check_set_registers();
   endtask
 
+  // empty runs
+
+  // one set from cleared counters and ERROR, with the throughput checks
+  task automatic empty_step(input string name, output logic [31:0] busy, output logic [31:0] stall_max);
+    write_register(ADDRESS_CONTROL, 32'd1);
+    start_set(name, 0, 0, 100);
+    wait_set_done();
+    check_set_registers();
+    check_throughput(1'b0, expected_tiles == 1, busy, stall_max);
+    write_register(ADDRESS_ERROR, 32'd7);
+    expect_register(ADDRESS_ERROR, 32'd0, {"ERROR after clearing it, set ", name});
+  endtask
+
+  // Aimed STATUS reads against the empty closes of the flush_busy_aim set. Each attempt holds the
+  // second beat of a buffer whose end of tile closes an empty run, and RUN_OPEN is low for the cycle
+  // between that end and the offset start behind it. The bench finds that cycle in the window and
+  // requires FLUSH_BUSY low at every delay, since an empty close raises no pending close.
+  // RUN_OPEN is low in the cycle that ends CLOSE_LATENCY core edges after the edge that takes the beat.
+  // Attempt n aims its read n - FLUSH_AIM_LEAD core cycles from that cycle (aim_centre), so that the
+  // window opens FLUSH_AIM_LEAD cycles ahead of the close, which is delay 60 at 1.25 ns, and holds
+  // FLUSH_AIM_ATTEMPTS cycles.
+  localparam int CLOSE_LATENCY = 6;
+  localparam int FLUSH_AIM_LEAD = 7;
+  localparam int FLUSH_AIM_ATTEMPTS = 16;
+
+  task automatic test_flush_busy_aim();
+    logic [31:0] value;
+    logic [1:0] status;
+    int close_delay;
+    int close_attempt;
+    bit open_before;
+    int delay;
+    int low;
+    int high;
+
+    aim_centre_range(CLOSE_LATENCY, low, high);
+    $display("empty runs: STATUS reads aimed at delays %0d to %0d around an empty close", low - FLUSH_AIM_LEAD,
+             high - FLUSH_AIM_LEAD + FLUSH_AIM_ATTEMPTS - 1);
+    write_register(ADDRESS_CONTROL, 32'd1);
+    rb_limited = 1'b1;
+    rb_limit = 1;
+    aim_attempt = 0;
+    start_set("flush_busy_aim", 0, 0, 100);
+    wait (rb_index >= 1);
+    aim_settle();
+    close_delay = -1;
+    close_attempt = -1;
+    open_before = 1'b0;
+    for (int n = 0; n < FLUSH_AIM_ATTEMPTS; n++) begin
+      aim_attempt_send(n - FLUSH_AIM_LEAD, CLOSE_LATENCY, "status read", request(1'b0, ADDRESS_STATUS, '0), 1'b1,
+                       delay);
+      ring_access(1'b0, ADDRESS_STATUS, '0, status, value, 1'b1);
+      aim_case = "";
+      if (status != STATUS_DONE) error($sformatf("aimed STATUS read: status %0d", status));
+      $display("empty runs: STATUS at delay %0d reads %08x", delay, value);
+      if (value[3] !== 1'b0) begin
+        error($sformatf("STATUS %08x at delay %0d: FLUSH_BUSY after an empty close with nothing pending",
+                        value, delay));
+      end
+      if (value[2] === 1'b1) open_before = 1'b1;
+      if (value[2] === 1'b0 && open_before && close_delay < 0) begin
+        close_delay = delay;
+        close_attempt = n;
+      end
+      aim_settle();
+    end
+    if (close_delay < 0 || close_attempt > FLUSH_AIM_ATTEMPTS - 8) begin
+      error($sformatf("aimed STATUS reads find no empty close early enough in the window (RUN_OPEN low at %0d)",
+                      close_delay));
+    end else begin
+      $display("empty runs: the empty close is seen at delay %0d", close_delay);
+    end
+    rb_limited = 1'b0;
+    wait_set_done();
+    check_set_registers();
+  endtask
+
+  task automatic test_empty_runs();
+    string steps[$];
+    logic [31:0] busy;
+    logic [31:0] stall_max;
+
+    test_continue();
+
+    steps = '{"empty_next_cycle", "empty_split_parts", "empty_split_all", "empty_readout", "empty_end", "empty_offsets",
+              "empty_after_filled"};
+    foreach (steps[n]) begin
+      $display("empty runs: step %0d of %0d, set %s", n + 1, steps.size(), steps[n]);
+      empty_step(steps[n], busy, stall_max);
+
+      // A drain of every run would give at least pairs + 16 x runs busy cycles.
+      if (expected_runs > expected_filled_runs && busy >= expected_pairs + expected_runs * DRAIN_CYCLES) begin
+        error($sformatf("PERF_BUSY %0d after set %s is not below pairs + runs x %0d (%0d): an empty run drains",
+                        busy, steps[n], DRAIN_CYCLES, expected_pairs + expected_runs * DRAIN_CYCLES));
+      end
+      if (steps[n] == "empty_after_filled" && stall_max != EMPTY_AFTER_FILLED_STALL) begin
+        error($sformatf("PERF_STALL_MAX %0d after set %s, want %0d", stall_max, steps[n],
+                        EMPTY_AFTER_FILLED_STALL));
+      end
+    end
+    test_flush_busy_aim();
+  endtask
+
+  // resets in traffic with an empty run open
+
+  // Hold the rulebook inside a buffer. Every buffer of empty_traffic ends in an empty run, so the
+  // gather waits with an empty run open while the fill goes on.
+  task automatic hold_rulebook(input int beat);
+    rb_limit = beat;
+    rb_limited = 1'b1;
+    wait (rb_index >= rb_limit);
+    repeat (200) @(posedge core_clk);
+  endtask
+
+  task automatic test_empty_core_reset();
+    test_access_core_reset();
+    $display("empty core reset: core resets with an empty run open");
+    rb_limited = 1'b1;
+    rb_limit = 0;
+    start_set("empty_traffic", 50, 30, 100);
+    hold_rulebook(120);
+    access_core_cut("acknowledge pending, empty run open", 5, 1'b1, 32'hE0DE_0005, STATUS_CORE_RESET,
+                    32'h5E00_0005, "empty_traffic");
+    hold_rulebook(260);
+    access_core_cut("request taken, empty run open", 3, 1'b0, 32'd0, STATUS_CORE_RESET, 32'h5E00_0003,
+                    "empty_traffic");
+    rb_limited = 1'b0;
+    wait_set_done();
+    check_set_registers();
+  endtask
+
+  task automatic test_empty_ring_reset();
+    test_access_ring_reset();
+    $display("empty ring reset: ring resets with empty runs open");
+    write_register(ADDRESS_CONTROL, 32'd1);
+    rb_limited = 1'b1;
+    rb_limit = 0;
+    start_set("empty_traffic", 50, 30, 100);
+    hold_rulebook(100);
+    access_ring_cut("request raised, empty run open", 2, 1'b1, 32'hE1CE_0002, 32'h5F00_0002);
+    hold_rulebook(300);
+    access_ring_cut("acknowledge seen, empty run open", 4, 1'b1, 32'hE1CE_0004, 32'h5F00_0004);
+    rb_limited = 1'b0;
+    wait_set_done();
+    check_set_registers();
+  endtask
+
   // test selection
   string test_name = "workload";
   int seed = 1;
@@ -1666,6 +1835,9 @@
       "overflow": test_overflow();
       "overflow_flag": test_overflow_flag();
       "continue": test_continue();
+      "empty_runs": test_empty_runs();
+      "empty_core_reset": test_empty_core_reset();
+      "empty_ring_reset": test_empty_ring_reset();
       "counters": test_counters(10);
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
