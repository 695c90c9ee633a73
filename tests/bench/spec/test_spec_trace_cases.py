# Trace decoder on the words that the model expects in the SDRAM for the trace cases

import json

import pytest

from spec_records import record_fields, record_starts, response
from spec_tools import generated_case, run_tool

TRACE_CASES = ["trace_outcomes", "trace_full", "trace_overflow", "sdram_reset_mid_read", "trace_fifo_overflow"]


def model_trace(name):
    """SDRAM words from word 0, each decision word with the least cycle count of its range, and the reads."""
    folder = generated_case(name)
    words = []
    statuses = []
    for line in (folder / "expected_trace.txt").read_text().splitlines():
        items = line.split()
        if items[0] == "W":
            words.append(int(items[1], 16))
        elif items[0] == "D":
            words.append(int(items[1], 16) | int(items[2]))
        elif items[0] == "STATUS":
            statuses.append(int(items[1]))
    reads = []
    for line in (folder / "events.txt").read_text().splitlines():
        items = line.split()
        if items and items[0] == "TRACE_READ":
            reads.append((int(items[2]), int(items[3]), int(items[4])))
    assert len(reads) == len(statuses), f"{name}: {len(reads)} reads, {len(statuses)} status lines"
    return words, reads, statuses


def expected_read(words, starts, first, count):
    """What the decoder must report for words first to first + count - 1."""
    end = first + count
    inside = [start for start in starts if first <= start < end]
    whole = [start for start in inside if start + words[start] % 4096 <= end]
    cut = [start for start in inside if start + words[start] % 4096 > end]
    leading = (inside[0] if inside else end) - first
    return {
        "leading_partial": {"word": first, "words": leading} if leading else None,
        "cut_tail": {"word": cut[0], "words": end - cut[0]} if cut else None,
        "resume_word": whole[-1] + words[whole[-1]] % 4096 if whole else first,
        "records": [dict(record_fields(words, start), word=start) for start in whole],
    }


def assert_read(decoded, expected):
    for name in ["leading_partial", "cut_tail", "resume_word"]:
        assert decoded[name] == expected[name], name
    assert len(decoded["records"]) == len(expected["records"])
    for got, want in zip(decoded["records"], expected["records"]):
        for name, value in want.items():
            found = got[name].lower() if name == "bytes" else got[name]
            assert found == value, f"record at word {want['word']}: {name}"


@pytest.mark.parametrize("name", TRACE_CASES)
def test_reads_of_the_trace_cases(tmp_path, name):
    words, reads, statuses = model_trace(name)
    starts = record_starts(words)
    print(f"{name}: {len(words)} words, {len(starts)} records, reads {reads}")
    for (first, count, tag), status in zip(reads, statuses):
        read_words = words[first:first + count]
        assert len(read_words) == count
        expected = expected_read(words, starts, first, count)
        if status == 1:
            # Cut the stream as an sdram reset does, the rest of the words sent as zero, after a record
            # that ends in a word other than zero, so that the last whole record is known.
            ends = [record["word"] + words[record["word"]] % 4096 for record in expected["records"]]
            kept = max([end - first for end in ends if words[end - 1]], default=0)
            read_words = read_words[:kept] + [0] * (count - kept)
            expected = expected_read(words, starts, first, kept)
            assert expected["records"], f"{name}: no whole record to keep ahead of the zero words"
        path = tmp_path / f"read_{tag}.bin"
        path.write_bytes(response(read_words, tag=tag, stream_status=status))
        json_path = tmp_path / f"read_{tag}.json"
        result = run_tool(["-m", "dlrx_bench.trace", path, "--first-word", first, "--json", json_path])
        assert result.returncode == 0, result.stderr
        decoded = json.loads(json_path.read_text())
        assert decoded["tag"] == tag and decoded["trailer"]["stream_status"] == status
        records = expected["records"]
        if status == 1:
            assert [record["word"] for record in decoded["records"]] == [record["word"] for record in records]
        else:
            assert_read(decoded, expected)


@pytest.mark.parametrize("name", ["trace_outcomes", "trace_fifo_overflow"])
def test_reads_at_every_offset(name):
    from dlrx_bench.trace import decode_read

    words, _, _ = model_trace(name)
    starts = record_starts(words)
    checked = 0
    for first in range(0, min(len(words), 1500), 3):
        for count in (1, 7, 64, 400):
            count = min(count, len(words) - first)
            expected = expected_read(words, starts, first, count)
            decoded = decode_read(response(words[first:first + count]), first)
            try:
                assert_read(decoded, expected)
            except AssertionError as error:
                raise AssertionError(f"read of {count} words from word {first}: {error}") from None
            checked += 1
    print(f"{name}: {checked} reads checked")
