--- a/model/wge_model.py
+++ b/model/wge_model.py
@@ -338,6 +338,8 @@
     overflow: int = 0       # OVERFLOW bit 0, sticky from reset
     pairs: int = 0
     runs: int = 0
+    filled_runs: int = 0            # closed runs that took at least one pair
+    filled_after_filled: int = 0    # filled runs closed right after another filled run
     tiles: int = 0
     buffers: int = 0
     entries: int = 0
@@ -352,6 +354,8 @@
         self.array = None
         self.run_offset = None
         self.run_scale = 0
+        self.run_filled = False
+        self.last_filled = False
         self.tile = None
         self.result = Result()
 
@@ -366,17 +370,26 @@
         self.array = [[Element() for _ in range(CHANNELS)] for _ in range(CHANNELS)]
         self.run_offset = offset
         self.run_scale = self.tile.scale
+        self.run_filled = False
 
     def _close_run(self):
         if self.run_offset is None:
             return
-        words = self.bank[self.run_offset]
-        for c in range(CHANNELS):
-            for r in range(CHANNELS):
-                value, converted_over = self.array[r][c].converted(self.run_scale)
-                words[c][r], added_over = added_binary32(words[c][r], value)
-                if converted_over or added_over:
-                    self.result.overflow = 1
+
+        # An empty run is closed without a drain and adds nothing. The +0.0 that a drain would add leaves
+        # every bank word as it was, because no bank word holds -0.0 and every NaN in one is 0x7FC00000.
+        if self.run_filled:
+            words = self.bank[self.run_offset]
+            for c in range(CHANNELS):
+                for r in range(CHANNELS):
+                    value, converted_over = self.array[r][c].converted(self.run_scale)
+                    words[c][r], added_over = added_binary32(words[c][r], value)
+                    if converted_over or added_over:
+                        self.result.overflow = 1
+            self.result.filled_runs += 1
+            if self.last_filled:
+                self.result.filled_after_filled += 1
+        self.last_filled = self.run_filled
         self.result.runs += 1
         self.array = None
         self.run_offset = None
@@ -406,6 +419,7 @@
             for c in range(CHANNELS):
                 row[c].multiply_add(features[r], gradients[c])
         self.result.pairs += 1
+        self.run_filled = True
 
     def process(self, tiles, buffers):
         """Run tiles (in fill order) against pair-list buffers; returns Result."""
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -901,6 +901,221 @@
     return builder.finish()
 
 
