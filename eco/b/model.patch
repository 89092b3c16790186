--- a/model/wge_model.py
+++ b/model/wge_model.py
@@ -19,6 +19,7 @@
 
 ERROR_PAIR_OUTSIDE_RUN = 1
 ERROR_RESERVED_CODE = 2
+ERROR_CONTINUE_MISMATCH = 4
 
 FP32_QNAN = 0x7FC00000
 FP32_MAX = 0x7F7FFFFF
@@ -421,7 +422,13 @@
                         self._pair(point_in, point_out)
                     continue
                 code = entry.code()
+                # a continue of the open run's offset keeps it open
+                if code == CODE_CONTINUE and entry.offset() == self.run_offset:
+                    continue
+
                 if code in (CODE_START, CODE_CONTINUE):
+                    if code == CODE_CONTINUE:
+                        self.result.error |= ERROR_CONTINUE_MISMATCH
                     self._take_tile(tiles)
                     self._close_run()
                     self._open_run(entry.offset())
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -298,6 +298,12 @@
 }
 
 
+# ERROR values of the case files that continue markers change: (new value, why)
+REVISED_ERROR = {
+    "markers.json": (7, "its first continue finds no open run and sets CONTINUE_MISMATCH"),
+}
+
+
 def check_expectations(name, case, result, revised_used=None):
     for item in case.get("expect", []):
         readout = item["readout"]
@@ -316,8 +322,10 @@
             key_text = item.get("why", "")
         if got != want:
             raise CaseError(f"{name}: {key_text}: model gives 0x{got:08X}, the case says 0x{want:08X}")
-    if "error" in case and result.error != case["error"]:
-        raise CaseError(f"{name}: model gives ERROR {result.error}, the case says {case['error']}")
+    if "error" in case:
+        want, why = REVISED_ERROR.get(name, (case["error"], ""))
+        if result.error != want:
+            raise CaseError(f"{name}: model gives ERROR {result.error}, the case says {want} {why}".rstrip())
     if "overflow" in case and result.overflow != case["overflow"]:
         raise CaseError(f"{name}: model gives OVERFLOW {result.overflow}, the case says {case['overflow']}")
 
@@ -334,8 +342,9 @@
         check_expectations(path.name, case, result, revised_used)
         checked = len(case.get("expect", []))
         revised = sum(1 for key in revised_used if key[0] == path.name)
+        revised_error = ", ERROR revised" if path.name in REVISED_ERROR else ""
         print(f"case {path.stem}: {len(fill)} fill beats, {len(rulebook)} rulebook beats, "
-              f"{len(result.readouts)} readouts, {checked} hand values agree ({revised} revised)")
+              f"{len(result.readouts)} readouts, {checked} hand values agree ({revised} revised{revised_error})")
         cases.append((path.stem, fill, rulebook))
     if not cases:
         raise CaseError(f"no case files in {CASES}")
@@ -475,7 +484,7 @@
 
 
 def errors(seed=16):
-    """Sets both ERROR bits, with a few runs, for the register test."""
+    """Sets all three ERROR bits, with a few runs, for the register test."""
     rng = random.Random(seed)
     builder = StreamBuilder(rng)
     builder.add_tile(random_tile(rng, 0), beats=16)
@@ -483,6 +492,7 @@
     builder.pair(3, 4)
     builder.pair(5, 6)
     builder.marker(6, 9)
+    builder.marker(wm.CODE_CONTINUE, 4)
     for offset in (0, 1, 2):
         builder.marker(wm.CODE_START, offset)
         for _ in range(10):
@@ -658,6 +668,239 @@
     return cases
 
 
