#!/usr/bin/env python3
# Reference model self-test

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from wge_model import (Engine, Tile, add_binary32, decode_e4m3, decode_e5m2, marker,
                       pair_entry, round_binary32)

failures = 0
checks = 0


def expect(label, got, want):
    global failures, checks
    checks += 1
    if got != want:
        failures += 1
        print(f"FAIL {label}: got {got!r}, want {want!r}")


def hex32(value):
    return f"0x{value:08X}"


def tile(scale, points):
    """Tile whose listed points hold (features, gradients); the rest are +0.0."""
    features = [[0] * 8 for _ in range(256)]
    gradients = [[0] * 8 for _ in range(256)]
    for index, (feature, gradient) in points.items():
        features[index] = feature
        gradients[index] = gradient
    return Tile(scale, features, gradients)


def word_value(readout, offset, column, row):
    return (readout[8 * offset + column] >> (32 * row)) & 0xFFFFFFFF


# decode, in units of 2^-9 and 2^-16
print("checking FP8 decode")
expect("e4m3 1.0", decode_e4m3(0x38), ("num", 512))
expect("e4m3 448", decode_e4m3(0x7E), ("num", 448 * 512))
expect("e4m3 -256", decode_e4m3(0xF8), ("num", -256 * 512))
expect("e4m3 min subnormal", decode_e4m3(0x01), ("num", 1))
expect("e4m3 -0", decode_e4m3(0x80), ("num", 0))
expect("e4m3 nan", decode_e4m3(0xFF)[0], "nan")
expect("e5m2 1.0", decode_e5m2(0x3C), ("num", 65536))
expect("e5m2 57344", decode_e5m2(0x7B), ("num", 57344 * 65536))
expect("e5m2 max subnormal", decode_e5m2(0x03), ("num", 3))
expect("e5m2 -inf", decode_e5m2(0xFC), ("inf", -1))
expect("e5m2 nan", decode_e5m2(0x7D)[0], "nan")

# single rounding
print("checking conversion rounding")
expect("1.0", hex32(round_binary32(1 << 25, -25)), "0x3F800000")
expect("scale -127, 2^25 + 5", hex32(round_binary32((1 << 25) + 5, -152)), "0x00400001")
expect("scale -127, 2^25 + 4", hex32(round_binary32((1 << 25) + 4, -152)), "0x00400000")
expect("scale -128, tie to zero", hex32(round_binary32(8, -153)), "0x00000000")
expect("scale -128, above the tie", hex32(round_binary32(9, -153)), "0x00000001")
expect("scale -128, 1.5 quanta", hex32(round_binary32(24, -153)), "0x00000002")
expect("scale -128, 2.5 quanta", hex32(round_binary32(40, -153)), "0x00000002")
expect("scale -128, negative tie", hex32(round_binary32(-8, -153)), "0x80000000")
expect("scale -128, negative", hex32(round_binary32(-9, -153)), "0x80000001")
expect("subnormal rounds into normal", hex32(round_binary32((1 << 24) - 1, -150)), "0x00800000")
expect("scale 127, largest finite", hex32(round_binary32((1 << 26) - 3, 102)), "0x7F7FFFFF")
expect("scale 127, rounds to infinity", hex32(round_binary32((1 << 26) - 2, 102)), "0x7F800000")
expect("scale 127, negative overflow", hex32(round_binary32(-(1 << 26) + 2, 102)), "0xFF800000")

# bank addition
print("checking binary32 addition")
expect("1 + 1", hex32(add_binary32(0x3F800000, 0x3F800000)), "0x40000000")
expect("x + -x", hex32(add_binary32(0x3F800000, 0xBF800000)), "0x00000000")
expect("-0 + -0", hex32(add_binary32(0x80000000, 0x80000000)), "0x80000000")
expect("+0 + -0", hex32(add_binary32(0x00000000, 0x80000000)), "0x00000000")
expect("inf + -inf", hex32(add_binary32(0x7F800000, 0xFF800000)), "0x7FC00000")
expect("signalling nan", hex32(add_binary32(0x7F800001, 0x3F800000)), "0x7FC00000")
expect("max + max", hex32(add_binary32(0x7F7FFFFF, 0x7F7FFFFF)), "0x7F800000")
expect("1 + 2^-24 ties to even", hex32(add_binary32(0x3F800000, 0x33800000)), "0x3F800000")
expect("odd + 2^-24 ties up", hex32(add_binary32(0x3F800001, 0x33800000)), "0x3F800002")
expect("1 - 2^-24", hex32(add_binary32(0x3F800000, 0xB3800000)), "0x3F7FFFFF")
expect("subnormal sum to normal", hex32(add_binary32(0x00400000, 0x00400000)), "0x00800000")

# engine: a one-pair run at scale 3
print("checking the engine")
ones = [0x38] * 8
twos = [0x40] * 8
engine = Engine()
result = engine.process(
    [tile(3, {0: (ones, twos)})],
    [[marker(1, 0), pair_entry((0, 0)), marker(3), marker(4)]])
expect("one pair, scale 3", hex32(word_value(result.readouts[0], 0, 5, 7)), "0x41800000")
expect("untouched offset", hex32(word_value(result.readouts[0], 1, 0, 0)), "0x00000000")
expect("pairs", result.pairs, 1)
expect("runs", result.runs, 1)
expect("error", result.error, 0)

# engine: infinities, NaN, reserved code and a pair outside a run
negative_ones = [0xB8] * 8
infinities = [0x7C] * 8
zeros = [0x00] * 8
engine = Engine()
result = engine.process(
    [tile(0, {0: (ones, infinities), 1: (negative_ones, zeros), 2: (zeros, zeros)}),
     tile(0, {})],
    [[marker(1, 2), pair_entry((0, 0)),
      marker(1, 3), pair_entry((1, 0)),
      marker(1, 4), pair_entry((2, 0)),
      marker(1, 5), pair_entry((0, 0), (1, 0)),
      marker(3), pair_entry((0, 0)), marker(6), marker(3), marker(4)]])
readout = result.readouts[0]
expect("1 x inf", hex32(word_value(readout, 2, 0, 0)), "0x7F800000")
expect("-1 x inf", hex32(word_value(readout, 3, 0, 0)), "0xFF800000")
expect("0 x inf", hex32(word_value(readout, 4, 0, 0)), "0x7FC00000")
expect("+inf and -inf", hex32(word_value(readout, 5, 0, 0)), "0x7FC00000")
expect("outside pair and reserved code", result.error, 3)
expect("pairs entered", result.pairs, 5)
expect("tiles used", result.tiles, 2)

# engine: a split run is converted and added once per part
# At scale -128 each part of 8 units is a tie below the smallest subnormal and rounds to zero,
# where one run of 16 units would give 0x00000001.
engine = Engine()
result = engine.process(
    [tile(-128, {0: ([0x08] * 8, [0x01] * 8)})],
    [[marker(1, 0), pair_entry((0, 0))], [marker(2, 0), pair_entry((0, 0)), marker(4)]])
expect("split run", hex32(word_value(result.readouts[0], 0, 0, 0)), "0x00000000")
expect("split run parts", result.runs, 2)

print(f"{checks} checks, {failures} failed")
print("MODEL TEST PASS" if failures == 0 else "MODEL TEST FAIL")
sys.exit(1 if failures else 0)
