# Status frames

import zlib

import pytest

from dlrx_model.receiver import Receiver

SCLK_NS = 20.0 / 3.0
FIRST_STROBE = 9000
INTERVAL = 5357
UNIT = bytes.fromhex("02444C525800")
SOURCE = bytes.fromhex("020000000001")


def edge_ns(k):
    return (FIRST_STROBE + k * INTERVAL) * SCLK_NS


def receiver(strobes, extra_ns=0.0):
    rx = Receiver(duration_ns=edge_ns(strobes + 1) + extra_ns)
    for k in range(strobes):
        rx.add_strobe(FIRST_STROBE + k * INTERVAL, 4)
    return rx


# Section and frame builders
def header(symbol, layer=0, priority=0, method=1, width=9, start=0, count=1, mask=0x001, length=None,
           reserved=0):
    if length is None:
        length = count * (1 + (2 * width * bin(mask).count("1") + 7) // 8)
    return (bytes([0, 0]) + symbol.to_bytes(2, "big")
            + bytes([layer << 6 | priority << 4 | method << 2 | reserved, width, start, count])
            + mask.to_bytes(2, "big") + length.to_bytes(2, "big"))


def section(symbol, **fields):
    # One block of BFP zeros
    width = fields.get("width", 9)
    mask = fields.get("mask", 0x001)
    return header(symbol, **fields) + bytes(1 + (2 * width * bin(mask).count("1") + 7) // 8)


def frame(data, sequence, version=0x10, section_bytes=None):
    if section_bytes is None:
        section_bytes = len(data)
    body = UNIT + SOURCE + bytes.fromhex("88B5") + bytes([version, sequence & 0xFF])
    body += section_bytes.to_bytes(2, "big") + data
    body += bytes(max(0, 60 - len(body)))
    return bytes.fromhex("55555555555555D5") + body + (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")


def expected_frame(port, sequence, symbol, strobe_count, counts, source=UNIT):
    body = bytes([0xFF] * 6) + source + bytes.fromhex("88B5") + bytes([0x21, sequence])
    body += port.to_bytes(2, "big") + symbol.to_bytes(2, "big") + bytes([strobe_count, 0])
    body += b"".join(count.to_bytes(2, "big") for count in counts) + bytes(28)
    return body + (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")


def frames_of(result, port):
    frames = sorted((f for f in result.status_frames if f.port == port), key=lambda f: f.slot)
    for f in frames:
        assert f.kind == "frame", f"slot {f.slot} port {port} is {f.kind}"
        assert f.window.exact(), f"slot {f.slot} port {port} counts are a range {f.window}"
    return frames


# Traffic of the count windows, strobes every nominal interval, symbol k read out from strobe k
@pytest.fixture(scope="module")
def counted():
    rx = receiver(6)
    sequence = [0] * 4

    def send(port, t, data, **options):
        rx.add_frame(port, t, frame(data, sequence[port], **options))
        sequence[port] += 1

    # Port 0 before the first strobe: every section is early
    send(0, 30000.0, section(1) + section(2) + section(5))

    # Port 0 after strobe 0: distances 1, 2, 0, 3 and 200
    send(0, edge_ns(0) + 4000.0, section(1) + section(2) + section(0) + section(3) + section(200))

    # Port 0: a version 2 transport header (code 1), and a symbol 300 header (code 4) between two good
    # sections, whose rest of frame is dropped uncounted
    send(0, edge_ns(0) + 8000.0, section(2), version=0x20)
    send(0, edge_ns(0) + 20000.0, section(2) + section(300) + section(2))

    # Port 0 after strobe 1: distance 1 after the cutoff is late, distance 2 accepted
    send(0, edge_ns(1) + 20000.0, section(2) + section(3))

    # Port 0 on both sides of strobe 2, both accepted
    send(0, edge_ns(2) - 4000.0, section(3))
    send(0, edge_ns(2) + 4000.0, section(3))

    # Port 1: accepted, then in-band link down for 2 us with RXC running, so it joins at strobe 2
    send(1, edge_ns(0) + 4000.0, section(2))
    rx.add_link_status(1, edge_ns(0) + 10000.0, False)
    rx.add_link_status(1, edge_ns(0) + 12000.0, True)
    send(1, edge_ns(2) + 4000.0, section(3) + section(4))

    # Port 3 after strobe 3: two accepted, then section bytes 11 (code 2)
    send(3, edge_ns(3) + 4000.0, section(5) + section(5))
    send(3, edge_ns(3) + 8000.0, section(5), section_bytes=11)

    return rx.run()


# Counts (accepted, late, early, refused, malformed) per slot and port
COUNTS = {
    0: {0: (0, 0, 3, 0, 0)},
    1: {0: (3, 2, 1, 0, 2), 1: (1, 0, 0, 0, 0)},
    2: {0: (2, 1, 0, 0, 0)},
    3: {0: (1, 0, 0, 0, 0), 1: (1, 0, 0, 1, 0)},
    4: {3: (2, 0, 0, 0, 1)},
    5: {},
}


@pytest.mark.parametrize("port", range(4))
def test_every_field_of_every_frame(counted, port):
    frames = frames_of(counted, port)
    assert [f.slot for f in frames] == list(range(6))
    for f in frames:
        # Sequence and symbol from 0, strobe count from 1 at the first honoured strobe
        counts = COUNTS[f.slot].get(port, (0, 0, 0, 0, 0))
        assert f.data == expected_frame(port, f.slot, f.slot, f.slot + 1, counts), f"slot {f.slot}"


def test_frame_as_literal(counted):
    data = frames_of(counted, 0)[1].data
    assert len(data) == 64
    assert data[:32] == bytes.fromhex("FFFFFFFFFFFF" "02444C525800" "88B5" "21" "01" "0000" "0001" "02" "00"
                                      "0003" "0002" "0001" "0000" "0002")
    assert data[32:60] == bytes(28)
    # CRC-32 of bytes 0 to 59, least significant byte first
    assert data[60:] == bytes.fromhex("FEDC8CAE")


@pytest.mark.parametrize("port", range(4))
def test_fcs_leaves_the_crc_residue(counted, port):
    for f in frames_of(counted, port):
        assert zlib.crc32(f.data) & 0xFFFFFFFF == 0x2144DF1C


# The windows agree with the section counters
def test_windows_sum_to_the_counters(counted):
    names = ["SECTIONS_ACCEPTED", "SECTIONS_LATE", "SECTIONS_EARLY", "SECTIONS_NOT_ACCEPTING",
             "SECTIONS_MALFORMED"]
    for port in range(4):
        totals = [sum(int.from_bytes(f.data[22 + 2 * j:24 + 2 * j], "big") for f in frames_of(counted, port))
                  for j in range(5)]
        assert totals == [counted.counter(name, port) for name in names], f"port {port}"
    assert counted.counter("LINK_LOSSES", 1) == 1


def test_unit_address_is_the_source():
    rx = receiver(2)
    rx.add_write(10000.0, 0x018, 0x0000ABCD)
    rx.add_write(14000.0, 0x01C, 0x01234567)
    result = rx.run()
    for port in range(4):
        for f in frames_of(result, port):
            assert f.data[6:12] == bytes.fromhex("ABCD01234567")
            assert f.data == expected_frame(port, f.slot, f.slot, f.slot + 1, (0,) * 5,
                                            source=bytes.fromhex("ABCD01234567"))


# SYMBOL_NEXT = 278 before the first strobe, so the symbol field crosses 279 to 0
def test_symbol_follows_the_readout():
    rx = receiver(4)
    rx.add_write(10000.0, 0x014, 278)
    result = rx.run()
    assert [f.data[18:20] for f in frames_of(result, 3)] == [bytes([1, 22]), bytes([1, 23]), bytes(2),
                                                             bytes([0, 1])]


# Both 8-bit counts wrap: strobe 255 carries sequence 255 and count 0, strobe 256 sequence 0 and count 1
def test_sequence_and_strobe_count_wrap():
    result = receiver(258).run()
    for port in range(4):
        frames = frames_of(result, port)
        assert len(frames) == 258
        for f in frames:
            assert f.data[15] == f.slot % 256
            assert f.data[18:20] == f.slot.to_bytes(2, "big")
            assert f.data[20] == (f.slot + 1) % 256
        assert [f.data[15] for f in frames[254:258]] == [254, 255, 0, 1]
        assert [f.data[20] for f in frames[254:258]] == [255, 0, 1, 2]


# An edge 5,000 sclk cycles after an honoured one is ignored, so it sends no frame and counts nothing
def test_ignored_strobe_sends_no_frame():
    rx = Receiver(duration_ns=edge_ns(4))
    for cycle in (FIRST_STROBE, FIRST_STROBE + INTERVAL, FIRST_STROBE + INTERVAL + 5000,
                  FIRST_STROBE + 2 * INTERVAL):
        rx.add_strobe(cycle, 4)
    result = rx.run()
    assert result.counter("STROBE_IGNORED") == 1
    for port in range(4):
        frames = frames_of(result, port)
        assert len(frames) == 3
        assert [(f.data[15], f.data[19], f.data[20]) for f in frames] == [(0, 0, 1), (1, 1, 2), (2, 2, 3)]


# A core reset restarts the status sequence, the symbol numbering and the count window, but the strobe
# count keeps running because only the board reset clears it
def test_core_reset_restarts_sequence_and_window():
    rx = receiver(4)
    rx.add_frame(2, edge_ns(0) + 4000.0, frame(section(2), 0))
    rx.add_frame(2, edge_ns(1) + 4000.0, frame(section(3), 1))
    rx.add_reset("core", edge_ns(1) + 10000.0, 2000.0)
    rx.add_frame(2, edge_ns(1) + 20000.0, frame(section(1) + section(2), 2))
    result = rx.run()

    frames = frames_of(result, 2)
    assert [f.slot for f in frames] == [0, 1, 2, 3]
    expected = [(0, 0, 1, (0, 0, 0, 0, 0)), (1, 1, 2, (1, 0, 0, 0, 0)),
                (0, 0, 3, (0, 0, 2, 0, 0)), (1, 1, 4, (0, 0, 0, 0, 0))]
    for f, (sequence, symbol, strobe_count, counts) in zip(frames, expected):
        assert f.data == expected_frame(2, sequence, symbol, strobe_count, counts), f"slot {f.slot}"


# A tx reset between two strobes cuts no frame. The sequence restarts only with a core reset, so it goes
# on counting the frames sent.
def test_tx_reset_between_frames_keeps_the_sequence():
    rx = receiver(4)
    rx.add_reset("tx", edge_ns(1) + 10000.0, 2000.0)
    result = rx.run()
    for port in range(4):
        frames = frames_of(result, port)
        assert [f.slot for f in frames] == [0, 1, 2, 3]
        assert [f.data[15] for f in frames] == [0, 1, 2, 3]


# Early sections before a first strobe 9.3 ms after the reset: 745 frames of 88 one-block sections
# are 65,560 early sections, so the early count saturates
FLOOD_FRAMES = 745
SECTIONS_PER_FRAME = 88


def flood_receiver(first_sclk, strobes):
    rx = Receiver(duration_ns=(first_sclk + strobes * INTERVAL) * SCLK_NS)
    for k in range(strobes):
        rx.add_strobe(first_sclk + k * INTERVAL, 4)
    return rx


def short_section(symbol, layer, start):
    # One block, positions 0 and 1 at 8 bits, 17 bytes
    return header(symbol, layer=layer, start=start, width=8, mask=0x003) + bytes([0, 1, 2, 3, 4])


def flood(rx, port, start_ns, symbol):
    for number in range(FLOOD_FRAMES):
        # Spread the REs over the grid to keep the model's merge short
        data = b"".join(short_section(symbol, index % 4, (7 * index + number) % 128)
                        for index in range(SECTIONS_PER_FRAME))
        assert len(data) == 1496

        # 1,526 bytes with preamble and 12 of gap
        rx.add_frame(port, start_ns + number * 1538 * 8.0, frame(data, number))


def test_early_count_saturates():
    first = int(9.3e6 / SCLK_NS)
    rx = flood_receiver(first, 2)
    flood(rx, 0, 25000.0, 5)
    rx.add_frame(1, 50000.0, frame(section(5), 0))
    result = rx.run()
    assert result.counter("SECTIONS_EARLY", 0) == FLOOD_FRAMES * SECTIONS_PER_FRAME
    assert frames_of(result, 0)[0].data == expected_frame(0, 0, 0, 1, (0, 0, 0xFFFF, 0, 0))
    assert frames_of(result, 1)[0].data == expected_frame(1, 0, 0, 1, (0, 0, 1, 0, 0))
    assert frames_of(result, 0)[1].data == expected_frame(0, 1, 1, 2, (0, 0, 0, 0, 0))


# Accepted sections for symbol 2 during a 9.3 ms gap after strobe 0 saturate the accepted count
def test_accepted_count_saturates():
    first = FIRST_STROBE
    gap = int(9.3e6 / SCLK_NS)
    rx = Receiver(duration_ns=(first + gap + 2 * INTERVAL) * SCLK_NS)
    for cycle in (first, first + gap, first + gap + INTERVAL):
        rx.add_strobe(cycle, 4)
    flood(rx, 3, edge_ns(0) + 4000.0, 2)
    result = rx.run()
    assert result.counter("SECTIONS_ACCEPTED", 3) == FLOOD_FRAMES * SECTIONS_PER_FRAME
    frames = frames_of(result, 3)
    assert frames[1].data == expected_frame(3, 1, 1, 2, (0xFFFF, 0, 0, 0, 0))
    assert frames[2].data == expected_frame(3, 2, 2, 3, (0, 0, 0, 0, 0))