+# continue markers, one set each
+
+def continue_tiles(builder, rng):
+    """A tile at scale -128 whose point 0 pairs to 8 units, a tie below the smallest subnormal,
+    and a random tile at scale 3 whose sums round differently when a run is split."""
+    tiny = blank_tile(-128)
+    tiny.features[0] = [0x08] * 8
+    tiny.gradients[0] = [0x01] * 8
+    builder.add_tile(tiny, beats=1)
+    builder.add_tile(random_tile(rng, 3))
+
+
+def random_pairs(builder, rng, count):
+    for _ in range(count):
+        builder.pair(rng.randrange(256), rng.randrange(256))
+
+
+def entries_in_buffer(builder):
+    builder.flush_pair()
+    return len(builder.buffers[-1])
+
+
+def pad_buffer(builder, rng, position):
+    """Pairs, then one single pair if needed, so that the next entry lands at this position."""
+    while entries_in_buffer(builder) < position - 1:
+        builder.pair(rng.randrange(256), rng.randrange(256))
+        builder.pair(rng.randrange(256), rng.randrange(256))
+    if entries_in_buffer(builder) < position:
+        builder.single(rng.randrange(256), rng.randrange(256))
+
+
+def continue_split_once(seed=21):
+    """One run split across two buffers in each tile."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.marker(wm.CODE_START, 0)
+    builder.single(0, 0)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 0)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_START, 1)
+    random_pairs(builder, rng, 60)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 1)
+    random_pairs(builder, rng, 60)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_split_many(seed=22):
+    """Runs split over four and more buffers, with empty parts and a buffer of one continue."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.marker(wm.CODE_START, 2)
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.single(0, 0)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.single(0, 0, second=True)
+    builder.marker(wm.CODE_CONTINUE, 2)
+    builder.marker(wm.CODE_END)
+
+    # a run longer than two buffers, continued at each buffer start by the generator
+    builder.auto_continue = True
+    builder.marker(wm.CODE_START, 3)
+    random_pairs(builder, rng, 700)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 3)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 3)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+# Where the continue falls and what follows it, one offset each
+CONTINUE_PLACES = [
+    (0, "pair"), (1, "pair"), (2, "single"), (3, "second"), (4, "continue"), (5, "unused"),
+    (6, "start"), (7, "end"), (100, "pair"), (101, "single"), (128, "second"), (253, "pair"),
+    (254, "pair"), (255, "pair"), (255, "continue"), (254, "readout"),
+]
+
+
+def continue_positions(seed=23):
+    """A continue at each position of a buffer, followed by each kind of entry.
+
+    A continue in the last entry is followed by the continue that starts the next buffer.
+    """
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng)
+    tiles = 0
+    for offset, (position, after) in enumerate(CONTINUE_PLACES):
+        if builder.tile_cursor == tiles:
+            builder.add_tile(random_tile(rng, rng.randint(-6, 6)))
+            tiles += 1
+        builder.close_buffer()
+        builder.marker(wm.CODE_START, offset)
+        if position == 0:
+            random_pairs(builder, rng, 3)
+            builder.close_buffer()
+        else:
+            pad_buffer(builder, rng, position)
+        builder.marker(wm.CODE_CONTINUE, offset)
+        if after == "pair":
+            random_pairs(builder, rng, 4)
+        elif after == "single":
+            builder.single(rng.randrange(256), rng.randrange(256))
+        elif after == "second":
+            builder.single(rng.randrange(256), rng.randrange(256), second=True)
+        elif after == "continue":
+            builder.marker(wm.CODE_CONTINUE, offset)
+            random_pairs(builder, rng, 2)
+        elif after == "unused":
+            builder.marker(wm.CODE_UNUSED)
+            random_pairs(builder, rng, 2)
+        elif after == "start":
+            builder.marker(wm.CODE_START, offset + 16)
+            random_pairs(builder, rng, 2)
+        elif after == "end":
+            builder.marker(wm.CODE_END)
+        elif after == "readout":
+            builder.marker(wm.CODE_READOUT)
+    builder.close_buffer()
+    if builder.tile_cursor < tiles:
+        builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_other_offset(seed=24):
+    """A continue of another offset while a run is open."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.marker(wm.CODE_START, 4)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_CONTINUE, 3)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_START, 5)
+    random_pairs(builder, rng, 20)
+    builder.marker(wm.CODE_CONTINUE, 6)
+    random_pairs(builder, rng, 20)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_no_run(seed=29):
+    """A continue at the start of a stream, with no run open."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.marker(wm.CODE_CONTINUE, 4)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_CONTINUE, 5)
+    random_pairs(builder, rng, 20)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_after_readout(seed=25):
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.marker(wm.CODE_START, 7)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_READOUT)
+    builder.marker(wm.CODE_CONTINUE, 7)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_START, 8)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_READOUT)
+    builder.marker(wm.CODE_CONTINUE, 8)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_after_end(seed=26):
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    continue_tiles(builder, rng)
+    builder.add_tile(random_tile(rng, -2))
+    builder.marker(wm.CODE_START, 9)
+    builder.single(0, 0)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_CONTINUE, 9)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_CONTINUE, 9)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def continue_open(seed=27):
+    """A run left open at the end of the stream, for a core reset."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 1))
+    builder.marker(wm.CODE_START, 10)
+    random_pairs(builder, rng, 40)
+    return builder.finish()
+
+
+def continue_after_reset(seed=28):
+    """The stream after that core reset: a continue of the same offset finds no open run."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 1))
+    builder.marker(wm.CODE_CONTINUE, 10)
+    random_pairs(builder, rng, 40)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
 AIM_ATTEMPTS = 30
 
 
