# Broken responses from the testbench

import pytest

from conftest import Session, session_folder

# kind of break: (host command, message on stderr)
BREAKS = {
    "opcode": (("read", "ID"), "unexpected response 0xB2 to read of ID (tag 1), expected 0xB1"),
    "tag": (("read", "TRIM[2]"), "wrong tag 91 in the response to read of TRIM[2] (tag 1), expected 1"),
    "silent": (("read", "LANE_STATUS"), "the link stopped answering: no response to read of LANE_STATUS (tag 1) "
                                        "within 240 usb_clk cycles"),
    "short": (("trace", "read", 0, 64), "short stream in the response to trace read of 64 words from word 0 "
                                        "(tag 1): 130 of 260 bytes after the header within 2348 usb_clk cycles"),
}


@pytest.mark.parametrize("kind", list(BREAKS))
def test_broken_response_stops_with_an_error(testbench, kind):
    command, message = BREAKS[kind]
    folder = session_folder(f"break_{kind}")
    response = 3 if command[0] == "trace" else 1
    session = Session(testbench, folder, (f"host_pipe_break={response}", f"host_pipe_break_kind={kind}"))
    try:
        if command[0] == "trace":
            # Capture a few records to read, with a fixed number of commands
            # ahead of the trace read, which is response 3
            (folder / "capture.txt").write_text("wait 2400\nwrite TRACE_CONTROL 1\nwait 6000\n"
                                                "write TRACE_CONTROL 0\nwait 3000\n")
            session.host("run", folder / "capture.txt")
        result = session.host(*command, code=3)
        log = session.finish()
    finally:
        session.stop()
    lines = result.stderr.strip().splitlines()
    print(f"{kind}: {lines}")
    assert len(lines) == 1 and lines[0].startswith("dlrx_bench: ") and message in lines[0]
    assert result.stdout.strip() == "" or "=" not in result.stdout
    assert f"tb: host pipe: response {response} " in log or f"stops answering from response {response}" in log
