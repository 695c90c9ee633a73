# Trace decoder against reads written from the record and command formats

import json

import pytest

from spec_records import response, section, section_header, section_record, stream, symbol_record
from spec_tools import run_tool

DECODED, NOT_PARSED, UNREADABLE = 0, 1, 2
PORT = 2
FIRST_WORD = 5000


def decode(data, tmp_path, first_word=FIRST_WORD, json_out=True):
    read_path = tmp_path / "read.bin"
    read_path.write_bytes(data)
    arguments = ["-m", "dlrx_bench.trace", read_path, "--first-word", first_word]
    json_path = tmp_path / "read.json"
    if json_out:
        arguments += ["--json", json_path]
    result = run_tool(arguments, timeout=60)
    print(result.stdout[-3000:])
    print(result.stderr[-3000:])
    decoded = None
    if json_out and result.returncode == DECODED:
        decoded = json.loads(json_path.read_text())
    return result, decoded


def assert_records(decoded, records, starts, first_word=FIRST_WORD):
    found = decoded["records"]
    assert len(found) == len(records), f"{len(found)} records decoded, {len(records)} written"
    for record, start, got in zip(records, starts, found):
        assert got["word"] == first_word + start
        for name, value in record.fields.items():
            if name == "bytes":
                assert got[name].lower() == value, f"record at word {got['word']}: bytes"
            else:
                assert got[name] == value, f"record at word {got['word']}: {name}"


def every_kind():
    return [
        symbol_record(1, 511, [0, 0, 0, 0], [0, 0, 0, 0]),
        section_record(PORT, section(1, 1), "accepted", 0, 0, 1234),
        section_record(PORT, section(53, 2), "accepted", 0, 279, 65535),
        section_record(PORT, section(2, 3, symbol=17, layer=0, priority=3), "late", 0, 17, 3012),
        section_record(PORT, section(1, 4, width=6, symbol=20), "early", 0, 18, 7),
        symbol_record(0x2A, 19, [3, 65535, 0, 12], [1, 0, 65535, 2]),
        section_record(PORT, section(3, 5, width=16, mask=0x00F, start=10), "not_accepting", 0, 19, 40000),
        section_record(PORT, section_header(method=0), "malformed", 5, 19, 512),
        section_record(PORT, section_header(payload_length=1400), "malformed", 11, 19, 600),
        section_record(PORT, bytes([0x12, 0x34, 0x00, 0x05, 0x04, 0x09, 0x00]), "malformed", 3, 19, 700),
        section_record(PORT, b"", "malformed", 1, 19, 800),
        section_record(PORT, b"", "malformed", 2, 19, 900),
        symbol_record(0xFF, 20, [1, 2, 3, 4], [5, 6, 7, 8]),
    ]


# the writer itself

def test_writer_follows_the_record_layout():
    record = section_record(3, bytes([0x11, 0x22, 0x33, 0x44, 0x55]), "malformed", 3, 300, 65535)
    assert record.words == [0x7005_0004, 0x1122_3344, 0x5500_0000, 0x872C_FFFF]
    symbol = symbol_record(0xC3, 279, [1, 2, 3, 4], [5, 6, 7, 0xFFFF])
    assert symbol.words == [0x8000_0006, 0xC300_0117, 0x0001_0005, 0x0002_0006, 0x0003_0007, 0x0004_FFFF]
    data = response([0x0102_0304], tag=0x77)
    assert data == bytes([0xB3, 0x77, 0, 0, 0, 0, 0, 1, 1, 2, 3, 4, 0xBF, 0x77, 0, 0])


# whole records

def test_whole_records_of_each_kind_decode(tmp_path):
    records = every_kind()
    words, starts = stream(records)
    result, decoded = decode(response(words, tag=0x5C), tmp_path)
    assert result.returncode == DECODED
    assert decoded["status"] == 0 and decoded["tag"] == 0x5C
    assert decoded["first_word"] == FIRST_WORD and decoded["words"] == len(words)
    assert decoded["trailer"]["stream_status"] == 0
    assert decoded["leading_partial"] is None and decoded["cut_tail"] is None
    assert decoded["resume_word"] == FIRST_WORD + len(words)
    assert_records(decoded, records, starts)


@pytest.mark.parametrize("port", [0, 1, 3])
def test_port_field_decodes(tmp_path, port):
    records = [section_record(port, section(1, port), "late", 0, 100, 99), symbol_record(4, 5, [0] * 4, [0] * 4)]
    words, starts = stream(records)
    result, decoded = decode(response(words), tmp_path)
    assert result.returncode == DECODED
    assert_records(decoded, records, starts)


