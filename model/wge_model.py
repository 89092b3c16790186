# Bromoform-WGE reference model

from dataclasses import dataclass, field

POINTS = 256
CHANNELS = 8
OFFSETS = 27
BANK_OFFSETS = 32
COLUMN_WORDS = OFFSETS * CHANNELS
TILE_BEATS = 128
BUFFER_BEATS = 128
BUFFER_ENTRIES = 2 * BUFFER_BEATS

CODE_UNUSED = 0
CODE_START = 1
CODE_CONTINUE = 2
CODE_END = 3
CODE_READOUT = 4

ERROR_PAIR_OUTSIDE_RUN = 1
ERROR_RESERVED_CODE = 2

FP32_QNAN = 0x7FC00000
FP32_PINF = 0x7F800000
FP32_NINF = 0xFF800000
FP32_NZERO = 0x80000000


class StimulusError(Exception):
    """The stimulus breaks a rule that the interface puts on the source."""


# FP8 decode

def decode_e4m3(code):
    """Return (kind, value), value in units of 2^-9, kind 'nan' or 'num'."""
    sign = code >> 7
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return "nan", 0
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return "num", -magnitude if sign else magnitude


def decode_e5m2(code):
    """Return (kind, value), value in units of 2^-16, kind 'nan', 'inf' or 'num'."""
    sign = code >> 7
    exponent = (code >> 2) & 0x1F
    mantissa = code & 0x3
    if exponent == 0x1F:
        if mantissa:
            return "nan", 0
        return "inf", -1 if sign else 1
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (4 + mantissa) << (exponent - 1)
    return "num", -magnitude if sign else magnitude


E4M3_TABLE = [decode_e4m3(code) for code in range(256)]
E5M2_TABLE = [decode_e5m2(code) for code in range(256)]


# binary32 rounding and addition

def round_binary32(numerator, exponent):
    """Round numerator x 2^exponent once to binary32, nearest even, gradual underflow."""
    if numerator == 0:
        return 0
    sign = 1 if numerator < 0 else 0
    magnitude = -numerator if sign else numerator

    # pick the quantum from the leading one before rounding
    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top - 23, -149)
    shift = quantum - exponent
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1

    if significand == 1 << 24:
        significand >>= 1
        quantum += 1
    if significand == 0:
        return sign << 31
    if significand < 1 << 23:
        return (sign << 31) | significand
    biased = quantum + 150
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def split_binary32(bits):
    """Return (kind, sign, numerator, exponent) with value numerator x 2^exponent."""
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if biased == 0:
        if fraction == 0:
            return "zero", sign, 0, 0
        numerator, exponent = fraction, -149
    else:
        numerator, exponent = fraction | (1 << 23), biased - 150
    return "num", sign, -numerator if sign else numerator, exponent


def add_binary32(left, right):
    kind_left, sign_left, num_left, exp_left = split_binary32(left)
    kind_right, sign_right, num_right, exp_right = split_binary32(right)
    if kind_left == "nan" or kind_right == "nan":
        return FP32_QNAN
    if kind_left == "inf" and kind_right == "inf":
        return left if sign_left == sign_right else FP32_QNAN
    if kind_left == "inf":
        return left
    if kind_right == "inf":
        return right
    if kind_left == "zero" and kind_right == "zero":
        return FP32_NZERO if sign_left and sign_right else 0
    if kind_left == "zero":
        return right
    if kind_right == "zero":
        return left
    exponent = min(exp_left, exp_right)
    total = (num_left << (exp_left - exponent)) + (num_right << (exp_right - exponent))
    if total == 0:
        return 0
    return round_binary32(total, exponent)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# array element

@dataclass
class Element:
    acc: int = 0
    nan: bool = False
    pinf: bool = False
    ninf: bool = False

    def multiply_add(self, feature_code, gradient_code):
        feature_kind, feature = E4M3_TABLE[feature_code]
        gradient_kind, gradient = E5M2_TABLE[gradient_code]
        if feature_kind == "nan" or gradient_kind == "nan":
            self.nan = True
        elif gradient_kind == "inf":
            if feature == 0:
                self.nan = True
            elif (feature < 0) != (gradient < 0):
                self.ninf = True
            else:
                self.pinf = True
        else:
            self.acc = (self.acc + feature * gradient) & ((1 << 64) - 1)

    def convert(self, scale):
        if self.nan or (self.pinf and self.ninf):
            return FP32_QNAN
        if self.pinf:
            return FP32_PINF
        if self.ninf:
            return FP32_NINF
        return round_binary32(to_signed(self.acc, 64), scale - 25)


