#!/usr/bin/env python3
"""Stimulus and expected results for the section parser and decompressor testbench.

The expected values follow the specification (sections Frame format,
Malformed sections and frames, Expansion arithmetic, Bank and address map,
Grid buffers and timing). Every frame is built first and then decoded again
from its bytes, so the expected results never come from the builder's intent.
"""

import argparse
import os
import random
import sys

SYMBOL_RANGE = 280
ACCEPTED, LATE, EARLY, NOT_ACCEPTING, MALFORMED = range(5)
OUTCOME_NAMES = ["accepted", "late", "early", "not accepting", "malformed"]
BFP, BS, MULAW = 1, 2, 3
UNITY = (16384, 0)


# expansion arithmetic

def sat16(value):
    return max(-32768, min(32767, value))


def as_signed(code, width):
    return code - (1 << width) if code >> (width - 1) & 1 else code


def expand_bfp(code, width, param):
    return sat16(as_signed(code, width) * (1 << (param & 15)))


def expand_bs(code, width, param):
    x16 = as_signed(code, width) * (1 << (16 - width))
    return sat16((x16 * param + 64) >> 7)


def expand_mulaw(code, width, param):
    sign = code >> (width - 1) & 1
    segment = code >> (width - 4) & 7
    bits = width - 4
    mantissa = code & ((1 << bits) - 1)
    magnitude = ((1 << bits) + mantissa) * (1 << segment) - (1 << bits)
    if bits <= 7:
        magnitude15 = magnitude * (1 << (7 - bits))
    else:
        magnitude15 = magnitude >> (bits - 7)
    value = magnitude15 >> (param & 15)
    return -value if sign else value


def expand(method, code, width, param):
    return {BFP: expand_bfp, BS: expand_bs, MULAW: expand_mulaw}[method](code, width, param)


def complex_gain(i, q, gi, gq):
    return (sat16((i * gi - q * gq + 8192) >> 14),
            sat16((i * gq + q * gi + 8192) >> 14))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# grid map

def bank_address(n, layer, blocks):
    stride = (blocks + 15) // 16
    block, position = divmod(n, 12)
    return (block + position + 4 * layer) % 16, 12 * stride * layer + stride * position + block // 16


