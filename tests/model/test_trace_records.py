# Trace records

import zlib

import pytest

from dlrx_model.receiver import Receiver

SCLK_NS = 20.0 / 3.0
FIRST_STROBE = 9000
INTERVAL = 5357
UNIT = bytes.fromhex("02444C525800")
SOURCE = bytes.fromhex("020000000001")
TRACE_CONTROL = 0x024
CORE_NS = 20.0

# Bits 31:16 of the decision word
ACCEPTED, LATE, EARLY, REFUSED = 0x0000_0000, 0x2000_0000, 0x4000_0000, 0x6000_0000
NO_SYMBOL = 511 << 16


def malformed(code):
    return 0x8000_0000 | code << 25


def edge_ns(k):
    return (FIRST_STROBE + k * INTERVAL) * SCLK_NS


def receiver(strobes, **options):
    rx = Receiver(duration_ns=edge_ns(strobes + 1), **options)
    for k in range(strobes):
        rx.add_strobe(FIRST_STROBE + k * INTERVAL, 4)
    return rx


# Section and frame builders
def header(symbol, layer=0, priority=0, method=1, width=9, start=0, count=1, mask=0x001, length=None,
           reserved=0, section_id=0):
    if length is None:
        length = count * (1 + (2 * width * bin(mask).count("1") + 7) // 8)
    return (section_id.to_bytes(2, "big") + symbol.to_bytes(2, "big")
            + bytes([layer << 6 | priority << 4 | method << 2 | reserved, width, start, count])
            + mask.to_bytes(2, "big") + length.to_bytes(2, "big"))


def section(symbol, **fields):
    # Blocks of BFP zeros
    width = fields.get("width", 9)
    mask = fields.get("mask", 0x001)
    record = 1 + (2 * width * bin(mask).count("1") + 7) // 8
    return header(symbol, **fields) + bytes(fields.get("count", 1) * record)


def frame(data, sequence, version=0x10, section_bytes=None):
    if section_bytes is None:
        section_bytes = len(data)
    body = UNIT + SOURCE + bytes.fromhex("88B5") + bytes([version, sequence & 0xFF])
    body += section_bytes.to_bytes(2, "big") + data
    body += bytes(max(0, 60 - len(body)))
    return bytes.fromhex("55555555555555D5") + body + (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")


class Sender:
    def __init__(self, rx):
        self.rx = rx
        self.sequence = [0] * 4

    def send(self, port, t, data, **options):
        sent = frame(data, self.sequence[port], **options)
        self.rx.add_frame(port, t, sent)
        self.sequence[port] += 1
        return t + 8.0 * len(sent)


# Expected words
def first_word(kind, port, section_bytes, length):
    return kind << 30 | port << 28 | section_bytes << 16 | length


def packed(data):
    data = data + bytes(-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def section_record(port, data, decision):
    words = packed(data)
    return [first_word(1, port, len(data), len(words) + 2)] + words + [decision]


def symbol_record(strobe_count, symbol, counts):
    return [first_word(2, 0, 0, 6), strobe_count << 24 | symbol] + [a << 16 | d for a, d in counts]


def split(word):
    """Upper bits and the window of bits 15:0 of a model word."""
    value, lo, hi = word
    if lo is None:
        return value & 0xFFFF0000, value & 0xFFFF, value & 0xFFFF
    assert value & 0xFFFF == 0
    return value, lo, hi


def content_words(content):
    return [split(word) for word in content.words]


def check_words(content, expected):
    """Exact words, and for every decision word its upper bits and a cycle window inside the bound."""
    got = content_words(content)
    assert len(got) == len(expected), [hex(g[0]) for g in got]
    decisions = 0
    for index, (word, (upper, lo, hi)) in enumerate(zip(expected, got)):
        if isinstance(word, tuple):
            assert upper == word[0], f"word {index}: {upper:#010x}, expected {word[0]:#010x}"
            low, high = word[1]
            assert low <= lo <= hi <= high, f"word {index}: cycles {lo}..{hi} outside {low}..{high}"
            decisions += 1
        else:
            assert lo == hi, f"word {index} is a range"
            assert upper | lo == word, f"word {index}: {upper | lo:#010x}, expected {word:#010x}"
    return decisions


def cycles_after(reference_ns, frame_end_ns, parse_before=0, spread_ns=0.0):
    """Cycle window of a header check: not before its frame is committed, and well inside the 150 cycles
    by which the model keeps sections from any edge. The reference may come up to spread_ns late."""
    low = int((frame_end_ns - reference_ns - spread_ns - 200.0) // CORE_NS)
    return low, int((frame_end_ns - reference_ns) // CORE_NS) + 160 + parse_before // 4


# The core leaves the board reset once the PLL has locked, taken here as within 1 us of the release
RESET_END = (0.0, 1000.0)


def cycles_after_reset(frame_end_ns):
    return cycles_after(RESET_END[0], frame_end_ns, spread_ns=RESET_END[1] - RESET_END[0])


# Two fixed sections checked byte by byte
SECTION_A = bytes.fromhex("12340001" "64090001" "00010004" "05F99900")
SECTION_B = bytes.fromhex("00000002" "04080001" "00030005" "11223344" "55")


def test_fixed_sections_encode_as_specified():
    # A: id 0x1234, symbol 1, layer 1, priority 2, BFP, 9 bits, block 0, position 0, 4 payload bytes,
    # exponent 5, I = -13 (1 1111 0011) and Q = 100 (0 0110 0100) padded to 24 bits
    assert SECTION_A == header(1, layer=1, priority=2, section_id=0x1234) + bytes.fromhex("05F99900")
    # B: symbol 2, 8 bits, positions 0 and 1, 1 + 4 payload bytes
    assert SECTION_B == header(2, width=8, mask=0x003) + bytes.fromhex("1122334455")


# Malformed headers of codes 4 to 11 with what follows them in their frame
MALFORMED_HEADERS = {
    4: (header(300), 4),
    5: (header(2, method=0), 4),
    6: (header(2, width=17), 4),
    7: (header(2, start=127, count=2), 8),
    8: (header(2, mask=0), 4),
    9: (header(2, reserved=1), 4),
    10: (header(2, length=5), 5),
    11: (header(2), 2),
}


# Port 1 traced from 25 us, every outcome and code between strobes 0 and 1, a rejoin, stopped after strobe 3
@pytest.fixture(scope="module")
def traced():
    rx = receiver(5)
    out = Sender(rx)
    rx.add_write(25000.0, TRACE_CONTROL, 0x11)
    records = []

    # Early section before the first strobe, 17 bytes
    end = out.send(1, 35000.0, SECTION_B)
    records.append(section_record(1, SECTION_B, (EARLY | NO_SYMBOL, cycles_after_reset(end))))
    records.append(symbol_record(1, 0, [(0, 0), (0, 1), (0, 0), (0, 0)]))

    # Distance 1, 2, 0 and 3 at symbol 0
    late = section(0, section_id=3)
    early = section(3, section_id=4)
    end = out.send(1, edge_ns(0) + 4000.0, SECTION_A + SECTION_B + late + early)
    window = cycles_after(edge_ns(0), end, 48)
    records += [section_record(1, SECTION_A, (ACCEPTED, window)), section_record(1, SECTION_B, (ACCEPTED, window)),
                section_record(1, late, (LATE, window)), section_record(1, early, (EARLY, window))]

    # Port 0 is not traced, so it only shows in the symbol records
    out.send(0, edge_ns(0) + 5000.0, section(2) + section(0))

    # Codes 1 and 2 carry no section bytes
    end = out.send(1, edge_ns(0) + 6500.0, section(2), version=0x20)
    records.append(section_record(1, b"", (malformed(1), cycles_after(edge_ns(0), end))))
    end = out.send(1, edge_ns(0) + 8000.0, section(2), section_bytes=11)
    records.append(section_record(1, b"", (malformed(2), cycles_after(edge_ns(0), end))))

    # Code 3 keeps the five bytes that remain after a good section
    good = section(2, section_id=0x0301)
    rest = bytes.fromhex("DEADBEEF01")
    end = out.send(1, edge_ns(0) + 18000.0, good + rest)
    window = cycles_after(edge_ns(0), end, 16)
    records += [section_record(1, good, (ACCEPTED, window)), section_record(1, rest, (malformed(3), window))]

    # Codes 4 to 11 keep the 12 header bytes, and the rest of the frame leaves no record
    for number, code in enumerate(range(4, 12)):
        bad, payload = MALFORMED_HEADERS[code]
        data = bad + bytes(range(0xA0, 0xA0 + payload))
        lead = b""
        if code == 4:
            lead = section(2, section_id=0x0401)
        end = out.send(1, edge_ns(0) + 20000.0 + 1500.0 * number, lead + data + section(2, section_id=0x0999),
                       section_bytes=len(lead) + len(data))
        window = cycles_after(edge_ns(0), end, len(lead))
        if lead:
            records.append(section_record(1, lead, (ACCEPTED, window)))
        records.append(section_record(1, bad, (malformed(code), window)))

    # Symbol 1: port 0 one accepted and one late, port 1 four accepted and 13 dropped (a late, an early and
    # codes 1 to 11)
    records.append(symbol_record(2, 1, [(1, 1), (4, 13), (0, 0), (0, 0)]))

    # In-band link down for 2 us with RXC running, so port 1 joins at strobe 3
    rx.add_link_status(1, edge_ns(1) + 5000.0, False)
    rx.add_link_status(1, edge_ns(1) + 7000.0, True)
    records.append(symbol_record(3, 2, [(0, 0)] * 4))

    # Port 2 code 1 before strobe 3
    out.send(2, edge_ns(2) + 4000.0, section(4), version=0x00)
    records.append(symbol_record(4, 3, [(0, 0), (0, 0), (0, 1), (0, 0)]))

    # Joined at strobe 3: distance 1 refused, distance 2 accepted
    refused = section(4, section_id=0x0501)
    taken = section(5, section_id=0x0502)
    end = out.send(1, edge_ns(3) + 4000.0, refused + taken)
    window = cycles_after(edge_ns(3), end, 16)
    records += [section_record(1, refused, (REFUSED | 3 << 16, window)),
                section_record(1, taken, (ACCEPTED | 3 << 16, window))]

    # Stopped 10 us after strobe 3, so strobe 4 and this frame leave no record
    rx.add_write(edge_ns(3) + 10000.0, TRACE_CONTROL, 0x10)
    out.send(1, edge_ns(3) + 20000.0, section(5))
    return rx.run(), records


def test_traced_capture_words(traced):
    result, records = traced
    assert len(result.trace.contents) == 1
    content = result.trace.contents[0]
    assert content.capture.port == 1
    expected = [word for record in records for word in record]
    assert check_words(content, expected) == 20


def test_fixed_records_as_literals(traced):
    result, _ = traced
    words = content_words(result.trace.contents[0])

    # Early section B before the first strobe: 0x5011_0007, four data words with three zero bytes of padding
    assert [w[0] | w[1] for w in words[:6]] == [0x50110007, 0x00000002, 0x04080001, 0x00030005, 0x11223344,
                                                0x55000000]
    assert words[6][0] == 0x41FF0000

    # Symbol record of strobe 0: count 1, symbol 0, port 1 one dropped
    assert [w[0] | w[1] for w in words[7:13]] == [0x80000006, 0x01000000, 0, 1, 0, 0]

    # Section A accepted at symbol 0: 0x5010_0006, no padding
    assert [w[0] | w[1] for w in words[13:18]] == [0x50100006, 0x12340001, 0x64090001, 0x00010004, 0x05F99900]
    assert words[18][0] == 0x00000000


def test_code_three_record_as_literal(traced):
    result, _ = traced
    words = [w[0] | w[1] for w in content_words(result.trace.contents[0])]
    # 0x5005_0004, DE AD BE EF and 01 with three zero bytes, then the decision word at symbol 0
    start = words.index(0x50050004)
    assert words[start + 1:start + 3] == [0xDEADBEEF, 0x01000000]
    assert words[start + 3] & 0xFFFF0000 == 0x86000000


def test_traced_counters(traced):
    result, records = traced
    assert result.counter("TRACE_RECORDS") == len(records) == 24
    assert result.counter("TRACE_DROPPED") == 0
    assert result.counter("SECTIONS_MALFORMED", 1) == 11
    assert [result.counter(f"MALFORMED_{code}", 1) for code in range(1, 12)] == [1] * 11
    assert result.counter("LINK_LOSSES", 1) == 1


# After the stop the status shows ready and not running, and TRACE_WORDS the words written
def test_traced_registers(traced):
    result, records = traced
    words = sum(len(record) for record in records)
    t = edge_ns(4) + 20000.0
    value, mask = result.trace.status_register(t, t)
    assert value & mask == 0x4 & mask
    assert mask & 0x7 == 0x7
    assert result.trace.words_register(t, t) == words


def test_no_capture_no_record():
    rx = receiver(3)
    out = Sender(rx)

    # Before and after the SDRAM is ready
    out.send(0, 10000.0, section(2))
    out.send(0, 35000.0, section(2))
    out.send(0, edge_ns(0) + 4000.0, section(2))
    result = rx.run()
    assert result.trace.contents == []
    assert result.counter("TRACE_RECORDS") == 0
    assert result.counter("TRACE_DROPPED") == 0


# A capture enabled after a core reset sees symbol 511 and counts cycles from the release until the
# first strobe after the reset, which reads out symbol 0
def test_decision_after_core_reset():
    rx = receiver(4)
    rx.add_write(25000.0, TRACE_CONTROL, 0x01)
    rx.add_write(edge_ns(1) + 2000.0, TRACE_CONTROL, 0x00)
    rx.add_reset("core", edge_ns(1) + 10000.0, 2000.0)
    rx.add_write(edge_ns(1) + 16000.0, TRACE_CONTROL, 0x01)
    out = Sender(rx)
    early = section(5, section_id=7)
    end = out.send(0, edge_ns(1) + 20000.0, early)
    result = rx.run()

    assert len(result.trace.contents) == 2
    check_words(result.trace.contents[0], symbol_record(1, 0, [(0, 0)] * 4) + symbol_record(2, 1, [(0, 0)] * 4))

    # Strobe 2 is the first after the reset: strobe count 3, symbol 0, one early section of port 0
    release = edge_ns(1) + 12000.0
    expected = section_record(0, early, (EARLY | NO_SYMBOL, cycles_after(release, end, spread_ns=100.0)))
    expected += symbol_record(3, 0, [(0, 1), (0, 0), (0, 0), (0, 0)])
    expected += symbol_record(4, 1, [(0, 0)] * 4)
    check_words(result.trace.contents[1], expected)


# Decision cycles saturate at 65,535, from the reset before the first strobe and from a strobe after it
def test_decision_cycles_saturate():
    first = int(1.5e6 / SCLK_NS)
    rx = Receiver(duration_ns=3.2e6)
    for cycle in (first, 2 * first):
        rx.add_strobe(cycle, 4)
    rx.add_write(25000.0, TRACE_CONTROL, 0x01)
    out = Sender(rx)
    near = section(5, section_id=1)
    beyond = section(5, section_id=2)
    later = section(2, section_id=3)
    end_near = out.send(0, 1.3e6, near)
    out.send(0, 1.4e6, beyond)
    out.send(0, 2.9e6, later)
    result = rx.run()

    # 1.3 ms after the reset is about 65,029 cycles, still inside the count, while 1.4 ms after the reset
    # and 1.4 ms after strobe 0 are beyond it
    low, high = cycles_after_reset(end_near)
    assert low >= 64950 and high < 65535
    expected = section_record(0, near, (EARLY | NO_SYMBOL, (low, high)))
    expected += section_record(0, beyond, (EARLY | NO_SYMBOL, (65535, 65535)))
    expected += symbol_record(1, 0, [(0, 2), (0, 0), (0, 0), (0, 0)])
    expected += section_record(0, later, (ACCEPTED, (65535, 65535)))
    expected += symbol_record(2, 1, [(1, 0), (0, 0), (0, 0), (0, 0)])
    check_words(result.trace.contents[0], expected)


# Symbol record counts saturate: port 0 accepts 65,560 sections for symbol 2 and port 2 sends as many
# late ones during a 9.3 ms gap after strobe 0, while port 3 is traced
FLOOD_FRAMES = 745
SECTIONS_PER_FRAME = 88


def test_symbol_record_counts_saturate():
    gap = int(9.3e6 / SCLK_NS)
    rx = Receiver(duration_ns=(FIRST_STROBE + gap + 2 * INTERVAL) * SCLK_NS)
    for cycle in (FIRST_STROBE, FIRST_STROBE + gap, FIRST_STROBE + gap + INTERVAL):
        rx.add_strobe(cycle, 4)
    rx.add_write(25000.0, TRACE_CONTROL, 0x31)
    for number in range(FLOOD_FRAMES):
        # 17-byte sections spread over the grid to keep the model's merge short
        for port, symbol in ((0, 2), (2, 0)):
            data = b"".join(header(symbol, layer=index % 4, start=(7 * index + number) % 128, width=8, mask=0x003)
                            + bytes(5) for index in range(SECTIONS_PER_FRAME))
            rx.add_frame(port, edge_ns(0) + 4000.0 + number * 1538 * 8.0, frame(data, number))
    result = rx.run()
    assert result.counter("SECTIONS_ACCEPTED", 0) == FLOOD_FRAMES * SECTIONS_PER_FRAME
    assert result.counter("SECTIONS_LATE", 2) == FLOOD_FRAMES * SECTIONS_PER_FRAME

    content = result.trace.contents[0]
    expected = (symbol_record(1, 0, [(0, 0)] * 4) + symbol_record(2, 1, [(0xFFFF, 0), (0, 0), (0, 0xFFFF), (0, 0)])
                + symbol_record(3, 2, [(0, 0)] * 4))
    check_words(content, expected)
    assert result.counter("TRACE_RECORDS") == 3


# Records that begin before the SDRAM is ready are dropped whole and counted. After an sdram reset the
# capture restarts at word 0 with the first record that begins once the SDRAM is ready again.
@pytest.fixture(scope="module")
def restarted():
    rx = receiver(4)
    out = Sender(rx)
    rx.add_write(5000.0, TRACE_CONTROL, 0x01)

    # Early sections before the first initialization ends, 20 us after the reset
    out.send(0, 8000.0, section(5, section_id=1))
    out.send(0, 12000.0, section(5, section_id=2))

    # Admitted
    first = section(5, section_id=3)
    end_first = out.send(0, 30000.0, first)

    # sdram reset for 1.28 us from 14.5 us after strobe 0. The SDRAM is ready again 20 us after its release
    # at the earliest, just after strobe 1, so the symbol record of strobe 1 is dropped too.
    rx.add_reset("sdram", edge_ns(0) + 14500.0, 1280.0)
    out.send(0, edge_ns(0) + 16000.0, section(2, section_id=4))

    # A 50-block section of 1,412 bytes whose header is checked 1 to 3 us before strobe 1, so before the
    # SDRAM is ready, and whose bytes leave the parser for 7 us, until after that
    long = section(2, section_id=5, count=50, mask=0xFFF)
    assert len(long) == 1412
    out.send(0, edge_ns(0) + 21000.0, long)

    after = section(3, section_id=6)
    end_after = out.send(0, edge_ns(1) + 14000.0, after)
    return rx.run(), first, end_first, after, end_after


def test_records_before_ready_are_dropped(restarted):
    result, first, end_first, after, end_after = restarted
    assert result.counter("TRACE_DROPPED") == 2 + 3
    assert result.counter("TRACE_RECORDS") == 2 + 3

    # The symbol record of strobe 0 counts the three early sections since the capture started
    contents = result.trace.contents
    assert len(contents) == 2
    expected = section_record(0, first, (EARLY | NO_SYMBOL, cycles_after_reset(end_first)))
    expected += symbol_record(1, 0, [(0, 3), (0, 0), (0, 0), (0, 0)])
    check_words(contents[0], expected)


def test_restart_begins_with_a_whole_record(restarted):
    result, first, end_first, after, end_after = restarted
    expected = section_record(0, after, (ACCEPTED | 1 << 16, cycles_after(edge_ns(1), end_after)))
    expected += symbol_record(3, 2, [(1, 0), (0, 0), (0, 0), (0, 0)])
    expected += symbol_record(4, 3, [(0, 0)] * 4)
    check_words(result.trace.contents[1], expected)


# The capture stops full when the next record does not fit, and writes no later record even where that
# one would fit. Records: symbol records of strobes 0 to 4 (6 words each), a code 1 record of port 2
# (2 words) and the symbol record of strobe 5.
@pytest.mark.parametrize("capacity, written", [(24, 4), (27, 4), (29, 4), (30, 5), (31, 5), (32, 6), (38, 7)])
def test_stop_at_capacity(capacity, written):
    rx = receiver(6, trace_capacity=capacity)
    rx.add_write(25000.0, TRACE_CONTROL, 0x21)
    end = Sender(rx).send(2, edge_ns(4) + 4000.0, section(2), version=0x20)
    rx.add_write(edge_ns(5) + 10000.0, TRACE_CONTROL, 0x20)
    result = rx.run()

    records = [symbol_record(k + 1, k, [(0, 0)] * 4) for k in range(5)]
    records.append(section_record(2, b"", (malformed(1) | 4 << 16, cycles_after(edge_ns(4), end))))
    records.append(symbol_record(6, 5, [(0, 0), (0, 0), (0, 1), (0, 0)]))
    expected = [word for record in records[:written] for word in record]
    assert len(expected) <= capacity
    check_words(result.trace.contents[0], expected)
    assert result.counter("TRACE_RECORDS") == written
    assert result.counter("TRACE_DROPPED") == 0

    # Ready and stopped, full unless every record fitted
    t = edge_ns(6)
    value, mask = result.trace.status_register(t, t)
    assert mask & 0x7 == 0x7
    assert value & 0x7 == (0x6 if written < 7 else 0x4)
    assert result.trace.words_register(t, t) == len(expected)
