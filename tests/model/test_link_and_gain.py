# In-band link loss, layer gain per section, and gain and phase limits

import zlib

import pytest

from dlrx_model import arith
from dlrx_model.receiver import Receiver

SCLK_NS = 20.0 / 3.0
FIRST_STROBE = 9000
INTERVAL = 5357
UNIT = bytes.fromhex("02444C525800")
SOURCE = bytes.fromhex("020000000001")

# Parse times after a strobe edge, clear of the cutoff 731 core cycles after the strobe
BEFORE_CUTOFF = 5000.0


def edge_ns(k):
    return (FIRST_STROBE + k * INTERVAL) * SCLK_NS


def receiver(strobes):
    rx = Receiver(duration_ns=edge_ns(strobes + 1))
    for k in range(strobes):
        rx.add_strobe(FIRST_STROBE + k * INTERVAL, 4)
    return rx


def distances_accepted(rx, port, k, offset=BEFORE_CUTOFF):
    t = edge_ns(k) + offset
    return tuple(d for d in (1, 2) if rx.outcome(port, (k + d) % 280, t, t)[0] == "accepted")


# Sections of BFP blocks with exponent 0, so each code is its value
def section(symbol, layer, start, mask, values, width, priority=0):
    """values[b] lists (I, Q) of the carried positions of block b in ascending order."""
    positions = bin(mask).count("1")
    record_bytes = 1 + (2 * width * positions + 7) // 8
    payload = b""
    for block in values:
        assert len(block) == positions
        bits = "".join(format(v & ((1 << width) - 1), f"0{width}b") for re in block for v in re)
        bits += "0" * (-len(bits) % 8)
        payload += bytes([0]) + int(bits, 2).to_bytes(len(bits) // 8, "big")
    assert len(payload) == record_bytes * len(values)
    return (bytes([0, 0]) + symbol.to_bytes(2, "big") + bytes([layer << 6 | priority << 4 | 1 << 2, width, start,
                                                                len(values)])
            + mask.to_bytes(2, "big") + len(payload).to_bytes(2, "big") + payload)


def frame(data, sequence):
    body = UNIT + SOURCE + bytes.fromhex("88B5") + bytes([0x10, sequence & 0xFF]) + len(data).to_bytes(2, "big")
    body += data + bytes(max(0, 60 - 18 - len(data)))
    return bytes.fromhex("55555555555555D5") + body + (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")


def grid_of(result, symbol):
    slots = [slot for slot in result.slots if slot.taken and slot.symbol == symbol]
    assert len(slots) == 1
    return slots[0].grid


# In-band link down for 2 us (100 core cycles) with RXC running is a loss. Up again for a whole symbol
# (1,786 cycles) from 7 us after strobe 1, the port is ready about 7 us after strobe 2 and joins at strobe 3.
def test_inband_link_down_is_a_loss():
    rx = receiver(8)
    rx.add_link_status(1, edge_ns(1) + 5000.0, False)
    rx.add_link_status(1, edge_ns(1) + 7000.0, True)

    assert distances_accepted(rx, 1, 1, 3500.0) == (1, 2)
    assert distances_accepted(rx, 1, 1, 11000.0) == (1, 2)
    assert distances_accepted(rx, 1, 2) == (1,)
    assert distances_accepted(rx, 1, 3) == (2,)
    assert distances_accepted(rx, 1, 4) == (1, 2)

    # Refused, not dropped as late or early
    t = edge_ns(2) + BEFORE_CUTOFF
    assert rx.outcome(1, 4, t, t)[0] == "not_accepting"

    # The other ports never notice
    for port in (0, 2, 3):
        for k in range(1, 6):
            assert distances_accepted(rx, port, k) == (1, 2)
    result = rx.run()
    assert [result.counter("LINK_LOSSES", port) for port in range(4)] == [0, 1, 0, 0]


# A dip of 0.8 us (40 core cycles) is ignored
def test_short_dip_is_ignored():
    rx = receiver(6)
    rx.add_link_status(2, edge_ns(1) + 5000.0, False)
    rx.add_link_status(2, edge_ns(1) + 5800.0, True)
    for k in range(1, 5):
        assert distances_accepted(rx, 2, k) == (1, 2)
    assert rx.run().counter("LINK_LOSSES", 2) == 0


# Up from 2.3 us after strobe 2, the port has been up for 33.4 us at strobe 3, less than a symbol, so it
# joins at strobe 4
def test_rejoin_needs_a_whole_symbol_up():
    rx = receiver(8)
    rx.add_link_status(3, edge_ns(1) + 5000.0, False)
    rx.add_link_status(3, edge_ns(2) + 2300.0, True)
    assert distances_accepted(rx, 3, 2) == (1,)
    assert distances_accepted(rx, 3, 3) == ()
    assert distances_accepted(rx, 3, 4) == (2,)
    assert distances_accepted(rx, 3, 5) == (1, 2)
    assert rx.run().counter("LINK_LOSSES", 3) == 1


# A port lost again after it was ready but before the strobe does not join
def test_lost_before_the_strobe_does_not_join():
    rx = receiver(8)
    rx.add_link_status(0, edge_ns(1) + 5000.0, False)
    rx.add_link_status(0, edge_ns(1) + 7000.0, True)
    rx.add_link_status(0, edge_ns(2) + 20000.0, False)
    assert distances_accepted(rx, 0, 2) == (1,)
    assert distances_accepted(rx, 0, 3) == ()
    assert distances_accepted(rx, 0, 4) == ()


# A long link down loses the port once, and a frame sent while it is lost never reaches the grid
def test_frames_while_lost_are_not_seen():
    rx = receiver(6)
    rx.add_link_status(2, edge_ns(0) + 20000.0, False)
    data = section(3, 0, 10, 0x001, [[(5, 6)]], 9)
    rx.add_frame(2, edge_ns(1) + 4000.0, frame(data, 0))
    result = rx.run()
    assert result.counter("LINK_LOSSES", 2) == 1
    assert result.counter("FRAMES_GOOD", 2) == 0
    assert result.counter("SECTIONS_ACCEPTED", 2) == 0
    assert grid_of(result, 3)[0][120] == (0, 0)


# GAIN[0][1] = 0.5 is written while a 78-block section of port 0 and layer 1 is expanded. Its REs all keep
# the reset gain, and the next section of that port and layer takes the new one.
def test_gain_is_taken_once_per_section():
    rx = receiver(4)
    full = [[(20, -12)] * 12] * 78
    long = section(2, 1, 0, 0xFFF, full, 6)
    assert len(long) == 1494
    rx.add_frame(0, edge_ns(0) + 4000.0, frame(long, 0))

    # The frame is committed 16.2 us after the strobe and the header checked by about 18.5 us. At two REs
    # a cycle the 936 REs take 9.4 us, so the write lands while they are expanded.
    rx.add_write(edge_ns(0) + 22000.0, 0x044, 0x2000_0000, edge_ns(0) + 22500.0)

    rx.add_frame(0, edge_ns(0) + 30000.0, frame(section(2, 1, 100, 0xFFF, [[(20, -12)] * 12] * 2, 6), 1))
    rx.add_frame(1, edge_ns(0) + 30000.0, frame(section(2, 1, 110, 0x001, [[(20, -12)]], 6), 0))
    rx.add_frame(0, edge_ns(0) + 31000.0, frame(section(2, 0, 5, 0x001, [[(20, -12)]], 6), 2))
    result = rx.run()

    assert [record.gain_changes_inside for record in result.sections if record.port == 0] == [1, 0, 0]
    grid = grid_of(result, 2)

    # Layer 1 of port 0: (20 * 8,192 + 8,192) >> 14 = 10 and (-12 * 8,192 + 8,192) >> 14 = -6
    assert grid[1][:936] == [(20, -12)] * 936
    assert grid[1][1200:1224] == [(10, -6)] * 24
    assert grid[1][1320] == (20, -12)
    assert grid[0][60] == (20, -12)
    written = sum(1 for layer in grid for value in layer if value != (0, 0))
    assert written == 936 + 24 + 1 + 1


# Saturation and rounding of the complex multiply, I' = (I gi - Q gq + 8,192) >> 14 and
# Q' = (I gq + Q gi + 8,192) >> 14, at both limits
@pytest.mark.parametrize("i, q, gi, gq, expected", [
    (32767, 0, 16384, 0, (32767, 0)),            # 32,767.5 floored, no saturation
    (-32768, 0, -16384, 0, (32767, 0)),          # 32,768 saturates rather than wrapping
    (32767, 0, 16385, 0, (32767, 0)),            # 32,769
    (-32768, 0, 16384, 0, (-32768, 0)),          # -32,767.5 floored to the limit itself
    (-32768, 0, 16385, 0, (-32768, 0)),          # -32,769 saturates rather than wrapping
    (0, 32767, 16385, 0, (0, 32767)),            # Q' = 32,769
    (0, -32768, 16385, 0, (0, -32768)),          # Q' = -32,769
    (0, 32767, 0, -16385, (32767, 0)),           # I' = -Q gq = 32,769
    (0, 32767, 0, 16385, (-32768, 0)),           # I' = -32,768.4999 floored to -32,769
    (-32768, -32768, -32768, -32768, (0, 32767)),  # I' = 8,192 >> 14, Q' = 2^31 + 8,192 >> 14
    (-32768, 32767, -32768, 32767, (4, -32768)),   # I' = 73,727 >> 14, Q' = -131,067.5 floored
    (32767, 32767, 32767, 32767, (0, 32767)),
    (32767, -32768, 32767, -32768, (-4, -32768)),  # I' = (-65,535 + 8,192) >> 14 = -4
])
def test_gain_limits(i, q, gi, gq, expected):
    assert arith.complex_gain(i, q, gi, gq) == expected


@pytest.mark.parametrize("i, q, gi, gq, expected", [
    (3, 0, 8192, 0, (2, 0)),                     # 1.5 rounds up
    (-3, 0, 8192, 0, (-1, 0)),                   # -1.5 rounds up
    (5, 0, 8192, 0, (3, 0)),                     # 2.5
    (-5, 0, 8192, 0, (-2, 0)),                   # -2.5
    (0, 1, 8192, 0, (0, 1)),                     # Q' = 0.5
    (0, -1, 8192, 0, (0, 0)),                    # Q' = -0.5
    (0, -1, 8193, 0, (0, -1)),                   # Q' = -8,193 + 8,192 >> 14
    (1, 0, 0, 8192, (0, 1)),                     # Q' = I gq
    (0, 1, 0, 8192, (0, 0)),                     # I' = -0.5
    (0, 1, 0, 8193, (-1, 0)),                    # I' = -8,193 + 8,192 >> 14
])
def test_gain_rounding(i, q, gi, gq, expected):
    assert arith.complex_gain(i, q, gi, gq) == expected


# Gain and phase saturate on the way through the receiver, and an empty RE stays zero
def test_gain_and_phase_saturate_in_the_grid():
    rx = receiver(4)

    # GAIN[0][0] = (32,767, 32,767), PHASE[2] = (-32,768, 0), PHASE[3] = (0, -32,768)
    rx.add_write(10000.0, 0x040, 0x7FFF_7FFF)
    rx.add_write(14000.0, 0x108, 0x8000_0000)
    rx.add_write(18000.0, 0x10C, 0x0000_8000)

    # Symbol 2: port 0 layer 0 through the gain, port 1 layer 2 at the reset gain
    rx.add_frame(0, edge_ns(0) + 4000.0, frame(section(2, 0, 0, 0x003, [[(32767, 32767), (-32768, 0)]], 16), 0))
    rx.add_frame(1, edge_ns(0) + 4000.0, frame(section(2, 2, 3, 0x001, [[(1, -1)]], 16), 0))

    # Symbol 3: port 2 layer 3 at the reset gain
    rx.add_frame(2, edge_ns(1) + 4000.0, frame(section(3, 3, 7, 0x003, [[(-32768, -32768), (1000, -2000)]], 16),
                                               0))
    result = rx.run()

    # Gain: (0, 131,064) and (-65,535, -65,535) saturate to (0, 32,767) and (-32,768, -32,768). Phase
    # c = -32,768: (0, -65,535) and (65,536, 65,536) saturate, and (1, -1) gives (-1.5, 2.5) rounded to
    # (-2, 2).
    grid = grid_of(result, 2)
    assert grid[0][0] == (0, -32768)
    assert grid[0][1] == (32767, 32767)
    assert grid[2][36] == (-2, 2)
    assert sum(1 for layer in grid for value in layer if value != (0, 0)) == 3

    # Phase d = -32,768: I = -Q d, Q = I d, so (-32,768, -32,768) gives (-65,535.5, 65,536.5) floored and
    # saturated, and (1,000, -2,000) gives (-3,999.5, -1,999.5) floored
    grid = grid_of(result, 3)
    assert grid[3][84] == (-32768, 32767)
    assert grid[3][85] == (-4000, -2000)
    assert sum(1 for layer in grid for value in layer if value != (0, 0)) == 2