def payload_length(count, width, mask):
    carried = bin(mask).count("1")
    return count * (1 + (2 * width * carried + 7) // 8)


# section encoding

class Section:
    def __init__(self, **fields):
        self.ident = 0
        self.symbol = 0
        self.layer = 0
        self.priority = 0
        self.method = BFP
        self.width = 9
        self.start = 0
        self.count = 1
        self.mask = 1
        self.head_reserved = 0
        self.mask_reserved = 0
        self.params = None
        self.codes = None
        self.length = None          # declared payload length, when not the computed one
        self.payload = None         # payload bytes, when not encoded from codes
        self.__dict__.update(fields)

    def positions(self):
        return [k for k in range(12) if self.mask >> k & 1]

    def fill_random(self, rng):
        carried = len(self.positions())
        self.params = [rng.randrange(256) for _ in range(self.count)]
        self.codes = [random_code_pair(rng, self.width, self.method) for _ in range(self.count * carried)]
        return self

    def encode(self):
        head = bytearray(12)
        head[0:2] = (self.ident & 0xFFFF).to_bytes(2, "big")
        head[2:4] = (self.symbol & 0xFFFF).to_bytes(2, "big")
        head[4] = (self.layer << 6) | (self.priority << 4) | (self.method << 2) | self.head_reserved
        head[5] = self.width & 0xFF
        head[6] = self.start & 0xFF
        head[7] = self.count & 0xFF
        head[8:10] = ((self.mask_reserved << 12) | self.mask).to_bytes(2, "big")
        if self.payload is None:
            self.payload = self.encode_payload()
        length = len(self.payload) if self.length is None else self.length
        head[10:12] = (length & 0xFFFF).to_bytes(2, "big")
        return bytes(head) + bytes(self.payload)

    def encode_payload(self):
        out = bytearray()
        carried = len(self.positions())
        for block in range(self.count):
            out.append(self.params[block])
            bits = ""
            for i, q in self.codes[block * carried:(block + 1) * carried]:
                bits += format(i, "0%db" % self.width) + format(q, "0%db" % self.width)
            bits += "0" * (-len(bits) % 8)
            out += int(bits, 2).to_bytes(len(bits) // 8, "big") if bits else b""
        return bytes(out)


def random_code(rng, width, method):
    top = (1 << width) - 1
    choice = rng.randrange(10)
    if choice == 0:
        return rng.choice([0, top, 1 << (width - 1), top >> 1])
    if choice == 1 and method == MULAW:
        return 1 << (width - 1)         # sign 1, magnitude 0
    return rng.randrange(top + 1)


def random_code_pair(rng, width, method):
    return random_code(rng, width, method), random_code(rng, width, method)


def transport(sequence, section_bytes, version=1, reserved=0):
    return bytes([(version << 4) | reserved, sequence & 0xFF]) + (section_bytes & 0xFFFF).to_bytes(2, "big")


# receiver view of one frame

class Context:
    def __init__(self, started=1, symbol=0, buffer=0, cutoff=0, near=1, far=1, gains=None):
        self.started = started
        self.symbol = symbol
        self.buffer = buffer
        self.cutoff = cutoff
        self.near = near
        self.far = far
        self.gains = list(gains) if gains else [UNITY] * 4
        self.switch = None          # (section index in the next frame, layer, gain) of a GAIN write

    def outcome(self, symbol):
        if not self.started:
            return EARLY, 0
        distance = (symbol - self.symbol) % SYMBOL_RANGE
        if distance == 1:
            if self.cutoff:
                return LATE, distance
            return (ACCEPTED if self.near else NOT_ACCEPTING), distance
        if distance == 2:
            return (ACCEPTED if self.far else NOT_ACCEPTING), distance
        if 3 <= distance <= 139:
            return EARLY, distance
        return LATE, distance


class Receiver:
    def __init__(self, blocks, port):
        self.blocks = blocks
        self.port = port
        self.sequence = None
        self.events = []
        self.writes = []
        self.outcomes = [0] * 5
        self.reasons = [0] * 12

    def reset(self):
        self.sequence = None

    def frame(self, payload, context):
        """Decode one frame payload (from the transport header on) and record what the unit must do."""
        sequence = payload[1]
        if self.sequence is not None and sequence != (self.sequence + 1) % 256:
            self.events.append("G")
        self.sequence = sequence
        if payload[0] >> 4 != 1 or payload[0] & 15 != 0:
            return self.malformed(1)
        section_bytes = int.from_bytes(payload[2:4], "big")
        if section_bytes < 12 or section_bytes > len(payload) - 4:
            return self.malformed(2)
        position, end = 4, 4 + section_bytes
        results = []
        while position < end:
            # a GAIN write that lands at this header check
            if context.switch is not None and context.switch[0] == len(results):
                context.gains[context.switch[1]] = context.switch[2]
                context.switch = None
            left = end - position
            if left < 12:
                return results + [self.malformed(3)]
            head = payload[position:position + 12]
            symbol = int.from_bytes(head[2:4], "big")
            layer, priority, method, reserved = head[4] >> 6, head[4] >> 4 & 3, head[4] >> 2 & 3, head[4] & 3
            width, start, count = head[5], head[6], head[7]
            mask_field = int.from_bytes(head[8:10], "big")
            mask = mask_field & 0xFFF
            length = int.from_bytes(head[10:12], "big")
            code = 0
            if symbol >= SYMBOL_RANGE:
                code = 4
            elif method == 0:
                code = 5
            elif width < 6 or width > 16:
                code = 6
            elif count == 0 or start + count > self.blocks:
                code = 7
            elif mask == 0:
                code = 8
            elif reserved or mask_field >> 12:
                code = 9
            elif length != payload_length(count, width, mask):
                code = 10
            elif length > left - 12:
                code = 11
            if code:
                return results + [self.malformed(code)]
            outcome, distance = context.outcome(symbol)
            self.outcomes[outcome] += 1
            results.append(outcome)
            if outcome == ACCEPTED:
                # Give the first RE's index, the RE count and sixteen times the
                # issue time allowed without stalls: min(2, 16 / w) REs a cycle
                # and one cycle lost per block.
                carried = bin(mask).count("1")
                allowed = count * (carried * max(8, width) + 16)
                self.events.append("S %d 0 %d %d %d" % (outcome, len(self.writes), count * carried, allowed))
                body = payload[position + 12:position + 12 + length]
                self.expand(body, layer, priority, method, width, start, count, mask,
                            (context.buffer + distance) % 3, context.gains[layer])
            else:
                self.events.append("S %d 0" % outcome)
            position += 12 + length
        return results

    def malformed(self, code):
        self.events.append("S %d %d" % (MALFORMED, code))
        self.outcomes[MALFORMED] += 1
        self.reasons[code] += 1
        return MALFORMED

    def expand(self, body, layer, priority, method, width, start, count, mask, buffer, gain):
        carried = [k for k in range(12) if mask >> k & 1]
        record = 1 + (2 * width * len(carried) + 7) // 8
        rank = priority * 4 + 3 - self.port
        gi, gq = gain
        for block in range(count):
            chunk = body[block * record:(block + 1) * record]
            param = chunk[0]
            bits = "".join(format(byte, "08b") for byte in chunk[1:])
            for index, k in enumerate(carried):
                offset = 2 * width * index
                code_i = int(bits[offset:offset + width], 2)
                code_q = int(bits[offset + width:offset + 2 * width], 2)
                i = expand(method, code_i, width, param)
                q = expand(method, code_q, width, param)
                i, q = complex_gain(i, q, gi, gq)
                n = 12 * (start + block) + k
                bank, address = bank_address(n, layer, self.blocks)
                self.writes.append((bank, address, buffer, rank, i, q))


# stimulus writer

class Stimulus:
    def __init__(self, blocks, port, seed):
        self.blocks = blocks
        self.port = port
        self.rng = random.Random(seed)
        self.receiver = Receiver(blocks, port)
        self.lines = []
        self.context = Context()
        self.sequence = 0
        self.frames = 0
        self.payload_bytes = 0
        self.ident = 0

    def note(self, text):
        self.lines.append("NOTE %s" % text.replace(" ", "_"))

    def set_context(self, context):
        self.context = context
        gains = " ".join("%08x" % (((gi & 0xFFFF) << 16) | (gq & 0xFFFF)) for gi, gq in context.gains)
        self.lines.append("CTX %d %d %d %d %d %d %d %d %s" % (
            len(self.receiver.events), len(self.receiver.writes), context.started, context.symbol,
            context.buffer, context.cutoff, context.near, context.far, gains))

    def ready(self, percent):
        self.lines.append("READY %d" % percent)

    def idle(self, percent):
        self.lines.append("IDLE %d" % percent)

    def reset(self):
        self.lines.append("RESET %d %d" % (len(self.receiver.events), len(self.receiver.writes)))
        self.receiver.reset()

    def midreset(self, payload, delay, hold):
        """A frame cut by a reset after delay cycles; its outputs are not predicted."""
        self.lines.append("MIDRESET %d %d %d %d" % (len(self.receiver.events), len(self.receiver.writes),
                                                   delay, hold))
        words = []
        padded = bytes(payload) + bytes(-len(payload) % 4)
        for index in range(0, len(padded), 4):
            words.append("%08x" % int.from_bytes(padded[index:index + 4], "big"))
        self.lines.append("FRAME %d %d %s" % (len(payload), len(words), " ".join(words)))
        self.receiver.reset()

    def gain_write(self, events, delay, layer, gain, first, end):
        """Write GAIN of a layer delay cycles after the given number of events, or at the next
        header check when delay is -1, while REs first to end are being written."""
        value = ((gain[0] & 0xFFFF) << 16) | (gain[1] & 0xFFFF)
        self.lines.append("GAIN %d %d %d %08x %d %d" % (events, delay, layer, value, first, end))

    def rate(self, minimum):
        self.lines.append("RATE %d" % int(minimum * 100))

    def rate_end(self):
        self.lines.append("RATE_END")

    def frame(self, payload, padding=None):
        payload = bytearray(payload)
        if padding is None:
            padding = self.rng.choice([0, 0, 0, self.rng.randrange(1, 31)])
        padding = min(padding, 1500 - len(payload))
        payload += bytes(self.rng.randrange(256) for _ in range(padding))
        while len(payload) < 46:
            payload.append(self.rng.randrange(256))
        assert len(payload) <= 1500, len(payload)
        results = self.receiver.frame(bytes(payload), self.context)
        words = []
        padded = payload + bytes(self.rng.randrange(256) for _ in range(-len(payload) % 4))
        for index in range(0, len(padded), 4):
            words.append("%08x" % int.from_bytes(padded[index:index + 4], "big"))
        self.lines.append("FRAME %d %d %s" % (len(payload), len(words), " ".join(words)))
        self.frames += 1
        self.payload_bytes += len(payload)
        return results

    def sections_frame(self, sections, sequence=None, **transport_fields):
        body = b"".join(section.encode() for section in sections)
        if sequence is None:
            sequence = self.sequence
            self.sequence = (self.sequence + 1) % 256
        return self.frame(transport(sequence, len(body), **transport_fields) + body)

    def next_ident(self):
        self.ident += 1
        return self.ident

    def symbol_at(self, distance):
        return (self.context.symbol + distance) % SYMBOL_RANGE

    def accepted_distance(self):
        choices = []
        if self.context.started and self.context.near and not self.context.cutoff:
            choices.append(1)
        if self.context.started and self.context.far:
            choices.append(2)
        return self.rng.choice(choices)

    def random_section(self, method=None, width=None, distance=None, count=None, mask=None,
                       start=None, max_bytes=1496):
        """A well-formed section of at most max_bytes bytes, or None when none fits."""
        rng = self.rng
        method = method or rng.choice([BFP, BS, MULAW])
        width = width or rng.randrange(6, 17)
        this_mask = mask or rng.choice([rng.randrange(1, 4096), 0xFFF, 1 << rng.randrange(12),
                                        rng.randrange(1, 4096)])
        this_count = count or rng.choice([1, 2, rng.randrange(1, 9), rng.randrange(1, self.blocks + 1)])
        record = payload_length(1, width, this_mask)
        this_count = min(this_count, (max_bytes - 12) // record)
        if this_count < 1:
            return None
        this_start = start if start is not None else rng.randrange(0, self.blocks - this_count + 1)
        if distance is None:
            distance = self.accepted_distance()
        section = Section(ident=self.next_ident(), symbol=self.symbol_at(distance),
                          layer=rng.randrange(4), priority=rng.randrange(4), method=method,
                          width=width, start=this_start, count=this_count, mask=this_mask)
        return section.fill_random(rng)

    def pack(self, make, limit=1496):
        """Fill one frame with sections from make(max_bytes) until the next one does not fit."""
        sections, used = [], 0
        while limit - used >= 16:
            section = make(limit - used)
            if section is None:
                break
            size = len(section.encode())
            if used + size > limit:
                break
            sections.append(section)
            used += size
        return sections

    def exact_section(self, size, distance=None):
        """A well-formed section of exactly size bytes, or None."""
        rng = self.rng
        options = []
        for width in range(6, 17):
            for carried in range(1, 13):
                record = 1 + (2 * width * carried + 7) // 8
                if (size - 12) % record == 0 and 1 <= (size - 12) // record <= self.blocks:
                    options.append((width, carried, (size - 12) // record))
        if not options:
            return None
        width, carried, count = rng.choice(options)
        mask = sum(1 << k for k in rng.sample(range(12), carried))
        return self.random_section(width=width, mask=mask, count=count, distance=distance)


# scenarios

def random_gains(rng):
    gains = []
    for _ in range(4):
        gains.append(rng.choice([UNITY, (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)),
                                 (11585, 11585), (-32768, -32768), (rng.randrange(-20000, 20000), 0)]))
    return gains


def examples(stimulus):
    assert expand_mulaw(0xD6, 8, 0x01) == -2752
    assert expand_bs(0x9C, 8, 200) == -32768
    assert expand_bs(0x25, 8, 96) == 7104
    assert expand_bfp(0x1F3, 9, 0x05) == -416
    assert expand_bfp(0x1F3, 9, 0x0C) == -32768
    assert complex_gain(-416, 1000, 11585, 11585) == (-1001, 413)

    stimulus.note("worked examples of the specification")
    stimulus.set_context(Context(symbol=10, buffer=0, gains=[UNITY, (11585, 11585), UNITY, UNITY]))
    first = len(stimulus.receiver.writes)
    sections = [
        Section(symbol=11, layer=0, method=MULAW, width=8, start=0, count=1, mask=1,
                params=[0x01], codes=[(0xD6, 0x56)]),
        Section(symbol=11, layer=0, method=BS, width=8, start=1, count=2, mask=1,
                params=[200, 96], codes=[(0x9C, 0x25), (0x25, 0x9C)]),
        Section(symbol=12, layer=0, method=BFP, width=9, start=3, count=2, mask=1,
                params=[0x05, 0x0C], codes=[(0x1F3, 0x00D), (0x1F3, 0x001)]),
        Section(symbol=12, layer=1, method=BFP, width=9, start=0, count=1, mask=1,
                params=[0x03], codes=[(0x1CC, 0x07D)]),
    ]
    stimulus.sections_frame(sections)
    values = [(i, q) for _, _, _, _, i, q in stimulus.receiver.writes[first:]]
    assert values == [(-2752, 2752), (-32768, 14800), (7104, -19200), (-416, 416),
                      (-32768, 4096), (-1001, 413)], values
    assert stimulus.receiver.writes[first][2] == 1 and stimulus.receiver.writes[first + 3][2] == 2


def methods_and_widths(stimulus):
    rng = stimulus.rng
    for method in (BFP, BS, MULAW):
        for width in range(6, 17):
            stimulus.note("method %d width %d" % (method, width))
            stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3),
                                         gains=random_gains(rng)))
            for _ in range(2):
                sections = stimulus.pack(lambda room: stimulus.random_section(method=method, width=width,
                                                                              max_bytes=min(room, 400)))
                stimulus.sections_frame(sections)


def outcomes(stimulus):
    rng = stimulus.rng
    cases = [
        ("before the first strobe", Context(started=0, symbol=5)),
        ("after the cutoff", Context(symbol=277, buffer=2, cutoff=1)),
        ("port lost one strobe ago", Context(symbol=100, buffer=1, near=1, far=0)),
        ("port joined at the last strobe", Context(symbol=279, buffer=0, near=0, far=1)),
        ("port lost two strobes ago", Context(symbol=42, buffer=2, near=0, far=0)),
        ("lost and after the cutoff", Context(symbol=140, buffer=1, cutoff=1, near=0, far=0)),
        ("open port", Context(symbol=139, buffer=0)),
    ]
    for name, context in cases:
        stimulus.note("outcomes, " + name)
        context.gains = random_gains(rng)
        stimulus.set_context(context)
        for _ in range(3):
            sections = []
            for distance in rng.sample([0, 1, 2, 3, 139, 140, 279, 1, 2, rng.randrange(280)], 6):
                sections.append(stimulus.random_section(distance=distance, max_bytes=200))
            stimulus.sections_frame(sections)


def forced_section(stimulus, distance):
    rng = stimulus.rng
    width = rng.randrange(6, 17)
    section = Section(ident=stimulus.next_ident(), symbol=stimulus.symbol_at(distance), layer=rng.randrange(4),
                      priority=rng.randrange(4), method=rng.choice([BFP, BS, MULAW]), width=width,
                      start=0, count=rng.randrange(1, 5), mask=rng.randrange(1, 4096))
    return section.fill_random(rng)


def malformed(stimulus):
    rng = stimulus.rng
    stimulus.note("malformed sections and frames")
    stimulus.set_context(Context(symbol=200, buffer=1, gains=random_gains(rng)))

    def good(max_bytes=150):
        return stimulus.random_section(max_bytes=max_bytes)

    def broken(**changes):
        section = good()
        for name, value in changes.items():
            setattr(section, name, value)
        if section.payload is None and (section.width < 6 or section.width > 16 or section.count == 0
                                        or section.mask == 0 or section.method == 0
                                        or section.start + section.count > stimulus.blocks):
            section.payload = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40)))
        elif section.payload is None:
            section.fill_random(rng)
        return section

    blocks = stimulus.blocks
    # frame-level codes
    for version, reserved in ((0, 0), (2, 0), (15, 0), (1, 1), (1, 8)):
        body = good().encode() + good().encode()
        sequence = stimulus.sequence
        stimulus.sequence = (stimulus.sequence + 1) % 256
        assert stimulus.frame(transport(sequence, len(body), version, reserved) + body) == MALFORMED
    for section_bytes in (0, 11, None):
        body = good().encode()
        body += bytes(rng.randrange(256) for _ in range(max(0, 42 - len(body))))
        sequence = stimulus.sequence
        stimulus.sequence = (stimulus.sequence + 1) % 256
        length = section_bytes if section_bytes is not None else len(body) + 1
        assert stimulus.frame(transport(sequence, length) + body, padding=0) == MALFORMED

    # section codes, each behind a good section and ahead of one that must be dropped
    cases = [
        (3, None),
        (4, dict(symbol=280)), (4, dict(symbol=0xFFFF)), (4, dict(symbol=300, width=3)),
        (5, dict(method=0)), (5, dict(method=0, count=0)),
        (6, dict(width=5)), (6, dict(width=17)), (6, dict(width=0)), (6, dict(width=255, mask=0)),
        (7, dict(count=0)), (7, dict(start=blocks - 1, count=2)), (7, dict(start=blocks, count=1)),
        (7, dict(start=255, count=255, mask_reserved=1)),
        (8, dict(mask=0)), (8, dict(mask=0, head_reserved=1)),
        (9, dict(head_reserved=1)), (9, dict(head_reserved=2)), (9, dict(mask_reserved=8)),
        (9, dict(mask_reserved=1, length=3)),
        (10, "long"), (10, "short"), (10, "long_past"),
        (11, "past"),
    ]
    for code, change in cases:
        before = good()
        after = good()
        if code == 3:
            body = before.encode()
            extra = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 12)))
            results = stimulus.sections_frame_raw(body + extra, after.encode())
        elif change == "long" or change == "short":
            section = good()
            actual = len(section.encode()) - 12
            section.length = actual + (1 if change == "long" else -1)
            results = stimulus.sections_frame_raw(before.encode() + section.encode() + after.encode(), b"")
        elif change == "long_past":
            section = good()
            section.length = 1400
            results = stimulus.sections_frame_raw(before.encode() + section.encode(), b"")
        elif change == "past":
            section = good()
            encoded = section.encode()
            cut = rng.randrange(1, len(encoded) - 12 + 1)
            results = stimulus.sections_frame_raw(before.encode() + encoded[:-cut], encoded[-cut:])
        else:
            section = broken(**change)
            results = stimulus.sections_frame_raw(before.encode() + section.encode() + after.encode(), b"")
        assert results[-1] == MALFORMED and stimulus.receiver.reasons[code] > 0, (code, change, results)
        assert stimulus.receiver.events[-1] == "S %d %d" % (MALFORMED, code), (code, change,
                                                                              stimulus.receiver.events[-1])
    # a malformed first section of a frame
    stimulus.sections_frame_raw(broken(width=4).encode() + good().encode(), b"")