def test_text_output_without_json(tmp_path):
    words, _ = stream(every_kind())
    result, _ = decode(response(words), tmp_path, json_out=False)
    assert result.returncode == DECODED
    assert len(result.stdout.splitlines()) >= len(every_kind())


def test_api_gives_the_same_dictionary(tmp_path):
    from dlrx_bench.trace import decode_read

    words, _ = stream(every_kind())
    data = response(words)
    result, decoded = decode(data, tmp_path)
    assert result.returncode == DECODED
    assert decode_read(data, FIRST_WORD) == decoded


def test_empty_read_decodes(tmp_path):
    result, decoded = decode(response([]), tmp_path)
    assert result.returncode == DECODED
    assert decoded["records"] == [] and decoded["resume_word"] == FIRST_WORD


# reads that cut records

# A decision word of outcome early has type bits 01 and so looks like the start of a section record.
LEADING = {
    "section_tail": (section_record(PORT, section(7, 11), "accepted", 0, 40, 300), 9),
    "early_decision_word": (section_record(PORT, section(2, 12), "early", 0, 41, 0x0FFF), 4),
}


@pytest.mark.parametrize("name", LEADING)
def test_read_starting_inside_a_record_reports_a_leading_partial(tmp_path, name):
    cut, kept = LEADING[name]
    records = every_kind()
    words, starts = stream(records)
    result, decoded = decode(response(cut.words[-kept:] + words), tmp_path)
    assert result.returncode == DECODED
    assert decoded["leading_partial"] == {"word": FIRST_WORD, "words": kept}
    assert decoded["cut_tail"] is None
    assert_records(decoded, records, [start + kept for start in starts])


@pytest.mark.parametrize("kept", [1, 3, 18])
def test_read_ending_inside_a_section_record_reports_a_cut_tail(tmp_path, kept):
    records = every_kind()
    words, starts = stream(records)
    cut = section_record(PORT, section(2, 13), "late", 0, 42, 301)
    assert len(cut) == 19
    result, decoded = decode(response(words + cut.words[:kept]), tmp_path)
    assert result.returncode == DECODED
    tail = FIRST_WORD + len(words)
    assert decoded["cut_tail"] == {"word": tail, "words": kept}
    assert decoded["resume_word"] == tail
    assert decoded["leading_partial"] is None
    assert_records(decoded, records, starts)


def test_read_ending_inside_a_symbol_record_reports_a_cut_tail(tmp_path):
    records = every_kind()
    words, starts = stream(records)
    cut = symbol_record(9, 9, [1] * 4, [1] * 4)
    result, decoded = decode(response(words + cut.words[:5]), tmp_path)
    assert result.returncode == DECODED
    assert decoded["cut_tail"] == {"word": FIRST_WORD + len(words), "words": 5}
    assert decoded["resume_word"] == FIRST_WORD + len(words)
    assert_records(decoded, records, starts)


def test_first_256_words_of_a_376_word_record(tmp_path):
    record = section_record(PORT, section(53, 14), "accepted", 0, 3, 2000)
    assert len(record) == 376
    result, decoded = decode(response(record.words[:256]), tmp_path, first_word=0)
    assert result.returncode == DECODED
    assert decoded["records"] == []
    assert decoded["cut_tail"] == {"word": 0, "words": 256}
    assert decoded["resume_word"] == 0


def test_partial_at_both_ends(tmp_path):
    head = section_record(PORT, section(3, 15), "accepted", 0, 50, 50)
    tail = section_record(PORT, section(3, 16), "accepted", 0, 51, 51)
    records = every_kind()
    words, starts = stream(records)
    result, decoded = decode(response(head.words[-6:] + words + tail.words[:10]), tmp_path)
    assert result.returncode == DECODED
    assert decoded["leading_partial"] == {"word": FIRST_WORD, "words": 6}
    assert decoded["cut_tail"] == {"word": FIRST_WORD + 6 + len(words), "words": 10}
    assert decoded["resume_word"] == FIRST_WORD + 6 + len(words)
    assert_records(decoded, records, [start + 6 for start in starts])


# a stream cut by an sdram reset

def assert_sdram_reset(decoded):
    assert decoded["trailer"]["stream_status"] & 1
    reason = str(decoded["trailer"]["reason"]).lower()
    assert "sdram" in reason and "reset" in reason, f"reason {decoded['trailer']['reason']!r}"


