#!/usr/bin/env python3
# Testbench vector generator

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wge_model as wm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"

META_TAG = 0x57474556
NUMERIC_FEATURES = [code for code in range(256) if wm.E4M3_TABLE[code][0] == "num"]
NUMERIC_GRADIENTS = [code for code in range(256) if wm.E5M2_TABLE[code][0] == "num"]
MARKER_NAMES = {"unused": 0, "start": 1, "continue": 2, "end": 3, "readout": 4}


class CaseError(Exception):
    pass


def parse_int(text):
    return int(text, 0) if isinstance(text, str) else int(text)


# stream builder

class StreamBuilder:
    """Collects tiles and rulebook entries and packs them as the ports carry them."""

    def __init__(self, rng=None, auto_continue=True):
        self.rng = rng or random.Random(0)
        self.auto_continue = auto_continue
        self.tiles = []
        self.tile_beats = []
        self.tile_tlast = []
        self.buffers = [[]]
        self.pending_pair = None
        self.open_offset = None
        self.tile_cursor = 0
        self.junk = False

    def add_tile(self, tile, beats=None, tlast=True):
        beats = beats or (tile.points + 1) // 2
        tile.points = 2 * beats
        self.tiles.append(tile)
        self.tile_beats.append(beats)
        self.tile_tlast.append(tlast)

    def current_tile(self):
        if self.tile_cursor >= len(self.tiles):
            raise CaseError("the rulebook uses more tiles than the case fills")
        return self.tiles[self.tile_cursor]

    def _filler(self):
        return self.rng.getrandbits(16) if self.junk else 0

    def _append(self, entry):
        buffer = self.buffers[-1]
        if len(buffer) == wm.BUFFER_ENTRIES:
            buffer = []
            self.buffers.append(buffer)
        if not buffer and not entry.is_marker():
            if not self.auto_continue:
                raise CaseError("a pair-list buffer would start with a pair")
            if self.open_offset is None:
                buffer.append(wm.marker(wm.CODE_UNUSED))
            else:
                buffer.append(wm.marker(wm.CODE_CONTINUE, self.open_offset))
        buffer.append(entry)

    def flush_pair(self):
        if self.pending_pair is not None:
            self._append(wm.pair_entry(self.pending_pair, None, self._filler()))
            self.pending_pair = None

    def pair(self, point_in, point_out):
        if self.pending_pair is None:
            self.pending_pair = (point_in, point_out)
        else:
            self._append(wm.pair_entry(self.pending_pair, (point_in, point_out)))
            self.pending_pair = None

    def single(self, point_in, point_out, second=False):
        self.flush_pair()
        if second:
            self._append(wm.pair_entry(None, (point_in, point_out), self._filler()))
        else:
            self._append(wm.pair_entry((point_in, point_out), None, self._filler()))

    def marker(self, code, offset=0, ignored=None):
        self.flush_pair()
        if ignored is None:
            ignored = self.rng.getrandbits(32) & ~0x1F07 if self.junk else 0
        self._append(wm.marker(code, offset, ignored))
        if code in (wm.CODE_START, wm.CODE_CONTINUE):
            self.open_offset = offset
        elif code in (wm.CODE_END, wm.CODE_READOUT):
            self.open_offset = None
        if code == wm.CODE_END:
            self.tile_cursor += 1

    def close_buffer(self):
        self.flush_pair()
        if self.buffers[-1]:
            self.buffers.append([])

    def finish(self):
        self.close_buffer()
        buffers = [entries for entries in self.buffers if entries]
        fill = wm.fill_beats_from_tiles(self.tiles, self.tile_beats, self.tile_tlast)
        rulebook = wm.rulebook_beats_from_buffers(buffers)
        if self.junk:
            # only the closing beat's fill_tuser counts
            fill = [(data, last, user if self._closes_tile(n) else self.rng.getrandbits(8))
                    for n, (data, last, user) in enumerate(fill)]
        return fill, rulebook

    def _closes_tile(self, beat):
        total = 0
        for count in self.tile_beats:
            total += count
            if beat == total - 1:
                return True
        return False