def sections_frame_raw(self, body, tail):
    """Frame whose section bytes are body; tail follows as padding."""
    sequence = self.sequence
    self.sequence = (self.sequence + 1) % 256
    payload = transport(sequence, len(body)) + body + tail
    return self.frame(payload, padding=0 if len(payload) >= 46 else None)


Stimulus.sections_frame_raw = sections_frame_raw


def small_sections(stimulus):
    rng = stimulus.rng
    stimulus.note("one block one RE sections")
    stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3),
                                 gains=random_gains(rng)))
    for width in (6, 7, 8, 9, 12, 16):
        sections = stimulus.pack(lambda room: stimulus.random_section(width=width, count=1,
                                                                      mask=1 << rng.randrange(12),
                                                                      max_bytes=room))
        stimulus.sections_frame(sections)
    stimulus.note("two blocks with two adjacent positions")
    for width in (6, 9):
        def make(room):
            k = rng.randrange(11)
            return stimulus.random_section(width=width, count=2, mask=3 << k, max_bytes=room)
        stimulus.sections_frame(stimulus.pack(make))
    stimulus.note("block pairs that share a bank")
    # position k of block b and position k-1 of block b+1 share a bank
    for width in (6, 16):
        def make(room):
            k = rng.randrange(1, 12)
            return stimulus.random_section(width=width, count=rng.randrange(2, 6),
                                           mask=(1 << k) | (1 << (k - 1)), max_bytes=room)
        stimulus.sections_frame(stimulus.pack(make))