+# empty runs, one set each
+
+def one_pair_closes(builder, rng, offsets):
+    """One-pair runs, each closed in the cycle after its pair by an offset start, a continue of
+    another offset, an end of tile and a readout. A new tile follows the end of tile."""
+    first, second, third, fourth = offsets
+    builder.marker(wm.CODE_START, first)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    builder.marker(wm.CODE_START, second)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    builder.marker(wm.CODE_CONTINUE, third)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_START, fourth)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    builder.marker(wm.CODE_READOUT)
+
+
+def empty_next_cycle(seed=31):
+    """One-pair runs closed by each marker kind in the next cycle.
+
+    In the first pass each one-pair run opens behind a drained close, so its pair issues when the drain
+    block ends. In the second each run opens after a readout, and the offset start issues the pair in
+    its own cycle.
+    """
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    for index in range(5):
+        builder.add_tile(random_tile(rng, rng.randint(-4, 4)))
+    builder.marker(wm.CODE_START, 20)
+    random_pairs(builder, rng, 30)
+    one_pair_closes(builder, rng, (0, 1, 2, 3))
+    for offset, closing in ((4, wm.CODE_START), (6, wm.CODE_CONTINUE), (8, wm.CODE_END), (10, wm.CODE_READOUT)):
+        builder.marker(wm.CODE_READOUT)
+        builder.marker(wm.CODE_START, offset)
+        builder.single(rng.randrange(256), rng.randrange(256))
+        builder.marker(closing, offset + 1)
+        if closing != wm.CODE_END:
+            builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_split_parts(seed=32):
+    """Runs split across buffers with an empty first, middle or last part."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 2))
+
+    # empty first part
+    builder.marker(wm.CODE_START, 11)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 11)
+    random_pairs(builder, rng, 20)
+
+    # empty middle part
+    builder.marker(wm.CODE_START, 12)
+    random_pairs(builder, rng, 12)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 12)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 12)
+    random_pairs(builder, rng, 12)
+
+    # empty last part, closed by an offset start and by an end of tile
+    builder.marker(wm.CODE_START, 13)
+    random_pairs(builder, rng, 12)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 13)
+    builder.close_buffer()
+    builder.marker(wm.CODE_START, 14)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 14)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_split_all(seed=38):
+    """A run split across three buffers and empty in every part, between two filled runs, so that
+    its close must not drain."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 1))
+    builder.marker(wm.CODE_START, 15)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_START, 16)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 16)
+    builder.close_buffer()
+    builder.marker(wm.CODE_CONTINUE, 16)
+    builder.marker(wm.CODE_START, 17)
+    random_pairs(builder, rng, 30)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_readout(seed=33):
+    """An offset start and a readout on a loaded tile, then a readout behind an empty run while the
+    drain of the filled run of offset 0 before it is in flight."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 1))
+    builder.marker(wm.CODE_START, 0)
+    builder.marker(wm.CODE_READOUT)
+    builder.marker(wm.CODE_START, 0)
+    random_pairs(builder, rng, 40)
+    builder.marker(wm.CODE_START, 1)
+    builder.marker(wm.CODE_READOUT)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_end(seed=34):
+    """An end of tile behind an empty run while the drain of the filled run before it is in flight.
+    The next tile has another scale and opens a run at once, and a continue of another offset closes
+    an empty run there."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 5))
+    builder.add_tile(random_tile(rng, -5))
+    builder.marker(wm.CODE_START, 0)
+    random_pairs(builder, rng, 40)
+    builder.marker(wm.CODE_START, 1)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_START, 0)
+    random_pairs(builder, rng, 40)
+    builder.marker(wm.CODE_START, 2)
+    builder.marker(wm.CODE_CONTINUE, 3)
+    random_pairs(builder, rng, 10)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_offsets(seed=35):
+    """One tile with one pair in offset 0 and the 26 other offsets empty."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, 0))
+    builder.marker(wm.CODE_START, 0)
+    builder.single(rng.randrange(256), rng.randrange(256))
+    for offset in range(1, wm.OFFSETS):
+        builder.marker(wm.CODE_START, offset)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+def empty_after_filled(seed=36):
+    """Each filled run followed by an empty one, in one pair-list buffer and one tile."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    builder.add_tile(random_tile(rng, -1))
+    for offset in range(0, wm.OFFSETS - 1, 2):
+        builder.marker(wm.CODE_START, offset)
+        random_pairs(builder, rng, rng.randint(8, 28))
+        builder.marker(wm.CODE_START, offset + 1)
+    builder.marker(wm.CODE_START, wm.OFFSETS - 1)
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    if len(builder.buffers) != 1:
+        raise CaseError("empty_after_filled must fit in one pair-list buffer")
+    return builder.finish()
+
+
+def empty_traffic(seed=37):
+    """Short buffers that each end in an empty run, so that an empty run is open whenever the gather
+    waits for the rulebook."""
+    rng = random.Random(seed)
+    builder = StreamBuilder(rng, auto_continue=False)
+    for _ in range(3):
+        builder.add_tile(random_tile(rng, rng.randint(-6, 6)))
+    for index in range(3):
+        for offset in list(range(wm.OFFSETS)) * 2:
+            builder.marker(wm.CODE_START, offset)
+            if rng.random() < 0.4:
+                random_pairs(builder, rng, rng.randint(1, 8))
+            for _ in range(rng.randint(1, 4)):
+                builder.marker(wm.CODE_START, rng.randrange(wm.OFFSETS))
+            builder.close_buffer()
+        builder.marker(wm.CODE_END)
+        builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
+FLUSH_AIM_ATTEMPTS = 16
+
+
+def flush_busy_aim():
+    """Empty closes whose timing the bench sets, one a pair-list buffer.
+
+    Buffer 0 opens offset 31 on a tile of one beat. Each attempt is a buffer of two beats, an end of
+    tile that closes the empty run and an offset start of 31 on the next tile. The last buffer closes
+    the last tile and reads out.
+    """
+    builder = StreamBuilder()
+    for _ in range(FLUSH_AIM_ATTEMPTS + 1):
+        builder.add_tile(blank_tile(0), beats=1)
+    builder.marker(wm.CODE_START, 31)
+    builder.close_buffer()
+    for _ in range(FLUSH_AIM_ATTEMPTS):
+        builder.marker(wm.CODE_END)
+        builder.marker(wm.CODE_START, 31)
+        builder.marker(wm.CODE_UNUSED)
+        builder.marker(wm.CODE_UNUSED)
+        builder.close_buffer()
+    builder.marker(wm.CODE_END)
+    builder.marker(wm.CODE_READOUT)
+    return builder.finish()
+
+
 AIM_ATTEMPTS = 30
 
 
@@ -953,7 +1168,8 @@
     first_buffer_beats = (len(buffers[0]) // 2) if buffers else 0
     meta = [META_TAG, len(fill), len(rulebook), len(grad), result.error, result.pairs,
             result.runs, result.tiles, len(buffers), first_tile_beats, first_buffer_beats,
-            len(result.readouts), filler_at, filler_beats, result.overflow]
+            len(result.readouts), filler_at, filler_beats, result.overflow, result.filled_runs,
+            result.filled_after_filled]
     write_hex(VECTORS / f"{name}.meta.hex", source, [f"{v:08x}" for v in meta])
     write_hex(VECTORS / f"{name}.fill.hex", source,
               [f"{user:02x}{last:02x}{data:064x}" for data, last, user in fill])
