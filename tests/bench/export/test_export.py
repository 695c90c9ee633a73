# Bench export and its replay in the testbench

import json
import math
import os
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import replay  # noqa: E402
import run_cases  # noqa: E402
from dlrx_model.export import Export, Refused  # noqa: E402
from dlrx_model.expected_output import expected_lines  # noqa: E402
from dlrx_model.receiver import Receiver  # noqa: E402
from dlrx_model.recipe import read_recipe  # noqa: E402
from dlrx_model.scenario import register_address  # noqa: E402

BUILD = Path(os.environ.get("DLRX_BUILD", ROOT / "build")).resolve() / "bench" / "export"
EXPORTS = BUILD / "exports"
CASES = BUILD / "cases"
BLOCKS = 136


def command(arguments):
    print("$ " + " ".join(str(a) for a in arguments), flush=True)
    done = subprocess.run([sys.executable] + [str(a) for a in arguments], capture_output=True, text=True,
                          env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    print(done.stdout + done.stderr, end="", flush=True)
    return done


def export(name):
    return command([ROOT / "model" / "export_case.py", "--out", EXPORTS, "--blocks", BLOCKS, name])


def replay_run(folder, name=None):
    arguments = [HERE / "replay.py", folder, "--out", CASES, "--build", BUILD, "--models", run_cases.shared_models(),
                 "--run"]
    return command(arguments + (["--name", name] if name else []))


def slot_lines(name):
    log = (BUILD / "logs" / f"{name}.log").read_text()
    return [line for line in log.splitlines() if line.startswith("tb: slot ")]


def exported(name):
    done = export(name)
    assert done.returncode == 0, done.stderr
    return EXPORTS / name


@pytest.fixture(scope="module")
def smoke():
    return exported("smoke")


# replays that must pass

def test_smoke_replays_with_its_timed_writes(smoke):
    script = (smoke / "registers.txt").read_text()
    assert "write GAIN[0][1] 0x2D412D41 before frame 0 " in script
    assert "write PHASE[2] 0x00004000 before strobe 2" in script
    assert "read GAIN[0][1] 0x2D412D41" in script
    done = replay_run(smoke)
    assert done.returncode == 0 and "PASS in the testbench" in done.stdout
    slots = slot_lines("smoke_replay")
    assert len(slots) == 5 and all(line.endswith(" 0 mismatches") for line in slots)


def test_strobe_interval_edges_replays():
    folder = exported("strobe_interval_edges")
    assert len(replay.read_strobes(folder / "strobes.txt")) == 7
    notes = json.loads((folder / "export.json").read_text())["notes"]
    assert any("oscillator" in note for note in notes)
    done = replay_run(folder)
    assert done.returncode == 0 and "7 strobes, 6 slots" in done.stdout
    assert len(slot_lines("strobe_interval_edges_replay")) == 6


def test_line_rate_case_replays_at_136():
    folder = exported("rate_bfp9")
    assert json.loads((folder / "export.json").read_text())["blocks"] == BLOCKS
    done = replay_run(folder)
    assert done.returncode == 0 and "PASS in the testbench" in done.stdout
    slots = slot_lines("rate_bfp9_replay")
    assert len(slots) == 31 and all("6528 REs decoded" in line and line.endswith(" 0 mismatches") for line in slots)


@pytest.mark.parametrize("name, script", [
    ("gain_phase_saturation", "write GAIN[1][1] 0x80000000 before frame 1 0"),
    ("wrap_symbol", "write SYMBOL_NEXT 0x00000115 before strobe 0"),
])
def test_case_with_writes_ahead_of_traffic_replays(name, script):
    folder = exported(name)
    assert script in (folder / "registers.txt").read_text()
    done = replay_run(folder)
    assert done.returncode == 0 and "PASS in the testbench" in done.stdout


@pytest.mark.parametrize("end", ["earliest", "latest"])
def test_smoke_replays_with_every_frame_at_one_end_of_its_window(smoke, end):
    folder = tampered(smoke, f"smoke_{end}")
    windows = replay.read_frames(folder / "frames.txt")
    for port in (0, 1):
        records = replay.read_pcap(folder / f"port{port}.pcap")
        times = []

        # move every frame to the end of its window that the frames around it allow, in pcap order
        order = range(len(records)) if end == "earliest" else range(len(records) - 1, -1, -1)
        for index in order:
            window = windows[(port, index)]
            if end == "earliest":
                wire = (len(records[index - 1][1]) + 20) * 8.0 * 1.0002 if index else 0.0
                t = max(window.earliest, times[-1] + wire) if times else window.earliest
            else:
                wire = (len(records[index][1]) + 20) * 8.0 * 1.0002
                t = min(window.latest, times[-1] - wire) if times else window.latest
            assert window.earliest <= t <= window.latest
            times.append(t)
        if end == "latest":
            times.reverse()
        times = [math.ceil(t) if end == "earliest" else math.floor(t) for t in times]
        records = [(replay.STAMP_OFFSET_NS + t, body) for t, (_, body) in zip(times, records)]
        (folder / f"port{port}.pcap").write_bytes(pcap_bytes(records))
        for index, t in enumerate(times):
            windows[(port, index)].t = t
    (folder / "frames.txt").write_text("".join(f"frame {p} {n} {w.t:.3f} {w.earliest:.3f} {w.latest:.3f}\n"
                                               for (p, n), w in sorted(windows.items())))
    done = replay_run(folder)
    assert done.returncode == 0 and "PASS in the testbench" in done.stdout


# replays that must fail

def tampered(source, name):
    folder = BUILD / "tampered" / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    return folder


def test_write_after_its_event_changes_the_output(smoke):
    folder = tampered(smoke, "phase_late")
    script = folder / "registers.txt"
    script.write_text(script.read_text().replace("before strobe 2", "before strobe 3"))
    done = replay_run(folder)
    assert done.returncode == 1
    assert any(line.startswith("tb: slot 2 ") and not line.endswith(" 0 mismatches") for line in slot_lines("phase_late_replay"))


def test_frame_past_its_window_changes_the_output(smoke):
    folder = tampered(smoke, "frame_late")

    # move the last frame of port 0 6 us past its latest time
    frames = (folder / "frames.txt").read_text().splitlines()
    last = max((line for line in frames if line.startswith("frame 0 ")), key=lambda line: int(line.split()[2]))
    words = last.split()
    moved = float(words[5]) + 6000.0
    assert "cutoff" in last.split("latest:")[1]
    frames[frames.index(last)] = f"frame 0 {words[2]} {moved:.3f} {words[4]} {moved + 100:.3f}"
    (folder / "frames.txt").write_text("\n".join(frames) + "\n")
    records = replay.read_pcap(folder / "port0.pcap")
    records[int(words[2])] = (replay.STAMP_OFFSET_NS + round(moved), records[int(words[2])][1])
    (folder / "port0.pcap").write_bytes(pcap_bytes(records))

    done = replay_run(folder)
    assert done.returncode == 1
    assert any(" mismatches" in line and not line.endswith(" 0 mismatches") for line in slot_lines("frame_late_replay"))


# refusals

def test_link_loss_is_refused():
    shutil.rmtree(EXPORTS / "link_loss_committed", ignore_errors=True)
    done = export("link_loss_committed")
    assert done.returncode != 0
    assert "REFUSED" in done.stderr and "RXC of port 1 stops" in done.stderr
    assert not (EXPORTS / "link_loss_committed").exists()


@pytest.mark.parametrize("name, reason", [
    ("inband_link_down", "in-band status"),
    ("malformed", "RX_ER"),
    ("core_reset_mid_traffic", "DOMAIN_RESET write"),
    ("gain_mid_section", "must come after frame 0"),
    ("symbol_next_running", "must come after strobe 0"),
    ("mdio_access", "MDIO write"),
    ("trace_fifo_overflow", "SDRAM write bursts"),
    ("output_modes_strobes_discarded", "test mode"),
])
def test_case_is_refused_with_its_reason(name, reason):
    with pytest.raises(Refused) as refusal:
        Export(name, dict(read_recipe(ROOT / "tests" / "cases", name), blocks=BLOCKS))
    print(f"{name}: {refusal.value}")
    assert reason in str(refusal.value)


# windows

def test_each_frame_at_either_end_of_its_window_keeps_the_output():
    case = dict(read_recipe(ROOT / "tests" / "cases", "smoke"), blocks=BLOCKS)
    bench = Export("smoke", case)
    original = bench.scenario.receiver
    wanted = expected_lines(bench.result)
    widths = set()
    for frame in bench.frames:
        widths.add(round(frame.latest - frame.earliest))

        # keep the frame between its neighbours, as a generator that sends the pcap in order must
        neighbours = [f for f in bench.frames if f.port == frame.port and abs(f.index - frame.index) == 1]
        low, high = frame.earliest, frame.latest
        for other in neighbours:
            if other.index < frame.index:
                low = max(low, other.start + (len(other.data) + 12) * 8.0 * 1.0002)
            else:
                high = min(high, other.start - (len(frame.data) + 12) * 8.0 * 1.0002)
        for start in (low, high):
            receiver = Receiver(original.blocks, original.duration_ns)
            receiver.ports = [type(p)(clock=p.clock, frames=list(p.frames)) for p in original.ports]
            receiver.strobes = list(original.strobes)
            receiver.writes = list(original.writes)
            port = receiver.ports[frame.port]
            listed = sorted(port.frames, key=lambda f: f[0])
            listed[frame.index] = (start,) + listed[frame.index][1:]
            port.frames = listed
            assert expected_lines(receiver.run()) == wanted, f"{frame.event} at {start:.0f} ns"
    print(f"{len(bench.frames)} frames, window widths {sorted(widths)} ns")
    assert len(widths) > 1


# readers of the replay

def pcap_bytes(records, magic=replay.PCAP_MAGIC_NS, linktype=1):
    data = struct.pack("<IHHiIII", magic, 2, 4, 0, 0, 65535, linktype)
    for stamp, body in records:
        data += struct.pack("<IIII", *divmod(stamp, replay.STAMP_OFFSET_NS), len(body), len(body)) + body
    return data


FRAME = bytes.fromhex("02444C525800020000000000" "88B5") + bytes(50)


@pytest.mark.parametrize("damage, message", [
    (lambda data: data[:-7], "is cut after"),
    (lambda data: data[:30], "cut header"),
    (lambda data: data[:20], "too short for a pcap header"),
    (lambda data: b"\x00\x00\x00\x00" + data[4:], "is not that of a pcap"),
    (lambda data: struct.pack("<I", replay.PCAP_MAGIC_US) + data[4:], "microseconds"),
    (lambda data: data[:20] + struct.pack("<I", 101) + data[24:], "link type 101"),
    (lambda data: data[:36] + struct.pack("<I", 40) + data[40:], "holds 64 of 40 bytes"),
    (lambda data: data[:28] + struct.pack("<I", 1_000_000_000) + data[32:], "ns in its time stamp"),
])
def test_pcap_reader_rejects_a_broken_pcap(tmp_path, damage, message):
    good = pcap_bytes([(1_000_002_500, FRAME), (1_000_010_000, FRAME)])
    path = tmp_path / "port0.pcap"
    path.write_bytes(good)
    assert replay.read_pcap(path) == [(1_000_002_500, FRAME), (1_000_010_000, FRAME)]
    path.write_bytes(damage(good))
    with pytest.raises(replay.ExportError) as error:
        replay.read_pcap(path)
    print(error.value)
    assert message in str(error.value)


def test_replay_of_an_export_with_a_broken_pcap_stops(smoke):
    folder = tampered(smoke, "broken_pcap")
    data = (folder / "port1.pcap").read_bytes()
    (folder / "port1.pcap").write_bytes(data[:-3])
    done = command([HERE / "replay.py", folder, "--out", CASES])
    assert done.returncode == 2 and "is cut after" in done.stderr


def test_register_names_follow_the_register_map():
    resolve = replay.register_map()
    names = ["ID", "CONFIG", "CONTROL", "T_GUARD", "SYMBOL_NEXT", "TRACE_CONTROL", "OUTPUT_MODE", "LANE_STATUS",
             "GAIN[0][1]", "GAIN[3][2]", "PHASE[2]", "PHASE[27]", "TRIM[0]", "TRIM[13]", "FRAMES_GOOD[1]",
             "SECTIONS_ACCEPTED[3]", "STROBES_HONOURED", "STROBES_NOT_NORMAL"]
    for name in names:
        assert resolve(name) == register_address(name), name
    for name in ("GAIN[0][4]", "TRIM[14]", "PHASE[28]", "NO_SUCH_REGISTER"):
        with pytest.raises(replay.ExportError):
            resolve(name)
