# LVDS output check

import argparse
import bisect
import re
import sys
from dataclasses import dataclass, field

EXPECTED_FORMAT = "dlrx-expected 1"
CAPTURE_FORMAT = "dlrx-capture 1"

DATA_LANES = 12
LAYERS = 4
RES_PER_WORD = 3
WORD_BITS = 8
SYNC = 0xA55A
MISS_LIMIT = 0xFFFF
SEQUENCE_RANGE = 256

FRAME_PATTERNS = {0b1000_0000: "idle", 0b1110_0000: "header", 0b1100_0000: "data"}
CUT_IDLE = 0b1000

# header fields as (name, shift, width)
SYMBOL_FIELD = ("symbol number", 64, 16)
SEQUENCE_FIELD = ("sequence count", 56, 8)
MISS_FIELD = ("miss count", 16, 16)
HEADER_FIELDS = [("sync", 80, 16), SYMBOL_FIELD, SEQUENCE_FIELD, ("bits 55:48", 48, 8),
                 ("REs per layer", 32, 16), MISS_FIELD, ("bits 15:0", 0, 16)]
COUNT_MASK = ~(0xFF << 56 | 0xFFFF << 16) & ((1 << 96) - 1)

EXIT_MATCH = 0
EXIT_DIFFERENT = 1
EXIT_UNREADABLE = 2


class FormatError(Exception):
    pass


def field_value(word, item):
    _, shift, width = item
    return word >> shift & ((1 << width) - 1)


def content_lines(path, format_line):
    """Yield (line number, text) of a bench file without comments and blank lines."""
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise FormatError(f"{path}: cannot read: {error.strerror}")
    with handle:
        try:
            first = handle.readline()
            if first.rstrip("\r\n") != format_line:
                raise FormatError(f"{path}:1: the first line is not '{format_line}'")
            for number, line in enumerate(handle, 2):
                text = line.split("#", 1)[0].strip()
                if text:
                    yield number, text
        except UnicodeDecodeError:
            raise FormatError(f"{path}: not an ASCII text file")


# expected output

@dataclass(eq=False)
class Slot:
    index: int
    kind: str
    symbol: int = None
    sequence: int = None
    misses: int = None
    words: list = field(default_factory=list)
    line: int = 0


@dataclass
class Expected:
    blocks: int
    res_per_layer: int
    slots: list

    @property
    def data_words(self):
        return LAYERS * self.res_per_layer // RES_PER_WORD


