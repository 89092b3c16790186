--- a/rtl/wge.sv
+++ b/rtl/wge.sv
@@ -91,6 +91,7 @@
   logic [4*6-1:0] flush_bank_address;
   logic [4*256-1:0] flush_bank_write_data;
   logic flush_idle;
+  logic flush_overflow;
 
   // banks
   logic [3:0] bank_enable;
@@ -361,7 +362,8 @@
     .bank_address(flush_bank_address),
     .bank_write_data(flush_bank_write_data),
     .bank_read_data(bank_read_data),
-    .idle(flush_idle)
+    .idle(flush_idle),
+    .overflow(flush_overflow)
   );
 
   wge_readout u_readout (
@@ -404,6 +406,7 @@
     .starved(starved),
     .pair_outside_run(pair_outside_run),
     .reserved_code(reserved_code),
+    .overflow(flush_overflow),
     .clearing(clearing),
     .tile_held(tile_held),
     .run_open(run_open),
--- a/rtl/wge_fix2fp.sv
+++ b/rtl/wge_fix2fp.sv
@@ -5,7 +5,8 @@
   input  logic [63:0] in_value,
   input  logic [7:0] in_scale,
   input  logic [2:0] in_flags,
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic saturate
 );
 
   logic negative_next;
@@ -81,6 +82,9 @@
   assign packed_magnitude = 33'({biased_exponent, 23'd0}) + 33'(rounded);
   assign overflow = (packed_magnitude[32:23] >= 10'd255);
 
+  // A finite value that rounds past the largest one saturates. Infinity and NaN from the flags keep their code.
+  assign saturate = overflow & ~(|rounded_flags) & ~rounded_zero;
+
   always_comb begin
     if (rounded_flags[2] | (rounded_flags[1] & rounded_flags[0])) begin
       result_next = 32'h7FC00000;
@@ -91,7 +95,7 @@
     end else if (rounded_zero) begin
       result_next = 32'h00000000;
     end else if (overflow) begin
-      result_next = {rounded_negative, 31'h7F800000};
+      result_next = {rounded_negative, 31'h7F7FFFFF};
     end else begin
       result_next = {rounded_negative, packed_magnitude[30:0]};
     end
--- a/rtl/wge_flush.sv
+++ b/rtl/wge_flush.sv
@@ -17,7 +17,8 @@
   output logic [4*6-1:0] bank_address,
   output logic [4*256-1:0] bank_write_data,
   input  logic [4*256-1:0] bank_read_data,
-  output logic idle
+  output logic idle,
+  output logic overflow
 );
 
   // A value drained in cycle t leaves its converter in t+3 and its adder in t+8.
@@ -26,6 +27,8 @@
   localparam int READ_STAGE = 1;
   localparam int CAPTURE_STAGE = 3;
   localparam int WRITE_STAGE = 7;
+  localparam int CONVERT_ROUND_STAGE = 2;
+  localparam int ADD_ROUND_STAGE = 7;
 
   logic flush_clk;
   logic in_flight;
@@ -45,6 +48,8 @@
   logic [3:0][31:0] bank_value;
   logic [3:0][31:0] added;
   logic [127:0] added_low;
+  logic [3:0] convert_saturate;
+  logic [3:0] add_saturate;
 
   logic read_request;
   logic write_request;
@@ -96,7 +101,8 @@
       .in_value(drain_sum[64*l +: 64]),
       .in_scale(scale),
       .in_flags(drain_flags[3*l +: 3]),
-      .result(converted[l])
+      .result(converted[l]),
+      .saturate(convert_saturate[l])
     );
   end
 
@@ -115,10 +121,23 @@
       .clk(flush_clk),
       .in_a(converted[l]),
       .in_b(bank_value[l]),
-      .result(added[l])
+      .result(added[l]),
+      .saturate(add_saturate[l])
     );
   end
 
