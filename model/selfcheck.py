#!/usr/bin/env python3
# Model self-check

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlrx_model import arith, frame, grid, lvds, section  # noqa: E402

failures = 0


def check(label, got, expected):
    global failures
    status = "ok" if got == expected else "FAIL"
    if got != expected:
        failures += 1
    print(f"{status:4} {label}: {got!r}" + ("" if got == expected else f", expected {expected!r}"))


# expansion examples
check("BFP w9 c1F3 p05", arith.bfp_expand(0x1F3, 9, 0x05), -416)
check("BFP w9 c1F3 p0C", arith.bfp_expand(0x1F3, 9, 0x0C), -32768)
check("BS w8 c25 s96", arith.bs_expand(0x25, 8, 96), 7104)
check("BS w8 c9C s200", arith.bs_expand(0x9C, 8, 200), -32768)
check("mu-law w8 cD6 p01", arith.mulaw_expand(0xD6, 8, 0x01), -2752)
check("mu-law largest magnitude", max(arith.mulaw_expand(c, w, 0) for w in range(6, 17)
                                      for c in range(1 << (w - 1))), 32636)
check("mu-law negative zero", arith.mulaw_expand(0x80, 8, 3), 0)
check("BFP upper nibble ignored", arith.bfp_expand(0x1F3, 9, 0xF5), -416)

# complex gain, worked example and corners worked out by hand from the formula
check("gain 45 degrees", arith.complex_gain(-416, 1000, 11585, 11585), (-1001, 413))
check("gain unity", arith.complex_gain(-32768, 32767, 16384, 0), (-32768, 32767))
check("gain saturates both ways", arith.complex_gain(32767, -32768, 32767, 0), (32767, -32768))
check("gain just inside", arith.complex_gain(16384, -16384, 32767, 0), (32767, -32767))
check("gain sum of 2^31", arith.complex_gain(-32768, -32768, -32768, -32768), (0, 32767))
check("gain sum of -2^31 + 2^17", arith.complex_gain(32767, 32767, -32768, -32768), (0, -32768))
check("gain halves round up", [arith.complex_gain(i, q, 8192, 8192) for i, q in ((1, 0), (0, 1), (-1, 0), (-3, 0))],
      [(1, 1), (0, 1), (0, 0), (-1, -1)])
check("gain of one code", [arith.complex_gain(i, i + 1, 1, 0) for i in (8191, -8193, 24575, -24577)],
      [(0, 1), (-1, 0), (1, 2), (-2, -1)])

# payload sizes
check("record w9 full", section.payload_length(1, 9, 0xFFF), 28)
check("record w6 full", section.payload_length(1, 6, 0xFFF), 19)
check("two-block pair w6", 12 + section.payload_length(2, 6, 0x003), 20)

# bank map is one to one and conflict free for the readout
for blocks in (128, 136):
    seen = set()
    for layer in range(4):
        for n in range(12 * blocks):
            seen.add(grid.bank_address(n, layer, blocks))
    check(f"map one to one at {blocks} blocks", len(seen), 4 * 12 * blocks)
    check(f"map fits 512 words at {blocks} blocks", max(a for _, a in seen) < 512, True)
    check(f"readout conflict free at {blocks} blocks",
          all(len({grid.bank_address(n, layer, blocks)[0] for layer in range(4)}) == 4
              for n in range(12 * blocks)), True)
check("RE 85 of layer 0 at 136 blocks", grid.bank_address(85, 0, 136), (8, 9))
check("RE 1536 of layer 0 at 136 blocks", grid.bank_address(1536, 0, 136), (0, 8))
check("one block uses twelve banks",
      all(len({grid.bank_address(12 * b + k, 0, 128)[0] for k in range(12)}) == 12 for b in range(128)), True)
check("four-block pattern hottest bank", max(
    sum(1 for b in range(4) for k in (0, 1, 2, 3, 8, 9, 10, 11) if (b + k) % 16 == bank)
    for bank in range(16)), 4)

# hot-bank section shapes of the traffic generator
import random  # noqa: E402

from dlrx_model.traffic import Mix  # noqa: E402

rng = random.Random(1)
pairs = [Mix({"shape": "hot_pair", "hot_bank": 9, "widths": [6]}, 128).section(rng, 1496) for _ in range(200)]
check("hot pair puts two REs in the hot bank", all(
    sum(1 for n, _, _, _ in s.res() if grid.bank_address(n, s.layer, 128)[0] == 9) == 2 for s in pairs), True)
check("hot pair is 20 bytes", {12 + s.payload_bytes() for s in pairs}, {20})

# merge words order by rank first, then by value
check("rank p3 port0", grid.rank(3, 0), 15)
check("rank p0 port3", grid.rank(0, 3), 0)
check("tie goes to port 0", grid.word(grid.rank(1, 0), -5, 0) > grid.word(grid.rank(1, 1), 100, 100), True)

# section round trip and malformed codes
sample = section.Section(section_id=7, symbol=279, layer=2, priority=1, method=1, width=9,
                         start=3, count=2, mask=0x801, params=[5, 0x1C],
                         codes=[(0x1F3, 1), (2, 3), (4, 5), (0x100, 0x0FF)])