@@ -961,8 +1177,8 @@
               [f"{last:x}{user:x}{data:016x}" for data, user, last in rulebook])
     write_hex(VECTORS / f"{name}.grad.hex", source, [f"{word:064x}" for word in grad])
     print(f"set {name}: {len(fill)} fill beats, {len(stream)} rulebook beats, "
-          f"{len(result.readouts)} readouts, {result.pairs} pairs, {result.runs} runs, "
-          f"{result.tiles} tiles, {len(buffers)} buffers, ERROR {result.error}, OVERFLOW {result.overflow}")
+          f"{len(result.readouts)} readouts, {result.pairs} pairs, {result.runs} runs "
+          f"({result.filled_runs} filled), {result.tiles} tiles, {len(buffers)} buffers, ERROR {result.error}, OVERFLOW {result.overflow}")
 
 
 def main():
@@ -996,6 +1212,11 @@
         fill, rulebook = builder()
         write_set(builder.__name__, f"{builder.__name__} recipe", fill, rulebook)
 
+    for builder in [empty_next_cycle, empty_split_parts, empty_split_all, empty_readout, empty_end, empty_offsets,
+                    empty_after_filled, empty_traffic, flush_busy_aim]:
+        fill, rulebook = builder()
+        write_set(builder.__name__, f"{builder.__name__} recipe", fill, rulebook)
+
 
 if __name__ == "__main__":
     try:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -247,6 +247,56 @@
 expect("continue after a core reset", hex32(word_value(result.readouts[0], 6, 0, 0)), "0x00000000")
 expect("continue after a core reset sets CONTINUE_MISMATCH", result.error, 4)
 
+# engine: empty runs
+# A run is filled once one of its pairs is accumulated. A split run is empty only when every part is.
+print("checking empty runs")
+ones = [0x38] * 8
+gradient_ones = [0x3C] * 8
+engine = Engine()
+result = engine.process(
+    [tiny],
+    [[marker(1, 0)], [marker(2, 0), pair_entry((0, 0)), marker(1, 1), pair_entry((0, 0))], [marker(2, 1)],
+     [marker(2, 1), pair_entry((0, 0)), marker(1, 2), pair_entry((0, 0))], [marker(2, 2)], [marker(1, 3)],
+     [marker(2, 3)], [marker(2, 3), marker(3), marker(4)]])
+expect("split runs with an empty first, middle or last part", result.filled_runs, 3)
+expect("split runs, the last one empty in every part", result.runs, 4)
+expect("split run with an empty first part", hex32(word_value(result.readouts[0], 0, 0, 0)), "0x00000000")
+expect("split run with an empty middle part", hex32(word_value(result.readouts[0], 1, 0, 0)), "0x00000001")
+
+engine = Engine()
+result = engine.process(
+    [tile(0, {0: (ones, gradient_ones)})],
+    [[marker(1, 0), pair_entry((0, 0))] + [marker(1, offset) for offset in range(1, 27)] + [marker(3), marker(4)]])
+expect("one pair and 26 empty offsets: runs", result.runs, 27)
+expect("one pair and 26 empty offsets: filled runs", result.filled_runs, 1)
+expect("one pair and 26 empty offsets: offset 0", hex32(word_value(result.readouts[0], 0, 3, 5)), "0x3F800000")
+expect("one pair and 26 empty offsets: offset 1", hex32(word_value(result.readouts[0], 1, 3, 5)), "0x00000000")
+
+engine = Engine()
+result = engine.process(
+    [tile(0, {0: (ones, gradient_ones)})],
+    [[marker(1, 0), pair_entry((0, 0)), marker(1, 1), marker(1, 2), pair_entry((0, 0)), marker(1, 3),
+      marker(1, 4), pair_entry((0, 0)), marker(1, 5), pair_entry((0, 0)), marker(3), marker(4)]])
+expect("filled and empty runs in turn, then two filled runs", result.filled_runs, 4)
+expect("only the last two filled runs follow each other", result.filled_after_filled, 1)
+
+# an empty run leaves NaN, infinity and negative words as they are
+minus_ones = [0xB8] * 8
+engine = Engine()
+result = engine.process(
+    [tile(0, {0: (ones, [0x7D] * 8), 1: (ones, [0x7C] * 8), 2: (minus_ones, gradient_ones)})],
+    [[marker(1, 0), pair_entry((0, 0)), marker(1, 1), pair_entry((1, 1)), marker(1, 2), pair_entry((2, 2)),
+      marker(1, 0), marker(1, 1), marker(1, 2), marker(3), marker(4)]])
+expect("NaN word after an empty run", hex32(word_value(result.readouts[0], 0, 0, 0)), "0x7FC00000")
+expect("infinity after an empty run", hex32(word_value(result.readouts[0], 1, 0, 0)), "0x7F800000")
+expect("-1.0 after an empty run", hex32(word_value(result.readouts[0], 2, 0, 0)), "0xBF800000")
+expect("runs with three empty ones", (result.runs, result.filled_runs), (6, 3))
+
+# a pair outside a run fills nothing
+engine = Engine()
+result = engine.process([tiny], [[marker(0), pair_entry((0, 0)), marker(1, 4), marker(3), marker(4)]])
+expect("pair outside a run", (result.error, result.runs, result.filled_runs), (1, 1, 0))
+
 print(f"{checks} checks, {failures} failed")
 print("MODEL TEST PASS" if failures == 0 else "MODEL TEST FAIL")
 sys.exit(1 if failures else 0)
