--- a/model/wge_model.py
+++ b/model/wge_model.py
@@ -21,6 +21,7 @@
 ERROR_RESERVED_CODE = 2
 
 FP32_QNAN = 0x7FC00000
+FP32_MAX = 0x7F7FFFFF
 FP32_PINF = 0x7F800000
 FP32_NINF = 0xFF800000
 FP32_NZERO = 0x80000000
@@ -70,8 +71,13 @@
 
 def round_binary32(numerator, exponent):
     """Round numerator x 2^exponent once to binary32, nearest even, gradual underflow."""
+    return rounded_binary32(numerator, exponent)[0]
+
+
+def rounded_binary32(numerator, exponent):
+    """Return (bits, overflow) of the rounding; a value past the largest finite one saturates."""
     if numerator == 0:
-        return 0
+        return 0, False
     sign = 1 if numerator < 0 else 0
     magnitude = -numerator if sign else numerator
 
@@ -92,13 +98,13 @@
         significand >>= 1
         quantum += 1
     if significand == 0:
-        return sign << 31
+        return sign << 31, False
     if significand < 1 << 23:
-        return (sign << 31) | significand
+        return (sign << 31) | significand, False
     biased = quantum + 150
     if biased >= 255:
-        return (sign << 31) | 0x7F800000
-    return (sign << 31) | (biased << 23) | (significand - (1 << 23))
+        return (sign << 31) | FP32_MAX, True
+    return (sign << 31) | (biased << 23) | (significand - (1 << 23)), False
 
 
 def split_binary32(bits):
@@ -118,27 +124,32 @@
 
 
 def add_binary32(left, right):
+    return added_binary32(left, right)[0]
+
+
+def added_binary32(left, right):
+    """Return (bits, overflow) of the sum. Infinity and NaN inputs keep their IEEE result."""
     kind_left, sign_left, num_left, exp_left = split_binary32(left)
     kind_right, sign_right, num_right, exp_right = split_binary32(right)
     if kind_left == "nan" or kind_right == "nan":
-        return FP32_QNAN
+        return FP32_QNAN, False
     if kind_left == "inf" and kind_right == "inf":
-        return left if sign_left == sign_right else FP32_QNAN
+        return (left if sign_left == sign_right else FP32_QNAN), False
     if kind_left == "inf":
-        return left
+        return left, False
     if kind_right == "inf":
-        return right
+        return right, False
     if kind_left == "zero" and kind_right == "zero":
-        return FP32_NZERO if sign_left and sign_right else 0
+        return (FP32_NZERO if sign_left and sign_right else 0), False
     if kind_left == "zero":
-        return right
+        return right, False
     if kind_right == "zero":
-        return left
+        return left, False
     exponent = min(exp_left, exp_right)
     total = (num_left << (exp_left - exponent)) + (num_right << (exp_right - exponent))
     if total == 0:
-        return 0
-    return round_binary32(total, exponent)
+        return 0, False
+    return rounded_binary32(total, exponent)
 
 
 def to_signed(value, bits):
@@ -171,13 +182,17 @@
             self.acc = (self.acc + feature * gradient) & ((1 << 64) - 1)
 
     def convert(self, scale):
+        return self.converted(scale)[0]
+
+    def converted(self, scale):
+        """Return (bits, overflow); the flags give their code and never an overflow."""
         if self.nan or (self.pinf and self.ninf):
-            return FP32_QNAN
+            return FP32_QNAN, False
         if self.pinf:
-            return FP32_PINF
+            return FP32_PINF, False
         if self.ninf:
-            return FP32_NINF
-        return round_binary32(to_signed(self.acc, 64), scale - 25)
+            return FP32_NINF, False
+        return rounded_binary32(to_signed(self.acc, 64), scale - 25)
 
 
 # streams
@@ -319,6 +334,7 @@
 class Result:
     readouts: list = field(default_factory=list)   # lists of 216 words of 256 bits
     error: int = 0
+    overflow: int = 0       # OVERFLOW bit 0, sticky from reset
     pairs: int = 0
     runs: int = 0
     tiles: int = 0
@@ -356,8 +372,10 @@
         words = self.bank[self.run_offset]
         for c in range(CHANNELS):
             for r in range(CHANNELS):