def frame_filling(stimulus):
    rng = stimulus.rng
    stimulus.note("frame-filling sections")
    stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3),
                                 gains=random_gains(rng)))
    made = 0
    while made < 4:
        section = stimulus.exact_section(1496)
        if section is None:
            continue
        stimulus.sections_frame([section])
        made += 1
    for _ in range(3):
        sections = stimulus.pack(lambda room: stimulus.random_section(max_bytes=min(room, 300)))
        room = 1496 - sum(len(section.encode()) for section in sections)
        last = stimulus.exact_section(room) if room >= 16 else None
        if last is not None:
            sections.append(last)
        stimulus.sections_frame(sections)


def gain_writes(stimulus):
    rng = stimulus.rng
    receiver = stimulus.receiver
    for delay, ready in ((40, 100), (150, 60), (-1, 100), (-1, 60)):
        where = "at the header check after" if delay < 0 else "%d cycles into" % delay
        stimulus.note("GAIN write %s a long section, queues ready %d percent" % (where, ready))
        stimulus.ready(ready)
        stimulus.idle(0)
        stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3),
                                     gains=random_gains(rng)))
        context = stimulus.context
        layer = rng.randrange(4)
        new_gain = context.gains[layer]
        while new_gain == context.gains[layer]:
            new_gain = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))

        # a long section, one of the same layer after it and one of another layer
        long_section = stimulus.random_section(width=9, mask=0xFFF, count=40)
        long_section.layer = layer
        same_layer = stimulus.random_section(max_bytes=170)
        same_layer.layer = layer
        other_layer = stimulus.random_section(max_bytes=170)
        other_layer.layer = (layer + 1 + rng.randrange(3)) % 4

        first = len(receiver.writes)
        end = first + long_section.count * 12
        stimulus.gain_write(len(receiver.events) + 1, delay, layer, new_gain, first, end)
        if delay < 0:
            context.switch = (1, layer, new_gain)
            stimulus.sections_frame([long_section, same_layer, other_layer])
        else:
            stimulus.sections_frame([long_section])
            context.gains[layer] = new_gain
            stimulus.sections_frame([same_layer, other_layer])
        assert len(receiver.writes) > end and context.switch is None
    stimulus.ready(70)
    stimulus.idle(10)


