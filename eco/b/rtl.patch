--- a/rtl/wge.sv
+++ b/rtl/wge.sv
@@ -108,6 +108,7 @@
   logic starved;
   logic pair_outside_run;
   logic reserved_code;
+  logic continue_mismatch;
   logic tile_held;
   logic run_open;
   logic close_pending;
@@ -316,6 +317,7 @@
     .starved(starved),
     .pair_outside_run(pair_outside_run),
     .reserved_code(reserved_code),
+    .continue_mismatch(continue_mismatch),
     .tile_held(tile_held),
     .run_open(run_open),
     .close_pending(close_pending),
@@ -406,6 +408,7 @@
     .starved(starved),
     .pair_outside_run(pair_outside_run),
     .reserved_code(reserved_code),
+    .continue_mismatch(continue_mismatch),
     .overflow(flush_overflow),
     .clearing(clearing),
     .tile_held(tile_held),
--- a/rtl/wge_gather.sv
+++ b/rtl/wge_gather.sv
@@ -41,6 +41,7 @@
   output logic starved,
   output logic pair_outside_run,
   output logic reserved_code,
+  output logic continue_mismatch,
   output logic tile_held,
   output logic run_open,
   output logic close_pending,
@@ -82,6 +83,7 @@
   logic [2:0] head_code;
   logic [4:0] head_offset;
   logic head_needs_tile;
+  logic continue_same;
 
   logic tile_buffer;
   logic tile_ok;
@@ -180,6 +182,9 @@
   assign head_offset = head[12:8];
   assign head_needs_tile = ~head_marker | (head_code == CODE_START) | (head_code == CODE_CONTINUE) | (head_code == CODE_END_OF_TILE);
 
+  // A continue of the open run's offset keeps the run open, so the run is flushed once
+  assign continue_same = run_open & (head_code == CODE_CONTINUE) & (head_offset == run_offset);
+
   assign tile_ok = tile_loaded[tile_buffer];
   assign drain_block = (drain_count != '0);
 
@@ -196,6 +201,7 @@
     end_run = 1'b0;
     take_readout = 1'b0;
     pair_outside_run = 1'b0;
+    continue_mismatch = 1'b0;
     if (head_valid & (readout_state == READOUT_IDLE)) begin
       if (~head_marker) begin
         if (tile_ok & ~run_open) begin
@@ -206,16 +212,18 @@
           pop = (head_pairs != 2'b11) | second_half;
         end
       end else if ((head_code == CODE_START) | (head_code == CODE_CONTINUE)) begin
-        if (tile_ok & ~run_open) begin
+        if (tile_ok & (~run_open | continue_same)) begin
           pop = 1'b1;
           open_run = 1'b1;
           use_next = next_is_pair & ~drain_block;
           issue_pair = use_next;
           pop_next = use_next & (next[33:32] != 2'b11);
+          continue_mismatch = (head_code == CODE_CONTINUE) & ~run_open;
         end else if (tile_ok & ~drain_block) begin
           pop = 1'b1;
           open_run = 1'b1;
           issue_close = 1'b1;
+          continue_mismatch = (head_code == CODE_CONTINUE);
         end
       end else if (head_code == CODE_END_OF_TILE) begin
         if (tile_ok & ~run_open) begin
--- a/rtl/wge_regs.sv
+++ b/rtl/wge_regs.sv
@@ -19,6 +19,7 @@
   input  logic starved,
   input  logic pair_outside_run,
   input  logic reserved_code,
+  input  logic continue_mismatch,
   input  logic overflow,
 
   input  logic clearing,
@@ -54,7 +55,8 @@
   logic [31:0] read_value;
 
   logic [31:0] scratch;
-  logic [1:0] error;
+  logic [2:0] error;
+  logic continue_clear;
   logic [1:0] error_clear;
   logic counter_clear;
   logic overflow_flag;
@@ -126,7 +128,7 @@
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CONTROL: read_value = '0;
       ADDRESS_STATUS: read_value = {26'd0, list_waiting, readout_active, flush_busy, run_open, tile_held, clearing};
-      ADDRESS_ERROR: read_value = {30'd0, error};
+      ADDRESS_ERROR: read_value = {29'd0, error};
       ADDRESS_OVERFLOW: read_value = {31'd0, overflow_flag};
       ADDRESS_SCRATCH: read_value = scratch;
       ADDRESS_PERF_PAIRS: read_value = perf_pairs;
@@ -156,6 +158,9 @@
     end
   end
 
+  // Clear the continue mismatch bit in the cycle of the access, which needs no clear register
+  assign continue_clear = write_take & (access_address == ADDRESS_ERROR) & access_write_data[2];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       scratch <= '0;
@@ -166,6 +171,7 @@
       end
       error[0] <= (error[0] & ~error_clear[0]) | pair_outside_run;
       error[1] <= (error[1] & ~error_clear[1]) | reserved_code;
+      error[2] <= (error[2] & ~continue_clear) | continue_mismatch;
     end
   end
 