+  // Count a saturation only from a rounding stage that holds a drained value, because the lanes
+  // keep rounding stale operands while the flush clock runs. The register is back at 0 before the
+  // gate closes, since a valid rounding stage keeps the clock running for one more cycle.
+  always_ff @(posedge flush_clk) begin
+    if (reset) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= (stage_valid[CONVERT_ROUND_STAGE] & |convert_saturate)
+                | (stage_valid[ADD_ROUND_STAGE] & |add_saturate);
+    end
+  end
+
   // hold the lower half for the write-back in the next cycle
   always_ff @(posedge flush_clk) begin
     added_low <= added;
--- a/rtl/wge_fp32_add.sv
+++ b/rtl/wge_fp32_add.sv
@@ -4,7 +4,8 @@
   input  logic clk,
   input  logic [31:0] in_a,
   input  logic [31:0] in_b,
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic saturate
 );
 
   // classify and compare magnitudes
@@ -182,6 +183,9 @@
   assign packed_magnitude = {exponent_base, 23'd0} + 32'(rounded);
   assign overflow = (packed_magnitude[31:23] >= 9'd255);
 
+  // A finite sum that rounds past the largest value saturates. Infinity and NaN inputs keep their IEEE result.
+  assign saturate = overflow & ~special_4[2] & ~result_zero;
+
   always_comb begin
     if (special_4[2] & special_4[1]) begin
       result_next = 32'h7FC00000;
@@ -190,7 +194,7 @@
     end else if (result_zero) begin
       result_next = {result_sign, 31'd0};
     end else if (overflow) begin
-      result_next = {result_sign, 31'h7F800000};
+      result_next = {result_sign, 31'h7F7FFFFF};
     end else begin
       result_next = {result_sign, packed_magnitude[30:0]};
     end
--- a/rtl/wge_regs.sv
+++ b/rtl/wge_regs.sv
@@ -19,6 +19,7 @@
   input  logic starved,
   input  logic pair_outside_run,
   input  logic reserved_code,
+  input  logic overflow,
 
   input  logic clearing,
   input  logic tile_held,
@@ -56,6 +57,9 @@
   logic [1:0] error;
   logic [1:0] error_clear;
   logic counter_clear;
+  logic overflow_flag;
+  logic overflow_read;
+  logic overflow_clear;
 
   logic enter_event;
   logic drain_start_event;
@@ -123,7 +127,7 @@
       ADDRESS_CONTROL: read_value = '0;
       ADDRESS_STATUS: read_value = {26'd0, list_waiting, readout_active, flush_busy, run_open, tile_held, clearing};
       ADDRESS_ERROR: read_value = {30'd0, error};
-      ADDRESS_OVERFLOW: read_value = '0;
+      ADDRESS_OVERFLOW: read_value = {31'd0, overflow_flag};
       ADDRESS_SCRATCH: read_value = scratch;
       ADDRESS_PERF_PAIRS: read_value = perf_pairs;
       ADDRESS_PERF_RUNS: read_value = perf_runs;
@@ -165,6 +169,25 @@
     end
   end
 
+  // Keep the overflow flag. A set wins over a clear, and a write of one clears the flag only if it
+  // was read after its last set, so an overflow between the read and the clear is kept. The clear
+  // acts in the cycle of the access, and the flag stays on the ungated clock.
+  assign overflow_clear = write_take & (access_address == ADDRESS_OVERFLOW) & access_write_data[0] & overflow_read;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      overflow_flag <= 1'b0;
+      overflow_read <= 1'b0;
+    end else begin
+      overflow_flag <= (overflow_flag & ~overflow_clear) | overflow;
+      if (overflow) begin
+        overflow_read <= 1'b0;
+      end else if (take & ~access_write & (access_address == ADDRESS_OVERFLOW)) begin
+        overflow_read <= 1'b1;
+      end
+    end
+  end
+
   // register the events, so every count sees them one cycle late
   always_ff @(posedge clk) begin
     if (reset) begin
