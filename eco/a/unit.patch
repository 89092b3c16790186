--- a/tests/unit/arith_reference.py
+++ b/tests/unit/arith_reference.py
@@ -7,6 +7,7 @@
 CANONICAL_NAN = 0x7FC00000
 POSITIVE_INFINITY = 0x7F800000
 NEGATIVE_INFINITY = 0xFF800000
+LARGEST_FINITE = 0x7F7FFFFF
 MASK64 = (1 << 64) - 1
 
 
@@ -80,6 +81,18 @@
     return ((exponent + 127) << 23) | (whole - (1 << 23))
 
 
+def saturated(bits):
+    """A finite result that rounded past the largest finite value keeps its sign at that value."""
+    return (bits & 0x80000000) | LARGEST_FINITE if bits & 0x7FFFFFFF == POSITIVE_INFINITY else bits
+
+
+def fix2fp_saturates(accumulator, scale, flags):
+    """True where a finite conversion rounds past the largest finite value."""
+    if any(flags) or accumulator == 0:
+        return False
+    return round_binary32(Fraction(abs(accumulator)) * Fraction(2) ** (scale - 25)) == POSITIVE_INFINITY
+
+
 def fix2fp(accumulator, scale, flags):
     """Convert one element: accumulator (signed 64-bit), scale (signed 8-bit), flags (nan, pos_inf, neg_inf)."""
     nan, pos_inf, neg_inf = flags
@@ -92,14 +105,14 @@
     if accumulator == 0:
         return 0
     magnitude = round_binary32(Fraction(abs(accumulator)) * Fraction(2) ** (scale - 25))
-    return magnitude | (0x80000000 if accumulator < 0 else 0)
+    return saturated(magnitude | (0x80000000 if accumulator < 0 else 0))
 
 
 def fix2fp_by_float(accumulator, scale):
     """Second opinion for |accumulator| < 2^53, where a double holds the value exactly."""
     exact = float(accumulator) * 2.0 ** (scale - 25)
     with numpy.errstate(over="ignore", under="ignore"):
-        return int(numpy.float32(exact).view(numpy.uint32))
+        return saturated(int(numpy.float32(exact).view(numpy.uint32)))
 
 
 def bits_to_fraction(bits):
@@ -112,7 +125,7 @@
     return -value if bits >> 31 else value
 
 
-def fp32_add(a_bits, b_bits):
+def fp32_add_ieee(a_bits, b_bits):
     """IEEE 754 binary32 addition, nearest even, with the canonical NaN."""
     with numpy.errstate(over="ignore", invalid="ignore"):
         total = numpy.array([a_bits], dtype=numpy.uint32).view(numpy.float32) + \
@@ -122,13 +135,24 @@
     return int(total.view(numpy.uint32)[0])
 
 
+def fp32_add_saturates(a_bits, b_bits):
+    """True where a sum of finite operands rounds past the largest finite value."""
+    return is_finite(a_bits) and is_finite(b_bits) and not is_finite(fp32_add_ieee(a_bits, b_bits))
+
+
+def fp32_add(a_bits, b_bits):
+    """Bank addition: a finite sum saturates, and infinity and NaN inputs keep the IEEE result."""
+    total = fp32_add_ieee(a_bits, b_bits)
+    return saturated(total) if fp32_add_saturates(a_bits, b_bits) else total
+
+
 def fp32_add_exact(a_bits, b_bits):
     """Second opinion on finite operands: exact sum, one rounding, IEEE zero signs."""
     total = bits_to_fraction(a_bits) + bits_to_fraction(b_bits)
     if total == 0:
         return 0x80000000 if (a_bits >> 31) and (b_bits >> 31) else 0
     magnitude = round_binary32(abs(total))
-    return magnitude | (0x80000000 if total < 0 else 0)
+    return saturated(magnitude | (0x80000000 if total < 0 else 0))
 
 
 def is_finite(bits):