def test_stream_cut_by_an_sdram_reset_reports_the_reason(tmp_path):
    records = every_kind()[:6]
    words, starts = stream(records)
    result, decoded = decode(response(words + [0] * 40, stream_status=1), tmp_path)
    assert result.returncode == DECODED
    assert_sdram_reset(decoded)
    assert_records(decoded, records, starts)


def test_stream_of_zero_words_after_an_sdram_reset(tmp_path):
    result, decoded = decode(response([0] * 64, stream_status=1), tmp_path, first_word=0)
    assert result.returncode == DECODED
    assert_sdram_reset(decoded)
    assert decoded["records"] == []


def test_zero_words_without_the_reset_status_do_not_parse(tmp_path):
    words, _ = stream(every_kind()[:6])
    result, _ = decode(response(words + [0] * 40), tmp_path)
    assert result.returncode == NOT_PARSED


# records that do not parse where a whole one is due

CORRUPTIONS = {
    "type_0": lambda word: word & 0x3FFF_FFFF,
    "type_3": lambda word: word | 0xC000_0000,
    "reserved_bits": lambda word: word | 0x0000_4000,
    "length_short": lambda word: (word & ~0xFFF) | 5,
    "length_zero": lambda word: word & ~0xFFF,
    "zero_word": lambda word: 0,
}


@pytest.mark.parametrize("corruption", CORRUPTIONS)
def test_corrupted_section_first_word_exits_1(tmp_path, corruption):
    records = every_kind()
    words, starts = stream(records)
    words[starts[3]] = CORRUPTIONS[corruption](words[starts[3]])
    result, _ = decode(response(words), tmp_path)
    assert result.returncode == NOT_PARSED


@pytest.mark.parametrize("change", ["length_7", "length_5", "port_1", "section_bytes"])
def test_corrupted_symbol_first_word_exits_1(tmp_path, change):
    records = every_kind()
    words, starts = stream(records)
    word = words[starts[5]]
    words[starts[5]] = {"length_7": word + 1, "length_5": word - 1, "port_1": word | 1 << 28,
                        "section_bytes": word | 4 << 16}[change]
    result, _ = decode(response(words), tmp_path)
    assert result.returncode == NOT_PARSED


def test_well_formed_section_of_the_wrong_length_exits_1(tmp_path):
    records = every_kind()
    data = bytearray(section(2, 3))
    data[10:12] = (60).to_bytes(2, "big")
    records[3] = section_record(PORT, bytes(data), "late", 0, 17, 3012)
    words, _ = stream(records)
    result, _ = decode(response(words), tmp_path)
    assert result.returncode == NOT_PARSED


def test_decision_word_with_an_undefined_outcome_exits_1(tmp_path):
    records = every_kind()
    words, starts = stream(records)
    decision = starts[3] + len(records[3]) - 1
    words[decision] |= 7 << 29
    result, _ = decode(response(words), tmp_path)
    assert result.returncode == NOT_PARSED


def test_corrupted_record_at_word_0_exits_1(tmp_path):
    words, _ = stream(every_kind())
    words[0] = 0x0123_4567
    result, _ = decode(response(words), tmp_path, first_word=0)
    assert result.returncode == NOT_PARSED


# malformed responses and files

MALFORMED = {
    "command_read_register": lambda data: bytes([0xB1]) + data[1:],
    "command_unknown": lambda data: bytes([0xB0]) + data[1:],
    "trailer_marker": lambda data: data[:-4] + bytes([0xBE]) + data[-3:],
    "trailer_tag": lambda data: data[:-3] + bytes([data[-3] ^ 1]) + data[-2:],
    "trailer_missing": lambda data: data[:-4],
    "count_too_large": lambda data: data[:4] + (int.from_bytes(data[4:8], "big") + 1).to_bytes(4, "big") + data[8:],
    "count_too_small": lambda data: data[:4] + (int.from_bytes(data[4:8], "big") - 1).to_bytes(4, "big") + data[8:],
    "short_header": lambda data: data[:6],
}


@pytest.mark.parametrize("change", MALFORMED)
def test_malformed_response_exits_1(tmp_path, change):
    words, _ = stream(every_kind())
    data = MALFORMED[change](response(words))
    result, _ = decode(data, tmp_path)
    assert result.returncode == NOT_PARSED


def test_unreadable_file_exits_2(tmp_path):
    result = run_tool(["-m", "dlrx_bench.trace", tmp_path / "absent.bin", "--first-word", 0])
    assert result.returncode == UNREADABLE
