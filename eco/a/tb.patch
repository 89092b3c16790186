--- a/tb/wge_tb.sv
+++ b/tb/wge_tb.sv
@@ -24,7 +24,7 @@
   localparam int FILL_DEPTH = 4096;
   localparam int RB_DEPTH = 8192;
   localparam int GRAD_DEPTH = 24 * READOUT_WORDS;
-  localparam int META_WORDS = 14;
+  localparam int META_WORDS = 15;
   localparam logic [31:0] META_TAG = 32'h57474556;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -163,6 +163,7 @@
   logic [71:0] rb_beats [RB_DEPTH];
   logic [255:0] grad_words [GRAD_DEPTH];
   logic [31:0] meta [META_WORDS];
+  string vectors_dir = "tb/vectors";
   string set_name = "";
   int fill_total = 0;
   int rb_total = 0;
@@ -175,10 +176,11 @@
   int expected_readouts;
   int filler_at;
   int filler_beats;
+  logic expected_overflow;
 
   task automatic load_set(input string name);
     string base;
-    base = {"tb/vectors/", name};
+    base = {vectors_dir, "/", name};
     for (int n = 0; n < META_WORDS; n++) begin
       meta[n] = '0;
     end
@@ -197,6 +199,7 @@
     expected_readouts = int'(meta[11]);
     filler_at = int'(meta[12]);
     filler_beats = int'(meta[13]);
+    expected_overflow = meta[14][0];
     if (fill_total > FILL_DEPTH || rb_total > RB_DEPTH || grad_total > GRAD_DEPTH) begin
       fail_now({"vector set ", name, " is larger than the bench memories"});
     end
@@ -220,6 +223,8 @@
 
   // source and sink settings
   bit sources_on = 1'b0;
+  bit rb_limited = 1'b0;
+  int rb_limit = 0;
   int fill_gap_percent = 0;
   int rb_gap_percent = 0;
   int grad_ready_percent = 100;
@@ -236,6 +241,7 @@
   longint readout_start_cycle = 0;
   longint readout_span_total = 0;
   bit readout_open = 1'b0;
+  longint rb_taken_cycle = 0;
 
   // fill source
   always @(posedge core_clk) begin : fill_source
@@ -272,12 +278,13 @@
     end else if (taken) begin
       rb_index++;
       last_progress_cycle = core_cycle();
+      rb_taken_cycle = core_edge_after(now_ps()) - 1;
       if (rb_index == first_buffer_beats) begin
         first_buffer_done_cycle = core_cycle();
       end
     end
 
