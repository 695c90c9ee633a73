# Output check on the testbench's own lane capture

import io
import os
import subprocess
import sys
from pathlib import Path

import pytest

from dlrx_bench import output_check
from lane_capture_encoder import Capture, offset_header_counts

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import run_cases  # noqa: E402

BUILD = Path(os.environ.get("DLRX_BUILD", ROOT / "build")) / "output_check"
BLOCKS = 136
JOBS = os.environ.get("DLRX_JOBS", "2")

# short_sections carries four ports at line rate; the others add a miss, test patterns and open slots
SHORT_CASES = ["short_sections", "output_modes_strobes_discarded", "core_reset_mid_traffic",
               "lvds_reset_mid_symbol"]
RATE_CASES = ["rate_bfp9", "rate_short_sections"]


def newest_input(name):
    """Time of the newest file that a case's run depends on."""
    paths = [ROOT / "tests" / "cases" / f"{name}.json", ROOT / "tests" / "tb" / "run_cases.py"]
    for folder, pattern in [("rtl", "*.sv"), ("tests/tb", "*.sv"), ("model", "*.py")]:
        paths += (ROOT / folder).rglob(pattern)
    return max(path.stat().st_mtime for path in paths)


def run_passed(log):
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    return "tb: PASS" in lines and not any(line.startswith("tb: ERROR") for line in lines)


def captures(names, folder):
    """Run the cases in the testbench with a lane capture, unless a passing run is newer than every input.
    Return each case's folder, capture and whether the testbench passed it."""
    cases = folder / "cases"
    logs = folder / "logs"
    stale = [name for name in names
             if not ((logs / f"{name}.capture").is_file() and run_passed(logs / f"{name}.log")
                     and (logs / f"{name}.capture").stat().st_mtime > newest_input(name))]
    if stale:
        print(f"output check: generating and running {' '.join(stale)} at {BLOCKS} blocks in {folder}", flush=True)
        environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"), TMPDIR=os.environ.get("TMPDIR", "/tmp"))
        subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(cases), "--blocks",
                        str(BLOCKS)] + stale, env=environment, check=True)
        subprocess.run([sys.executable, str(ROOT / "tests" / "tb" / "run_cases.py"), "--build", str(folder),
                        "--cases", str(cases), "--models", str(run_cases.shared_models()), "--blocks", str(BLOCKS),
                        "--jobs", JOBS, "--capture"] + stale,
                       env=environment)
    else:
        print(f"output check: reusing the captures in {logs}", flush=True)
    return {name: (cases / name, logs / f"{name}.capture", run_passed(logs / f"{name}.log")) for name in names}


def run_check(expected, capture):
    out = io.StringIO()
    code = output_check.check(str(expected), str(capture), out=out)
    print(out.getvalue())
    return code, out.getvalue().splitlines()


def check_case(run):
    """Check a case's capture after the testbench has passed it, and return the verdict line."""
    case, capture, passed = run
    assert passed, f"the testbench failed {case.name}"
    code, lines = run_check(case / "expected_output.txt", capture)
    assert code == 0
    return lines[-1]


@pytest.fixture(scope="module")
def short_captures():
    return captures(SHORT_CASES, BUILD / "short")


@pytest.mark.parametrize("name", SHORT_CASES)
def test_short_case_capture(short_captures, name):
    assert check_case(short_captures[name]).endswith("PASS")


def editable_capture(run):
    """The expected output of a case, its capture to edit and the bit times of its header words."""
    case, path, _ = run
    capture = Capture()
    capture.times = output_check.read_capture(path)
    headers = [word.start for word in output_check.split_words(capture.times) if word.kind == "header"]
    return case / "expected_output.txt", capture, headers


def test_flipped_bit_in_testbench_capture(short_captures, tmp_path):
    expected, flipped, headers = editable_capture(short_captures["short_sections"])

    # flip lane 0 in the first bit of the first data word of slot 2, the sign of I of RE 0 in layer 0
    flipped.flip(headers[2] + 8, 0)
    code, lines = run_check(expected, flipped.write(tmp_path / "flipped.capture"))
    assert code == 1
    assert any(line.startswith("mismatch: slot 2 symbol 2 layer 0 RE 0 is (") and line.endswith("(lanes 0)")
               for line in lines)


def test_testbench_capture_with_counts_offset(short_captures, tmp_path):
    expected, shifted, headers = editable_capture(short_captures["short_sections"])

    # the counts of a bench that has honoured 192 strobes and missed one symbol before the case
    for header in headers:
        offset_header_counts(shifted.times, header, 192, 1)
    code, lines = run_check(expected, shifted.write(tmp_path / "offset.capture"))
    assert code == 0
    assert "lock: captured symbol 0 at bit time 22136 is slot 0 symbol 0, sequence offset 192, miss offset 1" in lines

    # the same with one header that keeps its own miss count
    offset_header_counts(shifted.times, headers[3], 0, -1)
    code, lines = run_check(expected, shifted.write(tmp_path / "offset_bad.capture"))
    assert code == 1
    assert "mismatch: slot 3 symbol 3 header miss count 0, expected 1" in lines


@pytest.fixture(scope="module")
def rate_captures():
    return captures(RATE_CASES, BUILD / "rate")


@pytest.mark.full
@pytest.mark.parametrize("name", RATE_CASES)
def test_rate_case_capture(rate_captures, name):
    assert check_case(rate_captures[name]).startswith("total: 31 symbols compared, 0 with differences")