def blank_tile(scale):
    return wm.Tile(scale, [[0] * 8 for _ in range(256)], [[0] * 8 for _ in range(256)])


def random_tile(rng, scale, feature_codes=NUMERIC_FEATURES, gradient_codes=NUMERIC_GRADIENTS):
    tile = blank_tile(scale)
    for point in range(256):
        tile.features[point] = [rng.choice(feature_codes) for _ in range(8)]
        tile.gradients[point] = [rng.choice(gradient_codes) for _ in range(8)]
    return tile


# exact sums from powers of two

def signed_digits(value):
    """Non-adjacent form: list of (sign, power) with sum of sign x 2^power equal to value."""
    digits = []
    power = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, power))
            value -= digit
        value >>= 1
        power += 1
    return digits


def e4m3_power(units_power, negative):
    """E4M3 code of 2^units_power units of 2^-9."""
    if units_power < 3:
        code = 1 << units_power
    else:
        code = (units_power - 2) << 3
    return code | (0x80 if negative else 0)


def e5m2_power(units_power):
    """E5M2 code of 2^units_power units of 2^-16."""
    if units_power < 2:
        return 1 << units_power
    return (units_power - 1) << 2


class PointAllocator:
    """Hands out points from the top of a tile for accumulator targets."""

    def __init__(self, tile, reserved):
        self.tile = tile
        self.features = {}
        self.gradients = {}
        self.free_features = [p for p in range(tile.points - 1, -1, -1) if p not in reserved]
        self.free_gradients = list(self.free_features)

    def feature_point(self, row, code):
        key = (row, code)
        if key not in self.features:
            if not self.free_features:
                raise CaseError("no free point left for a feature value")
            point = self.free_features.pop(0)
            self.tile.features[point] = [code if r == row else 0 for r in range(8)]
            self.features[key] = point
        return self.features[key]

    def gradient_point(self, column, code):
        key = (column, code)
        if key not in self.gradients:
            if not self.free_gradients:
                raise CaseError("no free point left for a gradient value")
            point = self.free_gradients.pop(0)
            self.tile.gradients[point] = [code if c == column else 0 for c in range(8)]
            self.gradients[key] = point
        return self.gradients[key]


def accumulate(builder, allocator, row, column, units):
    """Pairs that add exactly units x 2^-25 into element (row, column) and zero elsewhere."""
    for sign, power in signed_digits(units):
        feature_power = min(power, 17)
        gradient_power = power - feature_power
        point_in = allocator.feature_point(row, e4m3_power(feature_power, sign < 0))
        point_out = allocator.gradient_point(column, e5m2_power(gradient_power))
        builder.pair(point_in, point_out)


# case files

def code_list(value):
    if isinstance(value, list):
        codes = [parse_int(v) for v in value]
    else:
        codes = [parse_int(value)] * 8
    if len(codes) != 8 or any(not 0 <= c <= 255 for c in codes):
        raise CaseError(f"bad channel list {value!r}")
    return codes


def build_case(case):
    rng = random.Random(case.get("seed", 1))
    builder = StreamBuilder(rng, case.get("auto_continue", True))
    builder.junk = case.get("ignored_bits", False)
    allocators = []
    for spec in case["tiles"]:
        scale = parse_int(spec["scale"])
        if "random" in spec:
            tile = random_tile(random.Random(spec["random"]), scale)
        else:
            tile = blank_tile(scale)
        reserved = set()
        for point, values in spec.get("points", {}).items():
            index = parse_int(point)
            reserved.add(index)
            if "features" in values:
                tile.features[index] = code_list(values["features"])
            if "gradients" in values:
                tile.gradients[index] = code_list(values["gradients"])
        builder.add_tile(tile, spec.get("beats", wm.TILE_BEATS), spec.get("tlast", True))
        allocators.append(PointAllocator(tile, reserved) if "random" not in spec else None)

    for line in case["rulebook"]:
        words = line.split()
        name, args = words[0], [parse_int(w) for w in words[1:]]
        if name in MARKER_NAMES:
            builder.marker(MARKER_NAMES[name], args[0] if args else 0)
        elif name == "marker":
            builder.marker(args[0], args[1], args[2] if len(args) > 2 else 0)
        elif name == "pair":
            builder.pair(args[0], args[1])
        elif name == "single":
            builder.single(args[0], args[1])
        elif name == "second":
            builder.single(args[0], args[1], second=True)
        elif name == "pairs":
            points = builder.current_tile().points
            for n in range(args[2]):
                builder.pair((args[0] + n) % points, (args[1] + n) % points)
        elif name == "acc":
            allocator = allocators[builder.tile_cursor]
            if allocator is None:
                raise CaseError("acc needs a tile without random values")
            accumulate(builder, allocator, args[0], args[1], args[2])
        elif name == "flush":
            builder.flush_pair()
        elif name == "last":
            builder.close_buffer()
        else:
            raise CaseError(f"unknown rulebook word {name!r}")
    return builder.finish()


