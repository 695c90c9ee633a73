# Expected output and lane capture files for the output check tests

from array import array
from dataclasses import dataclass, field
from itertools import groupby

SYNC = 0xA55A
DATA_LANES = 12
FRAME_BIT = 12
WORD_BITS = 8

FRAME_IDLE = 0b10000000
FRAME_HEADER = 0b11100000
FRAME_DATA = 0b11000000


@dataclass
class Slot:
    index: int
    kind: str
    symbol: int = 0
    sequence: int = 0
    misses: object = 0
    words: list = field(default_factory=list)


@dataclass
class Expected:
    blocks: int
    res_per_layer: int
    slots: list

    @property
    def symbol_words(self):
        return 1 + 4 * self.res_per_layer // 3


def header_word(symbol, sequence, res_per_layer, misses):
    return ((SYNC << 80) | ((symbol & 0xFFFF) << 64) | ((sequence & 0xFF) << 56)
            | ((res_per_layer & 0xFFFF) << 32) | ((misses & 0xFFFF) << 16))


def header_fields(word):
    return {"sync": word >> 80, "symbol": (word >> 64) & 0xFFFF, "sequence": (word >> 56) & 0xFF,
            "res_per_layer": (word >> 32) & 0xFFFF, "misses": (word >> 16) & 0xFFFF}


def read_expected(path):
    lines = []
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line)
    if not lines or lines[0] != "dlrx-expected 1":
        raise ValueError(f"{path}: no format line")
    blocks = int(lines[1].split()[1])
    res_per_layer = int(lines[2].split()[1])
    slots = []
    for line in lines[3:]:
        items = line.split()
        if items[0] == "slot":
            slot = Slot(int(items[1]), items[2])
            if slot.kind == "symbol":
                slot.symbol, slot.sequence = int(items[3]), int(items[5])
                slot.misses = None if items[7] == "-" else int(items[7])
            slots.append(slot)
        elif items[0] == "W":
            slots[-1].words.append(int(items[1], 16))
        elif items[0] == "Z":
            slots[-1].words += [0] * int(items[1])
        else:
            raise ValueError(f"{path}: cannot parse {line!r}")
    return Expected(blocks, res_per_layer, slots)


def expected_text(expected):
    lines = ["dlrx-expected 1", f"blocks {expected.blocks}", f"res_per_layer {expected.res_per_layer}"]
    for slot in expected.slots:
        if slot.kind != "symbol":
            lines.append(f"slot {slot.index} {slot.kind}")
            continue
        misses = "-" if slot.misses is None else slot.misses
        lines.append(f"slot {slot.index} symbol {slot.symbol} sequence {slot.sequence} misses {misses}")
        for zero, run in groupby(slot.words, key=lambda word: word == 0):
            run = list(run)
            lines += [f"Z {len(run)}"] if zero else [f"W {word:024X}" for word in run]
    return "\n".join(lines) + "\n"


def synthetic_expected(count, blocks=128, misses_at=(), discards_at=(), first_symbol=0):
    """Expected output with a few marked data words per symbol, so that no two symbols are alike."""
    res_per_layer = 12 * blocks
    data_words = 4 * res_per_layer // 3
    slots = []
    sequence = 0
    missed = 0
    symbol = first_symbol
    for index in range(count):
        sequence += 1
        if index in discards_at:
            slots.append(Slot(index, "discard"))
            continue
        if index in misses_at:
            missed += 1
            slots.append(Slot(index, "miss"))
            continue
        words = [0] * data_words
        for position in (index % data_words, (7 * index + 100) % data_words, data_words - 1):
            words[position] = (0x5A5A0000_00000000_0000A5A5 ^ (index * 0x0101_0103_0507_0B0D_1113_171D)) & (2**96 - 1)
        header = header_word(symbol, sequence, res_per_layer, missed)
        slots.append(Slot(index, "symbol", symbol, sequence & 0xFF, missed, [header] + words))
        symbol = (symbol + 1) % 280
    return Expected(blocks, res_per_layer, slots)


