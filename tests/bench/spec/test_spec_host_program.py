# Host program: script parse checks and the board transport without a bridge

import os
import re
import subprocess
import time

import pytest

from spec_tools import check_crash, error_lines, python_command, run_tool, tool_environment

GOOD_LINES = [
    "# trim two lanes and read back",
    "write OUTPUT_MODE 2",
    "poll LANE_STATUS 2 0x3 within 6000",
    "",
    "write TRIM[3] 70 before strobe 2",
    "write GAIN[0][1] 0x2D412D41 before frame 1 4",
    "read LANE_STATUS.mode 2",
    "read ID 0x444C5258",
    "read TRIM[3] 0x46 0x7F",
    "wait 100",
]
BAD_LINE_NUMBER = len(GOOD_LINES) + 1

BAD_LINES = {
    "unknown_action": ("frobnicate OUTPUT_MODE 1", "frobnicate"),
    "unknown_register": ("write NO_SUCH_REGISTER 1", "NO_SUCH_REGISTER"),
    "unknown_field": ("read LANE_STATUS.no_such_field 0", "no_such_field"),
    "index_out_of_range": ("write TRIM[14] 64", "TRIM[14]"),
    "second_index_out_of_range": ("write GAIN[4][0] 1", "GAIN[4][0]"),
    "value_not_a_number": ("write OUTPUT_MODE two", "two"),
    "value_too_wide": ("write CONTROL 0x100000000", "0x100000000"),
    "missing_value": ("write OUTPUT_MODE", "write OUTPUT_MODE"),
    "read_without_expected": ("read ID", "read ID"),
    "poll_without_within": ("poll LANE_STATUS 0x10 0x10", "poll LANE_STATUS 0x10 0x10"),
    "poll_cycles_not_a_number": ("poll LANE_STATUS 0x10 0x10 within soon", "soon"),
    "before_unknown_event": ("write OUTPUT_MODE 2 before symbol 3", "symbol"),
    "before_frame_without_number": ("write OUTPUT_MODE 2 before frame 1", "before frame 1"),
    "wait_without_cycles": ("wait", "wait"),
    "wait_negative": ("wait -5", "-5"),
    "read_extra_item": ("read ID 0x444C5258 0xFFFFFFFF extra", "extra"),
}


class Pipes:
    """Two named pipes that this side holds open for reading and writing but never serves."""

    def __init__(self, folder):
        self.paths = [folder / "to_testbench", folder / "from_testbench"]
        self.handles = []
        for path in self.paths:
            os.mkfifo(path)

            # Hold each pipe open both ways, so that the program's own open never blocks.
            self.handles.append(os.open(path, os.O_RDWR | os.O_NONBLOCK))

    def opened_by(self, pid):
        try:
            links = [os.readlink(f"/proc/{pid}/fd/{fd}") for fd in os.listdir(f"/proc/{pid}/fd")]
        except (FileNotFoundError, ProcessLookupError):
            return False
        return any(str(path) in links for path in self.paths)

    def bytes_written(self):
        count = 0
        for handle in self.handles:
            try:
                count += len(os.read(handle, 65536))
            except BlockingIOError:
                pass
        return count

    def close(self):
        for handle in self.handles:
            os.close(handle)


def run_on_pipes(pipes, arguments, timeout=30):
    """Run the host program on the pipes; return its result and whether it opened them."""
    command = python_command(["-m", "dlrx_bench", "--sim", *pipes.paths, *arguments])
    process = subprocess.Popen(command, env=tool_environment(), stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True)
    opened = False
    deadline = time.monotonic() + timeout
    while process.poll() is None and time.monotonic() < deadline and not opened:
        opened = pipes.opened_by(process.pid)
        time.sleep(0.02)
    if process.poll() is None:
        process.kill()
    stdout, stderr = process.communicate()
    result = subprocess.CompletedProcess(command, process.returncode, stdout, stderr)
    print(stderr[-2000:])
    opened = opened or pipes.bytes_written() > 0
    return result, opened


@pytest.fixture
def pipes(tmp_path):
    made = Pipes(tmp_path)
    yield made
    made.close()


def script(tmp_path, lines):
    path = tmp_path / "script.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def assert_names_the_line(result, bad_line, token):
    lines = error_lines(result)
    assert len(lines) == 1, f"expected a one-line error on stderr, got {lines}"
    message = lines[0]
    named = (token in message or bad_line in message
             or re.search(rf"line\s*{BAD_LINE_NUMBER}\b|:{BAD_LINE_NUMBER}\b", message))
    assert named, f"error {message!r} names neither line {BAD_LINE_NUMBER} nor {token!r}"


# script parse checks

def test_good_script_reaches_the_transport(tmp_path, pipes):
    result, opened = run_on_pipes(pipes, ["run", script(tmp_path, GOOD_LINES)], timeout=20)
    assert opened, f"the program ended (exit {result.returncode}) without opening the pipes: {result.stderr!r}"


@pytest.mark.parametrize("name", BAD_LINES)
def test_bad_script_line_stops_before_the_transport(tmp_path, pipes, name):
    bad_line, token = BAD_LINES[name]
    path = script(tmp_path, GOOD_LINES + [bad_line, "write OUTPUT_MODE 0"])
    result, opened = run_on_pipes(pipes, ["run", path])
    assert not opened, "the program opened the transport before it checked the whole script"
    check_crash(result.args, result)
    assert result.returncode != 0
    assert_names_the_line(result, bad_line, token)


def test_bad_script_line_with_the_board_transport(tmp_path):
    bad_line, token = BAD_LINES["unknown_register"]
    path = script(tmp_path, GOOD_LINES + [bad_line])
    result = run_tool(["-m", "dlrx_bench", "--ftdi", "run", path], timeout=60)
    assert result.returncode != 0
    assert_names_the_line(result, bad_line, token)


def test_missing_script_stops_before_the_transport(tmp_path, pipes):
    result, opened = run_on_pipes(pipes, ["run", tmp_path / "absent.txt"])
    assert not opened
    check_crash(result.args, result)
    assert result.returncode != 0 and len(error_lines(result)) == 1


def test_unknown_register_on_the_command_line(pipes):
    result, opened = run_on_pipes(pipes, ["read", "NO_SUCH_REGISTER"])
    assert not opened
    check_crash(result.args, result)
    assert result.returncode != 0 and len(error_lines(result)) == 1


# board transport without a bridge

def test_board_read_without_a_bridge_fails_clearly():
    result = run_tool(["-m", "dlrx_bench", "--ftdi", "read", "ID"], timeout=60)
    assert result.returncode != 0
    lines = error_lines(result)
    assert len(lines) == 1, f"expected a one-line error on stderr, got {lines}"
    assert re.search(r"ftdi|ft232|ft2232|bridge|usb|device", lines[0], re.IGNORECASE), lines[0]