# streams

@dataclass
class Tile:
    scale: int
    features: list          # POINTS lists of CHANNELS codes, None where not filled
    gradients: list
    points: int = POINTS


@dataclass
class Entry:
    valid: int              # bit 0 pair 0, bit 1 pair 1; 0 makes a marker
    payload: int

    def is_marker(self):
        return self.valid == 0

    def code(self):
        return self.payload & 0x7

    def offset(self):
        return (self.payload >> 8) & 0x1F

    def pairs(self):
        found = []
        if self.valid & 1:
            found.append((self.payload & 0xFF, (self.payload >> 8) & 0xFF))
        if self.valid & 2:
            found.append(((self.payload >> 16) & 0xFF, (self.payload >> 24) & 0xFF))
        return found


def marker(code, offset=0, ignored=0):
    """Marker entry; ignored holds bits that the block must not look at."""
    payload = (ignored & ~0x1F07) | (code & 0x7) | ((offset & 0x1F) << 8)
    return Entry(0, payload & 0xFFFFFFFF)


def pair_entry(first=None, second=None, filler=0):
    """Entry with pair 0 and/or pair 1; filler goes into the unused half."""
    valid = 0
    payload = 0
    if first is not None:
        valid |= 1
        payload |= first[0] | (first[1] << 8)
    else:
        payload |= filler & 0xFFFF
    if second is not None:
        valid |= 2
        payload |= (second[0] << 16) | (second[1] << 24)
    else:
        payload |= (filler & 0xFFFF) << 16
    return Entry(valid, payload)


def tiles_from_fill(beats):
    """Split fill beats (data, last, user) into tiles by the closing rule."""
    tiles = []
    features = [None] * POINTS
    gradients = [None] * POINTS
    count = 0
    for data, last, user in beats:
        for half in range(2):
            point = 2 * count + half
            word = data >> (128 * half)
            features[point] = [(word >> (8 * r)) & 0xFF for r in range(CHANNELS)]
            gradients[point] = [(word >> (64 + 8 * c)) & 0xFF for c in range(CHANNELS)]
        count += 1
        if last or count == TILE_BEATS:
            tiles.append(Tile(to_signed(user, 8), features, gradients, 2 * count))
            features = [None] * POINTS
            gradients = [None] * POINTS
            count = 0
    if count:
        raise StimulusError("fill ends inside an open tile")
    return tiles


def buffers_from_rulebook(beats):
    """Split rulebook beats (data, user, last) into pair-list buffers of entries."""
    buffers = []
    entries = []
    for data, user, last in beats:
        entries.append(Entry(user & 0x3, data & 0xFFFFFFFF))
        entries.append(Entry((user >> 2) & 0x3, (data >> 32) & 0xFFFFFFFF))
        if last or len(entries) == BUFFER_ENTRIES:
            buffers.append(entries)
            entries = []
    if entries:
        raise StimulusError("rulebook ends inside an open buffer")
    return buffers


def fill_beats_from_tiles(tiles, beats_per_tile=None, tlast=None):
    """Pack tiles into fill beats; a tile of 128 beats may omit fill_tlast."""
    beats = []
    for index, tile in enumerate(tiles):
        count = (tile.points + 1) // 2 if beats_per_tile is None else beats_per_tile[index]
        for n in range(count):
            data = 0
            for half in range(2):
                point = 2 * n + half
                word = 0
                for r in range(CHANNELS):
                    word |= tile.features[point][r] << (8 * r)
                for c in range(CHANNELS):
                    word |= tile.gradients[point][c] << (64 + 8 * c)
                data |= word << (128 * half)
            closing = n == count - 1
            last = closing and (tlast is None or count < TILE_BEATS or tlast[index])
            beats.append((data, 1 if last else 0, (tile.scale & 0xFF) if closing else 0))
    return beats


