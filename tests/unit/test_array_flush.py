#!/usr/bin/env python3
"""Array and flush unit test"""

import random

import arith_reference as ref
import unit_common as common

NAME = "array_flush"
ROWS = 8
DRAIN_LATENCY = 2
READ_TO_WRITE = 7
CLOSE_SPACING = 16


def feature_code(generator, specials):
    while True:
        code = generator.choice([generator.getrandbits(8), generator.getrandbits(8),
                                 generator.choice([0x00, 0x80, 0x01, 0x87, 0x08, 0x7E, 0xFE])])
        if specials and generator.random() < 0.01:
            return generator.choice([0x7F, 0xFF])
        if (code & 0x7F) != 0x7F:
            return code


def gradient_code(generator, specials):
    while True:
        code = generator.choice([generator.getrandbits(8), generator.getrandbits(8),
                                 generator.choice([0x00, 0x80, 0x01, 0x83, 0x04, 0x7B, 0xFB])])
        if specials and generator.random() < 0.01:
            return generator.choice([0x7C, 0xFC, 0x7D, 0xFE, 0x7F])
        if (code >> 2) & 0x1F != 0x1F:
            return code


class Reference:
    """Accumulators, flags and banks, updated run by run."""

    def __init__(self, columns, banks):
        self.columns = columns
        self.banks = banks
        self.clear()

    def clear(self):
        self.sums = [[0] * self.columns for _ in range(ROWS)]
        self.flags = [[[False] * 3 for _ in range(self.columns)] for _ in range(ROWS)]

    def pair(self, feature, gradient):
        for r in range(ROWS):
            for c in range(self.columns):
                term, nan, pos_inf, neg_inf = ref.product((feature >> (8 * r)) & 0xFF, (gradient >> (8 * c)) & 0xFF)
                self.sums[r][c] = ref.wrap64(self.sums[r][c] + term)
                element = self.flags[r][c]
                element[0] |= nan
                element[1] |= pos_inf
                element[2] |= neg_inf

    def close(self, offset, scale):
        """Return the expected drain beats and bank writes, then clear the accumulators."""
        beats = []
        for step in range(2 * self.columns):
            column = self.columns - 1 - step // 2
            half = step % 2
            sums = [self.sums[4 * half + lane][column] & ref.MASK64 for lane in range(4)]
            flags = 0
            for lane in range(4):
                nan, pos_inf, neg_inf = self.flags[4 * half + lane][column]
                flags |= ((nan << 2) | (pos_inf << 1) | neg_inf) << (3 * lane)
            beats.append((column, half, sums, flags))
        writes = []
        signed_scale = scale - 256 if scale & 0x80 else scale
        for column in range(self.columns - 1, -1, -1):
            index = 64 * (column % 4) + 2 * offset + column // 4
            word = self.banks[index]
            new_word = 0
            for r in range(ROWS):
                converted = ref.fix2fp(self.sums[r][column], signed_scale, self.flags[r][column])
                old = (word >> (32 * r)) & 0xFFFFFFFF
                new_word |= ref.fp32_add(old, converted) << (32 * r)
            self.banks[index] = new_word
            writes.append((column % 4, 2 * offset + column // 4, new_word))
        self.clear()
        return beats, writes


def initial_banks(generator):
    banks = []
    for _ in range(256):
        word = 0
        for r in range(ROWS):
            choice = generator.random()
            if choice < 0.3:
                value = 0
            elif choice < 0.4:
                value = 0x80000000
            elif choice < 0.45:
                value = generator.getrandbits(1) << 31 | generator.getrandbits(23)
            elif choice < 0.47:
                value = generator.choice([0x7F800000, 0xFF800000, 0x7FC00000])
            else:
                value = generator.getrandbits(1) << 31 | generator.randint(0x60, 0x9F) << 23 | generator.getrandbits(23)
            word |= value << (32 * r)
        banks.append(word)
    return banks


class Stimulus:
    """Cycle lines for the testbench, kept within the array's rule on pairs and closes."""

    def __init__(self, columns):
        self.columns = columns
        self.lines = []
        self.last_close = -1000
        self.closes = []

    def idle(self, count=1, reset=0):
        for _ in range(count):
            self.lines.append((reset, 0, 0, 0, 0, 0))

    def pair(self, feature, gradient):
        while len(self.lines) < self.last_close + 2 * self.columns:
            self.idle()
        self.lines.append((0, 1, feature, gradient, 0, 0))

    def close(self, offset, scale):
        while len(self.lines) < self.last_close + max(CLOSE_SPACING, 2 * self.columns):
            self.idle()
        self.last_close = len(self.lines)
        self.closes.append(len(self.lines))
        self.lines.append((0, 2, 0, 0, offset, scale))


def build_scenario(generator, columns, reference, stimulus, runs):
    """Fill the stimulus and return the expected drains in order."""
    expected = []
    gradient_mask = (1 << (8 * columns)) - 1

    def operands(specials):
        feature = 0
        gradient = 0
        for r in range(ROWS):
            feature |= feature_code(generator, specials) << (8 * r)
        for c in range(columns):
            gradient |= gradient_code(generator, specials) << (8 * c)
        return feature, gradient & gradient_mask

    def run(offset, scale, count, specials, gaps):
        for _ in range(count):
            if gaps and generator.random() < 0.2:
                stimulus.idle(generator.randint(1, 3))
            feature, gradient = operands(specials)
            stimulus.pair(feature, gradient)
            reference.pair(feature, gradient)
        stimulus.close(offset, scale)
        expected.append((offset, scale) + reference.close(offset, scale))

    for index in range(runs):
        offset = generator.choice([generator.randint(0, 26), generator.randint(0, 31)])
        scale = generator.choice([0, generator.randint(-20, 20), generator.randint(-128, 127)]) & 0xFF
        count = generator.choice([0, 1, 2, generator.randint(3, 40), generator.randint(40, 300)])
        run(offset, scale, count, specials=(index % 4 == 3), gaps=(index % 2 == 0))

    # every pairing of a special feature with a special gradient, then both infinities in one element
    special_features = [0x7F, 0xFF, 0x00, 0x80, 0x38, 0xB8, 0x01, 0x7E]
    special_gradients = [0x7C, 0xFC, 0x7D, 0x00, 0x3C, 0xBC, 0x7F, 0x01]
    for rotation in range(ROWS):
        feature = int.from_bytes(bytes(special_features[rotation:] + special_features[:rotation]), "little")
        gradient = int.from_bytes(bytes(special_gradients), "little") & gradient_mask
        stimulus.pair(feature, gradient)
        reference.pair(feature, gradient)
        stimulus.close(rotation, 0)
        expected.append((rotation, 0) + reference.close(rotation, 0))
    for gradient_byte in (0x7C, 0xFC):
        gradient = int.from_bytes(bytes([gradient_byte] * 8), "little") & gradient_mask
        stimulus.pair(int.from_bytes(bytes([0x38] * 8), "little"), gradient)
        reference.pair(int.from_bytes(bytes([0x38] * 8), "little"), gradient)
    stimulus.close(9, 0)
    expected.append((9, 0) + reference.close(9, 0))

    # partial sums and sticky flags that a reset must discard
    stimulus.idle(30)
    for _ in range(20):
        feature, gradient = operands(True)
        stimulus.pair(feature | 0x7F, gradient)
    # leave the pipeline empty, so that only the reset itself opens the clock gates
    stimulus.idle(4)
    stimulus.idle(3, reset=1)
    run(generator.randint(0, 26), 0, 5, specials=False, gaps=False)

    # subnormal results and a repeated offset
    run(3, 0x80, 50, specials=False, gaps=False)
    run(3, 0x81, 50, specials=False, gaps=False)

    # past 8,192 pairs the accumulators wrap
    largest_feature = int.from_bytes(bytes([0x7E] * 8), "little")
    largest_gradient = int.from_bytes(bytes([0x7B] * 8), "little") & gradient_mask
    for _ in range(12000):
        stimulus.pair(largest_feature, largest_gradient)
        reference.pair(largest_feature, largest_gradient)
    stimulus.close(26, 0x7F)
    expected.append((26, 0x7F) + reference.close(26, 0x7F))
    return expected


def check(columns, stimulus, expected, log_lines, dumped, reference_banks, name):
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= 12:
            common.log(name, message)

    start = None
    drains = []
    accesses = []
    idle = {}
    draining = {}
    for line in log_lines:
        fields = line.split()
        if fields[0] == "S":
            start = int(fields[1])
        elif fields[0] == "D":
            cycle, first = int(fields[1]), int(fields[2])
            beat = (cycle, int(fields[3], 16), int(fields[4], 16), int(fields[5]), int(fields[6]),
                    [int(value, 16) for value in fields[7:11]], int(fields[11], 16))
            if first:
                drains.append([])
            if not drains:
                fail(f"drain beat without a start at cycle {cycle}")
                continue
            drains[-1].append(beat)
        elif fields[0] in ("R", "W"):
            accesses.append((fields[0], int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
        elif fields[0] == "I":
            idle[int(fields[1])] = int(fields[2])
            draining[int(fields[1])] = int(fields[3])
            if int(fields[4]) and not int(fields[5]):
                fail(f"drain_start without drain_valid in cycle {fields[1]}")
        else:
            fail(f"unparsed log line {line!r}")
    if start is None:
        fail("no start line in the log")
        return failures

    if len(drains) != len(expected):
        fail(f"expected {len(expected)} drains, saw {len(drains)}")

    reads = [access for access in accesses if access[0] == "R"]
    writes = [access for access in accesses if access[0] == "W"]
    writes_by_cycle = {(cycle, bank): (address, data) for _, cycle, bank, address, data in writes}
    if len(reads) != columns * len(expected) or len(writes) != columns * len(expected):
        fail(f"expected {columns * len(expected)} reads and writes, saw {len(reads)} and {len(writes)}")

    for number, (beats, (offset, scale, want_beats, want_writes)) in enumerate(zip(drains, expected)):
        first_cycle = beats[0][0]
        close_cycle = start + stimulus.closes[number]
        if first_cycle != close_cycle + DRAIN_LATENCY:
            fail(f"drain {number}: starts {first_cycle - close_cycle} cycles after its close")
        if len(beats) != 2 * columns:
            fail(f"drain {number}: {len(beats)} beats")
        if (beats[0][1], beats[0][2]) != (offset, scale):
            fail(f"drain {number}: offset and scale {beats[0][1]:x} {beats[0][2]:x}, expected {offset:x} {scale:x}")
        for step, (beat, want) in enumerate(zip(beats, want_beats)):
            cycle, _, _, column, half, sums, flags = beat
            if cycle != first_cycle + step:
                fail(f"drain {number}: beat {step} in cycle {cycle}, not consecutive")
            if (column, half, sums, flags) != want:
                fail(f"drain {number} beat {step}: got column {column} half {half} "
                     f"{[hex(s) for s in sums]} flags {flags:03x}, expected column {want[0]} half {want[1]} "
                     f"{[hex(s) for s in want[2]]} flags {want[3]:03x}")

        # each half 0 beat reads its word two cycles later; the write follows the read by READ_TO_WRITE
        last_write = first_cycle
        for step, (bank, address, word) in enumerate(want_writes):
            read_cycle = first_cycle + 2 * step + 2
            if not any(r[1] == read_cycle and r[2] == bank and r[3] == address for r in reads):
                fail(f"drain {number}: no read of bank {bank} address {address} in cycle {read_cycle}")
            write = writes_by_cycle.get((read_cycle + READ_TO_WRITE, bank))
            if write is None or write[0] != address:
                fail(f"drain {number}: no write-back of bank {bank} address {address} "
                     f"in cycle {read_cycle + READ_TO_WRITE}")
            elif write[1] != word:
                fail(f"drain {number}: bank {bank} address {address} written {write[1]:064x}, expected {word:064x}")
            last_write = read_cycle + READ_TO_WRITE
        for cycle in range(first_cycle, last_write + 1):
            if idle.get(cycle, 1):
                fail(f"drain {number}: idle high in cycle {cycle}, before its last write-back")
                break
        for cycle in range(close_cycle + 1, first_cycle + 2 * columns):
            if not draining.get(cycle, 0):
                fail(f"drain {number}: draining low in cycle {cycle}")
                break

    for (_, cycle, bank, _, _) in reads:
        if (cycle, bank) in writes_by_cycle:
            fail(f"bank {bank} read and written in cycle {cycle}")

    last_cycle = max(idle)
    if not idle[last_cycle]:
        fail("idle low at the end")

    for index, (got, want) in enumerate(zip(dumped, reference_banks)):
        if got != want:
            fail(f"bank {index // 64} address {index % 64}: {got:064x}, expected {want:064x}")
    return failures


def main():
    parser = common.arguments("Run the array and flush unit test")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--runs", type=int, default=40)
    args = parser.parse_args()
    name = f"{NAME}_{args.columns}"
    generator = random.Random(args.seed)

    banks = initial_banks(generator)
    reference = Reference(args.columns, list(banks))
    stimulus = Stimulus(args.columns)
    stimulus.idle(2)
    expected = build_scenario(generator, args.columns, reference, stimulus, args.runs)
    common.log(name, f"{len(expected)} runs, {len(stimulus.lines)} cycles, seed {args.seed}")

    if args.break_expectation:
        reference.banks[64 * 2 + 7] ^= 1 << 200
        common.log(name, "expected content of bank 2 address 7 corrupted on purpose")

    folder = args.build / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus_file = folder / "stimulus.hex"
    bank_file = folder / "banks.hex"
    log_file = folder / "log.txt"
    dump_file = folder / "dump.hex"
    with stimulus_file.open("w") as handle:
        for reset, control, feature, gradient, offset, scale in stimulus.lines:
            handle.write(f"{reset:x} {control:x} {feature:016x} {gradient:016x} {offset:02x} {scale:02x}\n")
    bank_file.write_text("".join(f"{word:064x}\n" for word in banks))
    for path in (log_file, dump_file):
        if path.exists():
            path.unlink()

    common.simulate(name, args.build, "tb_array_flush",
                    [args.rtl / "wge_clock_gate.sv", args.rtl / "wge_mac.sv",
                     args.rtl / "wge_array.sv", args.rtl / "wge_fix2fp.sv",
                     args.rtl / "wge_fp32_add.sv", args.rtl / "wge_flush.sv",
                     common.HERE / "tb_array_flush.sv"],
                    [f"+in={stimulus_file}", f"+banks={bank_file}", f"+log={log_file}", f"+dump={dump_file}"],
                    seed=args.seed, parameters=[("COLUMNS", args.columns)])

    common.log(name, "checking drains, bank accesses, idle and bank contents")
    dumped = [row[0] for row in common.read_hex_lines(dump_file, 1)]
    if len(dumped) != 256:
        common.log(name, f"bank dump has {len(dumped)} words")
        common.finish(name, 1)
    failures = check(args.columns, stimulus, expected, log_file.read_text().splitlines(), dumped,
                     reference.banks, name)
    common.finish(name, len(failures))


if __name__ == "__main__":
    main()