def check_expectations(name, case, result):
    for item in case.get("expect", []):
        readout = item["readout"]
        if readout >= len(result.readouts):
            raise CaseError(f"{name}: expectation names readout {readout}, the case has {len(result.readouts)}")
        word = result.readouts[readout][8 * item["offset"] + item["column"]]
        got = (word >> (32 * item["row"])) & 0xFFFFFFFF
        want = parse_int(item["bits"])
        if got != want:
            raise CaseError(f"{name}: {item.get('why', '')}: model gives 0x{got:08X}, the case says 0x{want:08X}")
    if "error" in case and result.error != case["error"]:
        raise CaseError(f"{name}: model gives ERROR {result.error}, the case says {case['error']}")


def load_cases():
    cases = []
    for path in sorted(CASES.glob("*.json")):
        case = json.loads(path.read_text())
        fill, rulebook = build_case(case)
        result = wm.simulate(fill, rulebook)
        if result.tiles != len(case["tiles"]):
            raise CaseError(f"{path.name}: the rulebook uses {result.tiles} of {len(case['tiles'])} tiles")
        check_expectations(path.name, case, result)
        checked = len(case.get("expect", []))
        print(f"case {path.stem}: {len(fill)} fill beats, {len(rulebook)} rulebook beats, "
              f"{len(result.readouts)} readouts, {checked} hand values agree")
        cases.append((path.stem, fill, rulebook))
    if not cases:
        raise CaseError(f"no case files in {CASES}")
    return cases


# random sets

def workload(seed=11):
    """Eight full tiles, all 27 offsets in each, some empty, three readouts."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    for index in range(8):
        builder.add_tile(random_tile(rng, rng.randint(-12, 12)), tlast=index % 3 != 2)
    for index in range(8):
        for offset in range(wm.OFFSETS):
            builder.marker(wm.CODE_START, offset)
            count = 0 if rng.random() < 0.12 else rng.randint(8, 72)
            if offset == wm.OFFSETS - 1 and count == 0:
                count = 20
            for _ in range(count):
                builder.pair(rng.randrange(256), rng.randrange(256))
        builder.marker(wm.CODE_END)
        if index in (2, 5, 7):
            builder.marker(wm.CODE_READOUT)
    return builder.finish()


SCALE_PLAN = [127, -128, 0, -1, 1, -127, 64, -64, 126, -100]


def scales(seed=12):
    """Ten tiles with different scales back to back, every buffer refilled at least three times."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    small = [c for c in NUMERIC_FEATURES if (c & 0x7F) < 0x20]
    large = [c for c in NUMERIC_FEATURES if (c & 0x7F) >= 0x40]
    for scale in SCALE_PLAN:
        # keep most sums finite at the extremes, but let some overflow and underflow
        features = small if scale > 60 else large if scale < -60 else NUMERIC_FEATURES
        builder.add_tile(random_tile(rng, scale, features), tlast=scale != 0)
    for index in range(len(SCALE_PLAN)):
        offsets = rng.sample(range(wm.OFFSETS), 6)
        for position, offset in enumerate(offsets):
            builder.marker(wm.CODE_START, offset)
            count = rng.randint(40, 110)
            if position == len(offsets) - 1:
                count = max(count, 1)
            for _ in range(count):
                builder.pair(rng.randrange(256), rng.randrange(256))
        builder.marker(wm.CODE_END)
        if index in (3, 6, 9):
            builder.marker(wm.CODE_READOUT)
    return builder.finish()