def rulebook_beats_from_buffers(buffers):
    beats = []
    for entries in buffers:
        if len(entries) % 2:
            entries = entries + [marker(CODE_UNUSED)]
        if len(entries) > BUFFER_ENTRIES:
            raise StimulusError("buffer longer than 256 entries")
        for n in range(0, len(entries), 2):
            first, second = entries[n], entries[n + 1]
            data = first.payload | (second.payload << 32)
            user = first.valid | (second.valid << 2)
            closing = n + 2 == len(entries)
            # a full buffer closes on its 128th beat, so tlast is optional there
            last = 1 if closing and len(entries) < BUFFER_ENTRIES else 0
            beats.append((data, user, last))
    return beats


# engine

@dataclass
class Result:
    readouts: list = field(default_factory=list)   # lists of 216 words of 256 bits
    error: int = 0
    pairs: int = 0
    runs: int = 0
    tiles: int = 0
    buffers: int = 0
    entries: int = 0


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.bank = [[[0] * CHANNELS for _ in range(CHANNELS)] for _ in range(BANK_OFFSETS)]
        self.array = None
        self.run_offset = None
        self.run_scale = 0
        self.tile = None
        self.result = Result()

    def _take_tile(self, tiles):
        if self.tile is None:
            if not tiles:
                raise StimulusError("the gather waits for a tile that never comes")
            self.tile = tiles.pop(0)
            self.result.tiles += 1

    def _open_run(self, offset):
        self.array = [[Element() for _ in range(CHANNELS)] for _ in range(CHANNELS)]
        self.run_offset = offset
        self.run_scale = self.tile.scale

    def _close_run(self):
        if self.run_offset is None:
            return
        words = self.bank[self.run_offset]
        for c in range(CHANNELS):
            for r in range(CHANNELS):
                value = self.array[r][c].convert(self.run_scale)
                words[c][r] = add_binary32(words[c][r], value)
        self.result.runs += 1
        self.array = None
        self.run_offset = None

    def _readout(self):
        words = []
        for k in range(OFFSETS):
            for c in range(CHANNELS):
                word = 0
                for r in range(CHANNELS):
                    word |= self.bank[k][c][r] << (32 * r)
                words.append(word)
                self.bank[k][c] = [0] * CHANNELS
        self.result.readouts.append(words)

    def _pair(self, point_in, point_out):
        tile = self.tile
        if point_in >= tile.points or point_out >= tile.points:
            raise StimulusError(f"pair ({point_in}, {point_out}) names a point that the tile did not fill")
        if self.run_offset is None:
            self.result.error |= ERROR_PAIR_OUTSIDE_RUN
            return
        features = tile.features[point_in]
        gradients = tile.gradients[point_out]
        for r in range(CHANNELS):
            row = self.array[r]
            for c in range(CHANNELS):
                row[c].multiply_add(features[r], gradients[c])
        self.result.pairs += 1

    def process(self, tiles, buffers):
        """Run tiles (in fill order) against pair-list buffers; returns Result."""
        tiles = list(tiles)
        for entries in buffers:
            if not entries or not entries[0].is_marker():
                raise StimulusError("a pair-list buffer must start with a marker")
            self.result.buffers += 1
            for entry in entries:
                self.result.entries += 1
                if not entry.is_marker():
                    self._take_tile(tiles)
                    for point_in, point_out in entry.pairs():
                        self._pair(point_in, point_out)
                    continue
                code = entry.code()
                if code in (CODE_START, CODE_CONTINUE):
                    self._take_tile(tiles)
                    self._close_run()
                    self._open_run(entry.offset())
                elif code == CODE_END:
                    self._take_tile(tiles)
                    self._close_run()
                    self.tile = None
                elif code == CODE_READOUT:
                    self._close_run()
                    self._readout()
                elif code != CODE_UNUSED:
                    self.result.error |= ERROR_RESERVED_CODE
        return self.result


def simulate(fill_beats, rulebook_beats):
    """Model the block from reset for the given port streams."""
    engine = Engine()
    return engine.process(tiles_from_fill(fill_beats), buffers_from_rulebook(rulebook_beats))