-                value = self.array[r][c].convert(self.run_scale)
-                words[c][r] = add_binary32(words[c][r], value)
+                value, converted_over = self.array[r][c].converted(self.run_scale)
+                words[c][r], added_over = added_binary32(words[c][r], value)
+                if converted_over or added_over:
+                    self.result.overflow = 1
         self.result.runs += 1
         self.array = None
         self.run_offset = None
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -281,7 +281,24 @@
     return builder.finish()
 
 
-def check_expectations(name, case, result):
+# Hand values of the case files that saturation changes, by file and reason: (new value, why)
+REVISED = {
+    ("fp32_rounding.json", "2^26 - 2 rounds past the largest finite"):
+        (0x7F7FFFFF, "saturates at the conversion"),
+    ("fp32_rounding.json", "negative overflow"):
+        (0xFF7FFFFF, "saturates to the largest negative value"),
+    ("fp32_rounding.json", "2^48 at scale 127"):
+        (0x7F7FFFFF, "saturates at the conversion"),
+    ("fp32_rounding.json", "largest finite plus largest finite"):
+        (0x7F7FFFFF, "saturates at the bank addition"),
+    ("fp32_rounding.json", "largest finite plus half a unit in the last place, a tie"):
+        (0x7F7FFFFF, "the tie rounds past the largest finite value and saturates"),
+    ("fp32_rounding.json", "+inf plus -inf from two runs"):
+        (0x00000000, "both runs saturate, and the largest finite value less itself is +0.0"),
+}
+
+
+def check_expectations(name, case, result, revised_used=None):
     for item in case.get("expect", []):
         readout = item["readout"]
         if readout >= len(result.readouts):
@@ -289,27 +306,44 @@
         word = result.readouts[readout][8 * item["offset"] + item["column"]]
         got = (word >> (32 * item["row"])) & 0xFFFFFFFF
         want = parse_int(item["bits"])
+        key = (name, item.get("why", ""))
+        if key in REVISED:
+            want, why = REVISED[key]
+            key_text = f"{item.get('why', '')} ({why})"
+            if revised_used is not None:
+                revised_used.add(key)
+        else:
+            key_text = item.get("why", "")
         if got != want:
-            raise CaseError(f"{name}: {item.get('why', '')}: model gives 0x{got:08X}, the case says 0x{want:08X}")
+            raise CaseError(f"{name}: {key_text}: model gives 0x{got:08X}, the case says 0x{want:08X}")
     if "error" in case and result.error != case["error"]:
         raise CaseError(f"{name}: model gives ERROR {result.error}, the case says {case['error']}")
+    if "overflow" in case and result.overflow != case["overflow"]:
+        raise CaseError(f"{name}: model gives OVERFLOW {result.overflow}, the case says {case['overflow']}")
 
 
 def load_cases():
     cases = []
+    revised_used = set()
     for path in sorted(CASES.glob("*.json")):
         case = json.loads(path.read_text())
         fill, rulebook = build_case(case)
         result = wm.simulate(fill, rulebook)
         if result.tiles != len(case["tiles"]):
             raise CaseError(f"{path.name}: the rulebook uses {result.tiles} of {len(case['tiles'])} tiles")
-        check_expectations(path.name, case, result)
+        check_expectations(path.name, case, result, revised_used)
         checked = len(case.get("expect", []))
+        revised = sum(1 for key in revised_used if key[0] == path.name)
         print(f"case {path.stem}: {len(fill)} fill beats, {len(rulebook)} rulebook beats, "
-              f"{len(result.readouts)} readouts, {checked} hand values agree")
+              f"{len(result.readouts)} readouts, {checked} hand values agree ({revised} revised)")
         cases.append((path.stem, fill, rulebook))
     if not cases:
         raise CaseError(f"no case files in {CASES}")
+
+    # a revised value that matches no expectation means the case file has moved on
+    for key in REVISED:
+        if key not in revised_used:
+            raise CaseError(f"{key[0]}: no expectation '{key[1]}' for the revised value")
     return cases
 
 
@@ -480,6 +514,179 @@
     return fill, rulebook, filler_at, 36000
 
 
