# Trace reads at the USB pins against the model

import os
import subprocess
import sys

import pytest

import trace_bench
from dlrx_bench.trace import TraceError, decode_read


def decoded_reads(run):
    """Each read of a case with its decode and the model's records."""
    assert run.problem is None, run.problem
    found = []
    for number, read in enumerate(run.reads, 1):
        try:
            decoded = decode_read(read.data, read.first)
        except TraceError as error:
            pytest.fail(f"{run.name} read {number} (tag {read.tag}): {error}")
        records = trace_bench.model_records(run.result, read.content) if read.content else []
        found.append((read, decoded, records))
    return found


def check_case(run):
    for number, (read, decoded, records) in enumerate(decoded_reads(run), 1):
        problems = trace_bench.check_read(read, decoded, run.drops_allowed, records)
        print(f"{run.name} read {number}: status {decoded['status']}, {decoded['words']} words from "
              f"{read.first}, {len(decoded['records'])} whole records, leading {decoded['leading_partial']}, "
              f"cut {decoded['cut_tail']}, {len(problems)} differences")
        assert not problems, f"{run.name} read {number}:\n" + "\n".join(problems[:10])


@pytest.mark.parametrize("name", trace_bench.TRACE_CASES)
def test_pin_bytes_decode_to_model_records(case_runs, name):
    check_case(case_runs[name])


def test_partial_reads_of_trace_full(case_runs):
    (_, first_read, _), (_, last_read, _) = decoded_reads(case_runs["trace_full"])
    assert first_read["cut_tail"] is not None and first_read["leading_partial"] is None
    assert last_read["leading_partial"] is not None and last_read["first_word"] > 0
    assert last_read["cut_tail"] is None


def test_sdram_reset_mid_read_reports_trailer_reason(case_runs):
    (_, decoded, _), *_ = decoded_reads(case_runs["sdram_reset_mid_read"])
    assert decoded["trailer"] == {"stream_status": 1, "reason": "sdram reset"}
    assert decoded["zero_tail"] is not None and decoded["zero_tail"]["words"] > 0


def test_model_check_sees_a_changed_byte(case_runs):
    read, decoded, records = decoded_reads(case_runs["trace_outcomes"])[0]
    section = next(r for r in decoded["records"] if r["type"] == "section" and r["section_bytes"] > 16)

    # flip a payload bit, which still parses
    at = 8 + 4 * (section["word"] - read.first) + 4 + 14
    changed = bytearray(read.data)
    changed[at] ^= 0x01
    bad = trace_bench.Read(read.first, read.count, read.tag, stream_status=read.stream_status,
                           content=read.content, data=bytes(changed))
    problems = trace_bench.check_read(bad, decode_read(bad.data, bad.first), False, records)
    assert any("bytes" in problem for problem in problems), problems


def test_corrupted_record_fails(case_runs, tmp_path):
    read, decoded, _ = decoded_reads(case_runs["trace_outcomes"])[0]
    second = decoded["records"][1]

    # set a reserved bit in the first word of the second record
    at = 8 + 4 * (second["word"] - read.first) + 2
    changed = bytearray(read.data)
    changed[at] |= 0x10
    path = tmp_path / "corrupted.bin"
    path.write_bytes(bytes(changed))
    done = subprocess.run([sys.executable, "-m", "dlrx_bench.trace", str(path)], capture_output=True, text=True,
                          env=dict(os.environ, PYTHONPATH=str(trace_bench.ROOT / "bench")))
    print(done.stderr)
    assert done.returncode == 1
    assert f"word {second['word']}" in done.stderr and "does not parse where a record is due" in done.stderr


def test_boundary_rule_at_every_start_word(case_runs):
    # Reads of up to 400 words from every word of the streams read from word 0,
    # whose records were checked against the model above
    checked = 0
    for name in ("trace_outcomes", "trace_overflow", "trace_fifo_overflow", "sdram_reset_mid_capture",
                 "trace_rate_one_block"):
        for read, decoded, _ in decoded_reads(case_runs[name]):
            if read.first != 0 or not decoded["records"]:
                continue
            words = read.data[8:-4]
            starts = [record["word"] for record in decoded["records"]]
            for first in range(decoded["resume_word"]):
                end = min(first + 400, decoded["resume_word"])
                part = read.data[:4] + (end - first).to_bytes(4, "big") + words[4 * first:4 * end] + read.data[-4:]
                result = decode_read(part, first)
                boundary = next((start for start in starts if start >= first), end)
                expected = None if boundary == first else {"word": first, "words": min(boundary, end) - first}
                assert result["leading_partial"] == expected, f"{name}, read from word {first}"
                checked += 1
    print(f"{checked} reads from every start word")
