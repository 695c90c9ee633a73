# Live host sessions against the top-level testbench

import json
import re

import pytest

from conftest import Session, session_folder

TRIM_CODES = {0: 70, 5: 58, 12: 66}


def run_session(testbench, name, plusargs=()):
    """The bench session: trace capture and streamed read, lane trim, dump and a core reset."""
    folder = session_folder(name)
    session = Session(testbench, folder, plusargs)
    try:
        (folder / "ready.txt").write_text("# the SDRAM first\npoll TRACE_STATUS.ready 1 within 3000\n"
                                          "write T_GUARD 1200\n")
        (folder / "first_strobes.txt").write_text("wait 3600\n")
        (folder / "traffic.txt").write_text("wait 8000\n")
        session.host("run", folder / "ready.txt")
        session.host("trace", "setup", "--port", 0)
        session.host("trace", "start")

        # trim while symbols go out, so each mode change waits for one
        session.host("run", folder / "first_strobes.txt")
        trim = session.host("trim", "--mode", 3, *[f"{pair}={code}" for pair, code in TRIM_CODES.items()])
        session.host("run", folder / "traffic.txt")
        session.host("trace", "stop")
        streamed = session.host("trace", "read", 0, "all", "--chunk", 256, "--json", folder / "streamed.json")
        session.host("trace", "read", 0, "all", "--chunk", 100000, "--json", folder / "whole.json")
        session.host("dump", "--json", folder / "dump.json")
        lanes = session.host("read", "LANE_STATUS").stdout
        resets = session.host("reset", "lvds", "sdram").stdout
        after_resets = {name: session.host("read", name).stdout for name in ("TRACE_WORDS", "TRIM[0]", "LANE_STATUS")}
        session.host("reset", "core")
        after_reset = {name: session.host("read", name).stdout for name in ("T_GUARD", "TRIM[5]", "OUTPUT_MODE")}
        log = session.finish()
    finally:
        session.stop()
    return {"folder": folder, "streamed": json.loads((folder / "streamed.json").read_text()),
            "whole": json.loads((folder / "whole.json").read_text()),
            "dump": json.loads((folder / "dump.json").read_text()), "text": streamed.stdout, "lanes": lanes, "trim": trim.stdout,
            "after_reset": after_reset, "resets": resets, "after_resets": after_resets, "bytes": session.bytes_log.read_text(), "log": log}


@pytest.fixture(scope="module")
def sessions(testbench):
    return [run_session(testbench, name) for name in ("first", "second")]


def byte_log_difference(first, second):
    """The first line where two byte logs differ, or None."""
    lines = (first.splitlines(), second.splitlines())
    for number, (left, right) in enumerate(zip(*lines), 1):
        if left != right:
            return f"line {number}: {left!r} against {right!r}"
    if len(lines[0]) != len(lines[1]):
        return f"{len(lines[0])} lines against {len(lines[1])}"
    return None


def test_session_is_repeatable(sessions):
    first, second = sessions
    moved = [line for line in first["bytes"].splitlines() if " from " in line]
    print(f"byte log: {len(first['bytes'].splitlines())} lines, {len(moved)} bytes from the device")
    assert len(moved) > 4000
    assert byte_log_difference(first["bytes"], second["bytes"]) is None


def test_other_bridge_timing_changes_the_log(testbench, sessions):
    other = run_session(testbench, "other_seed", ("usb_seed=99",))
    difference = byte_log_difference(sessions[0]["bytes"], other["bytes"])
    print(f"with another bridge seed: {difference}")
    assert difference is not None


def test_streamed_read_resumes_after_whole_records(sessions):
    streamed, whole = sessions[0]["streamed"], sessions[0]["whole"]
    reads = streamed["reads"]
    print(f"streamed read: {len(reads)} reads of at most 256 words, {len(streamed['records'])} records")
    assert len(reads) > 2
    for before, after in zip(reads, reads[1:]):
        assert after["first_word"] == before["resume_word"] > before["first_word"]
        assert before["cut_tail"] is not None or before["resume_word"] == before["first_word"] + before["words"]
        assert after["leading_partial"] is None
    assert streamed["records"] == whole["records"]
    assert streamed["resume_word"] == whole["resume_word"] == streamed["words"]


def test_trace_agrees_with_counters(sessions):
    records, dump = sessions[0]["streamed"]["records"], sessions[0]["dump"]
    sections = [record for record in records if record["type"] == "section"]
    symbols = [record for record in records if record["type"] == "symbol"]
    print(f"trace: {len(sections)} section records, {len(symbols)} symbol records, TRACE_WORDS "
          f"{dump['TRACE_WORDS']}, TRACE_RECORDS {dump['TRACE_RECORDS']}")
    assert len(records) == dump["TRACE_RECORDS"] and dump["TRACE_DROPPED"] == 0
    assert sum(record.get("length", 6) for record in records) == dump["TRACE_WORDS"]
    assert {record["port"] for record in sections} == {0}
    assert sum(record["outcome"] == "accepted" for record in sections) == dump["SECTIONS_ACCEPTED[0]"] > 0
    assert len(symbols) == dump["STROBES_HONOURED"] == 5
    assert [record["sequence"] for record in symbols] == list(range(symbols[0]["sequence"],
                                                                    symbols[0]["sequence"] + 5))
    assert "section port 0" in sessions[0]["text"] and "symbol  sequence" in sessions[0]["text"]


def test_trim_ends_in_normal_mode_at_the_codes(sessions):
    result = sessions[0]
    print(result["trim"].strip())
    print(result["lanes"].strip())
    waits = [int(cycles) for cycles in re.findall(r"after (\d+) usb_clk cycles", result["trim"])]
    assert len(waits) == 3 and waits[0] > 300 and waits[2] > 300
    assert "mode=0 settled=1 moved=1" in result["lanes"]
    assert result["dump"]["LANE_STATUS"] & 0x33 == 0x30
    assert result["dump"]["STROBES_NOT_NORMAL"] >= 1
    assert result["dump"]["SYMBOLS_SENT"] + result["dump"]["STROBES_NOT_NORMAL"] + result["dump"]["FRAMER_MISS"] \
        == result["dump"]["STROBES_HONOURED"] == 5


def test_core_reset_keeps_trims(sessions):
    after = sessions[0]["after_reset"]
    print(after)
    assert after["T_GUARD"].startswith("T_GUARD = 0x000003E8")
    assert after["TRIM[5]"].startswith(f"TRIM[5] = 0x{TRIM_CODES[5] << 16 | TRIM_CODES[5]:08X}")
    assert after["OUTPUT_MODE"].startswith("OUTPUT_MODE = 0x00000000")


def test_lvds_and_sdram_reset(sessions):
    result = sessions[0]
    print(result["resets"].strip())
    print(result["after_resets"])
    assert "SDRAM initialized" in result["resets"]
    assert result["after_resets"]["TRACE_WORDS"].startswith("TRACE_WORDS = 0x00000000")
    assert result["after_resets"]["TRIM[0]"].startswith(f"TRIM[0] = 0x{TRIM_CODES[0] << 16 | TRIM_CODES[0]:08X}")
    assert "mode=0 settled=1 moved=1" in result["after_resets"]["LANE_STATUS"]