def read_expected(path):
    settings = {}
    slots = []
    slot_pattern = re.compile(r"slot (\d+) (?:(miss|discard|open)|symbol (\d+) sequence (\d+) misses (\d+|-))")

    def close(slot):
        if slot is None or slot.kind != "symbol":
            return
        wanted = 1 + LAYERS * settings["res_per_layer"] // RES_PER_WORD
        if len(slot.words) != wanted:
            raise FormatError(f"{path}:{slot.line}: slot {slot.index} has {len(slot.words)} words, not {wanted}")
        header = slot.words[0]
        fields = [(HEADER_FIELDS[0], SYNC), (SYMBOL_FIELD, slot.symbol), (SEQUENCE_FIELD, slot.sequence),
                  (HEADER_FIELDS[4], settings["res_per_layer"]), (MISS_FIELD, slot.misses or 0)]
        for item, value in fields:
            if field_value(header, item) != value:
                raise FormatError(f"{path}:{slot.line}: the header word of slot {slot.index} has "
                                  f"{item[0]} {field_value(header, item)}, its slot line {value}")

    slot = None
    for number, text in content_lines(path, EXPECTED_FORMAT):
        words = text.split()
        if words[0] in ("blocks", "res_per_layer") and len(words) == 2 and words[1].isdigit() and not slots:
            settings[words[0]] = int(words[1])
            continue
        match = slot_pattern.fullmatch(text)
        if match:
            close(slot)
            if "blocks" not in settings or "res_per_layer" not in settings:
                raise FormatError(f"{path}:{number}: a slot comes before 'blocks' and 'res_per_layer'")
            index = int(match.group(1))
            if index != len(slots):
                raise FormatError(f"{path}:{number}: slot {index} follows slot {len(slots) - 1}")
            if match.group(2):
                slot = Slot(index, match.group(2), line=number)
            else:
                misses = None if match.group(5) == "-" else int(match.group(5))
                slot = Slot(index, "symbol", int(match.group(3)), int(match.group(4)), misses, line=number)
                if slot.sequence >= SEQUENCE_RANGE or slot.symbol > 0xFFFF or (misses or 0) > MISS_LIMIT:
                    raise FormatError(f"{path}:{number}: a count is out of its field")
            slots.append(slot)
            continue
        if slot is not None and slot.kind == "symbol" and len(words) == 2:
            added = None
            if words[0] == "W" and re.fullmatch(r"[0-9A-Fa-f]{24}", words[1]):
                added = [int(words[1], 16)]
            elif words[0] == "Z" and words[1].isdigit() and int(words[1]) > 0:
                added = int(words[1])
            if added is not None:
                wanted = 1 + LAYERS * settings["res_per_layer"] // RES_PER_WORD
                if len(slot.words) + (added if words[0] == "Z" else 1) > wanted:
                    raise FormatError(f"{path}:{number}: slot {slot.index} has more than {wanted} words")
                slot.words.extend([0] * added if words[0] == "Z" else added)
                continue
        raise FormatError(f"{path}:{number}: cannot parse '{text}'")
    close(slot)
    if "blocks" not in settings or "res_per_layer" not in settings:
        raise FormatError(f"{path}: 'blocks' or 'res_per_layer' is missing")
    if settings["blocks"] < 1 or settings["res_per_layer"] != 12 * settings["blocks"]:
        raise FormatError(f"{path}: {settings['res_per_layer']} REs per layer do not fit "
                          f"{settings['blocks']} blocks")

    # The sequence count steps at every honoured strobe, so it gives every slot its own count
    known = [slot for slot in slots if slot.sequence is not None]
    for slot in slots:
        if known:
            sequence = (known[0].sequence + slot.index - known[0].index) % SEQUENCE_RANGE
            if slot.sequence is not None and slot.sequence != sequence:
                raise FormatError(f"{path}:{slot.line}: slot {slot.index} has sequence count {slot.sequence}, "
                                  f"but the count steps by one a slot from {known[0].sequence} in slot "
                                  f"{known[0].index}")
            slot.sequence = sequence
    return Expected(settings["blocks"], settings["res_per_layer"], slots)


# lane capture

def read_capture(path):
    """Bit times of a capture, each bit i = lvds_data[i] and bit 12 = lvds_frame."""
    bits = []
    for number, text in content_lines(path, CAPTURE_FORMAT):
        if text[0] == "R":
            words = text.split()
            if len(words) != 2 or words[0] != "R" or not words[1].isdigit():
                raise FormatError(f"{path}:{number}: cannot parse '{text}'")
            if not bits:
                raise FormatError(f"{path}:{number}: a repeat comes before the first bit time")
            bits.extend([bits[-1]] * int(words[1]))
            continue
        if len(text) != 4:
            raise FormatError(f"{path}:{number}: cannot parse '{text}'")
        try:
            value = int(text, 16)
        except ValueError:
            raise FormatError(f"{path}:{number}: cannot parse '{text}'")
        if value >> 13:
            raise FormatError(f"{path}:{number}: bits 15:13 of '{text}' are not 0")
        bits.append(value)
    return bits


# Data lane i carries byte i of a word, most significant bit first
SPREAD = [sum(1 << (95 - WORD_BITS * lane) for lane in range(DATA_LANES) if value >> lane & 1)
          for value in range(1 << DATA_LANES)]


@dataclass
class Word:
    kind: str
    start: int
    length: int
    frame: int = 0
    value: int = 0


PATTERNS = {}


def frame_pattern(frame_bits):
    if frame_bits not in PATTERNS:
        PATTERNS[frame_bits] = int("".join(str(bit) for bit in frame_bits), 2)
    return PATTERNS[frame_bits]