def mixed(seed=13):
    """Every kind of entry in random order, special values, short and unterminated tiles."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    builder.junk = True
    specials_f = NUMERIC_FEATURES + [0x7F, 0xFF, 0x00, 0x80] * 6
    specials_g = NUMERIC_GRADIENTS + [0x7C, 0xFC, 0x7D, 0xFE, 0x00, 0x80] * 6
    shapes = [(128, True), (40, True), (128, False), (1, True), (128, True), (77, True)]
    for beats, tlast in shapes:
        tile = random_tile(rng, rng.randint(-30, 30), specials_f, specials_g)
        builder.add_tile(tile, beats, tlast)
    for index, (beats, _) in enumerate(shapes):
        points = 2 * beats
        if rng.random() < 0.5:
            builder.pair(rng.randrange(points), rng.randrange(points))
        for _ in range(rng.randint(4, 9)):
            choice = rng.random()
            if choice < 0.55:
                builder.marker(rng.choice([wm.CODE_START, wm.CODE_CONTINUE]), rng.randrange(32))
            elif choice < 0.65:
                builder.marker(wm.CODE_UNUSED)
            elif choice < 0.72:
                builder.marker(rng.randint(5, 7), rng.randrange(32))
            elif choice < 0.8:
                builder.marker(wm.CODE_READOUT)
            for _ in range(rng.randint(0, 40)):
                kind = rng.random()
                if kind < 0.7:
                    builder.pair(rng.randrange(points), rng.randrange(points))
                else:
                    builder.single(rng.randrange(points), rng.randrange(points), kind < 0.85)
            if rng.random() < 0.15:
                builder.close_buffer()
        builder.marker(wm.CODE_END)
        if index + 1 < len(shapes) and rng.random() < 0.6:
            next_points = 2 * shapes[index + 1][0]
            builder.pair(rng.randrange(next_points), rng.randrange(next_points))
    builder.marker(wm.CODE_READOUT)
    return builder.finish()


def reset_traffic(seed=14):
    """Flushed sums, NaN and infinities in the banks, then long runs that hold partial sums."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    specials_f = NUMERIC_FEATURES + [0x7F] * 4
    specials_g = NUMERIC_GRADIENTS + [0x7C, 0xFC, 0x7D] * 4
    for _ in range(3):
        builder.add_tile(random_tile(rng, rng.randint(-8, 8), specials_f, specials_g))
    for index in range(3):
        for offset in range(wm.OFFSETS):
            builder.marker(wm.CODE_START, offset)
            for _ in range(rng.randint(2, 12)):
                builder.pair(rng.randrange(256), rng.randrange(256))
        builder.marker(wm.CODE_START, 5)
        for _ in range(400):
            builder.pair(rng.randrange(256), rng.randrange(256))
        builder.marker(wm.CODE_END)
        builder.marker(wm.CODE_READOUT)
    return builder.finish()


