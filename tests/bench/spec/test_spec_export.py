# Bench export of the smoke case against the pcap, frame and file formats

import json
import re
import struct
import zlib
from pathlib import Path

import pytest

from spec_lanes import read_expected
from spec_tools import BLOCKS, ROOT, build_folder, error_lines, run_tool

PCAP_NANOSECOND = 0xA1B23C4D
PCAP_MICROSECOND = 0xA1B2C3D4
LINKTYPE_ETHERNET = 1
TIME_BASE_NS = 1_000_000_000
UNIT_ADDRESS = bytes.fromhex("02444C525800")
ETHERTYPE = bytes.fromhex("88B5")
PREAMBLE = bytes.fromhex("55555555555555D5")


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


def read_pcap(path):
    data = path.read_bytes()
    assert len(data) >= 24, f"{path.name}: no global header"
    for order in "<>":
        magic = struct.unpack(order + "I", data[:4])[0]
        if magic in (PCAP_NANOSECOND, PCAP_MICROSECOND):
            break
    else:
        pytest.fail(f"{path.name}: magic {data[:4].hex()} is not a pcap magic")
    assert magic == PCAP_NANOSECOND, f"{path.name}: microsecond pcap, nanosecond expected"
    major, minor, _, _, snaplen, network = struct.unpack(order + "HHiIII", data[4:24])
    assert (major, minor) == (2, 4)
    assert network == LINKTYPE_ETHERNET, f"{path.name}: link type {network}"

    frames = []
    at = 24
    while at < len(data):
        assert at + 16 <= len(data), f"{path.name}: record header cut at byte {at}"
        seconds, nanoseconds, included, original = struct.unpack(order + "IIII", data[at:at + 16])
        assert nanoseconds < TIME_BASE_NS, f"{path.name}: {nanoseconds} ns in the fraction field"
        assert included == original <= snaplen, f"{path.name}: frame {len(frames)} stored in part"
        at += 16
        frame = data[at:at + included]
        assert len(frame) == included, f"{path.name}: frame {len(frames)} cut"
        at += included
        frames.append((seconds * TIME_BASE_NS + nanoseconds, frame))
    return frames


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


def test_export_lists_its_files(smoke_export):
    description = json.loads((smoke_export / "export.json").read_text())
    assert description.get("name") == "smoke"
    assert description.get("blocks") == BLOCKS
    text = json.dumps(description)
    for name in ["frames.txt", "strobes.txt", "registers.txt", "expected.txt"]:
        assert (smoke_export / name).is_file(), f"{name} missing"
        assert name in text, f"export.json does not list {name}"
    for port in pcap_files(smoke_export):
        assert f"port{port}.pcap" in text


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
            assert not frame.startswith(PREAMBLE), f"port {port} frame {number} holds its preamble"
            assert 64 <= len(frame) <= 1518, f"port {port} frame {number}: {len(frame)} bytes"
            assert frame[:6] == UNIT_ADDRESS and frame[12:14] == ETHERTYPE
            fcs = int.from_bytes(frame[-4:], "little")
            assert zlib.crc32(frame[:-4]) == fcs, f"port {port} frame {number}: FCS {frame[-4:].hex()}"


def test_frame_windows_hold_their_times(smoke_export):
    listed = read_frames_list(smoke_export / "frames.txt")
    seen = set()
    for port, path in pcap_files(smoke_export).items():
        for number, (stamp, _) in enumerate(read_pcap(path)):
            assert (port, number) in listed, f"frames.txt has no line for port {port} frame {number}"
            seen.add((port, number))
            time, earliest, latest = listed[(port, number)]
            assert earliest <= time <= latest, f"port {port} frame {number}: {time} outside {earliest} to {latest}"
            assert earliest < latest
            assert abs(stamp - TIME_BASE_NS - time) < 1, f"port {port} frame {number}: stamp {stamp}, time {time}"
    assert seen == set(listed), f"frames.txt lists frames that no pcap holds: {sorted(set(listed) - seen)}"


def test_strobes_start_at_the_first_honoured_strobe(smoke_export):
    strobes = []
    for line in (smoke_export / "strobes.txt").read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            items = line.split()
            assert items[0] == "strobe" and len(items) == 3, f"strobes.txt: cannot parse {line!r}"
            strobes.append((float(items[1]), float(items[2])))
    assert len(strobes) == 5
    assert strobes[0][0] == 0
    assert all(later[0] > earlier[0] for earlier, later in zip(strobes, strobes[1:]))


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


def test_link_loss_case_is_refused(tmp_path):
    result = export("link_loss_committed", tmp_path / "export")
    assert result.returncode != 0
    assert error_lines(result) or result.stdout.strip(), "refused without a reason"
    assert not list((tmp_path / "export").rglob("*.pcap")), "a refused export left pcap files"