def split_words(bits):
    """Cut the bit times into words at every rising edge of the frame lane."""
    frame = bytes(value >> 12 for value in bits)
    starts = [match.start() + 1 for match in re.finditer(b"\x00(?=\x01)", frame)]
    if frame[:1] == b"\x01":
        starts.insert(0, 0)
    words = []
    if starts and starts[0] > 0:
        words.append(Word("unframed", 0, starts[0]))
    ends = starts[1:] + [len(bits)]
    for start, end in zip(starts, ends):
        length = min(end - start, WORD_BITS)
        pattern = frame_pattern(frame[start:start + length])
        if length < WORD_BITS:
            if end == len(bits):
                kind = "end"
            elif length == 4 and pattern == CUT_IDLE:
                kind = "cut idle"
            else:
                kind = "malformed"
            words.append(Word(kind, start, length, pattern))
            continue
        kind = FRAME_PATTERNS.get(pattern, "malformed")
        value = 0
        if kind in ("header", "data"):
            for offset in range(WORD_BITS):
                value |= SPREAD[bits[start + offset] & 0xFFF] >> offset
        words.append(Word(kind, start, WORD_BITS, pattern, value))
        if end - start > WORD_BITS:
            words.append(Word("gap", start + WORD_BITS, end - start - WORD_BITS))
    return words


def copies_frame(word):
    """A test pattern puts the frame lane's bit on every data lane."""
    return all(byte == word.frame for byte in word.value.to_bytes(DATA_LANES, "big"))


@dataclass(eq=False)
class Captured:
    number: int
    start: int
    words: list
    end: str = "whole"
    detail: str = ""

    @property
    def header(self):
        return self.words[0]

    def field(self, item):
        return field_value(self.words[0], item)


def describe(word):
    if word.kind == "end":
        return "the end of the capture"
    if word.kind == "malformed":
        return f"a malformed word (frame lane {word.frame:0{word.length}b}) at bit time {word.start}"
    if word.kind == "gap":
        return f"{word.length} bit times without a word at bit time {word.start}"
    return f"{'an' if word.kind[0] in 'aeiou' else 'a'} {word.kind} word at bit time {word.start}"


@dataclass
class Stream:
    symbols: list
    words: int
    counts: dict
    leading: int = 0
    stray: list = field(default_factory=list)


def find_symbols(words, data_words):
    """Symbols in the order of the capture, each whole, broken or cut by the end."""
    symbols = []
    counts = {}
    for word in words:
        counts[word.kind] = counts.get(word.kind, 0) + 1
    stream = Stream(symbols, len(words), counts)
    index = 0

    # data words before the first header belong to a symbol cut by the start
    while index < len(words) and words[index].kind in ("unframed", "malformed", "gap"):
        index += 1
    while index < len(words) and words[index].kind == "data":
        stream.leading += 1
        index += 1

    while index < len(words):
        word = words[index]
        index += 1
        if word.kind == "data":
            if not copies_frame(word):
                stream.stray.append(word)
            continue
        following = words[index] if index < len(words) else None
        starts = word.kind == "header" and (field_value(word.value, HEADER_FIELDS[0]) == SYNC
                                            or following is not None and following.kind == "data")
        if word.kind == "end" and word.length >= 3 and word.frame >> (word.length - 3) == 0b111:
            symbols.append(Captured(len(symbols), word.start, [], "cut", "inside its header word"))
            continue
        if not starts or copies_frame(word):
            continue

        # collect the data words of the symbol
        symbol = Captured(len(symbols), word.start, [word.value])
        while index < len(words) and words[index].kind == "data" and len(symbol.words) <= data_words:
            symbol.words.append(words[index].value)
            index += 1
        if len(symbol.words) <= data_words:
            stopper = words[index] if index < len(words) else Word("end", 0, 0)
            symbol.end = "cut" if stopper.kind == "end" else "broken"
            symbol.detail = f"after {len(symbol.words) - 1} of {data_words} data words by {describe(stopper)}"
            if stopper.kind == "end":
                index += 1

            # data words that follow a break belong to the broken symbol
            while symbol.end == "broken" and index + 1 < len(words) and words[index + 1].kind == "data" \
                    and words[index].kind in ("malformed", "gap"):
                index += 1
                while index < len(words) and words[index].kind == "data":
                    index += 1
        symbols.append(symbol)
    return stream