def sequence_numbers(stimulus):
    rng = stimulus.rng
    stimulus.note("sequence gaps")
    stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3)))
    for sequence in (250, 251, 252, 254, 255, 0, 1, 1, 0, 7, 8):
        stimulus.sections_frame([stimulus.random_section(max_bytes=100)], sequence=sequence)
    stimulus.sequence = 9


def backpressure(stimulus):
    rng = stimulus.rng
    for ready, idle in ((10, 0), (50, 30), (90, 60), (3, 0)):
        stimulus.note("queue ready %d percent, input idle %d percent" % (ready, idle))
        stimulus.ready(ready)
        stimulus.idle(idle)
        stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3),
                                     gains=random_gains(rng)))
        for _ in range(2):
            stimulus.sections_frame(stimulus.pack(lambda room: stimulus.random_section(max_bytes=min(room, 500))))
    stimulus.ready(70)
    stimulus.idle(10)


def rates(stimulus):
    rng = stimulus.rng
    stimulus.ready(100)
    stimulus.idle(0)
    cases = [
        ("full masks at 6 bits", lambda room: stimulus.random_section(width=6, mask=0xFFF, max_bytes=room,
                                                                      count=rng.randrange(1, 20))),
        ("full masks at 9 bits", lambda room: stimulus.random_section(width=9, mask=0xFFF, max_bytes=room,
                                                                      count=rng.randrange(1, 20))),
        ("full masks at 16 bits", lambda room: stimulus.random_section(width=16, mask=0xFFF, max_bytes=room,
                                                                       count=rng.randrange(1, 20))),
        ("one block one RE at 6 bits", lambda room: stimulus.random_section(width=6, count=1,
                                                                            mask=1 << rng.randrange(12),
                                                                            max_bytes=room)),
        ("two blocks two positions at 6 bits", lambda room: stimulus.random_section(
            width=6, count=2, mask=3 << rng.randrange(11), max_bytes=room)),
    ]
    for name, make in cases:
        stimulus.note("rate, " + name)
        stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3)))
        stimulus.rate(2.44)
        for _ in range(8):
            stimulus.sections_frame(stimulus.pack(make), )
        stimulus.rate_end()
    stimulus.ready(70)
    stimulus.idle(10)


