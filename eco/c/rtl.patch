--- a/rtl/wge.sv
+++ b/rtl/wge.sv
@@ -112,6 +112,7 @@
   logic tile_held;
   logic run_open;
   logic close_pending;
+  logic empty_close;
   logic readout_active;
 
   // register crossing
@@ -321,7 +322,8 @@
     .tile_held(tile_held),
     .run_open(run_open),
     .close_pending(close_pending),
-    .readout_active(readout_active)
+    .readout_active(readout_active),
+    .empty_close(empty_close)
   );
 
   wge_array #(
@@ -404,6 +406,7 @@
     .access_status(access_status),
     .pair_enter(pair_enter),
     .drain_start(drain_start),
+    .empty_close(empty_close),
     .draining(draining),
     .starved(starved),
     .pair_outside_run(pair_outside_run),
--- a/rtl/wge_gather.sv
+++ b/rtl/wge_gather.sv
@@ -45,7 +45,8 @@
   output logic tile_held,
   output logic run_open,
   output logic close_pending,
-  output logic readout_active
+  output logic readout_active,
+  output logic empty_close
 );
 
   // Five entries: three in flight from the read to the queue, and two to spare for a cycle that pops two
@@ -91,6 +92,8 @@
   logic [4:0] run_offset;
   logic [DRAIN_WIDTH-1:0] drain_count;
   logic drain_block;
+  logic run_filled;
+  logic drain_close;
   logic [1:0] readout_state;
 
   logic pop;
@@ -188,6 +191,11 @@
   assign tile_ok = tile_loaded[tile_buffer];
   assign drain_block = (drain_count != '0);
 
+  // A close drains the array only if its run issued a pair. run_filled is set by a pair issued and cleared in
+  // the cycle after a close, so that the stage behind the close still sees it, and a pair issued in that cycle
+  // counts for the next run. A continue that keeps the run open leaves it as it is.
+  assign drain_close = issue_close & run_filled;
+
   // act on the head entry
   // An offset start that opens a run issues the first pair of the entry behind it in the same cycle.
   always_comb begin
@@ -257,6 +265,7 @@
       run_open <= 1'b0;
       drain_count <= '0;
       close_pending <= 1'b0;
+      run_filled <= 1'b0;
       readout_state <= READOUT_IDLE;
     end else begin
       tile_buffer <= tile_buffer ^ issue_release;
@@ -272,12 +281,13 @@
       end else if (end_run) begin
         run_open <= 1'b0;
       end
-      if (issue_close) begin
+      if (drain_close) begin
         drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
       end else if (drain_block) begin
         drain_count <= drain_count - 1'b1;
       end
-      if (issue_close) begin
+      run_filled <= issue_pair | (run_filled & ~stage_close);
+      if (drain_close) begin
         close_pending <= 1'b1;
       end else if (drain_start) begin
         close_pending <= 1'b0;
@@ -335,7 +345,7 @@
       stage_close <= issue_close;
       stage_release <= issue_release;
       in_valid <= stage_valid;
-      in_close <= stage_close;
+      in_close <= stage_close & run_filled;
       tile_release <= stage_release;
       decode_valid <= in_valid;
       pair_enter <= decode_valid;
@@ -353,6 +363,9 @@
 
   assign tile_release_buffer = read_buffer;
 
+  // an empty run closes without a drain; the register file counts it from here
+  assign empty_close = stage_close & ~run_filled;
+
   // select the active buffer's read data
   assign in_feature = read_buffer ? feature_read_data_1 : feature_read_data_0;
   assign in_gradient = read_buffer ? gradient_read_data_1[8*COLUMNS-1:0] : gradient_read_data_0[8*COLUMNS-1:0];
--- a/rtl/wge_regs.sv
+++ b/rtl/wge_regs.sv
@@ -15,6 +15,7 @@
 
   input  logic pair_enter,
   input  logic drain_start,
+  input  logic empty_close,
   input  logic draining,
   input  logic starved,
   input  logic pair_outside_run,
@@ -203,7 +204,8 @@
       starved_event <= 1'b0;
     end else begin
       enter_event <= pair_enter;
-      drain_start_event <= drain_start;
+      // a drain start, or the close of an empty run, which starts no drain: either closes a run
+      drain_start_event <= drain_start | empty_close;
       draining_event <= draining;
       starved_event <= starved;
     end
