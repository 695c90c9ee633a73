# Bench export of the smoke case against the pcap, frame and file formats

import json
import re
from pathlib import Path

import pytest

from spec_lanes import read_expected
from spec_pcap import (PCAP_MICROSECOND, PREAMBLE, TIME_BASE_NS, ethernet_frame, frame_problems, pcap_bytes,
                       read_pcap, window_problems)
from spec_tools import BLOCKS, ROOT, build_folder, error_lines, run_tool

def export(name, out):
    return run_tool([ROOT / "model" / "export_case.py", "--out", out, "--blocks", BLOCKS, name], timeout=300)


def export_folder(out):
    found = sorted(Path(out).rglob("export.json"))
    assert len(found) == 1, f"{len(found)} export.json files under {out}"
    return found[0].parent


@pytest.fixture(scope="module")
def smoke_export():
    out = build_folder() / "export"
    if out.exists():
        for path in sorted(out.rglob("*"), reverse=True):
            path.rmdir() if path.is_dir() else path.unlink()
    result = export("smoke", out)
    assert result.returncode == 0, f"export of smoke failed:\n{result.stdout}{result.stderr}"
    return export_folder(out)


def read_frames_list(path):
    frames = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        items = line.split()
        assert items[0] == "frame" and len(items) == 6, f"frames.txt: cannot parse {line!r}"
        port, number = int(items[1]), int(items[2])
        frames[(port, number)] = tuple(float(item) for item in items[3:])
    return frames


def pcap_files(folder):
    files = {int(re.fullmatch(r"port(\d)\.pcap", path.name).group(1)): path
             for path in folder.glob("port*.pcap")}
    assert files, "no pcap file in the export"
    return files


def json_values(item):
    if isinstance(item, dict):
        return [value for key, inner in item.items() for value in json_values(key) + json_values(inner)]
    if isinstance(item, list):
        return [value for inner in item for value in json_values(inner)]
    return [item]


def test_export_lists_its_files(smoke_export):
    values = json_values(json.loads((smoke_export / "export.json").read_text()))
    assert "smoke" in values and BLOCKS in values
    for name in ["frames.txt", "strobes.txt", "registers.txt", "expected.txt"]:
        assert (smoke_export / name).is_file(), f"{name} missing"
        assert name in values, f"export.json does not list {name}"
    for port in pcap_files(smoke_export):
        assert f"port{port}.pcap" in values


def test_pcap_files_are_nanosecond_ethernet(smoke_export):
    total = 0
    for port, path in pcap_files(smoke_export).items():
        frames = read_pcap(path)
        print(f"port {port}: {len(frames)} frames")
        total += len(frames)
    assert total == 14


def test_every_frame_has_a_correct_fcs(smoke_export):
    for port, path in pcap_files(smoke_export).items():
        for number, (_, frame) in enumerate(read_pcap(path)):
            assert frame_problems(frame) == [], f"port {port} frame {number}"


def test_frame_windows_hold_their_times(smoke_export):
    listed = read_frames_list(smoke_export / "frames.txt")
    stamps = {(port, number): stamp for port, path in pcap_files(smoke_export).items()
              for number, (stamp, _) in enumerate(read_pcap(path))}
    assert window_problems(listed, stamps) == []


# the checks themselves on files with one fault

GOOD_FRAME = ethernet_frame(bytes(range(60)))
PCAP_FAULTS = {
    "microsecond": lambda: pcap_bytes([(TIME_BASE_NS, GOOD_FRAME)], magic=PCAP_MICROSECOND),
    "link_type": lambda: pcap_bytes([(TIME_BASE_NS, GOOD_FRAME)], network=101),
    "cut_record": lambda: pcap_bytes([(TIME_BASE_NS, GOOD_FRAME)])[:-3],
}


def test_pcap_checks_pass_a_good_file(tmp_path):
    path = tmp_path / "good.pcap"
    path.write_bytes(pcap_bytes([(TIME_BASE_NS - 5, GOOD_FRAME), (TIME_BASE_NS + 70, GOOD_FRAME)]))
    frames = read_pcap(path)
    assert [stamp for stamp, _ in frames] == [TIME_BASE_NS - 5, TIME_BASE_NS + 70]
    assert frame_problems(frames[0][1]) == []
    listed = {(0, 0): (-5.0, -100.0, 50.0), (0, 1): (70.0, 0.0, 70.0)}
    assert window_problems(listed, {(0, 0): TIME_BASE_NS - 5, (0, 1): TIME_BASE_NS + 70}) == []