+# overflow cases, one set each
+
+LARGEST = (1 << 26) - 4
+MAX_BITS = 0x7F7FFFFF
+
+
+def sign_of(row):
+    """Signs that give each lane both signs, once in each half."""
+    return -1 if (row ^ (row >> 2)) & 1 else 1
+
+
+def saturated(sign):
+    return MAX_BITS | (0x80000000 if sign < 0 else 0)
+
+
+def one_point(features, gradients):
+    return {"0": {"features": features, "gradients": gradients}}
+
+
+def channel(index, code):
+    return [code if n == index else 0 for n in range(8)]
+
+
+def expect_word(offset, row, column, bits, why):
+    return {"readout": 0, "offset": offset, "row": row, "column": column, "bits": bits, "why": why}
+
+
+def overflow_cases():
+    """Cases that reach the largest finite value or pass it, at the conversion and at the bank addition.
+
+    Rows 0 to 3 overflow in column 7, which drains first, and rows 4 to 7 in column 0, which drains last.
+    """
+    cases = []
+
+    # largest finite sum at the conversion
+    rulebook = ["start 0"]
+    expect = []
+    for row in range(8):
+        sign = sign_of(row)
+        rulebook += [f"acc {row} 0 {sign * LARGEST}", f"acc {row} 7 {-sign * (LARGEST + 1)}"]
+        expect += [expect_word(0, row, 0, saturated(sign), "2^26 - 4 units is the largest finite value"),
+                   expect_word(0, row, 7, saturated(-sign), "2^26 - 3 units rounds to the largest finite value")]
+    cases.append(("overflow_convert_edge",
+                  {"tiles": [{"scale": 127}], "rulebook": rulebook + ["end", "readout", "last"],
+                   "error": 0, "overflow": 0, "expect": expect}))
+
+    # first sum past it, one row a set
+    for row in range(8):
+        sign = sign_of(row)
+        if row < 4:
+            tile = {"scale": 127, "beats": 1,
+                    "points": one_point(channel(row, 0x38 if sign > 0 else 0xB8), channel(7, 0x40))}
+            rulebook = ["start 0", "pair 0 0"]
+            expect = [expect_word(0, row, 7, saturated(sign), "1.0 x 2.0 at scale 127 is 2^128")]
+        else:
+            tile = {"scale": 127}
+            rulebook = ["start 0", f"acc {row} 0 {sign * (LARGEST + 2)}"]
+            expect = [expect_word(0, row, 0, saturated(sign), "2^26 - 2 units rounds to 2^128")]
+        cases.append((f"overflow_convert_row{row}",
+                      {"tiles": [tile], "rulebook": rulebook + ["end", "readout", "last"],
+                       "error": 0, "overflow": 1, "expect": expect}))
+
+    # largest finite sum at the addition
+    rulebook = ["start 1"] + [f"acc {row} 3 {sign_of(row) << 25}" for row in range(8)]
+    rulebook += ["start 1"] + [f"acc {row} 3 {sign_of(row) * ((1 << 25) - 4)}" for row in range(8)]
+    expect = [expect_word(1, row, 3, saturated(sign_of(row)), "2^127 + (2^127 - 2^104) is the largest finite value")
+              for row in range(8)]
+    cases.append(("overflow_add_edge",
+                  {"tiles": [{"scale": 127}], "rulebook": rulebook + ["end", "readout", "last"],
+                   "error": 0, "overflow": 0, "expect": expect}))
+
+    # first sum past it, one row a set
+    for row in range(8):
+        sign = sign_of(row)
+        if row < 4:
+            points = one_point(channel(row, 0x3C if sign > 0 else 0xBC), channel(7, 0x3C))
+            tiles = [{"scale": 127, "beats": 1, "points": points}, {"scale": 127, "beats": 1, "points": points}]
+            rulebook = ["start 1", "pair 0 0", "end", "start 1", "pair 0 0"]
+            expect = [expect_word(1, row, 7, saturated(sign), "1.5 x 2^127 twice is 3 x 2^127")]
+        else:
+            tiles = [{"scale": 127}]
+            rulebook = ["start 1", f"acc {row} 0 {sign << 25}", "start 1", f"acc {row} 0 {sign * ((1 << 25) - 2)}"]
+            expect = [expect_word(1, row, 0, saturated(sign),
+                                  "2^127 + (2^127 - 2^103) is a tie above the largest finite value")]
+        cases.append((f"overflow_add_row{row}",
+                      {"tiles": tiles, "rulebook": rulebook + ["end", "readout", "last"],
+                       "error": 0, "overflow": 1, "expect": expect}))
+
+    # largest finite word, a quarter unit off
+    rulebook = ["start 2"] + [f"acc {row} 5 {sign_of(row) * LARGEST}" for row in range(8)]
+    rulebook += ["start 2"] + [f"acc {row} 5 {1 if row < 4 else -1}" for row in range(8)]
+    expect = [expect_word(2, row, 5, saturated(sign_of(row)), "a quarter unit in the last place rounds back")
+              for row in range(8)]
+    cases.append(("overflow_bank_max",
+                  {"tiles": [{"scale": 127}], "rulebook": rulebook + ["end", "readout", "last"],
+                   "error": 0, "overflow": 0, "expect": expect}))
+
+    # largest finite word plus a half-unit tie
+
+    rulebook = ["start 2", f"acc 0 5 {LARGEST}", f"acc 7 5 {-LARGEST}", "start 2", "acc 0 5 2", "acc 7 5 -2"]
+    expect = [expect_word(2, 0, 5, saturated(1), "the tie rounds to 2^128"),
+              expect_word(2, 7, 5, saturated(-1), "the tie rounds to -2^128")]
+    cases.append(("overflow_bank_tie",
+                  {"tiles": [{"scale": 127}], "rulebook": rulebook + ["end", "readout", "last"],
+                   "error": 0, "overflow": 1, "expect": expect}))
+
+    # Infinities and NaN from E5M2 inputs, then finite addends, and the largest finite word plus
+    # infinity. Columns 5 and 6 also hold an accumulator that would pass the largest finite value.
+    signed_ones = [0x38 if sign_of(row) > 0 else 0xB8 for row in range(8)]
+    points = {"0": {"features": signed_ones, "gradients": [0x7C, 0xFC, 0x7D, 0, 0, 0, 0, 0]},
+              "1": {"features": [0x3C] * 8, "gradients": [0x3C, 0x3C, 0x3C, 0x7C, 0xFC, 0, 0, 0]},
+              "2": {"gradients": [0, 0, 0, 0, 0, 0x7C, 0x7D, 0]},
+              "3": {"gradients": [0, 0, 0, 0, 0, 0x40, 0x40, 0]}}
+    rulebook = ["start 3", "pair 0 0", "pair 0 2", "pair 0 3", "acc 0 3 %d" % LARGEST, "acc 1 4 %d" % -LARGEST,
+                "start 3", "pair 1 1", "end", "readout", "last"]
+    expect = [expect_word(3, 0, 0, 0x7F800000, "+inf stays infinite at scale 127"),
+              expect_word(3, 1, 0, 0xFF800000, "-1.0 x +inf stays infinite"),
+              expect_word(3, 0, 1, 0xFF800000, "-inf plus a finite addend"),
+              expect_word(3, 1, 1, 0x7F800000, "-1.0 x -inf plus a finite addend"),
+              expect_word(3, 0, 2, 0x7FC00000, "NaN plus a finite addend"),
+              expect_word(3, 0, 3, 0x7F800000, "largest finite word plus +inf"),
+              expect_word(3, 1, 4, 0xFF800000, "largest negative word plus -inf"),
+              expect_word(3, 2, 5, 0x7F800000, "+inf with an accumulator of 2^128"),
+              expect_word(3, 3, 5, 0xFF800000, "-inf with an accumulator of -2^128"),
+              expect_word(3, 4, 6, 0x7FC00000, "NaN with an accumulator of 2^128")]
+    cases.append(("overflow_infinity",
+                  {"tiles": [{"scale": 127, "points": points}], "rulebook": rulebook,
+                   "error": 0, "overflow": 0, "expect": expect}))
+
+    # Runs at scale 127 followed by one at scale 0 with large sums. The flush still runs for the last
+    # of the first while the next accumulates, so its lanes round the new sums at the old scale and
+    # add them to the 2^104 of the last bank word read.
+    small = one_point([0x01] * 8, [0x04] * 8)
+    large = one_point([0x7E] * 8, [0x7B] * 8)
+    rulebook = ["start 0", "pair 0 0", "start 0", "pair 0 0", "end", "start 1"] + ["pair 0 0"] * 6
+    rulebook += ["end", "readout", "last"]
+    expect = [expect_word(0, 7, 0, 0x74000000, "4 units at scale 127 twice is 2^105"),
+              expect_word(1, 0, 7, 0x4D130000, "six times 448 x 57344 at scale 0")]
+    cases.append(("overflow_scale_change",
+                  {"tiles": [{"scale": 127, "beats": 1, "points": small}, {"scale": 0, "beats": 1, "points": large}],
+                   "rulebook": rulebook, "error": 0, "overflow": 0, "expect": expect}))
+    return cases
+
+
+AIM_ATTEMPTS = 30
+
+
+def overflow_aim():
+    """Overflows whose timing the bench sets, one a pair-list buffer.
+
+    Buffer 0 opens offset 31. Each attempt is a buffer of two beats, an offset start for its own
+    offset and one pair of 1.0 x 2.0 at scale 127, then an offset start for 31, which closes the run
+    and saturates element (0, 0). The last buffer closes the tile and reads out.
+    """
+    builder = StreamBuilder()
+    points = one_point(channel(0, 0x38), channel(0, 0x40))
+    tile = blank_tile(127)
+    tile.features[0] = points["0"]["features"]
+    tile.gradients[0] = points["0"]["gradients"]
+    builder.add_tile(tile, beats=1)
+    builder.marker(wm.CODE_START, 31)
+    builder.close_buffer()
+    for attempt in range(AIM_ATTEMPTS):
+        builder.marker(wm.CODE_START, attempt)
+        builder.single(0, 0)
+        builder.marker(wm.CODE_START, 31)
+        builder.marker(wm.CODE_UNUSED)
+        builder.close_buffer()
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
 # output
 
 HEADER = "// Generated by model/gen_vectors.py ({source}). Do not edit; run the generator.\n"
