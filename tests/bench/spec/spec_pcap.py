# Pcap and Ethernet frame checks of the bench export tests

import struct
import zlib

PCAP_NANOSECOND = 0xA1B23C4D
PCAP_MICROSECOND = 0xA1B2C3D4
LINKTYPE_ETHERNET = 1
TIME_BASE_NS = 1_000_000_000
UNIT_ADDRESS = bytes.fromhex("02444C525800")
ETHERTYPE = bytes.fromhex("88B5")
PREAMBLE = bytes.fromhex("55555555555555D5")


def read_pcap(path):
    """Time stamps in ns and frames of a nanosecond Ethernet pcap; an assertion names what is wrong."""
    data = path.read_bytes()
    assert len(data) >= 24, f"{path.name}: no global header"
    for order in "<>":
        magic = struct.unpack(order + "I", data[:4])[0]
        if magic in (PCAP_NANOSECOND, PCAP_MICROSECOND):
            break
    else:
        raise AssertionError(f"{path.name}: magic {data[:4].hex()} is not a pcap magic")
    assert magic == PCAP_NANOSECOND, f"{path.name}: microsecond pcap, nanosecond expected"
    major, minor, _, _, snaplen, network = struct.unpack(order + "HHiIII", data[4:24])
    assert (major, minor) == (2, 4), f"{path.name}: version {major}.{minor}"
    assert network == LINKTYPE_ETHERNET, f"{path.name}: link type {network}"

    frames = []
    at = 24
    while at < len(data):
        assert at + 16 <= len(data), f"{path.name}: record header cut at byte {at}"
        seconds, nanoseconds, included, original = struct.unpack(order + "IIII", data[at:at + 16])
        assert nanoseconds < TIME_BASE_NS, f"{path.name}: {nanoseconds} ns in the fraction field"
        assert included == original <= snaplen, f"{path.name}: frame {len(frames)} stored in part"
        at += 16
        frame = data[at:at + included]
        assert len(frame) == included, f"{path.name}: frame {len(frames)} cut"
        at += included
        frames.append((seconds * TIME_BASE_NS + nanoseconds, frame))
    return frames


def frame_problems(frame):
    problems = []
    if frame.startswith(PREAMBLE):
        problems.append("holds its preamble")
    if not 64 <= len(frame) <= 1518:
        problems.append(f"{len(frame)} bytes")
    if frame[:6] != UNIT_ADDRESS or frame[12:14] != ETHERTYPE:
        problems.append(f"address {frame[:6].hex()} or Ethertype {frame[12:14].hex()}")
    if zlib.crc32(frame[:-4]) != int.from_bytes(frame[-4:], "little"):
        problems.append(f"FCS {frame[-4:].hex()}")
    return problems


def window_problems(listed, stamps):
    """Frames of frames.txt against the pcap time stamps of each port."""
    problems = []
    for (port, number), stamp in stamps.items():
        if (port, number) not in listed:
            problems.append(f"port {port} frame {number}: no line in frames.txt")
            continue
        time, earliest, latest = listed[(port, number)]
        if not earliest <= time <= latest:
            problems.append(f"port {port} frame {number}: {time} outside {earliest} to {latest}")
        if abs(stamp - TIME_BASE_NS - time) >= 1:
            problems.append(f"port {port} frame {number}: stamp {stamp}, time {time}")
    problems += [f"port {port} frame {number}: in no pcap" for port, number in sorted(set(listed) - set(stamps))]
    return problems


def ethernet_frame(payload):
    body = UNIT_ADDRESS + bytes.fromhex("020000000001") + ETHERTYPE + payload
    return body + zlib.crc32(body).to_bytes(4, "little")


def pcap_bytes(frames, magic=PCAP_NANOSECOND, network=LINKTYPE_ETHERNET):
    data = struct.pack("<IHHiIII", magic, 2, 4, 0, 0, 65535, network)
    for stamp, frame in frames:
        data += struct.pack("<IIII", stamp // TIME_BASE_NS, stamp % TIME_BASE_NS, len(frame), len(frame)) + frame
    return data