# comparison

class Report:
    """Difference lines, at most a limit of each kind."""

    def __init__(self, limit):
        self.limit = limit
        self.lines = []
        self.shown = {}
        self.hidden = {}

    def add(self, kind, line):
        if self.shown.get(kind, 0) < self.limit:
            self.shown[kind] = self.shown.get(kind, 0) + 1
            self.lines.append(f"{kind}: {line}")
        else:
            self.hidden[kind] = self.hidden.get(kind, 0) + 1


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def signed(value):
    return value - 0x10000 if value & 0x8000 else value


def re_text(value):
    return f"({signed(value >> 16)}, {signed(value & 0xFFFF)})"


def lanes_of(difference):
    return [lane for lane in range(DATA_LANES) if difference >> (88 - WORD_BITS * lane) & 0xFF]


class Checker:
    def __init__(self, expected, stream, limit=20):
        self.expected = expected
        self.stream = stream
        self.report = Report(limit)
        self.lane_errors = [0] * DATA_LANES
        self.compared_words = []
        self.compared = 0
        self.differing = 0
        self.res_differing = 0
        self.fields_differing = 0
        self.missing = []
        self.extra = []
        self.broken = []
        self.cut = []
        self.uncaptured = []
        self.cut_at_start = None
        self.stray = []
        self.open_taken = 0
        self.sequence_offset = None
        self.lock_misses = None
        self.misses_due = {}
        self.returned = None
        self.segment_of = self.segments()
        self.lock = self.find_lock()

    def find_lock(self):
        """The first whole captured symbol that an expected symbol matches apart from its counts."""
        by_header = {}
        for slot in self.expected.slots:
            if slot.kind == "symbol":
                by_header.setdefault(slot.words[0] & COUNT_MASK, []).append(slot)
        for symbol in self.stream.symbols:
            if symbol.end != "whole":
                continue
            for slot in by_header.get(symbol.header & COUNT_MASK, []):
                if symbol.words[1:] == slot.words[1:]:
                    return symbol, slot
        return None

    def segments(self):
        """Number the stretches of slots between lvds resets that the model's miss count shows.
        A count that falls, or that is known again after '-', follows an lvds reset."""
        segment = 0
        previous = None
        unknown = False
        numbers = {}
        for slot in self.expected.slots:
            if slot.kind == "symbol":
                if slot.misses is None:
                    unknown = True
                else:
                    if unknown or (previous is not None and slot.misses < previous):
                        segment += 1
                    unknown = False
                    previous = slot.misses
            numbers[slot.index] = segment
        return numbers

    def next_slot(self, start):
        return next((slot for slot in self.expected.slots[start:] if slot.kind in ("symbol", "open")), None)

    def keyed_slot(self, symbol, start):
        """The slot from start on whose sequence count and symbol number a captured header carries,
        or else the nearer of the two slots that one of them names. An open slot has no symbol
        number, so only its sequence count names it."""
        if not symbol.words:
            return None
        window = self.expected.slots[start:start + SEQUENCE_RANGE - 1]
        number = symbol.field(SYMBOL_FIELD)
        sequence = symbol.field(SEQUENCE_FIELD)
        offset = self.sequence_offset
        by_sequence = [slot for slot in window
                       if offset is not None and (slot.sequence + offset) % SEQUENCE_RANGE == sequence]
        by_number = [slot for slot in window if slot.kind == "symbol" and slot.symbol == number]
        for slot in by_sequence:
            if slot in by_number:
                return slot
        candidates = by_sequence[:1] + by_number[:1]
        return min(candidates, key=lambda slot: slot.index) if candidates else None

    def run(self):
        slots = self.expected.slots
        symbols = self.stream.symbols
        if self.lock:
            symbol, slot = self.lock
            self.sequence_offset = (symbol.field(SEQUENCE_FIELD) - slot.sequence) % SEQUENCE_RANGE
            if slot.misses is not None and self.segment_of[slot.index] == 0:
                self.lock_misses = symbol.field(MISS_FIELD) - slot.misses

        # pair every captured symbol with a slot, in order
        pairs = []
        position = 0
        for symbol in symbols:
            slot = self.keyed_slot(symbol, position)
            if slot is None:
                slot = self.next_slot(position)

                # a symbol that names no slot is not this slot's when the one after it names it
                following = symbols[symbol.number + 1] if symbol.number + 1 < len(symbols) else None
                if slot is not None and following is not None and self.keyed_slot(following, position) is slot:
                    slot = None

                # an open slot takes every piece that comes before the next slot's symbol
                if slot is None and pairs and pairs[-1][1].kind == "open" and pairs[-1][1].index == position - 1:
                    pairs.append((symbol, pairs[-1][1]))
                    continue
            if slot is None or slot.kind in ("miss", "discard"):
                self.extra.append((symbol, slot))
                if slot is not None:
                    position = slot.index + 1
                continue
            pairs.append((symbol, slot))
            if self.sequence_offset is None and symbol.words:
                self.sequence_offset = (symbol.field(SEQUENCE_FIELD) - slot.sequence) % SEQUENCE_RANGE
            position = slot.index + 1
        self.stray = self.unexcused(self.stream.stray, pairs)

        # symbol slots that no captured symbol took
        taken = {slot.index for _, slot in pairs} | {slot.index for _, slot in self.extra if slot is not None}
        first = pairs[0][1].index if pairs else len(slots)
        last = pairs[-1][1].index if pairs else len(slots)
        if self.stream.leading:
            self.cut_at_start = self.next_slot(0) if not pairs else \
                next((slot for slot in reversed(slots[:first]) if slot.kind in ("symbol", "open")), None)
        ends_cut = bool(pairs) and pairs[-1][0].end == "cut"
        for slot in slots:
            if slot.index in taken or slot.kind != "symbol" or slot is self.cut_at_start:
                continue
            if self.cut_at_start is not None and slot.index < self.cut_at_start.index or ends_cut and slot.index > last:
                self.uncaptured.append(slot)
            else:
                self.missing.append(slot)
        self.open_taken = len({slot.index for _, slot in pairs if slot.kind == "open"})

        self.misses_due = self.due_misses(pairs)
        for symbol, slot in pairs:
            if slot.kind == "symbol":
                self.compare(symbol, slot)
        self.report_rest()
        return self.differing + len(self.missing) + len(self.extra) + len(self.stray)

    def unexcused(self, stray, pairs):
        """Data words outside symbols, less those next to an open or discarded slot, which may carry
        anything."""
        kept = []
        starts = [symbol.start for symbol, _ in pairs]
        for word in stray:
            after = bisect.bisect_left(starts, word.start)
            low = pairs[after - 1][1].index + 1 if after > 0 else 0
            high = pairs[after][1].index if after < len(pairs) else len(self.expected.slots)
            if not any(slot.kind in ("open", "discard") for slot in self.expected.slots[max(low - 1, 0):high]):
                kept.append(word)
        return kept

    def compare(self, symbol, slot):
        """Compare one captured symbol with its slot and report what differs."""
        self.compared += 1
        place = f"slot {slot.index} symbol {slot.symbol}"
        fields = 0
        res = 0
        if symbol.end == "cut":
            self.cut.append((symbol, slot))
        elif symbol.end == "broken":
            self.broken.append((symbol, slot))
            self.report.add("broken", f"{place} at bit time {symbol.start}, {symbol.detail}")

        # header fields, the counts as the lock and the model's strobes give them
        if symbol.words:
            header = symbol.header
            for item in HEADER_FIELDS:
                found = field_value(header, item)
                if item is SEQUENCE_FIELD:
                    wanted = (slot.sequence + self.sequence_offset) % SEQUENCE_RANGE
                elif item is MISS_FIELD:
                    if slot.index not in self.misses_due:
                        continue
                    wanted = self.misses_due[slot.index]
                else:
                    wanted = field_value(slot.words[0], item)
                if found != wanted:
                    fields += 1
                    self.report.add("mismatch", f"{place} header {item[0]} {found}, expected {wanted}")

        # data words, three REs each in RE order and layer order
        for number in range(1, len(symbol.words)):
            found = symbol.words[number]
            wanted = slot.words[number]
            self.compared_words.append((found, wanted))
            if found == wanted:
                continue
            difference = found ^ wanted
            for lane in lanes_of(difference):
                self.lane_errors[lane] += bin(difference >> (88 - WORD_BITS * lane) & 0xFF).count("1")
            for position in range(RES_PER_WORD):
                shift = 64 - 32 * position
                if difference >> shift & 0xFFFFFFFF:
                    res += 1
                    stream = RES_PER_WORD * (number - 1) + position
                    lanes = ", ".join(str(lane) for lane in lanes_of(difference & 0xFFFFFFFF << shift))
                    self.report.add("mismatch", f"{place} layer {stream % LAYERS} RE {stream // LAYERS} is "
                                    f"{re_text(found >> shift & 0xFFFFFFFF)}, expected "
                                    f"{re_text(wanted >> shift & 0xFFFFFFFF)} (lanes {lanes})")
        if fields or res or symbol.end == "broken":
            self.differing += 1
            self.fields_differing += fields
            self.res_differing += res
            self.report.add("symbol", f"{place} at bit time {symbol.start}: {plural(res, 'RE')} and "
                            f"{plural(fields, 'header field')} differ" + (", broken" if symbol.end == "broken" else ""))

    def due_misses(self, pairs):
        """The miss count due in each compared header with a known count, by slot. Slots after
        the first stretch count from 0 as the model does; the first adds the bench's offset."""
        seen = [(slot, symbol.field(MISS_FIELD)) for symbol, slot in pairs
                if slot.kind == "symbol" and slot.misses is not None and symbol.words]
        due = {}
        for segment in sorted({self.segment_of[slot.index] for slot, _ in seen}):
            stretch = [(slot, found) for slot, found in seen if self.segment_of[slot.index] == segment]
            offset = 0
            if segment == 0:
                offset = self.lock_misses if self.lock_misses is not None else stretch[0][1] - stretch[0][0].misses

            # An lvds reset while the model's count stays put clears the bench's offset unseen, so
            # the headers may return to the model's own count for good
            back = len(stretch)
            while offset and back > 0 and stretch[back - 1][1] == stretch[back - 1][0].misses:
                back -= 1
            if back < len(stretch):
                self.returned = stretch[back][0]
            for position, (slot, found) in enumerate(stretch):
                due[slot.index] = slot.misses if position >= back else min(slot.misses + offset, MISS_LIMIT)
        return due

    def swapped_lanes(self):
        """Two lanes whose exchange makes every compared data word match."""
        lanes = [lane for lane in range(DATA_LANES) if self.lane_errors[lane]]
        if len(lanes) != 2:
            return None
        first, second = (88 - WORD_BITS * lane for lane in lanes)
        keep = ~(0xFF << first | 0xFF << second)
        for found, wanted in self.compared_words:
            exchanged = found & keep | (found >> first & 0xFF) << second | (found >> second & 0xFF) << first
            if exchanged != wanted:
                return None
        return lanes

    def report_rest(self):
        offset = self.sequence_offset or 0
        for slot in self.missing:
            self.report.add("missing", f"slot {slot.index} symbol {slot.symbol} sequence "
                            f"{(slot.sequence + offset) % SEQUENCE_RANGE}")
        for symbol, slot in self.extra:
            where = ""
            if slot is not None:
                where = f", where slot {slot.index} expects {'a miss' if slot.kind == 'miss' else 'no symbol'}"
            if symbol.words:
                what = f"symbol {symbol.field(SYMBOL_FIELD)} sequence {symbol.field(SEQUENCE_FIELD)}"
            else:
                what = "a symbol cut in its header"
            self.report.add("extra", f"{what} at bit time {symbol.start}{where}")
        if self.stray:
            self.report.add("extra", f"{len(self.stray)} data words outside any symbol, the first at bit "
                            f"time {self.stray[0].start}")
        if any(self.lane_errors):
            errors = ", ".join(f"lane {lane} {count}" for lane, count in enumerate(self.lane_errors) if count)
            self.report.add("lanes", f"bit errors in data words: {errors}")
            swapped = self.swapped_lanes()
            if swapped:
                self.report.add("lanes", f"lanes {swapped[0]} and {swapped[1]} are swapped, since exchanging them "
                                "matches every data word")

    def summary(self, expected_path, capture_path, bit_times):
        slots = self.expected.slots
        kinds = {kind: sum(1 for slot in slots if slot.kind == kind) for kind in ("symbol", "miss", "discard", "open")}
        counts = self.stream.counts
        lines = [f"expected: {expected_path}, {len(slots)} slots ({kinds['symbol']} symbols, {kinds['miss']} "
                 f"misses, {kinds['discard']} discarded, {kinds['open']} open), {self.expected.res_per_layer} REs "
                 f"per layer, {self.expected.data_words} data words a symbol",
                 f"capture: {capture_path}, {bit_times} bit times, {self.stream.words} words ("
                 + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + f"), "
                 f"{len(self.stream.symbols)} symbols"]
        if self.stream.leading:
            where = f" of slot {self.cut_at_start.index}" if self.cut_at_start is not None else ""
            lines.append(f"start: the capture starts inside a symbol, {self.stream.leading} data words{where} "
                         "skipped")
        if self.uncaptured:
            lines.append(f"outside: {len(self.uncaptured)} symbol slots lie before or after the capture, not "
                         "compared: " + " ".join(str(slot.index) for slot in self.uncaptured))
        if self.lock:
            symbol, slot = self.lock
            misses = self.lock_misses
            if slot.misses is not None and self.segment_of[slot.index] > 0:
                misses = 0
            lines.append(f"lock: captured symbol {symbol.number} at bit time {symbol.start} is slot {slot.index} "
                         f"symbol {slot.symbol}, sequence offset {self.sequence_offset}, miss offset "
                         f"{'as found' if misses is None else misses}")
        elif self.stream.symbols:
            lines.append("lock: no captured symbol matches an expected symbol in header and data, so the counts "
                         "are taken from the first symbol paired in order")
        if self.returned is not None:
            lines.append(f"misses: the miss count returns to the model's own count from slot {self.returned.index} "
                         "on, as after an lvds reset")
        for symbol, slot in self.cut:
            lines.append(f"cut: slot {slot.index} symbol {slot.symbol} at bit time {symbol.start}, "
                         f"{symbol.detail}, its words compared")
        return lines


