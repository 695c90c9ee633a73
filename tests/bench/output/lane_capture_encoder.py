# Lane capture encoder for the output check tests

import itertools
import random

FRAME_IDLE = 0b1000_0000
FRAME_HEADER = 0b1110_0000
FRAME_DATA = 0b1100_0000


def word_bit_times(frame, word, length=8):
    """Bit times of one word: lane i carries byte i of the word, most significant bit first."""
    lanes = word.to_bytes(12, "big")
    times = []
    for bit in range(length):
        value = (frame >> (7 - bit) & 1) << 12
        if word:
            for lane in range(12):
                value |= (lanes[lane] >> (7 - bit) & 1) << lane
        times.append(value)
    return times


ZERO_DATA = word_bit_times(FRAME_DATA, 0)
IDLE = word_bit_times(FRAME_IDLE, 0)
CUT_IDLE = IDLE[:4]


def prbs7(count):
    """PRBS7 of x^7 + x^6 + 1 from seven ones."""
    history = [1] * 7
    bits = []
    for _ in range(count):
        bit = history[-6] ^ history[-7]
        history.append(bit)
        history.pop(0)
        bits.append(bit)
    return bits


class Capture:
    """Bit times of the twelve data lanes and the frame lane, in time order."""

    def __init__(self):
        self.times = []

    def idle(self, words=1):
        for _ in range(words):
            self.times += IDLE

    def symbol(self, words, strobe=True):
        # the strobe restarts the word phase and cuts the idle word in progress
        if strobe:
            self.times += CUT_IDLE
        self.times += word_bit_times(FRAME_HEADER, words[0])
        for word in words[1:]:
            self.times += word_bit_times(FRAME_DATA, word) if word else ZERO_DATA

    def clock_pattern(self, cycles):
        self.times += [0x1FFF, 0x0000] * (2 * cycles)

    def prbs(self, cycles):
        self.times += [0x1FFF if bit else 0x0000 for bit in prbs7(4 * cycles)]

    def noise(self, count, seed):
        generator = random.Random(seed)
        self.times += [generator.randrange(1 << 13) for _ in range(count)]

    def flip(self, bit_time, lane):
        self.times[bit_time] ^= 1 << lane

    def swap_lanes(self, first, second):
        for index, value in enumerate(self.times):
            one = value >> first & 1
            other = value >> second & 1
            if one != other:
                self.times[index] = value ^ (1 << first | 1 << second)

    def write(self, path, start=0, end=None):
        lines = ["dlrx-capture 1"]
        for value, run in itertools.groupby(self.times[start:end]):
            lines.append(f"{value:04x}")
            repeats = sum(1 for _ in run) - 1
            if repeats:
                lines.append(f"R {repeats}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


def read_expected_words(path):
    """Slots of an expected output file as (kind, words), words for a symbol only."""
    slots = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "slot":
            slots.append((line[2], []))
        elif line[0] == "W":
            slots[-1][1].append(int(line[1], 16))
        elif line[0] == "Z":
            slots[-1][1].extend([0] * int(line[1]))
    return slots


def with_counts(header, sequence_offset=0, miss_offset=0):
    """A header word with the bench's own sequence and miss counts."""
    sequence = (header >> 56 & 0xFF) + sequence_offset & 0xFF
    misses = min((header >> 16 & 0xFFFF) + miss_offset, 0xFFFF)
    return header & ~(0xFF << 56 | 0xFFFF << 16) | sequence << 56 | misses << 16


def lane_byte(times, start, lane):
    return sum((times[start + bit] >> lane & 1) << (7 - bit) for bit in range(8))


def set_lane_byte(times, start, lane, value):
    for bit in range(8):
        times[start + bit] = times[start + bit] & ~(1 << lane) | (value >> (7 - bit) & 1) << lane


def offset_header_counts(times, start, sequence_offset, miss_offset):
    """Add the bench's offsets to the counts of the header word at a bit time: the sequence count
    is byte 4, the miss count bytes 8 and 9."""
    set_lane_byte(times, start, 4, lane_byte(times, start, 4) + sequence_offset & 0xFF)
    misses = min((lane_byte(times, start, 8) << 8 | lane_byte(times, start, 9)) + miss_offset, 0xFFFF)
    set_lane_byte(times, start, 8, misses >> 8)
    set_lane_byte(times, start, 9, misses & 0xFF)