@@ -503,7 +710,7 @@
     first_buffer_beats = (len(buffers[0]) // 2) if buffers else 0
     meta = [META_TAG, len(fill), len(rulebook), len(grad), result.error, result.pairs,
             result.runs, result.tiles, len(buffers), first_tile_beats, first_buffer_beats,
-            len(result.readouts), filler_at, filler_beats]
+            len(result.readouts), filler_at, filler_beats, result.overflow]
     write_hex(VECTORS / f"{name}.meta.hex", source, [f"{v:08x}" for v in meta])
     write_hex(VECTORS / f"{name}.fill.hex", source,
               [f"{user:02x}{last:02x}{data:064x}" for data, last, user in fill])
@@ -512,7 +719,7 @@
     write_hex(VECTORS / f"{name}.grad.hex", source, [f"{word:064x}" for word in grad])
     print(f"set {name}: {len(fill)} fill beats, {len(stream)} rulebook beats, "
           f"{len(result.readouts)} readouts, {result.pairs} pairs, {result.runs} runs, "
-          f"{result.tiles} tiles, {len(buffers)} buffers, ERROR {result.error}")
+          f"{result.tiles} tiles, {len(buffers)} buffers, ERROR {result.error}, OVERFLOW {result.overflow}")
 
 
 def main():