def check(expected_path, capture_path, limit=20, out=sys.stdout):
    """Compare a capture with the expected output and return the exit code."""
    try:
        expected = read_expected(expected_path)
        bits = read_capture(capture_path)
    except FormatError as error:
        print(f"output check: {error}", file=out)
        return EXIT_UNREADABLE
    stream = find_symbols(split_words(bits), expected.data_words)
    checker = Checker(expected, stream, limit)
    differences = checker.run()
    for line in checker.summary(expected_path, capture_path, len(bits)):
        print(line, file=out)
    for line in checker.report.lines:
        print(line, file=out)
    for kind, count in checker.report.hidden.items():
        print(f"{kind}: {count} more lines not shown", file=out)
    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"total: {plural(checker.compared, 'symbol')} compared, {checker.differing} with differences "
          f"({plural(checker.res_differing, 'RE')}, {plural(checker.fields_differing, 'header field')}), "
          f"{len(checker.missing)} "
          f"missing, {len(checker.extra) + len(checker.stray)} extra, {len(checker.broken)} broken, "
          f"{len(checker.cut)} cut by the capture, {checker.open_taken} taken by open slots; {verdict}", file=out)
    return EXIT_MATCH if differences == 0 else EXIT_DIFFERENT


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dlrx_bench.output_check",
                                     description="Compare a capture of the LVDS lanes with the expected output.")
    parser.add_argument("expected", help="expected output file (dlrx-expected 1)")
    parser.add_argument("capture", help="lane capture file (dlrx-capture 1)")
    parser.add_argument("--lines", type=int, default=20, help="lines of each kind of difference to print")
    args = parser.parse_args(argv)
    return check(args.expected, args.capture, args.lines)


if __name__ == "__main__":
    sys.exit(main())