class LaneCapture:
    """Bit times of the twelve data lanes and the frame lane, lane i in bit i and the frame in bit 12."""

    def __init__(self):
        self.bits = array("H")
        self.symbol_starts = []
        self._cache = {}

    def _word_bits(self, word, frame):
        key = (word, frame)
        bits = self._cache.get(key)
        if bits is None:
            bits = []
            for time in range(WORD_BITS):
                value = ((frame >> (WORD_BITS - 1 - time)) & 1) << FRAME_BIT
                for lane in range(DATA_LANES):
                    value |= ((word >> (95 - 8 * lane - time)) & 1) << lane
                bits.append(value)
            if len(self._cache) < 4096:
                self._cache[key] = bits
        return bits

    def word(self, word, frame):
        self.bits.extend(self._word_bits(word, frame))

    def idle(self, count=1):
        for _ in range(count):
            self.word(0, FRAME_IDLE)

    @staticmethod
    def idle_bits(count):
        words = LaneCapture()
        words.idle(count)
        return words.bits

    def cut_idle(self):
        """An idle word cut after its first four bits, as at an honoured strobe."""
        self.bits.extend(self._word_bits(0, FRAME_IDLE)[:4])

    def symbol(self, words):
        self.symbol_starts.append(len(self.bits))
        self.word(words[0], FRAME_HEADER)
        for word in words[1:]:
            self.word(word, FRAME_DATA)

    def raw(self, bits):
        self.bits.extend(bits)

    def flip(self, word_start, bit):
        lane, time = divmod(95 - bit, 8)
        self.bits[word_start + time] ^= 1 << lane

    def flip_frame(self, word_start, time):
        self.bits[word_start + time] ^= 1 << FRAME_BIT

    def text(self):
        lines = ["dlrx-capture 1"]
        for value, run in groupby(self.bits):
            lines.append(f"{value:04X}")
            repeats = sum(1 for _ in run) - 1
            if repeats:
                lines.append(f"R {repeats}")
        return "\n".join(lines) + "\n"

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.text())


def capture_of(expected, sequence_offset=0, miss_offset=0, idle_between=3, cut_before=True,
               lead_bits=None, misses_found=None, fills=None):
    """Capture of what the lanes carry for an expected file, with the counts of a board's history.

    fills maps a slot index to the bit times sent in place of that slot and the idle words after it.
    """
    capture = LaneCapture()
    if lead_bits is not None:
        capture.raw(lead_bits)
    capture.idle(idle_between)
    for slot in expected.slots:
        if fills and slot.index in fills:
            capture.raw(fills[slot.index])
            continue
        if slot.kind == "miss":
            capture.idle(expected.symbol_words)
        if slot.kind != "symbol":
            capture.idle(idle_between)
            continue
        fields = header_fields(slot.words[0])
        misses = fields["misses"] if slot.misses is not None else misses_found[slot.index]
        header = header_word(fields["symbol"], fields["sequence"] + sequence_offset,
                             fields["res_per_layer"], misses + miss_offset)
        if cut_before:
            capture.cut_idle()
        capture.symbol([header] + slot.words[1:])
        capture.idle(idle_between)
    return capture


def prbs7(count):
    """PRBS7 of x^7 + x^6 + 1 from seven ones, b[n] = b[n-6] xor b[n-7]."""
    bits = [1] * 7
    for _ in range(count):
        bits.append(bits[-6] ^ bits[-7])
    return bits[7:]


def on_every_lane(bits):
    """Bit times that carry the same bit on the twelve data lanes and the frame lane."""
    return array("H", [0x1FFF if bit else 0 for bit in bits])


def swap_lanes(bits, first, second):
    swapped = array("H")
    for value in bits:
        a = (value >> first) & 1
        b = (value >> second) & 1
        value &= ~((1 << first) | (1 << second)) & 0xFFFF
        swapped.append(value | (a << second) | (b << first))
    return swapped