def after_reset(seed=15):
    """A readout of cleared banks, then one pair in every offset and a second readout."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    builder.marker(wm.CODE_READOUT)
    builder.close_buffer()
    builder.add_tile(random_tile(rng, 2))
    for offset in range(wm.OFFSETS):
        builder.marker(wm.CODE_START, offset)
        builder.pair(rng.randrange(256), rng.randrange(256))
    builder.marker(wm.CODE_END)
    builder.marker(wm.CODE_READOUT)
    return builder.finish()


def errors(seed=16):
    """Sets both ERROR bits, with a few runs, for the register test."""
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    builder.add_tile(random_tile(rng, 0), beats=16)
    builder.marker(wm.CODE_UNUSED)
    builder.pair(3, 4)
    builder.pair(5, 6)
    builder.marker(6, 9)
    for offset in (0, 1, 2):
        builder.marker(wm.CODE_START, offset)
        for _ in range(10):
            builder.pair(rng.randrange(32), rng.randrange(32))
    builder.marker(wm.CODE_END)
    builder.marker(wm.CODE_READOUT)
    return builder.finish()


def long_stall(seed=17):
    """Two runs with 72,000 unused entries between them, so that one stall passes 65,536 cycles.

    The unused entries are not in the file: the testbench inserts FILLER_BEATS empty beats
    in front of rulebook beat FILLER_AT.
    """
    rng = random.Random(seed)
    builder = StreamBuilder(rng)
    builder.add_tile(random_tile(rng, 0), beats=8)
    builder.marker(wm.CODE_START, 0)
    for _ in range(20):
        builder.pair(rng.randrange(16), rng.randrange(16))
    builder.close_buffer()
    filler_at = sum((len(entries) + 1) // 2 for entries in builder.buffers if entries)
    builder.marker(wm.CODE_START, 1)
    builder.pair(3, 5)
    builder.marker(wm.CODE_END)
    builder.marker(wm.CODE_READOUT)
    fill, rulebook = builder.finish()
    return fill, rulebook, filler_at, 36000


# output

HEADER = "// Generated by model/gen_vectors.py ({source}). Do not edit; run the generator.\n"


def write_hex(path, source, lines):
    with open(path, "w") as out:
        out.write(HEADER.format(source=source))
        for line in lines:
            out.write(line + "\n")


def write_set(name, source, fill, rulebook, filler_at=0, filler_beats=0):
    # the testbench inserts the filler beats, each two unused markers, in front of beat filler_at
    stream = rulebook[:filler_at] + [(0, 0, 0)] * filler_beats + rulebook[filler_at:]
    result = wm.simulate(fill, stream)
    grad = [word for readout in result.readouts for word in readout]
    tiles = wm.tiles_from_fill(fill)
    buffers = wm.buffers_from_rulebook(stream)
    first_tile_beats = (tiles[0].points // 2) if tiles else 0
    first_buffer_beats = (len(buffers[0]) // 2) if buffers else 0
    meta = [META_TAG, len(fill), len(rulebook), len(grad), result.error, result.pairs,
            result.runs, result.tiles, len(buffers), first_tile_beats, first_buffer_beats,
            len(result.readouts), filler_at, filler_beats]
    write_hex(VECTORS / f"{name}.meta.hex", source, [f"{v:08x}" for v in meta])
    write_hex(VECTORS / f"{name}.fill.hex", source,
              [f"{user:02x}{last:02x}{data:064x}" for data, last, user in fill])
    write_hex(VECTORS / f"{name}.rb.hex", source,
              [f"{last:x}{user:x}{data:016x}" for data, user, last in rulebook])
    write_hex(VECTORS / f"{name}.grad.hex", source, [f"{word:064x}" for word in grad])
    print(f"set {name}: {len(fill)} fill beats, {len(stream)} rulebook beats, "
          f"{len(result.readouts)} readouts, {result.pairs} pairs, {result.runs} runs, "
          f"{result.tiles} tiles, {len(buffers)} buffers, ERROR {result.error}")


def main():
    parser = argparse.ArgumentParser(description="Write tb/vectors from the reference model.")
    parser.parse_args()
    VECTORS.mkdir(parents=True, exist_ok=True)

    # chain the directed cases into one stream
    fill, rulebook = [], []
    for name, case_fill, case_rulebook in load_cases():
        fill += case_fill
        rulebook += case_rulebook
    write_set("directed", "from tests/cases/*.json", fill, rulebook)

    for name, builder in [("workload", workload), ("scales", scales), ("mixed", mixed),
                          ("reset_traffic", reset_traffic), ("after_reset", after_reset),
                          ("errors", errors)]:
        fill, rulebook = builder()
        write_set(name, f"{builder.__name__} recipe", fill, rulebook)
    write_set("long_stall", "long_stall recipe", *long_stall())


if __name__ == "__main__":
    try:
        main()
    except (CaseError, wm.StimulusError) as problem:
        print(f"GENERATOR FAIL: {problem}")
        sys.exit(1)