@@ -748,6 +991,11 @@
         write_set(name, "overflow_cases recipe", fill, rulebook)
     write_set("overflow_aim", "overflow_aim recipe", *overflow_aim())
 
+    for builder in [continue_split_once, continue_split_many, continue_positions, continue_other_offset, continue_no_run,
+                    continue_after_readout, continue_after_end, continue_open, continue_after_reset]:
+        fill, rulebook = builder()
+        write_set(builder.__name__, f"{builder.__name__} recipe", fill, rulebook)
+
 
 if __name__ == "__main__":
     try:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -196,15 +196,56 @@
 result = engine.process([tile(0, {0: (ones, ones)})], [[marker(1, 0), pair_entry((0, 0)), marker(3), marker(4)]])
 expect("core reset clears the flag", result.overflow, 0)
 
-# engine: a split run is converted and added once per part
+# engine: a run split across buffers is converted and added once
 # At scale -128 each part of 8 units is a tie below the smallest subnormal and rounds to zero,
-# where one run of 16 units would give 0x00000001.
+# where one run of 16 units gives 0x00000001.
+tiny = tile(-128, {0: ([0x08] * 8, [0x01] * 8)})
 engine = Engine()
 result = engine.process(
-    [tile(-128, {0: ([0x08] * 8, [0x01] * 8)})],
+    [tiny],
     [[marker(1, 0), pair_entry((0, 0))], [marker(2, 0), pair_entry((0, 0)), marker(4)]])
-expect("split run", hex32(word_value(result.readouts[0], 0, 0, 0)), "0x00000000")
-expect("split run parts", result.runs, 2)
+expect("split run", hex32(word_value(result.readouts[0], 0, 0, 0)), "0x00000001")
+expect("split run is one run", result.runs, 1)
+expect("split run sets no error", result.error, 0)
+
+# several parts, empty ones among them, and a continue inside a buffer
+engine = Engine()
+result = engine.process(
+    [tiny],
+    [[marker(1, 3), marker(2, 3)], [marker(2, 3)], [marker(2, 3), pair_entry((0, 0)), marker(2, 3), marker(0),
+                                                    marker(2, 3), pair_entry(None, (0, 0)), marker(2, 3), marker(3),
+                                                    marker(4)]])
+expect("many parts", hex32(word_value(result.readouts[0], 3, 0, 0)), "0x00000001")
+expect("many parts are one run", result.runs, 1)
+expect("many parts set no error", result.error, 0)
+
+# a continue of another offset, or with no open run, acts as offset start and sets CONTINUE_MISMATCH
+engine = Engine()
+result = engine.process(
+    [tiny],
+    [[marker(1, 1), pair_entry((0, 0)), marker(2, 2), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("other offset closes the run", hex32(word_value(result.readouts[0], 1, 0, 0)), "0x00000000")
+expect("other offset opens its own", hex32(word_value(result.readouts[0], 2, 0, 0)), "0x00000000")
+expect("other offset is two runs", result.runs, 2)
+expect("other offset sets CONTINUE_MISMATCH", result.error, 4)
+
+engine = Engine()
+result = engine.process(
+    [tiny, tiny],
+    [[marker(2, 5), pair_entry((0, 0)), marker(4), marker(2, 5), pair_entry((0, 0)), marker(3),
+      marker(2, 5), pair_entry((0, 0)), marker(2, 5), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("continue with no run, then a readout", hex32(word_value(result.readouts[0], 5, 0, 0)), "0x00000000")
+expect("continue after a readout and after an end, parts of 8 and 16 units",
+       hex32(word_value(result.readouts[1], 5, 0, 0)), "0x00000001")
+expect("runs after a readout and an end", result.runs, 3)
+expect("continue with no open run sets CONTINUE_MISMATCH", result.error, 4)
+
+engine = Engine()
+engine.process([tiny], [[marker(1, 6), pair_entry((0, 0))]])
+engine.reset()
+result = engine.process([tiny], [[marker(2, 6), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("continue after a core reset", hex32(word_value(result.readouts[0], 6, 0, 0)), "0x00000000")
+expect("continue after a core reset sets CONTINUE_MISMATCH", result.error, 4)
 
 print(f"{checks} checks, {failures} failed")
 print("MODEL TEST PASS" if failures == 0 else "MODEL TEST FAIL")