encoded = section.encode_section(sample)
check("section length", len(encoded), 12 + 2 * 6)
decoded = section.decode_sections(encoded, 128)
check("section round trip", (decoded[0].codes, decoded[0].params), (sample.codes, sample.params))
check("code 3", section.decode_sections(encoded + bytes(5), 128)[-1].code, 3)
check("code 11", section.decode_sections(encoded[:-1], 128)[-1].code, 11)
wrong = bytearray(encoded)
wrong[2:4] = (280).to_bytes(2, "big")
check("code 4", section.decode_sections(bytes(wrong), 128)[0].code, 4)

# frames
built = frame.build_frame(frame.UNIT_ADDRESS, 0x020000000001, 5, encoded)
check("frame minimum size", len(built) - 8, 64)
check("frame good", frame.check_frame(built)[0], "good")
check("CRC residue", frame.fcs(built[8:]), 0x2144DF1C)
check("transport", frame.check_transport(frame.check_frame(built)[1])[:2], (0, 5))

# LVDS header
check("header word", hex(lvds.header_word(277, 3, 128, 1)),
      hex(0xA55A << 80 | 277 << 64 | 3 << 56 | 1536 << 32 | 1 << 16))
check("words per symbol", (lvds.words_per_symbol(128), lvds.words_per_symbol(136)), (2049, 2177))

# strobe decision at the minimum interval
from dlrx_model.receiver import Receiver  # noqa: E402
from dlrx_model.timing import CORE_NS  # noqa: E402

receiver = Receiver(128, 400e3)
for cycle in (4800, 10000, 15199, 15210, 20411):
    receiver.add_strobe(cycle, 2)
timeline = receiver.timeline()
check("honoured strobes", [slot.cycle for slot in timeline.slots], [4800, 10000, 15210, 20411])
check("ignored strobes", len(timeline.ignored), 1)
check("sequence counts", [slot.sequence for slot in timeline.slots], [1, 2, 3, 4])

# distance rule and cutoff
take = timeline.slots[1].take_ns
outcome = timeline.outcome_at
check("before the first strobe", outcome(0, 1, timeline.slots[0].take_ns - 100), ("early", None))
check("distance 1 before the cutoff", outcome(0, 2, take + 730 * CORE_NS), ("accepted", 2))
check("distance 1 at the cutoff", outcome(0, 2, take + 731 * CORE_NS), ("late", None))
check("distance 2", outcome(0, 3, take + 1500 * CORE_NS), ("accepted", 3))
check("distance 0", outcome(0, 1, take + 10), ("late", None))
check("distance 139", outcome(0, 140, take + 10), ("early", None))
check("distance 140", outcome(0, 141, take + 10), ("late", None))

# port states of a lost and rejoining port
receiver = Receiver(128, 600e3)
for k in range(8):
    receiver.add_strobe(4800 + 5357 * k, 4)
takes = [32073.3 + 35713.3 * k for k in range(8)]
receiver.add_clock_stop(2, takes[1] + 10000)
receiver.add_clock_start(2, takes[1] + 20000)
timeline = receiver.timeline()
episode = timeline.episodes[2][0]
check("join slot", episode.join_slot, 3)
check("up", timeline.accepting(2, takes[1] + 5000), (1, 2))
check("lost, no strobe", timeline.accepting(2, takes[1] + 15000), (1, 2))
check("lost, one strobe", timeline.accepting(2, takes[2] + 5000), (1,))
check("joined at the last strobe", timeline.accepting(2, takes[3] + 5000), (2,))
check("up again", timeline.accepting(2, takes[4] + 5000), (1, 2))
check("other ports", timeline.accepting(1, takes[3] + 5000), (1, 2))

# in-band link down: 1.6 us is a loss, 0.6 us is not
receiver = Receiver(128, 600e3)
for k in range(8):
    receiver.add_strobe(4800 + 5357 * k, 4)
receiver.add_link_status(1, takes[1] + 10000, False)
receiver.add_link_status(1, takes[1] + 11600, True)
receiver.add_link_status(3, takes[1] + 10000, False)
receiver.add_link_status(3, takes[1] + 10600, True)
timeline = receiver.timeline()
check("in-band loss", [(len(timeline.episodes[1]), timeline.episodes[1][0].join_slot), len(timeline.episodes[3])],
      [(1, 3), 0])

# status frame fields and FCS
from dlrx_model import status  # noqa: E402

sample = status.frame_bytes(bytes.fromhex("02444C525800"), 7, 2, 279, 0x9A, [1, 2, 3, 4, 70000])
check("status frame length", len(sample), 64)
check("status frame fields", sample[12:32].hex(), "88b52107000201179a000001000200030004ffff")
check("status frame FCS residue", frame.fcs(sample), 0x2144DF1C)

# trace records
from dlrx_model import trace  # noqa: E402

words = trace.section_record(1, bytes(range(1, 18)), trace.decision_word("malformed", 7, 511), (5, 9))
check("section record words", [hex(w) for w, _, _ in words],
      ["0x50110007", "0x1020304", "0x5060708", "0x90a0b0c", "0xd0e0f10", "0x11000000", "0x8fff0000"])
check("code 1 record", [hex(w) for w, _, _ in trace.section_record(3, b"", trace.decision_word("malformed", 1, 4), (0, 0))],
      ["0x70000002", "0x82040000"])

print("self-check", "passed" if not failures else f"failed ({failures})")
sys.exit(1 if failures else 0)
