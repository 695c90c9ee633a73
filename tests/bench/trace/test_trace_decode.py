# Trace decoder on streams built from the model's record layout

import json
import os
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

from dlrx_bench.trace import MAX_RECORD_WORDS, TraceError, decode_read
from dlrx_model.section import Section, encode_section
from dlrx_model.trace import decision_word, section_record, symbol_record

ROOT = Path(__file__).resolve().parents[3]


def section_bytes(section_id, symbol, count, width, mask):
    carried = bin(mask).count("1")
    section = Section(section_id=section_id, symbol=symbol, layer=1, priority=2, method=1, width=width,
                      start=3, count=count, mask=mask, params=[5 + block for block in range(count)],
                      codes=[(k % 7 - 3, 2 - k % 5) for k in range(count * carried)])
    return encode_section(section)


def section_words(data, outcome="accepted", code=0, symbol=5, cycles=100, port=1):
    decision = decision_word(outcome, code, symbol) | cycles
    return [word for word, _, _ in section_record(port, data, decision, (cycles, cycles))]


def symbol_words(sequence, symbol, counts):
    return symbol_record(SimpleNamespace(sequence=sequence, symbol=symbol), counts)


def capture():
    """Records of every kind, each as (words, fields that the decoder must give)."""
    big = section_bytes(0x1234, 7, 3, 9, 0xFFF)
    small = section_bytes(0x0042, 8, 1, 8, 0x003)
    header = bytes.fromhex("0101000945140301000F0000")
    return [
        (symbol_words(1, 6, [(3, 1), (0, 0), (65535, 2), (7, 0)]),
         {"type": "symbol", "sequence": 1, "symbol": 6, "accepted": [3, 0, 65535, 7], "dropped": [1, 0, 2, 0]}),
        (section_words(big, cycles=1234),
         {"type": "section", "port": 1, "section_bytes": len(big), "bytes": big.hex(), "outcome": "accepted",
          "code": 0, "symbol": 5, "cycles": 1234}),
        (section_words(b"", "malformed", 1, 511, 7), {"outcome": "malformed", "code": 1, "header": None}),
        (section_words(small, "late", symbol=279), {"outcome": "late", "symbol": 279}),
        (section_words(bytes(5), "malformed", 3), {"code": 3, "section_bytes": 5, "header": None}),
        (section_words(header, "malformed", 6), {"code": 6, "header": {
            "section_id": 0x0101, "symbol_number": 9, "layer": 1, "priority": 0, "method": 1, "width": 20,
            "start_block": 3, "block_count": 1, "re_mask": 0xF, "payload_length": 0}}),
        (section_words(small, "early", cycles=65535), {"outcome": "early", "cycles": 65535}),
        (symbol_words(2, 7, [(1, 0)] * 4), {"sequence": 2, "accepted": [1] * 4, "dropped": [0] * 4}),
        (section_words(small, "not_accepting", port=1), {"outcome": "not_accepting", "header": {
            "section_id": 0x42, "symbol_number": 8, "layer": 1, "priority": 2, "method": 1, "width": 8,
            "start_block": 3, "block_count": 1, "re_mask": 3, "payload_length": len(small) - 12}}),
    ]


def flat(records):
    words, bounds = [], []
    for record, _ in records:
        bounds.append((len(words), len(record)))
        words += record
    return words, bounds


def response(words, tag=7, stream_status=0):
    body = b"".join(word.to_bytes(4, "big") for word in words)
    return (bytes([0xB3, tag, 0, 0]) + len(words).to_bytes(4, "big") + body
            + bytes([0xBF, tag, stream_status, 0]))


def run_cli(*args):
    return subprocess.run([sys.executable, "-m", "dlrx_bench.trace", *map(str, args)], capture_output=True,
                          text=True, env=dict(os.environ, PYTHONPATH=str(ROOT / "bench")))


def test_whole_capture_from_word_zero():
    records = capture()
    words, bounds = flat(records)
    result = decode_read(response(words), 0)
    assert result["status"] == 0 and result["tag"] == 7 and result["words"] == len(words)
    assert result["trailer"] == {"stream_status": 0, "reason": None}
    assert result["leading_partial"] is None and result["cut_tail"] is None
    assert result["resume_word"] == len(words)
    assert [(r["word"], r["length"]) for r in result["records"]] == bounds
    for decoded, (_, fields) in zip(result["records"], records):
        assert {key: decoded[key] for key in fields} == fields


def test_every_start_and_end():
    words, bounds = flat(capture())
    starts = [start for start, _ in bounds]
    print(f"{len(words)} words, {len(bounds)} records")
    for first in range(len(words)):
        for end in range(first + 1, len(words) + 1):
            result = decode_read(response(words[first:end]), first)
            whole = [(s, n) for s, n in bounds if s >= first and s + n <= end]
            boundary = next((s for s in starts if s >= first), end)
            if boundary >= end:
                leading = {"word": first, "words": end - first}
            else:
                leading = {"word": first, "words": boundary - first} if boundary > first else None
            cut = next(({"word": s, "words": end - s} for s, n in bounds if first <= s < end < s + n), None)
            where = f"words {first} to {end - 1}"
            assert result["leading_partial"] == leading, where
            assert [(r["word"], r["length"]) for r in result["records"]] == whole, where
            assert result["cut_tail"] == cut, where
            assert result["resume_word"] == (whole[-1][0] + whole[-1][1] if whole else first), where