@pytest.mark.parametrize("fault", PCAP_FAULTS)
def test_pcap_check_sees_a_bad_file(tmp_path, fault):
    path = tmp_path / "bad.pcap"
    path.write_bytes(PCAP_FAULTS[fault]())
    with pytest.raises(AssertionError):
        read_pcap(path)


@pytest.mark.parametrize("frame", [GOOD_FRAME[:-1] + bytes([GOOD_FRAME[-1] ^ 1]), PREAMBLE + GOOD_FRAME,
                                   ethernet_frame(bytes(40)), b"\xff" + GOOD_FRAME[1:]],
                         ids=["fcs", "preamble", "runt", "address"])
def test_frame_check_sees_a_bad_frame(frame):
    assert frame_problems(frame)


@pytest.mark.parametrize("listed", [{(0, 0): (10.0, 20.0, 30.0)}, {(0, 0): (11.0, 0.0, 30.0)},
                                    {(0, 0): (10.0, 0.0, 30.0), (1, 0): (5.0, 0.0, 9.0)}, {}],
                         ids=["outside", "stamp", "extra_line", "missing_line"])
def test_window_check_sees_a_bad_list(listed):
    assert window_problems(listed, {(0, 0): TIME_BASE_NS + 10})


def read_strobes(folder):
    strobes = []
    for line in (folder / "strobes.txt").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            items = line.split()
            assert items[0] == "strobe" and len(items) == 3, f"strobes.txt: cannot parse {line!r}"
            strobes.append((float(items[1]), float(items[2])))
    return strobes


def test_strobes_start_at_the_first_honoured_strobe(smoke_export):
    strobes = read_strobes(smoke_export)
    assert len(strobes) == 5
    assert strobes[0][0] == 0
    assert all(later[0] > earlier[0] for earlier, later in zip(strobes, strobes[1:]))


def test_strobe_edges_that_are_ignored_are_exported(tmp_path):
    result = export("strobe_interval_edges", tmp_path / "export")
    assert result.returncode == 0, result.stderr
    strobes = read_strobes(export_folder(tmp_path / "export"))
    assert len(strobes) == 7
    assert strobes[0][0] == 0
    sclk_ns = 20 / 3
    intervals = [5357, 5200, 5201, 5199, 158, 5357]
    for number, (interval, earlier, later) in enumerate(zip(intervals, strobes, strobes[1:])):
        assert abs(later[0] - earlier[0] - interval * sclk_ns) < 1, f"edge {number + 1} at {later[0]} ns"
    assert strobes[4][1] < strobes[3][1] == strobes[5][1]


def test_register_script_holds_the_timed_writes(smoke_export):
    actions = []
    for line in (smoke_export / "registers.txt").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(write|read|poll|wait)\s+(\S+)(.*)", line)
        assert match, f"registers.txt: cannot parse {line!r}"
        actions.append(match.groups())
    writes = {name: rest for action, name, rest in actions if action == "write"}
    for name in ["GAIN[0][1]", "PHASE[2]"]:
        assert name in writes, f"registers.txt does not write {name}"
        assert re.fullmatch(r"\s+\S+\s+before\s+(strobe\s+\d+|frame\s+\d+\s+\d+)", writes[name]), writes[name]
    assert re.fullmatch(r"\s+(759246145|0x2D412D41)\s.*", writes["GAIN[0][1]"], re.IGNORECASE)


def test_expected_output_is_the_model_file(smoke_export, smoke_case):
    exported = read_expected(smoke_export / "expected.txt")
    model = read_expected(smoke_case / "expected_output.txt")
    assert exported == model


@pytest.mark.parametrize("name", ["link_loss_committed", "rejoin", "tx_reset_mid_frame", "sdram_reset_mid_read"])
def test_case_that_a_bench_cannot_make_is_refused(tmp_path, name):
    result = export(name, tmp_path / "export")
    assert result.returncode != 0
    assert error_lines(result) or result.stdout.strip(), "refused without a reason"
    assert not list((tmp_path / "export").rglob("*.pcap")), "a refused export left pcap files"