@@ -534,6 +741,13 @@
         write_set(name, f"{builder.__name__} recipe", fill, rulebook)
     write_set("long_stall", "long_stall recipe", *long_stall())
 
+    for name, case in overflow_cases():
+        fill, rulebook = build_case(case)
+        result = wm.simulate(fill, rulebook)
+        check_expectations(name, case, result)
+        write_set(name, "overflow_cases recipe", fill, rulebook)
+    write_set("overflow_aim", "overflow_aim recipe", *overflow_aim())
+
 
 if __name__ == "__main__":
     try:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,8 +6,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from wge_model import (Engine, Tile, add_binary32, decode_e4m3, decode_e5m2, marker,
-                       pair_entry, round_binary32)
+from wge_model import (Engine, Tile, add_binary32, added_binary32, decode_e4m3, decode_e5m2, marker,
+                       pair_entry, round_binary32, rounded_binary32)
 
 failures = 0
 checks = 0
@@ -66,8 +66,18 @@
 expect("scale -128, negative", hex32(round_binary32(-9, -153)), "0x80000001")
 expect("subnormal rounds into normal", hex32(round_binary32((1 << 24) - 1, -150)), "0x00800000")
 expect("scale 127, largest finite", hex32(round_binary32((1 << 26) - 3, 102)), "0x7F7FFFFF")