def test_aligned_read_starts_at_its_first_word():
    words, bounds = flat(capture())
    start = bounds[3][0]
    result = decode_read(response(words[start:]), start, aligned=True)
    assert result["leading_partial"] is None and result["records"][0]["word"] == start

    # a read that is not at a record fails when it says it is
    with pytest.raises(TraceError, match="does not parse where a record is due"):
        decode_read(response(words[start + 1:]), start + 1, aligned=True)


@pytest.mark.parametrize("where, mask, message", [
    (0, 0x00001000, "reserved bits 15:12"),
    (0, 0x00000001, "length 6 does not fit 17 section bytes"),
    (-1, 0xC0000000, "outcome 7"),
    (-1, 0x1E000000, "malformed code 15 with outcome late"),
    (-2, 0x00000001, "padding bytes"),
])
def test_corrupted_record_is_an_error(where, mask, message):
    words, bounds = flat(capture())
    start, length = bounds[3]
    words[start + where % length] ^= mask
    with pytest.raises(TraceError, match=message) as error:
        decode_read(response(words), 0)
    assert error.value.result["resume_word"] == start
    assert len(error.value.result["records"]) == 3

    # the same from inside the first record, with a whole record before the fault
    with pytest.raises(TraceError, match=f"word {start} .*{message}"):
        decode_read(response(words[2:]), 2)


def test_fault_in_the_first_record_of_a_read_inside_one():
    # A fault in the record after the first boundary cannot be told from the
    # leading partial, so it is taken into it
    words, bounds = flat(capture())
    start, length = bounds[1]
    words[start] ^= 0x00001000
    result = decode_read(response(words[2:]), 2)
    assert result["leading_partial"] == {"word": 2, "words": bounds[2][0] - 2}
    assert result["records"][0]["word"] == bounds[2][0]


def test_record_past_the_longest_start_is_an_error():
    # no first word can be found in the first 376 words of a run of payload
    words = [0x12345678] * (MAX_RECORD_WORDS + 10)
    with pytest.raises(TraceError, match="no record can begin in words 100 to 475"):
        decode_read(response(words), 100)


def test_sdram_reset_zero_tail():
    words, bounds = flat(capture())
    start, length = bounds[4]
    cut = start + 1
    streamed = words[:cut] + [0] * (len(words) - cut)
    result = decode_read(response(streamed, stream_status=1), 0)
    assert result["trailer"] == {"stream_status": 1, "reason": "sdram reset"}
    assert result["zero_tail"] == {"word": cut, "words": len(words) - cut}
    assert result["cut_tail"] == {"word": start, "words": 1}
    assert result["resume_word"] == start and len(result["records"]) == 4

    # without the reset in the trailer the zero words are an error
    with pytest.raises(TraceError, match="word 41 .* does not parse where a record is due"):
        decode_read(response(streamed), 0)

    # nothing at all before the reset
    result = decode_read(response([0] * 20, stream_status=1), 0)
    assert result["records"] == [] and result["zero_tail"] == {"word": 0, "words": 20}


def test_out_of_order_reason_names_the_trailer():
    words, _ = flat(capture())
    words[40], words[41] = words[41], words[40]
    data = response(words, stream_status=2)
    with pytest.raises(TraceError, match=r"stream status 2: byte out of order"):
        decode_read(data, 0)
    assert decode_read(response(flat(capture())[0], stream_status=3), 0)["trailer"]["reason"] == \
        "sdram reset, byte out of order"


@pytest.mark.parametrize("data, message", [
    (bytes.fromhex("B30700"), "fewer than the 8"),
    (bytes.fromhex("B107000000000000"), "not 0xB3"),
    (bytes.fromhex("B307000100000000BF070000"), "byte 3"),
    (bytes.fromhex("B307020000000000"), "status 2"),
    (bytes.fromhex("B307010000000004"), "count of 4"),
    (bytes.fromhex("B30700000000000112345678BF0700"), "the response has 15"),
    (bytes.fromhex("B307000000000000BE070000"), "not 0xBF"),
    (bytes.fromhex("B307000000000000BF080000"), "tag 0x08"),
    (bytes.fromhex("B307000000000000BF070400"), "bits above bit 1"),
])
def test_malformed_response(data, message):
    with pytest.raises(TraceError, match=message):
        decode_read(data, 0)


def test_header_only_responses():
    for status in (1, 3):
        result = decode_read(bytes([0xB3, 9, status, 0, 0, 0, 0, 0]), 0)
        assert result["status"] == status and result["records"] == [] and result["trailer"] is None
    empty = decode_read(bytes.fromhex("B309000000000000BF090000"), 0)
    assert empty["words"] == 0 and empty["records"] == [] and empty["resume_word"] == 0


def test_command_line(tmp_path):
    words, bounds = flat(capture())
    path = tmp_path / "read.bin"
    first = bounds[2][0] - 3
    path.write_bytes(response(words[first:]))
    out = tmp_path / "read.json"
    done = run_cli(path, "--first-word", first, "--json", out)
    print(done.stdout)
    assert done.returncode == 0, done.stderr
    assert f"leading partial record: 3 words from word {first}" in done.stdout
    result = json.loads(out.read_text())
    assert set(result) >= {"status", "tag", "first_word", "words", "trailer", "leading_partial", "cut_tail",
                           "resume_word", "records"}
    assert result == decode_read(response(words[first:]), first)

    # a corrupted record, then an unreadable file
    words[bounds[3][0]] |= 0x8000
    path.write_bytes(response(words))
    done = run_cli(path, "--json", out)
    assert done.returncode == 1
    assert f"word {bounds[3][0]}" in done.stderr and "does not parse where a record is due" in done.stderr
    assert json.loads(out.read_text())["error"]
    done = run_cli(tmp_path / "missing.bin")
    assert done.returncode == 2 and "cannot read" in done.stderr