def resets(stimulus):
    rng = stimulus.rng
    stimulus.note("reset between frames")
    stimulus.reset()
    stimulus.set_context(Context(started=0, symbol=0))
    stimulus.sections_frame([stimulus.random_section(distance=1, max_bytes=100)], sequence=77)
    stimulus.set_context(Context(symbol=0, buffer=0, gains=random_gains(rng)))
    stimulus.sections_frame([stimulus.random_section(max_bytes=300)], sequence=78)
    stimulus.sections_frame([stimulus.random_section(max_bytes=300)], sequence=80)

    stimulus.note("reset in mid-traffic")
    for delay, hold in ((3, 1), (40, 2), (180, 3), (700, 5)):
        stimulus.ready(rng.choice([100, 50]))
        sections = stimulus.pack(lambda room: stimulus.random_section(max_bytes=min(room, 600)))
        body = b"".join(section.encode() for section in sections)
        stimulus.midreset(transport(rng.randrange(256), len(body)) + body, delay, hold)
        sequence = rng.randrange(256)
        stimulus.sections_frame([stimulus.random_section(max_bytes=400)], sequence=sequence)
        stimulus.sections_frame([stimulus.random_section(max_bytes=400)], sequence=(sequence + 1) % 256)
    stimulus.sequence = 0
    stimulus.sections_frame([stimulus.random_section(max_bytes=400)])