-expect("scale 127, rounds to infinity", hex32(round_binary32((1 << 26) - 2, 102)), "0x7F800000")
-expect("scale 127, negative overflow", hex32(round_binary32(-(1 << 26) + 2, 102)), "0xFF800000")
+expect("scale 127, saturates", hex32(round_binary32((1 << 26) - 2, 102)), "0x7F7FFFFF")
+expect("scale 127, negative saturates", hex32(round_binary32(-(1 << 26) + 2, 102)), "0xFF7FFFFF")
+
+# overflow at the conversion
+print("checking conversion overflow")
+expect("2^26 - 4 is the largest finite", rounded_binary32((1 << 26) - 4, 102), (0x7F7FFFFF, False))
+expect("2^26 - 3 rounds to the largest finite", rounded_binary32((1 << 26) - 3, 102), (0x7F7FFFFF, False))
+expect("-(2^26 - 3)", rounded_binary32(-(1 << 26) + 3, 102), (0xFF7FFFFF, False))
+expect("2^26 - 2 is the first past", rounded_binary32((1 << 26) - 2, 102), (0x7F7FFFFF, True))
+expect("-(2^26 - 2)", rounded_binary32(-(1 << 26) + 2, 102), (0xFF7FFFFF, True))
+expect("2^48 at scale 127", rounded_binary32(1 << 48, 102), (0x7F7FFFFF, True))
+expect("largest accumulator at scale 127", rounded_binary32(-(1 << 63), 102), (0xFF7FFFFF, True))
 
 # bank addition
 print("checking binary32 addition")
@@ -77,12 +87,33 @@
 expect("+0 + -0", hex32(add_binary32(0x00000000, 0x80000000)), "0x00000000")
 expect("inf + -inf", hex32(add_binary32(0x7F800000, 0xFF800000)), "0x7FC00000")
 expect("signalling nan", hex32(add_binary32(0x7F800001, 0x3F800000)), "0x7FC00000")
-expect("max + max", hex32(add_binary32(0x7F7FFFFF, 0x7F7FFFFF)), "0x7F800000")
+expect("max + max", hex32(add_binary32(0x7F7FFFFF, 0x7F7FFFFF)), "0x7F7FFFFF")
 expect("1 + 2^-24 ties to even", hex32(add_binary32(0x3F800000, 0x33800000)), "0x3F800000")
 expect("odd + 2^-24 ties up", hex32(add_binary32(0x3F800001, 0x33800000)), "0x3F800002")
 expect("1 - 2^-24", hex32(add_binary32(0x3F800000, 0xB3800000)), "0x3F7FFFFF")
 expect("subnormal sum to normal", hex32(add_binary32(0x00400000, 0x00400000)), "0x00800000")
 
+# overflow at the bank addition
+print("checking addition overflow")
+expect("2^127 + (2^127 - 2^104) is the largest finite", added_binary32(0x7F000000, 0x7EFFFFFE), (0x7F7FFFFF, False))
+expect("-2^127 - (2^127 - 2^104)", added_binary32(0xFF000000, 0xFEFFFFFE), (0xFF7FFFFF, False))
+expect("2^127 + (2^127 - 2^103) is the first past", added_binary32(0x7F000000, 0x7EFFFFFF), (0x7F7FFFFF, True))
+expect("-2^127 - (2^127 - 2^103)", added_binary32(0xFF000000, 0xFEFFFFFF), (0xFF7FFFFF, True))
+expect("2^127 + 2^127", added_binary32(0x7F000000, 0x7F000000), (0x7F7FFFFF, True))
+expect("-2^127 - 2^127", added_binary32(0xFF000000, 0xFF000000), (0xFF7FFFFF, True))
+expect("1.5 x 2^127 twice", added_binary32(0x7F400000, 0x7F400000), (0x7F7FFFFF, True))
+expect("max + max", added_binary32(0x7F7FFFFF, 0x7F7FFFFF), (0x7F7FFFFF, True))
+expect("max + 2^102, a quarter unit", added_binary32(0x7F7FFFFF, 0x72800000), (0x7F7FFFFF, False))
+expect("max - 2^102", added_binary32(0x7F7FFFFF, 0xF2800000), (0x7F7FFFFF, False))
+expect("max + 2^103, a tie", added_binary32(0x7F7FFFFF, 0x73000000), (0x7F7FFFFF, True))
+expect("-max - 2^103", added_binary32(0xFF7FFFFF, 0xF3000000), (0xFF7FFFFF, True))
+expect("max - max", added_binary32(0x7F7FFFFF, 0xFF7FFFFF), (0x00000000, False))
+expect("inf + finite", added_binary32(0x7F800000, 0x7F400000), (0x7F800000, False))
+expect("max + inf", added_binary32(0x7F7FFFFF, 0x7F800000), (0x7F800000, False))
+expect("-inf + -max", added_binary32(0xFF800000, 0xFF7FFFFF), (0xFF800000, False))
+expect("nan + max", added_binary32(0x7FC00000, 0x7F7FFFFF), (0x7FC00000, False))
+expect("inf + -inf", added_binary32(0x7F800000, 0xFF800000), (0x7FC00000, False))
+
 # engine: a one-pair run at scale 3
 print("checking the engine")
 ones = [0x38] * 8
