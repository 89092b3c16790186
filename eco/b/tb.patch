--- a/tb/wge_tb.sv
+++ b/tb/wge_tb.sv
@@ -739,17 +739,21 @@
     $display("registers: ERROR bits and counters");
     start_set("errors", 20, 20, 70);
     wait_set_done();
-    expect_register(ADDRESS_ERROR, 32'd3, "ERROR with both bits set");
+    expect_register(ADDRESS_ERROR, 32'd7, "ERROR with all three bits set");
     expect_register(ADDRESS_PERF_PAIRS, expected_pairs, "PERF_PAIRS");
     expect_register(ADDRESS_PERF_RUNS, expected_runs, "PERF_RUNS");
     read_register(ADDRESS_PERF_BUSY, value);
     if (value == 0) error("PERF_BUSY is 0 after traffic");
     write_register(ADDRESS_ERROR, 32'd0);
-    expect_register(ADDRESS_ERROR, 32'd3, "ERROR after writing 0");
+    expect_register(ADDRESS_ERROR, 32'd7, "ERROR after writing 0");
     write_register(ADDRESS_ERROR, 32'd1);
-    expect_register(ADDRESS_ERROR, 32'd2, "ERROR after clearing bit 0");
-    write_register(ADDRESS_ERROR, 32'hFFFF_FFFE);
-    expect_register(ADDRESS_ERROR, 32'd0, "ERROR after clearing bit 1");
+    expect_register(ADDRESS_ERROR, 32'd6, "ERROR after clearing bit 0");
+    write_register(ADDRESS_ERROR, 32'd2);
+    expect_register(ADDRESS_ERROR, 32'd4, "ERROR after clearing bit 1");
+    write_register(ADDRESS_ERROR, 32'hFFFF_FFFB);
+    expect_register(ADDRESS_ERROR, 32'd4, "ERROR after writing every bit but bit 2");
+    write_register(ADDRESS_ERROR, 32'd4);
+    expect_register(ADDRESS_ERROR, 32'd0, "ERROR after clearing bit 2");
     write_register(ADDRESS_CONTROL, 32'd0);
     expect_register(ADDRESS_PERF_PAIRS, expected_pairs, "PERF_PAIRS after CONTROL = 0");
     write_register(ADDRESS_CONTROL, 32'd1);
@@ -1585,6 +1589,59 @@
     check_set_registers();
   endtask
 
+  // continue markers
+
+  // one set from cleared counters and ERROR
+  task automatic continue_step(input string name);
+    write_register(ADDRESS_CONTROL, 32'd1);
+    start_set(name, 10, 10, 80);
+    wait_set_done();
+    check_set_registers();
+    write_register(ADDRESS_ERROR, 32'd4);
+    expect_register(ADDRESS_ERROR, expected_error & 32'd3, {"ERROR after clearing bit 2, set ", name});
+    write_register(ADDRESS_ERROR, 32'd3);
+    expect_register(ADDRESS_ERROR, 32'd0, {"ERROR after clearing bits 0 and 1, set ", name});
+  endtask
+
+  task automatic test_continue();
+    string steps[$];
+    logic [31:0] value;
+
+    $display("continue: directed set first");
+    test_stream("directed", 20, 20, 70);
+    write_register(ADDRESS_ERROR, 32'd4);
+    expect_register(ADDRESS_ERROR, expected_error & 32'd3, "ERROR after clearing bit 2, set directed");
+    write_register(ADDRESS_ERROR, 32'hFFFF_FFFF);
+    clear_overflow("directed");
+
+    steps = '{"continue_split_once", "continue_split_many", "continue_positions", "continue_other_offset",
+              "continue_no_run", "continue_after_readout", "continue_after_end"};
+    foreach (steps[n]) begin
+      $display("continue: step %0d of %0d, set %s", n + 1, steps.size(), steps[n]);
+      continue_step(steps[n]);
+    end
+
+    // continue after a core reset
+
+    $display("continue: a continue after a core reset");
+    write_register(ADDRESS_CONTROL, 32'd1);
+    start_set("continue_open", 10, 10, 80);
+    wait (fill_index >= fill_total && rb_index >= rb_total);
+    repeat (200) @(posedge core_clk);
+    read_register(ADDRESS_STATUS, value);
+    if (value[2:1] != 2'b11) error($sformatf("STATUS %08x before the core reset: no run open", value));
+    fork
+      core_reset(0.29, 5, "continue_after_reset");
+      begin
+        @(posedge core_rst_n);
+        read_register(ADDRESS_STATUS, value);
+        if (value[2] !== 1'b0) error($sformatf("STATUS %08x after the core reset: a run is still open", value));
+      end
+    join
+    wait_set_done();
+    check_set_registers();
+  endtask
+
   // test selection
   string test_name = "workload";
   int seed = 1;
@@ -1608,6 +1665,7 @@
       "registers": test_registers();
       "overflow": test_overflow();
       "overflow_flag": test_overflow_flag();
+      "continue": test_continue();
       "counters": test_counters(10);
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
