#!/usr/bin/env python3
"""Adder unit test"""

import random

import arith_reference as ref
import unit_common as common

NAME = "fp32_add"

SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F800000, 0xBF800000, 0x00400000, 0x80400000,
]


def random_operand(generator):
    kind = generator.random()
    if kind < 0.08:
        return generator.choice(SPECIALS)
    if kind < 0.25:
        return (generator.getrandbits(1) << 31) | generator.getrandbits(23)
    if kind < 0.35:
        return (generator.getrandbits(1) << 31) | (generator.randint(0xF0, 0xFE) << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def related_operand(generator, a_bits):
    """An operand near a's magnitude, to reach cancellation, carries and ties."""
    sign = generator.getrandbits(1) << 31
    exponent = (a_bits >> 23) & 0xFF
    style = generator.random()
    if style < 0.3:
        return sign | (a_bits & 0x7FFFFFFF)
    if style < 0.6:
        offset = generator.randint(-3, 3)
        return sign | ((a_bits & 0x7FFFFFFF) + offset) & 0x7FFFFFFF
    distance = generator.randint(0, 30)
    new_exponent = max(0, min(0xFE, exponent - distance))
    mantissa = generator.choice([0, 1, 0x400000, 0x7FFFFF, generator.getrandbits(23)])
    return sign | (new_exponent << 23) | mantissa


def directed_pairs():
    pairs = [(a, b) for a in SPECIALS for b in SPECIALS]
    pairs += [
        (0x7F7FFFFF, 0x73000000),  # largest plus half an ulp: tie to even overflows
        (0x7F7FFFFF, 0x72FFFFFF),  # just under the tie: stays finite
        (0x7F7FFFFF, 0x73800000),  # a whole ulp: overflow
        (0x7F7FFFFF, 0x7F7FFFFF),
        (0xFF7FFFFF, 0xFF7FFFFF),
        (0x00800000, 0x80000001),  # normal minus subnormal gives the largest subnormal
        (0x007FFFFF, 0x00000001),  # subnormal sum carries into the normal range
        (0x3F800000, 0x33800000),  # 1 + 2^-24: tie to even
        (0x3F800001, 0x33800000),  # tie, rounds up
        (0x3F800000, 0xB3800000),
        (0x3F800000, 0xB3000000),
        (0x3F800000, 0xBF7FFFFF),  # massive cancellation
        (0x4B000000, 0x3F000000),
        (0x4B000001, 0x3F000000),
    ]
    return pairs


def main():
    args = common.arguments("Run the adder unit test").parse_args()
    generator = random.Random(args.seed)
    count = args.count if args.count is not None else 30000

    pairs = directed_pairs()
    for _ in range(count):
        a_bits = random_operand(generator)
        b_bits = related_operand(generator, a_bits) if generator.random() < 0.5 else random_operand(generator)
        if generator.random() < 0.5:
            a_bits, b_bits = b_bits, a_bits
        pairs.append((a_bits, b_bits))
    common.log(NAME, f"{len(pairs)} vectors, seed {args.seed}")

    expected = [ref.fp32_add(a, b) for a, b in pairs]

    # cross-check the float reference against exact arithmetic on finite operands
    disagreements = 0
    checked = 0
    for (a_bits, b_bits), want in zip(pairs, expected):
        if ref.is_finite(a_bits) and ref.is_finite(b_bits):
            checked += 1
            if ref.fp32_add_exact(a_bits, b_bits) != want:
                disagreements += 1
                common.log(NAME, f"reference disagreement at {a_bits:08x} + {b_bits:08x}")
    common.log(NAME, f"reference cross-checked on {checked} vectors")
    if checked == 0 or disagreements:
        common.finish(NAME, max(disagreements, 1))

    if args.break_expectation:
        expected[-1] ^= 0x80000000
        common.log(NAME, "expectation of the last vector corrupted on purpose")

    folder = args.build / NAME
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "vectors.hex"
    responses = folder / "results.hex"
    with stimulus.open("w") as handle:
        for a_bits, b_bits in pairs:
            handle.write(f"{a_bits:08x} {b_bits:08x}\n")
    if responses.exists():
        responses.unlink()

    common.simulate(NAME, args.build, "tb_fp32_add", [args.rtl / "wge_fp32_add.sv", common.HERE / "tb_fp32_add.sv"],
                    [f"+in={stimulus}", f"+out={responses}"], seed=args.seed)

    results = [row[0] for row in common.read_hex_lines(responses, 1)]
    if len(results) != len(pairs):
        common.log(NAME, f"expected {len(pairs)} results, got {len(results)}")
        common.finish(NAME, max(1, abs(len(pairs) - len(results))))

    failures = 0
    for index, ((a_bits, b_bits), want, got) in enumerate(zip(pairs, expected, results)):
        if want != got:
            failures += 1
            if failures <= 10:
                common.log(NAME, f"vector {index}: {a_bits:08x} + {b_bits:08x}: expected {want:08x}, got {got:08x}")
    common.log(NAME, f"{len(pairs)} results compared")
    common.finish(NAME, failures)


if __name__ == "__main__":
    main()