def exhaustive_codes(stimulus):
    rng = stimulus.rng
    stimulus.note("every code at 6 to 9 bits")
    stimulus.set_context(Context(symbol=rng.randrange(SYMBOL_RANGE), buffer=rng.randrange(3)))
    for method in (BFP, BS, MULAW):
        for width in (6, 7, 8, 9):
            codes = list(range(1 << width))
            rng.shuffle(codes)
            pairs = [(codes[index], codes[(index + 1) % len(codes)]) for index in range(len(codes))]
            per_frame = 24 * 12
            for first in range(0, len(pairs), per_frame):
                chunk = pairs[first:first + per_frame]
                count = (len(chunk) + 11) // 12
                chunk += [(0, 0)] * (12 * count - len(chunk))
                if method == BS:
                    params = [rng.choice([0, 1, 127, 128, 255, rng.randrange(256)]) for _ in range(count)]
                else:
                    params = [(16 * rng.randrange(16)) + (block + first // 12) % 16 for block in range(count)]
                section = Section(ident=stimulus.next_ident(), symbol=stimulus.symbol_at(2),
                                  layer=rng.randrange(4), priority=rng.randrange(4), method=method,
                                  width=width, start=rng.randrange(stimulus.blocks - count + 1), count=count,
                                  mask=0xFFF, params=params, codes=chunk)
                stimulus.sections_frame([section])


def random_traffic(stimulus, frames):
    rng = stimulus.rng
    stimulus.note("random traffic")
    for index in range(frames):
        if index % 4 == 0:
            context = Context(started=rng.random() > 0.05, symbol=rng.randrange(SYMBOL_RANGE),
                              buffer=rng.randrange(3), cutoff=rng.random() < 0.2, near=rng.random() > 0.2,
                              far=rng.random() > 0.2, gains=random_gains(rng))
            stimulus.set_context(context)
            stimulus.ready(rng.choice([100, 80, 50, 20]))
            stimulus.idle(rng.choice([0, 10, 50]))
        context = stimulus.context

        def make(room):
            if rng.random() < 0.7 and context.started and (context.far or (context.near and not context.cutoff)):
                return stimulus.random_section(max_bytes=min(room, rng.choice([60, 200, 1496])))
            return stimulus.random_section(distance=rng.randrange(SYMBOL_RANGE), max_bytes=min(room, 200))
        stimulus.sections_frame(stimulus.pack(make, limit=rng.choice([1496, 1496, 300, 60])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", type=int, default=128, choices=(128, 136))
    parser.add_argument("--port", type=int, default=1, choices=range(4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=60, help="random frames at the end")
    args = parser.parse_args()

    stimulus = Stimulus(args.blocks, args.port, args.seed)
    stimulus.ready(70)
    stimulus.idle(10)
    examples(stimulus)
    exhaustive_codes(stimulus)
    methods_and_widths(stimulus)
    outcomes(stimulus)
    malformed(stimulus)
    small_sections(stimulus)
    frame_filling(stimulus)
    gain_writes(stimulus)
    sequence_numbers(stimulus)
    backpressure(stimulus)
    rates(stimulus)
    resets(stimulus)
    random_traffic(stimulus, args.frames)

    receiver = stimulus.receiver
    stimulus.lines.append("END %d %d" % (len(receiver.events), len(receiver.writes)))
    missing = [code for code in range(1, 12) if receiver.reasons[code] == 0]
    if missing:
        sys.exit("malformed codes not covered: %s" % missing)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus.lines) + "\n")
    with open(os.path.join(args.out, "events.txt"), "w") as handle:
        handle.write("\n".join(receiver.events) + "\n")
    with open(os.path.join(args.out, "writes.txt"), "w") as handle:
        for write in receiver.writes:
            handle.write("%d %d %d %d %d %d\n" % write)
    print("blocks %d port %d seed %d: %d frames, %d payload bytes, %d events, %d RE writes" % (
        args.blocks, args.port, args.seed, stimulus.frames, stimulus.payload_bytes,
        len(receiver.events), len(receiver.writes)))
    print("outcomes: " + ", ".join("%s %d" % (name, count)
                                   for name, count in zip(OUTCOME_NAMES, receiver.outcomes)))
    print("malformed codes: " + ", ".join("%d:%d" % (code, receiver.reasons[code]) for code in range(1, 12)))


if __name__ == "__main__":
    main()
