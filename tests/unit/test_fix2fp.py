#!/usr/bin/env python3
"""Conversion unit test"""

import random

import arith_reference as ref
import unit_common as common

NAME = "fix2fp"


def tie_vectors(generator):
    """Accumulators whose dropped bits are exactly half, or one unit either side of it."""
    vectors = []
    for _ in range(400):
        scale = generator.choice([generator.randint(-128, 127), generator.randint(-128, -100)])
        width = generator.randint(2, 63)
        # The rounding position follows from the leading one and, below the normal range, from the scale.
        leading = width - 1
        exponent = leading + scale + 102
        drop = leading - 23 if exponent >= 1 else -(scale + 124)
        if drop < 1 or drop > leading + 1:
            continue
        kept = generator.getrandbits(max(leading + 1 - drop, 0)) | ((1 << (leading - drop)) if leading >= drop else 0)
        base = (kept << drop) | (1 << (drop - 1))
        for delta in (-1, 0, 1):
            value = base + delta
            if 0 < value < (1 << 63):
                sign = generator.choice((1, -1))
                vectors.append((sign * value, scale, (0, 0, 0)))
    return vectors


def directed_vectors():
    vectors = [
        (0, 0, (0, 0, 0)),
        (0, -128, (0, 0, 0)),
        (0, 127, (0, 0, 0)),
        (1, 0, (0, 0, 0)),
        (-1, 0, (0, 0, 0)),
        ((1 << 25) + 5, -127, (0, 0, 0)),
        ((1 << 25) + 4, -127, (0, 0, 0)),
        ((1 << 25) + 12, -127, (0, 0, 0)),
        (-(1 << 63), 127, (0, 0, 0)),
        (-(1 << 63), -128, (0, 0, 0)),
        ((1 << 63) - 1, -128, (0, 0, 0)),
        ((1 << 63) - 1, 0, (0, 0, 0)),
        ((1 << 26) - 4, 127, (0, 0, 0)),
        ((1 << 26) - 2, 127, (0, 0, 0)),
        ((1 << 26) - 3, 127, (0, 0, 0)),
        (-((1 << 26) - 2), 127, (0, 0, 0)),
        (1 << 26, 127, (0, 0, 0)),
        (5, 0, (1, 0, 0)),
        (5, 0, (0, 1, 0)),
        (5, 0, (0, 0, 1)),
        (5, 0, (0, 1, 1)),
        (5, 0, (1, 1, 1)),
        (0, 0, (0, 0, 1)),
    ]
    # smallest results at the lowest scale: 2^-153 units, ties to zero and to the smallest subnormal
    for value in range(1, 40):
        for scale in (-128, -127, -126, -125, -124, -123):
            vectors.append((value, scale, (0, 0, 0)))
            vectors.append((-value, scale, (0, 0, 0)))
    # across the boundary between subnormal and normal results
    for scale in range(-128, -95):
        for width in range(1, 40):
            for value in ((1 << width) - 1, 1 << width, (1 << width) + 1, 3 << (width - 1)):
                vectors.append((value, scale, (0, 0, 0)))
    # near the largest finite value
    for scale in range(100, 128):
        for shift in range(0, 40):
            base = ((1 << 24) - 1) << shift
            for value in (base, base + (1 << shift) // 2, base + (1 << shift) // 2 - 1, base + (1 << shift)):
                if 0 < value < (1 << 63):
                    vectors.append((value, scale, (0, 0, 0)))
                    vectors.append((-value, scale, (0, 0, 0)))
    return vectors


def random_vectors(generator, count):
    vectors = []
    for _ in range(count):
        width = generator.randint(0, 64)
        value = generator.getrandbits(width) if width else 0
        if width == 64:
            value = ref.wrap64(value)
        elif generator.random() < 0.5:
            value = -value
        scale = generator.randint(-128, 127)
        flags = (0, 0, 0)
        if generator.random() < 0.05:
            flags = tuple(generator.randint(0, 1) for _ in range(3))
        vectors.append((value, scale, flags))
    return vectors


def main():
    args = common.arguments("Run the conversion unit test").parse_args()
    generator = random.Random(args.seed)
    count = args.count if args.count is not None else 20000

    vectors = directed_vectors() + tie_vectors(generator) + random_vectors(generator, count)
    common.log(NAME, f"{len(vectors)} vectors, seed {args.seed}")

    expected = [ref.fix2fp(value, scale, flags) for value, scale, flags in vectors]

    # cross-check the reference where a double holds the value exactly
    disagreements = 0
    checked = 0
    for (value, scale, flags), want in zip(vectors, expected):
        if flags == (0, 0, 0) and abs(value) < (1 << 53):
            checked += 1
            if ref.fix2fp_by_float(value, scale) != want:
                disagreements += 1
                common.log(NAME, f"reference disagreement at value {value} scale {scale}")
    common.log(NAME, f"reference cross-checked on {checked} vectors")
    if checked == 0 or disagreements:
        common.finish(NAME, max(disagreements, 1))

    if args.break_expectation:
        expected[5] ^= 1
        common.log(NAME, "expectation of vector 5 corrupted on purpose")

    folder = args.build / NAME
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "vectors.hex"
    responses = folder / "results.hex"
    with stimulus.open("w") as handle:
        for value, scale, flags in vectors:
            flag_bits = (flags[0] << 2) | (flags[1] << 1) | flags[2]
            handle.write(f"{value & ref.MASK64:016x} {scale & 0xFF:02x} {flag_bits:x}\n")
    if responses.exists():
        responses.unlink()

    common.simulate(NAME, args.build, "tb_fix2fp", [args.rtl / "wge_fix2fp.sv", common.HERE / "tb_fix2fp.sv"],
                    [f"+in={stimulus}", f"+out={responses}"], seed=args.seed)

    results = [row[0] for row in common.read_hex_lines(responses, 1)]
    if len(results) != len(vectors):
        common.log(NAME, f"expected {len(vectors)} results, got {len(results)}")
        common.finish(NAME, max(1, abs(len(vectors) - len(results))))

    failures = 0
    for index, ((value, scale, flags), want, got) in enumerate(zip(vectors, expected, results)):
        if want != got:
            failures += 1
            if failures <= 10:
                common.log(NAME, f"vector {index}: value {value} scale {scale} flags {flags}: "
                                 f"expected {want:08x}, got {got:08x}")
    common.log(NAME, f"{len(vectors)} results compared")
    common.finish(NAME, failures)


if __name__ == "__main__":
    main()