@@ -96,6 +127,7 @@
 expect("pairs", result.pairs, 1)
 expect("runs", result.runs, 1)
 expect("error", result.error, 0)
+expect("no overflow", result.overflow, 0)
 
 # engine: infinities, NaN, reserved code and a pair outside a run
 negative_ones = [0xB8] * 8
@@ -118,6 +150,51 @@
 expect("outside pair and reserved code", result.error, 3)
 expect("pairs entered", result.pairs, 5)
 expect("tiles used", result.tiles, 2)
+expect("infinities are no overflow", result.overflow, 0)
+
+# engine: overflow at each rounding point, and the flag
+# 1.0 x 2.0 at scale 127 is 2^128, past the largest finite value at the conversion. 1.5 x 1.0 at
+# scale 127 converts exactly, and two of them pass it at the bank addition.
+one_and_half = [0x3C] * 8
+unit_gradients = [0x3C] * 8
+engine = Engine()
+result = engine.process(
+    [tile(127, {0: (ones, twos), 1: (negative_ones, twos)})],
+    [[marker(1, 0), pair_entry((0, 0)), marker(1, 1), pair_entry((1, 0)), marker(3), marker(4)]])
+expect("conversion saturates", hex32(word_value(result.readouts[0], 0, 3, 2)), "0x7F7FFFFF")
+expect("negative conversion saturates", hex32(word_value(result.readouts[0], 1, 3, 2)), "0xFF7FFFFF")
+expect("conversion sets the flag", result.overflow, 1)
+
+engine = Engine()
+result = engine.process(
+    [tile(127, {0: (one_and_half, unit_gradients)}), tile(127, {0: (one_and_half, unit_gradients)})],
+    [[marker(1, 4), pair_entry((0, 0)), marker(3), marker(1, 4), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("addition saturates", hex32(word_value(result.readouts[0], 4, 0, 0)), "0x7F7FFFFF")
+expect("addition sets the flag", result.overflow, 1)
+
+engine = Engine()
+result = engine.process(
+    [tile(127, {0: (one_and_half, unit_gradients)})],
+    [[marker(1, 4), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("1.5 x 2^127 alone", hex32(word_value(result.readouts[0], 4, 0, 0)), "0x7F400000")
+expect("no flag below the limit", result.overflow, 0)
+
+# an infinity in a bank word plus a finite addend stays infinite and sets no flag
+engine = Engine()
+result = engine.process(
+    [tile(127, {0: (ones, infinities), 1: (one_and_half, unit_gradients)})],
+    [[marker(1, 5), pair_entry((0, 0)), marker(1, 5), pair_entry((1, 1)), marker(3), marker(4)]])
+expect("inf plus finite", hex32(word_value(result.readouts[0], 5, 0, 0)), "0x7F800000")
+expect("inf plus finite sets no flag", result.overflow, 0)
+
+# the flag stays until a core reset
+engine = Engine()
+engine.process([tile(127, {0: (ones, twos)})], [[marker(1, 0), pair_entry((0, 0)), marker(3)]])
+result = engine.process([tile(0, {0: (ones, ones)})], [[marker(1, 0), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("flag is sticky", result.overflow, 1)
+engine.reset()
+result = engine.process([tile(0, {0: (ones, ones)})], [[marker(1, 0), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("core reset clears the flag", result.overflow, 0)
 
 # engine: a split run is converted and added once per part
 # At scale -128 each part of 8 units is a tie below the smallest subnormal and rounds to zero,