-    if (sources_on && rb_index < rb_total + filler_beats
+    if (sources_on && rb_index < rb_total + filler_beats && (!rb_limited || rb_index < rb_limit)
         && ((rb_tvalid && !taken) || !core_rst_n || !chance(rb_gap_percent))) begin
       rb_tvalid <= 1'b1;
       {rb_tlast, rb_tuser, rb_tdata} <= rulebook_beat(rb_index);
@@ -532,8 +539,17 @@
     $display("set %s done at cycle %0d", set_name, core_cycle());
   endtask
 
+  // OVERFLOW as the sets since the last core reset or clear leave it
+  logic overflow_expected = 1'b0;
+
+  always @(negedge core_rst_n) begin : overflow_reset
+    overflow_expected = 1'b0;
+  end
+
   task automatic check_set_registers(input bit counters = 1'b1);
     expect_register(ADDRESS_ERROR, expected_error, {"ERROR after set ", set_name});
+    overflow_expected |= expected_overflow;
+    expect_register(ADDRESS_OVERFLOW, 32'(overflow_expected), {"OVERFLOW after set ", set_name});
     if (counters) begin
       expect_register(ADDRESS_PERF_PAIRS, expected_pairs, {"PERF_PAIRS after set ", set_name});
       expect_register(ADDRESS_PERF_RUNS, expected_runs, {"PERF_RUNS after set ", set_name});
@@ -706,6 +722,8 @@
     expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
     expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL");
     expect_register(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW");
+    write_register(ADDRESS_OVERFLOW, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW after a clear with the flag down");
     expect_register(ADDRESS_STATUS, 32'd0, "STATUS at rest");
     expect_register(ADDRESS_ERROR, 32'd0, "ERROR after reset");
     for (int n = 0; n < 8; n++) begin
@@ -1218,6 +1236,355 @@
     check_set_registers();
   endtask
 
+  // overflow flag
+
+  // read, then clear
+  task automatic clear_overflow(input string what);
+    logic [31:0] value;
+    read_register(ADDRESS_OVERFLOW, value);
+    write_register(ADDRESS_OVERFLOW, 32'd1);
+    expect_register(ADDRESS_OVERFLOW, 32'd0, {"OVERFLOW after the clear, ", what});
+    overflow_expected = 1'b0;
+  endtask
+
+  // one set from cleared counters and flag
+  task automatic overflow_step(input string name);
+    write_register(ADDRESS_CONTROL, 32'd1);
+    start_set(name, 10, 10, 80);
+    wait_set_done();
+    check_set_registers();
+    clear_overflow(name);
+  endtask
+
+  task automatic test_overflow();
+    string steps[$];
+
+    $display("overflow: directed set first");
+    test_stream("directed", 20, 20, 70);
+    write_register(ADDRESS_ERROR, 32'hFFFF_FFFF);
+    clear_overflow("directed");
+
+    steps.push_back("overflow_convert_edge");
+    for (int row = 0; row < 8; row++) steps.push_back($sformatf("overflow_convert_row%0d", row));
+    steps.push_back("overflow_add_edge");
+    for (int row = 0; row < 8; row++) steps.push_back($sformatf("overflow_add_row%0d", row));
+    steps.push_back("overflow_bank_max");
+    steps.push_back("overflow_bank_tie");
+    steps.push_back("overflow_infinity");
+    steps.push_back("overflow_scale_change");
+    foreach (steps[n]) begin
+      $display("overflow: step %0d of %0d, set %s", n + 1, steps.size(), steps[n]);
+      overflow_step(steps[n]);
+    end
+  endtask
+
+  // Timed overflows of the overflow_aim set. Each attempt is a pair-list buffer of two beats whose
+  // run saturates one element, and the bench holds its second beat until a chosen core edge. An attempt
+  // counts its delay in core edges from the last core edge at or before a ring edge, and its second beat
+  // is taken at edge delay + 2. An aim is an offset from the attempt's centre, the delay at which an event
+  // that the design raises a fixed number of core edges after it takes that beat lands in the cycle that
+  // takes the attempt's access (aim_centre). On the ECO A RTL the overflow sets the flag in the cycle that
+  // ends OVERFLOW_LATENCY core edges after the edge that takes the beat, which puts the centre at delay 29
+  // at 1.25 ns. The bench still finds the overflow's delay itself within the window, AIM_REACH core cycles
+  // on each side of the centre.
+  localparam int OVERFLOW_LATENCY = 44;
+  localparam int AIM_REACH = 6;
+  localparam int AIM_SETTLE_CYCLES = 120;
+  localparam real AIM_QUEUE_NS = 1.0;
+
+  int aim_attempt = 0;
+
+  // For the phase probe: the aimed access in flight, and the offset in core cycles from the cycle that
+  // takes it to the cycle of the event that it is aimed at
+  string aim_case = "";
+  int aim_offset = 0;
+
+  // The core edge that takes an access whose frame is queued at queued_ps. Ring side: the first byte goes
+  // out at the next ring edge and the last one six ring edges later, and the node raises the request
+  // REQUEST_RISE_EDGES ring edges after that. Core side: the core takes it at its edge REQUEST_TAKE_EDGES
+  // after the rise.
+  function automatic longint aim_take_edge(input longint queued_ps);
+    return core_edge_after(ring_edge_after(queued_ps) + (6 + REQUEST_RISE_EDGES) * ring_period_ps())
+           + REQUEST_TAKE_EDGES - 1;
+  endfunction
+
+  // The centre of an attempt from ring edge edge_ps: the delay whose second beat, taken at edge delay + 2,
+  // raises its event latency core edges later in the cycle that takes the access queued AIM_QUEUE_NS after
+  // the ring edge.
+  function automatic int aim_centre(input longint edge_ps, input int latency);
+    return int'(aim_take_edge(edge_ps + longint'(AIM_QUEUE_NS * 1000.0)) - (core_edge_after(edge_ps) - 1))
+           - 2 - latency;
+  endfunction
+
+  // The lowest and the highest centre over the next thousand ring edges, for the messages that give a
+  // window before its attempts
+  task automatic aim_centre_range(input int latency, output int low, output int high);
+    longint edge_ps;
+    int centre;
+    edge_ps = ring_edge_after(now_ps());
+    low = aim_centre(edge_ps, latency);
+    high = low;
+    for (int k = 1; k < 1000; k++) begin
+      centre = aim_centre(edge_ps + k * ring_period_ps(), latency);
+      if (centre < low) low = centre;
+      if (centre > high) high = centre;
+    end
+  endtask
+
+  // Send the attempt's first beat. Then, from a ring edge, queue the frame and release the second
+  // beat at the delay of the aim, offset core cycles from the attempt's centre; it is taken at core
+  // edge delay + 2.
+  task automatic aim_attempt_send(input int offset, input int latency, input string label,
+                                  input logic [55:0] frame, input bit send_frame, output int delay);
+    longint edge_cycle;
+    longint edge_ps;
+    rb_limit = 2 * aim_attempt + 2;
+    wait (rb_index >= rb_limit);
+    repeat (4) @(posedge ring_clk);
+    @(posedge ring_clk);
+    edge_ps = now_ps();
+    aim_apart("an attempt's ring edge", edge_ps);
+    edge_cycle = core_edge_after(edge_ps) - 1;
+    delay = aim_centre(edge_ps, latency) + offset;
+    if (send_frame) begin
+      aim_apart("the rise of an aimed request",
+                ring_edge_after(edge_ps + longint'(AIM_QUEUE_NS * 1000.0)) + (6 + REQUEST_RISE_EDGES) * ring_period_ps());
+    end
+    if (core_edge_ps(edge_cycle + delay) <= edge_ps + longint'(AIM_QUEUE_NS * 1000.0)) begin
+      fail_now($sformatf("aim undefined at core_clk %0.3f ns: attempt %0d at delay %0d releases its beat before its frame is queued",
+                         core_period_ns, aim_attempt, delay));
+    end
+    $display("AIM attempt %0d: ring edge at %0.3f ns after core edge %0d, access taken at edge %0d, centre %0d, delay %0d",
+             aim_attempt, edge_ps / 1000.0, edge_cycle, aim_take_edge(edge_ps + longint'(AIM_QUEUE_NS * 1000.0)),
+             delay - offset, delay);
+    aim_case = send_frame ? label : "";
+    aim_offset = offset;
+
+    // queue after the edge, so that byte 0 goes out at the next one
+    #(AIM_QUEUE_NS);
+
+    if (send_frame) begin
+      ring_frames.delete();
+      for (int n = 0; n < 7; n++) ring_queue.push_back({1'b1, frame[8 * n +: 8]});
+    end
+
+    // release the beat just after core edge delay (a bad input for the phase probe shifts it)
+    #((core_edge_ps(edge_cycle + delay) - now_ps()) / 1000.0 + 0.1 + aim_shift_ns);
+    rb_limit = 2 * aim_attempt + 3;
+    wait (rb_index >= rb_limit);
+    if (rb_taken_cycle - edge_cycle != longint'(delay + 2)) begin
+      error($sformatf("aim attempt %0d: second beat taken %0d core cycles after the ring edge, want %0d",
+                      aim_attempt, rb_taken_cycle - edge_cycle, delay + 2));
+    end
+    aim_attempt++;
+  endtask
+
+  task automatic aim_settle();
+    repeat (AIM_SETTLE_CYCLES) @(posedge core_clk);
+  endtask
+
+  task automatic aim_read(input int offset, output int delay, output logic [31:0] value);
+    logic [1:0] status;
+    aim_attempt_send(offset, OVERFLOW_LATENCY, "overflow read", request(1'b0, ADDRESS_OVERFLOW, '0), 1'b1, delay);
+    ring_access(1'b0, ADDRESS_OVERFLOW, '0, status, value, 1'b1);
+    aim_case = "";
+    if (status != STATUS_DONE) error($sformatf("aimed read: status %0d", status));
+    aim_settle();
+  endtask
+
+  task automatic aim_clear(input int offset);
+    logic [1:0] status;
+    logic [31:0] value;
+    int delay;
+    aim_attempt_send(offset, OVERFLOW_LATENCY, "overflow clear", request(1'b1, ADDRESS_OVERFLOW, 32'd1), 1'b1, delay);
+    ring_access(1'b1, ADDRESS_OVERFLOW, 32'd1, status, value, 1'b1);
+    aim_case = "";
+    if (status != STATUS_DONE) error($sformatf("aimed clear: status %0d", status));
+    aim_settle();
+  endtask
+
+  task automatic aim_overflow();
+    int delay;
+    aim_attempt_send(0, OVERFLOW_LATENCY, "", '0, 1'b0, delay);
+    aim_settle();
+  endtask
+
+  // The set that follows the core reset, overflow_convert_row0 streamed from the reset at full rate, sets
+  // the flag in the cycle that ends ROW0_OVERFLOW_EDGES core edges after the first core edge after the
+  // release: the bank clear and the set's own latency, on the ECO A RTL. The read of the flag goes out in the
+  // first ring cycle after the release, and the core takes it at aim_take_edge. Where that edge is not
+  // before the overflow's, the rulebook is held from the reset until the edge that takes the read, so that
+  // the read sees the flag as the reset left it; where it is before, as at 1.25 ns, nothing is held.
+  localparam int ROW0_OVERFLOW_EDGES = 84;
+
+  task automatic overflow_after_reset_hold();
+    longint first_edge;
+    longint take_edge;
+    first_edge = core_edge_after(core_release_ps);
+    take_edge = aim_take_edge(core_release_ps);
+    aim_apart("the first byte of the read after the core reset", ring_edge_after(core_release_ps));
+    aim_apart("the rise of the read after the core reset",
+              ring_edge_after(core_release_ps) + (6 + REQUEST_RISE_EDGES) * ring_period_ps());
+    $display("AIM overflow read after a core reset: release at %0.3f ns, read taken %0d core edges after the first edge after it, overflow %0d edges after it with the rulebook free%s",
+             core_release_ps / 1000.0, take_edge - first_edge, ROW0_OVERFLOW_EDGES,
+             take_edge - first_edge < ROW0_OVERFLOW_EDGES ? "" : ", so the rulebook is held until the read is taken");
+    if (take_edge - first_edge >= ROW0_OVERFLOW_EDGES) begin
+      rb_limited = 1'b1;
+      rb_limit = 0;
+      fork
+        begin
+          #((core_edge_ps(take_edge) - now_ps()) / 1000.0 + 0.1);
+          rb_limited = 1'b0;
+        end
+      join_none
+    end
+  endtask
+
+  task automatic test_overflow_flag();
+    logic [31:0] value;
+    logic [31:0] seen [2 * AIM_REACH + 1];
+    int delays [2 * AIM_REACH + 1];
+    bit found;
+    int same_offset;
+    int same_delay;
+    int low;
+    int high;
+    logic [55:0] frame;
+    logic [55:0] reply;
+    bit got;
+
+    $display("overflow flag: mixed set first");
+    test_stream("mixed", 30, 30, 60);
+    write_register(ADDRESS_ERROR, 32'hFFFF_FFFF);
+    clear_overflow("mixed");
+
+    // tile and opening buffer
+    write_register(ADDRESS_CONTROL, 32'd1);
+    rb_limited = 1'b1;
+    rb_limit = 1;
+    aim_attempt = 0;
+    start_set("overflow_aim", 0, 0, 100);
+    wait (fill_index >= fill_total && rb_index >= 1);
+    aim_settle();
+
+    // Find the delay at which the overflow lands in the cycle that takes a read. A read returns
+    // the flag before that cycle's update, so it sees only a set from an earlier cycle.
+    aim_centre_range(OVERFLOW_LATENCY, low, high);
+    $display("overflow flag: reads aimed at delays %0d to %0d", low - AIM_REACH, high + AIM_REACH);
+    found = 1'b0;
+    same_offset = 0;
+    same_delay = 0;
+    for (int n = 0; n <= 2 * AIM_REACH; n++) begin
+      aim_read(n - AIM_REACH, delays[n], seen[n]);
+      $display("overflow flag: read at delay %0d returns %0d", delays[n], seen[n]);
+      if (n > 0 && seen[n - 1] == 32'd1 && seen[n] == 32'd0) begin
+        found = 1'b1;
+        same_offset = n - AIM_REACH;
+        same_delay = delays[n];
+      end
+      clear_overflow("an aimed read");
+    end
+    for (int n = 0; n <= 2 * AIM_REACH; n++) begin
+      if (!found || seen[n] !== ((n - AIM_REACH < same_offset) ? 32'd1 : 32'd0)) begin
+        error("aimed reads do not show one step from 1 to 0 inside the window");
+        break;
+      end
+    end
+
+    // Clear one cycle before the set, in its cycle and one cycle after. The flag must stay set.
+    if (found) begin
+      $display("overflow flag: the overflow lands in the read's cycle at delay %0d", same_delay);
+      aim_overflow();
+      for (int shift = -1; shift <= 1; shift++) begin
+        read_register(ADDRESS_OVERFLOW, value);
+        if (value !== 32'd1) error($sformatf("OVERFLOW reads %0d before an aimed clear", value));
+        aim_clear(same_offset + shift);
+        expect_register(ADDRESS_OVERFLOW, 32'd1,
+                        $sformatf("OVERFLOW after a clear aimed %0d cycles from the overflow", shift));
+      end
+      clear_overflow("the aimed clears");
+    end
+
+    // overflow between read and clear
+    $display("overflow flag: an overflow between the read and the clear");
+    aim_overflow();
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW after an overflow");
+    aim_overflow();
+    write_register(ADDRESS_OVERFLOW, 32'd1);
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW after a clear with an overflow since the read");
+    write_register(ADDRESS_OVERFLOW, 32'd1);
+    expect_register(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW after a clear that follows a read");
+    overflow_expected = 1'b0;
+
+    $display("overflow flag: a clear with no read since the overflow");
+    aim_overflow();
+    write_register(ADDRESS_OVERFLOW, 32'd1);
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW after a clear without a read");
+    write_register(ADDRESS_OVERFLOW, 32'd0);
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW after writing 0");
+    clear_overflow("a clear after a read");
+
+    // read reply dropped by ring reset
+    $display("overflow flag: a read whose reply a ring reset drops");
+    aim_overflow();
+    frame = request(1'b0, ADDRESS_OVERFLOW, '0);
+    ring_frames.delete();
+    ring_send(frame);
+    for (int n = 0; n < REPLY_TIMEOUT_CYCLES && tx_count < 2; n++) @(posedge ring_clk);
+    if (tx_count < 2) error("no reply started before the ring reset");
+    ring_reset(1.7, 4);
+    expect_no_reply(8, "after a reply cut by ring reset");
+    wait_ring_frame_start();
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW in the first frame after the ring reset");
+    clear_overflow("a read after a dropped reply");
+
+    // remaining attempts and readout
+    rb_limited = 1'b0;
+    wait_set_done();
+    check_set_registers();
+
+    // core reset clears the flag
+    $display("overflow flag: core reset with the flag set");
+    sources_on = 1'b1;
+    fork
+      core_reset(0.44, 5, "overflow_convert_row0");
+      begin
+        @(negedge core_rst_n);
+        wait (core_release_ps > now_ps());
+        overflow_after_reset_hold();
+        @(posedge core_rst_n);
+        aim_case = "overflow read after a core reset";
+        expect_register(ADDRESS_OVERFLOW, 32'd0, "OVERFLOW in the first ring cycle after a core reset");
+        aim_case = "";
+      end
+    join
+    wait_set_done();
+    check_set_registers();
+
+    // ring reset keeps the flag
+    $display("overflow flag: ring reset with the flag set");
+    ring_reset(0.4, 4);
+    wait_ring_frame_start();
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW in the first frame after a ring reset");
+    clear_overflow("after the ring reset");
+
+    // overflow during ring reset
+
+    $display("overflow flag: an overflow during a ring reset");
+    write_register(ADDRESS_CONTROL, 32'd1);
+    #(0.6);
+    ring_rst_n = 1'b0;
+    start_set("overflow_convert_row5", 0, 0, 100);
+    wait_set_done();
+    repeat (2) @(posedge ring_clk);
+    #(1.1);
+    ring_rst_n = 1'b1;
+    ring_frames.delete();
+    wait_ring_frame_start();
+    expect_register(ADDRESS_OVERFLOW, 32'd1, "OVERFLOW in the first frame after an overflow in ring reset");
+    check_set_registers();
+  endtask
+
   // test selection
   string test_name = "workload";
   int seed = 1;
@@ -1226,6 +1593,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("aim_shift_ns=%f", aim_shift_ns));
+    void'($value$plusargs("vectors=%s", vectors_dir));
+
     random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     if (random_state == 0) random_state = 1;
     $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, core_period_ns,
@@ -1237,6 +1606,8 @@
       "scales": test_stream("scales", 0, 10, 35);
       "mixed": test_stream("mixed", 30, 30, 60);
       "registers": test_registers();
+      "overflow": test_overflow();
+      "overflow_flag": test_overflow_flag();
       "counters": test_counters(10);
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
