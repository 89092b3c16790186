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
@@ -249,7 +250,7 @@
     .list_enable(list_enable),
     .list_write(list_write),
     .list_address(list_address),
-    .list_write_data(list_write_data),
+    .list_write_word(list_write_data),
     .list_read_data_0(list_read_data_0),
     .list_read_data_1(list_read_data_1)
   );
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
--- a/rtl/wge_rulebook.sv
+++ b/rtl/wge_rulebook.sv
@@ -21,7 +21,7 @@
   output logic [1:0] list_enable,
   output logic [1:0] list_write,
   output logic [1:0][7:0] list_address,
-  output logic [33:0] list_write_data,
+  output logic [33:0] list_write_word,
   input  logic [33:0] list_read_data_0,
   input  logic [33:0] list_read_data_1
 );
@@ -35,6 +35,7 @@
   logic closing;
   logic [33:0] hold_entry;
   logic [7:0] write_address;
+  logic [33:0] list_write_data;
 
   logic [1:0] closed;
   logic [1:0] closed_next;
@@ -47,13 +48,22 @@
   logic read_pending_buffer;
   logic data_buffer;
 
+  logic track_open;
+  logic [4:0] track_offset;
+  logic first_marker;
+  logic second_marker;
+  logic skip_beat;
+  logic skip_taken;
+  logic skip_pending;
+  logic write_held;
+
   logic [1:0] write_next;
   logic [1:0] read_next;
   logic [1:0] writer_owns;
 
   assign transfer = rb_tvalid & rb_tready;
   assign list_closes = transfer & (rb_tlast | (beat_index == 7'd127));
-  assign write_address = {beat_index, second_pending};
+  assign write_address = {beat_index, second_pending | (rb_tvalid & skip_beat)};
 
   // read entries of the oldest closed buffer in order
   assign entry_available = closed[read_buffer];
@@ -85,15 +95,19 @@
       read_index <= '0;
     end else begin
       write_buffer <= write_buffer_next;
-      second_pending <= transfer;
+      second_pending <= transfer & ~skip_beat;
       closing <= list_closes;
       closed <= closed_next;
       if (second_pending) begin
         beat_index <= closing ? 7'd0 : beat_index + 7'd1;
+      end else if (skip_taken) begin
+        beat_index <= 7'd1;
       end
       if (read_issue) begin
-        read_index <= read_last ? 8'd0 : read_index + 8'd1;
+        read_index <= read_last ? {7'd0, skip_pending | skip_taken} : read_index + 8'd1;
         read_buffer <= read_buffer ^ read_last;
+      end else if (skip_taken & (write_buffer == read_buffer)) begin
+        read_index <= 8'd1;
       end
     end
   end
@@ -105,12 +119,60 @@
     end
   end
 
-  // accept a beat every second cycle while the next buffer is free
+  // Follow the run that the entries written so far leave open, as the gather will see it: an offset start or
+  // continue opens a run of its offset, an end of tile or readout closes it, and other entries leave it. The
+  // beat's two entries are in list_write_data and hold_entry in the cycle after its transfer.
+  assign first_marker = (list_write_data[33:32] == 2'b00);
+  assign second_marker = (hold_entry[33:32] == 2'b00);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      track_open <= 1'b0;
+      track_offset <= '0;
+    end else if (second_pending) begin
+      if (second_marker & ((hold_entry[2:0] == 3'd1) | (hold_entry[2:0] == 3'd2))) begin
+        track_open <= 1'b1;
+        track_offset <= hold_entry[12:8];
+      end else if (second_marker & ((hold_entry[2:0] == 3'd3) | (hold_entry[2:0] == 3'd4))) begin
+        track_open <= 1'b0;
+      end else if (first_marker & ((list_write_data[2:0] == 3'd1) | (list_write_data[2:0] == 3'd2))) begin
+        track_open <= 1'b1;
+        track_offset <= list_write_data[12:8];
+      end else if (first_marker & ((list_write_data[2:0] == 3'd3) | (list_write_data[2:0] == 3'd4))) begin
+        track_open <= 1'b0;
+      end
+    end
+  end
+
+  // A buffer's first beat that holds a continue of that run and then a pair entry, and does not close the buffer,
+  // is skipped: the gather would pass the continue over, so only the pair entry is written, at the second address
+  // and in one cycle, and the next beat may follow at once. The buffer is then read from its second entry, so the
+  // one-entry-a-cycle write and read carry only pairs. A skipped beat leaves the run as it was.
+  assign skip_beat = (beat_index == 7'd0) & ~rb_tlast & (rb_tuser[1:0] == 2'b00) & (rb_tdata[2:0] == 3'd2)
+                   & track_open & (rb_tdata[12:8] == track_offset) & (rb_tuser[3:2] != 2'b00);
+  assign skip_taken = transfer & skip_beat;
+
+  // Hold a skip for the buffer that the reader takes next, or start the reader at the second entry at once if it
+  // already waits on that buffer. Only one buffer can be written ahead of the reader.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      skip_pending <= 1'b0;
+      write_held <= 1'b0;
+    end else begin
+      skip_pending <= (skip_pending | (skip_taken & (write_buffer != read_buffer))) & ~(read_issue & read_last);
+      write_held <= skip_taken;
+    end
+  end
+
+  // write the held entry of a skipped beat
+  assign list_write_word = write_held ? hold_entry : list_write_data;
+
+  // accept a beat every second cycle while the next buffer is free, and the beat after a skipped one at once
   always_ff @(posedge clk) begin
     if (reset_early) begin
       rb_tready <= 1'b0;
     end else begin
-      rb_tready <= ~reset & ~clearing & ~transfer & ~closed_next[write_buffer_next];
+      rb_tready <= ~reset & ~clearing & ~(transfer & ~skip_beat) & ~closed_next[write_buffer_next];
     end
   end
 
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
 