--- a/tests/unit/ctrl_tb_register.sv
+++ b/tests/unit/ctrl_tb_register.sv
@@ -37,6 +37,7 @@
   logic starved = 1'b1;
   logic pair_outside_run = 1'b0;
   logic reserved_code = 1'b0;
+  logic overflow = 1'b0;
 
   int errors = 0;
   int checks = 0;
@@ -97,6 +98,7 @@
     .starved(starved),
     .pair_outside_run(pair_outside_run),
     .reserved_code(reserved_code),
+    .overflow(overflow),
     .clearing(1'b0),
     .tile_held(1'b1),
     .run_open(1'b0),
@@ -215,6 +217,21 @@
     starved = idle_gather;
   endtask
 
+  task automatic pulse_overflow();
+    @(negedge core_clk);
+    overflow = 1'b1;
+    @(negedge core_clk);
+    overflow = 1'b0;
+  endtask
+
+  // raise overflow in the core cycle that takes the next access to OVERFLOW
+  task automatic overflow_at_access(input bit write);
+    @(negedge core_clk iff (u_regs.take && u_regs.access_write == write && u_regs.access_address == 8'h04));
+    overflow = 1'b1;
+    @(negedge core_clk);
+    overflow = 1'b0;
+  endtask
+
   initial begin
     logic [1:0] status;
     logic [31:0] value;
@@ -466,6 +483,68 @@
     check("ID after ring reset", value, 32'h5747_4501);
     read_register(8'h05, 32'h0000_0055, "write of the cut access was performed");
 
+    $display("[tb] OVERFLOW flag: sticky, read and then write one to clear, a set beats a clear");
+    read_register(8'h04, 32'd0, "OVERFLOW before any overflow");
+    pulse_overflow();
+    read_register(8'h04, 32'd1, "OVERFLOW set");
+    read_register(8'h04, 32'd1, "OVERFLOW kept by a read");
+    access(1'b1, 8'h04, 32'd0, status, value, latency);
+    check("OVERFLOW write status", status, 2'd0);
+    check("OVERFLOW write echoes data", value, 32'd0);
+    read_register(8'h04, 32'd1, "OVERFLOW kept by a write of 0");
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared after a read");
+
+    pulse_overflow();
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd1, "OVERFLOW kept by a clear with no read since the set");
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared");
+
+    pulse_overflow();
+    read_register(8'h04, 32'd1, "OVERFLOW set again");
+    pulse_overflow();
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd1, "OVERFLOW kept, set between the read and the clear");
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared");
+
+    pulse_overflow();
+    read_register(8'h04, 32'd1, "OVERFLOW set for the aimed clear");
+    fork
+      access(1'b1, 8'h04, 32'd1, status, value, latency);
+      overflow_at_access(1'b1);
+    join
+    read_register(8'h04, 32'd1, "OVERFLOW set in the cycle of its clear");
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared");
+
+    fork
+      access(1'b0, 8'h04, 32'd0, status, value, latency);
+      overflow_at_access(1'b0);
+    join
+    check("OVERFLOW read in the cycle of the set returns the flag before it", value, 32'd0);
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd1, "OVERFLOW kept, the read in the set cycle does not count");
+    access(1'b1, 8'h04, 32'd1, status, value, latency);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared");
+
+    pulse_overflow();
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (4) @(posedge ring_clk);
+    read_register(8'h04, 32'd1, "OVERFLOW kept by a ring reset");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (5) @(posedge ring_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (4) @(posedge ring_clk);
+    read_register(8'h04, 32'd0, "OVERFLOW cleared by a core reset");
+
     $display("[tb] %0d checks", checks);
     if (errors == 0) begin
       $display("[tb] PASS");
--- a/tests/unit/tb_array_flush.sv
+++ b/tests/unit/tb_array_flush.sv
@@ -29,6 +29,7 @@
   logic [4*256-1:0] bank_write_data;
   logic [4*256-1:0] bank_read_data;
   logic idle;
+  logic overflow;
 
   logic [255:0] bank_memory[256];
 
@@ -70,7 +71,8 @@
     .bank_address(bank_address),
     .bank_write_data(bank_write_data),
     .bank_read_data(bank_read_data),
-    .idle(idle)
+    .idle(idle),
+    .overflow(overflow)
   );
 
   always #1 clk = ~clk;
@@ -110,7 +112,7 @@
                   bank_address[6*b +: 6], bank_write_data[256*b +: 256]);
       end
     end
-    $fdisplay(fd_log, "I %0d %0d %0d %0d %0d", cycle, idle, draining, drain_start, drain_valid);
+    $fdisplay(fd_log, "I %0d %0d %0d %0d %0d %0d", cycle, idle, draining, drain_start, drain_valid, overflow);
   end
 
   initial begin
--- a/tests/unit/tb_fix2fp.sv
+++ b/tests/unit/tb_fix2fp.sv
@@ -9,6 +9,8 @@
   logic [7:0] in_scale;
   logic [2:0] in_flags;
   logic [31:0] result;
+  logic saturate;
+  logic saturate_seen;
 
   logic [63:0] values[$];
   logic [7:0] scales[$];
@@ -19,7 +21,8 @@
     .in_value(in_value),
     .in_scale(in_scale),
     .in_flags(in_flags),
-    .result(result)
+    .result(result),
+    .saturate(saturate)
   );
 
   always #1 clk = ~clk;
@@ -57,8 +60,11 @@
     for (int i = 0; i < values.size() + LATENCY; i++) begin
       @(negedge clk);
       if (i >= LATENCY) begin
-        $fdisplay(fd_out, "%08x", result);
+        $fdisplay(fd_out, "%08x %0d", result, saturate_seen);
       end
+      // The saturation flag comes from the rounding stage, one cycle ahead of its result, so each line
+      // carries the flag sampled in the cycle before.
+      saturate_seen = saturate;
       if (i < values.size()) begin
         in_value = values[i];
         in_scale = scales[i];
--- a/tests/unit/tb_fp32_add.sv
+++ b/tests/unit/tb_fp32_add.sv
@@ -8,6 +8,8 @@
   logic [31:0] in_a;
   logic [31:0] in_b;
   logic [31:0] result;
+  logic saturate;
+  logic saturate_seen;
 
   logic [31:0] a_values[$];
   logic [31:0] b_values[$];
@@ -16,7 +18,8 @@
     .clk(clk),
     .in_a(in_a),
     .in_b(in_b),
-    .result(result)
+    .result(result),
+    .saturate(saturate)
   );
 
   always #1 clk = ~clk;
@@ -52,8 +55,11 @@
     for (int i = 0; i < a_values.size() + LATENCY; i++) begin
       @(negedge clk);
       if (i >= LATENCY) begin
-        $fdisplay(fd_out, "%08x", result);
+        $fdisplay(fd_out, "%08x %0d", result, saturate_seen);
       end
+      // The saturation flag comes from the rounding stage, one cycle ahead of its result, so each line
+      // carries the flag sampled in the cycle before.
+      saturate_seen = saturate;
       if (i < a_values.size()) begin
         in_a = a_values[i];
         in_b = b_values[i];
--- a/tests/unit/tb_reset_state.sv
+++ b/tests/unit/tb_reset_state.sv
@@ -31,6 +31,7 @@
   logic [4*256-1:0] bank_write_data;
   logic [4*256-1:0] bank_read_data;
   logic idle;
+  logic overflow;
 
   int errors = 0;
   int checked = 0;
@@ -73,7 +74,8 @@
     .bank_address(bank_address),
     .bank_write_data(bank_write_data),
     .bank_read_data(bank_read_data),
-    .idle(idle)
+    .idle(idle),
+    .overflow(overflow)
   );
 
   always #1 clk = ~clk;
@@ -106,6 +108,11 @@
       errors++;
       $display("[tb] %s: unknown write data", where);
     end
+    // nothing here rounds past the largest value, and stale or unknown operands must raise no event
+    if (overflow !== 1'b0) begin
+      errors++;
+      $display("[tb] %s: overflow is %b, expected 0", where, overflow);
+    end
     if (expect_idle !== 1'bx && idle !== expect_idle) begin
       errors++;
       $display("[tb] %s: idle is %b, expected %b", where, idle, expect_idle);
--- a/tests/unit/test_array_flush.py
+++ b/tests/unit/test_array_flush.py
@@ -11,6 +11,9 @@
 DRAIN_LATENCY = 2
 READ_TO_WRITE = 7
 CLOSE_SPACING = 16
+# The overflow event of a drain beat follows it by these cycles, when its values leave the converters and the adders
+CONVERT_EVENT = 3
+ADD_EVENT = 8
 
 
 def feature_code(generator, specials):
@@ -56,7 +59,7 @@
                 element[2] |= neg_inf
 
     def close(self, offset, scale):
-        """Return the expected drain beats and bank writes, then clear the accumulators."""
+        """Return the expected drain beats, bank writes and overflow events, then clear the accumulators."""
         beats = []
         for step in range(2 * self.columns):
             column = self.columns - 1 - step // 2
@@ -68,19 +71,25 @@
                 flags |= ((nan << 2) | (pos_inf << 1) | neg_inf) << (3 * lane)
             beats.append((column, half, sums, flags))
         writes = []
+        events = set()
         signed_scale = scale - 256 if scale & 0x80 else scale
         for column in range(self.columns - 1, -1, -1):
             index = 64 * (column % 4) + 2 * offset + column // 4
             word = self.banks[index]
             new_word = 0
             for r in range(ROWS):
+                step = 2 * (self.columns - 1 - column) + r // 4
                 converted = ref.fix2fp(self.sums[r][column], signed_scale, self.flags[r][column])
                 old = (word >> (32 * r)) & 0xFFFFFFFF
                 new_word |= ref.fp32_add(old, converted) << (32 * r)
+                if ref.fix2fp_saturates(self.sums[r][column], signed_scale, self.flags[r][column]):
+                    events.add((step, CONVERT_EVENT))
+                if ref.fp32_add_saturates(old, converted):
+                    events.add((step, ADD_EVENT))
             self.banks[index] = new_word
             writes.append((column % 4, 2 * offset + column // 4, new_word))
         self.clear()
-        return beats, writes
+        return beats, writes, sorted(events)
 
 
 def initial_banks(generator):
@@ -199,6 +208,33 @@
         reference.pair(largest_feature, largest_gradient)
     stimulus.close(26, 0x7F)
     expected.append((26, 0x7F) + reference.close(26, 0x7F))
+
+    def single(row, column, feature_byte, gradient_byte, offset):
+        feature = feature_byte << (8 * row)
+        gradient = gradient_byte << (8 * column)
+        stimulus.pair(feature, gradient)
+        reference.pair(feature, gradient)
+        stimulus.close(offset, 0x7F)
+        expected.append((offset, 0x7F) + reference.close(offset, 0x7F))
+
+    # saturation at the conversion, each element alone in turn, both signs
+    for row in range(ROWS):
+        single(row, (3 * row) % columns, 0x7E | (0x80 * (row % 2)), 0x7B, 22)
+
+    # saturation at the addition alone: fill the words with the largest value of a sign, then add
+    # half a unit in the last place to one element at a time, a tie that rounds past it
+    for offset, sign in ((20, 0x00), (21, 0x80)):
+        fill = int.from_bytes(bytes([0x7E | sign] * 8), "little")
+        stimulus.pair(fill, largest_gradient)
+        reference.pair(fill, largest_gradient)
+        stimulus.close(offset, 0x7F)
+        expected.append((offset, 0x7F) + reference.close(offset, 0x7F))
+        for row in range(ROWS):
+            single(row, (3 * row + 1) % columns, 0x02 | sign, 0x01, offset)
+        # a quarter unit stays at the largest value, and an infinity keeps its code
+        single(0, 0, 0x01 | sign, 0x01, offset)
+        single(1, 1, 0x7E | sign, 0x7C, offset)
+        single(1, 1, 0x02 | sign, 0x01, offset)
     return expected
 
 
@@ -215,6 +251,7 @@
     accesses = []
     idle = {}
     draining = {}
+    overflow_cycles = set()
     for line in log_lines:
         fields = line.split()
         if fields[0] == "S":
@@ -234,6 +271,8 @@
         elif fields[0] == "I":
             idle[int(fields[1])] = int(fields[2])
             draining[int(fields[1])] = int(fields[3])
+            if int(fields[6]):
+                overflow_cycles.add(int(fields[1]))
             if int(fields[4]) and not int(fields[5]):
                 fail(f"drain_start without drain_valid in cycle {fields[1]}")
         else:
@@ -251,8 +290,10 @@
     if len(reads) != columns * len(expected) or len(writes) != columns * len(expected):
         fail(f"expected {columns * len(expected)} reads and writes, saw {len(reads)} and {len(writes)}")
 
-    for number, (beats, (offset, scale, want_beats, want_writes)) in enumerate(zip(drains, expected)):
+    want_overflow = set()
+    for number, (beats, (offset, scale, want_beats, want_writes, want_events)) in enumerate(zip(drains, expected)):
         first_cycle = beats[0][0]
+        want_overflow.update(first_cycle + step + delay for step, delay in want_events)
         close_cycle = start + stimulus.closes[number]
         if first_cycle != close_cycle + DRAIN_LATENCY:
             fail(f"drain {number}: starts {first_cycle - close_cycle} cycles after its close")
@@ -295,6 +336,14 @@
         if (cycle, bank) in writes_by_cycle:
             fail(f"bank {bank} read and written in cycle {cycle}")
 
+    counts = [sum(delay == kind for run in expected for _, delay in run[4]) for kind in (CONVERT_EVENT, ADD_EVENT)]
+    common.log(name, f"overflow events of {counts[0]} beats at the conversion and {counts[1]} at the addition, "
+                     f"{len(want_overflow)} cycles expected, {len(overflow_cycles)} seen")
+    for cycle in sorted(want_overflow - overflow_cycles)[:6]:
+        fail(f"no overflow event in cycle {cycle}")
+    for cycle in sorted(overflow_cycles - want_overflow)[:6]:
+        fail(f"overflow event in cycle {cycle}, none expected")
+
     last_cycle = max(idle)
     if not idle[last_cycle]:
         fail("idle low at the end")
--- a/tests/unit/test_fix2fp.py
+++ b/tests/unit/test_fix2fp.py
@@ -57,6 +57,10 @@
         (5, 0, (1, 1, 1)),
         (0, 0, (0, 0, 1)),
     ]
+    # infinity and NaN flags beside an accumulator past the largest finite value keep their codes
+    for flags in ((1, 0, 0), (0, 1, 0), (0, 0, 1), (0, 1, 1), (1, 1, 1)):
+        for value in ((1 << 26) - 2, -((1 << 26) - 2), (1 << 62), -(1 << 63)):
+            vectors.append((value, 127, flags))
     # smallest results at the lowest scale: 2^-153 units, ties to zero and to the smallest subnormal
     for value in range(1, 40):
         for scale in (-128, -127, -126, -125, -124, -123):
@@ -104,6 +108,8 @@
     common.log(NAME, f"{len(vectors)} vectors, seed {args.seed}")
 
     expected = [ref.fix2fp(value, scale, flags) for value, scale, flags in vectors]
+    saturations = [ref.fix2fp_saturates(value, scale, flags) for value, scale, flags in vectors]
+    common.log(NAME, f"{sum(saturations)} vectors saturate")
 
     # cross-check the reference where a double holds the value exactly
     disagreements = 0
@@ -136,18 +142,19 @@
     common.simulate(NAME, args.build, "tb_fix2fp", [args.rtl / "wge_fix2fp.sv", common.HERE / "tb_fix2fp.sv"],
                     [f"+in={stimulus}", f"+out={responses}"], seed=args.seed)
 
-    results = [row[0] for row in common.read_hex_lines(responses, 1)]
+    results = common.read_hex_lines(responses, 2)
     if len(results) != len(vectors):
         common.log(NAME, f"expected {len(vectors)} results, got {len(results)}")
         common.finish(NAME, max(1, abs(len(vectors) - len(results))))
 
     failures = 0
-    for index, ((value, scale, flags), want, got) in enumerate(zip(vectors, expected, results)):
-        if want != got:
+    for index, ((value, scale, flags), want, saturates, (got, flagged)) in enumerate(
+            zip(vectors, expected, saturations, results)):
+        if want != got or saturates != bool(flagged):
             failures += 1
             if failures <= 10:
                 common.log(NAME, f"vector {index}: value {value} scale {scale} flags {flags}: "
-                                 f"expected {want:08x}, got {got:08x}")
+                                 f"expected {want:08x} saturate {int(saturates)}, got {got:08x} saturate {flagged}")
     common.log(NAME, f"{len(vectors)} results compared")
     common.finish(NAME, failures)
 
--- a/tests/unit/test_fp32_add.py
+++ b/tests/unit/test_fp32_add.py
@@ -48,6 +48,13 @@
         (0x7F7FFFFF, 0x73000000),  # largest plus half an ulp: tie to even overflows
         (0x7F7FFFFF, 0x72FFFFFF),  # just under the tie: stays finite
         (0x7F7FFFFF, 0x73800000),  # a whole ulp: overflow
+        (0xFF7FFFFF, 0xF3000000),
+        (0xFF7FFFFF, 0xF2FFFFFF),
+        (0x7F7FFFFF, 0xFF7FFFFF),  # largest values cancel
+        (0x7F7FFFFF, 0x7F800000),  # infinity keeps its code
+        (0xFF7FFFFF, 0xFF800000),
+        (0x7F800000, 0x7F7FFFFF),
+        (0x7F7FFFFF, 0x7FC00000),
         (0x7F7FFFFF, 0x7F7FFFFF),
         (0xFF7FFFFF, 0xFF7FFFFF),
         (0x00800000, 0x80000001),  # normal minus subnormal gives the largest subnormal
@@ -78,6 +85,8 @@
     common.log(NAME, f"{len(pairs)} vectors, seed {args.seed}")
 
     expected = [ref.fp32_add(a, b) for a, b in pairs]
+    saturations = [ref.fp32_add_saturates(a, b) for a, b in pairs]
+    common.log(NAME, f"{sum(saturations)} vectors saturate")
 
     # cross-check the float reference against exact arithmetic on finite operands
     disagreements = 0
@@ -109,17 +118,18 @@
     common.simulate(NAME, args.build, "tb_fp32_add", [args.rtl / "wge_fp32_add.sv", common.HERE / "tb_fp32_add.sv"],
                     [f"+in={stimulus}", f"+out={responses}"], seed=args.seed)
 
-    results = [row[0] for row in common.read_hex_lines(responses, 1)]
+    results = common.read_hex_lines(responses, 2)
     if len(results) != len(pairs):
         common.log(NAME, f"expected {len(pairs)} results, got {len(results)}")
         common.finish(NAME, max(1, abs(len(pairs) - len(results))))
 
     failures = 0
-    for index, ((a_bits, b_bits), want, got) in enumerate(zip(pairs, expected, results)):
-        if want != got:
+    for index, ((a_bits, b_bits), want, saturates, (got, flagged)) in enumerate(zip(pairs, expected, saturations, results)):
+        if want != got or saturates != bool(flagged):
             failures += 1
             if failures <= 10:
-                common.log(NAME, f"vector {index}: {a_bits:08x} + {b_bits:08x}: expected {want:08x}, got {got:08x}")
+                common.log(NAME, f"vector {index}: {a_bits:08x} + {b_bits:08x}: expected {want:08x} "
+                                 f"saturate {int(saturates)}, got {got:08x} saturate {flagged}")
     common.log(NAME, f"{len(pairs)} results compared")
     common.finish(NAME, failures)
 
