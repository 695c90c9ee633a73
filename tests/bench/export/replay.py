#!/usr/bin/env python3
# Testbench case from a bench export

import argparse
import json
import math
import os
import re
import struct
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "bench"))

# figures of the specification's sections Symbol timer and LVDS output
SCLK_NS = 20.0 / 3.0
MIN_INTERVAL_SCLK = 5200
STROBE_SYNC_SCLK = 2
LATENCY_SCLK = 760
SYNC = 0xA55A
LAYERS = 4
RES_PER_WORD = 3

PREAMBLE = bytes([0x55] * 7 + [0xD5])
RXC_NS = 8.0
PCAP_MAGIC_NS = 0xA1B23C4D
PCAP_MAGIC_US = 0xA1B2C3D4
LINKTYPE_ETHERNET = 1
STAMP_OFFSET_NS = 1_000_000_000

# The testbench's first strobe comes no sooner than sclk 4,800 and its first
# frame no sooner than 20 us after the board reset.
FIRST_STROBE_SCLK = 4800
FIRST_FRAME_NS = 20000.0
FIRST_ACTION_NS = 20000.0

# A register command holds the bus for up to 2 us and a write lands within
# 2 us of its command, so actions go 2.5 us apart and a write is sent 3 us
# before the event that it must reach the core ahead of.
ACTION_SPACING_NS = 2500.0
WRITE_LEAD_NS = 3000.0
TAIL_NS = 5000.0

# Replays take the FAST_MODEL options, since one of them is a line-rate case.
REPLAY_JOBS = 6
BUILD_NAME = "obj_b{blocks}_replay"


class ExportError(Exception):
    """An export file that the replay cannot read or use."""


def content_lines(path):
    """(number, words) of each line that is not blank or a comment."""
    try:
        text = path.read_text()
    except OSError as error:
        raise ExportError(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words:
            yield number, words


def number_of(text, path, line):
    try:
        return int(text, 0)
    except ValueError:
        raise ExportError(f"{path.name} line {line}: {text} is not a number") from None


def time_of(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise ExportError(f"{path.name} line {line}: {text} is not a time") from None
    if not math.isfinite(value):
        raise ExportError(f"{path.name} line {line}: {text} is not a time")
    return value


# pcap

def read_pcap(path):
    """(time stamp in ns, frame bytes) of every record of a nanosecond pcap of Ethernet frames."""
    try:
        data = path.read_bytes()
    except OSError as error:
        raise ExportError(f"cannot read {path}: {error.strerror}") from None
    if len(data) < 24:
        raise ExportError(f"{path.name}: {len(data)} bytes is too short for a pcap header")
    for order in "<>":
        magic = struct.unpack(order + "I", data[:4])[0]
        if magic in (PCAP_MAGIC_NS, PCAP_MAGIC_US):
            break
    else:
        raise ExportError(f"{path.name}: magic 0x{data[:4].hex()} is not that of a pcap")
    if magic == PCAP_MAGIC_US:
        raise ExportError(f"{path.name}: time stamps are in microseconds, the export needs nanoseconds")
    _, major, minor, _, _, snaplen, linktype = struct.unpack(order + "IHHiIII", data[:24])
    if (major, minor) != (2, 4):
        raise ExportError(f"{path.name}: pcap version {major}.{minor}, expected 2.4")
    if linktype != LINKTYPE_ETHERNET:
        raise ExportError(f"{path.name}: link type {linktype}, expected 1 (Ethernet)")

    records = []
    offset = 24
    while offset < len(data):
        if offset + 16 > len(data):
            raise ExportError(f"{path.name}: record {len(records)} has a cut header at byte {offset}")
        seconds, nanoseconds, captured, length = struct.unpack(order + "IIII", data[offset:offset + 16])
        offset += 16
        if nanoseconds >= STAMP_OFFSET_NS:
            raise ExportError(f"{path.name}: record {len(records)} has {nanoseconds} ns in its time stamp")
        if captured != length or captured > snaplen:
            raise ExportError(f"{path.name}: record {len(records)} holds {captured} of {length} bytes")
        if captured < 14:
            raise ExportError(f"{path.name}: record {len(records)} of {captured} bytes has no Ethernet header")
        if offset + captured > len(data):
            raise ExportError(f"{path.name}: record {len(records)} is cut after {len(data) - offset} of "
                              f"{captured} bytes")
        records.append((seconds * STAMP_OFFSET_NS + nanoseconds, data[offset:offset + captured]))
        offset += captured
    return records


# other export files

@dataclass
class FrameTime:
    t: float
    earliest: float
    latest: float


def read_frames(path):
    frames = {}
    for line, words in content_lines(path):
        if words[0] != "frame" or len(words) != 6:
            raise ExportError(f"{path.name} line {line}: expected frame PORT N TIME EARLIEST LATEST")
        port, index = number_of(words[1], path, line), number_of(words[2], path, line)
        t, earliest, latest = (time_of(word, path, line) for word in words[3:])
        if not earliest <= t <= latest:
            raise ExportError(f"{path.name} line {line}: time {t} lies outside its window")
        if (port, index) in frames:
            raise ExportError(f"{path.name} line {line}: frame {port} {index} is listed twice")
        frames[(port, index)] = FrameTime(t, earliest, latest)
    return frames


def read_strobes(path):
    strobes = []
    for line, words in content_lines(path):
        if words[0] != "strobe" or len(words) != 3:
            raise ExportError(f"{path.name} line {line}: expected strobe TIME WIDTH")
        t, width = time_of(words[1], path, line), time_of(words[2], path, line)
        if width <= 0 or strobes and t <= strobes[-1][0]:
            raise ExportError(f"{path.name} line {line}: strobes must have a width and come in time order")
        strobes.append((t, width))
    if not strobes or strobes[0][0] != 0.0:
        raise ExportError(f"{path.name}: the first strobe must come at time 0")
    return strobes


@dataclass
class Action:
    kind: str
    name: str
    value: int
    mask: int = 0xFFFFFFFF
    before: tuple = None
    line: int = 0


def read_script(path):
    actions = []
    for line, words in content_lines(path):
        kind = words[0]
        before = None
        if kind == "write" and len(words) in (3, 6, 7) and (len(words) == 3 or words[3] == "before"):
            if len(words) == 6 and words[4] == "strobe":
                before = ("strobe", number_of(words[5], path, line))
            elif len(words) == 7 and words[4] == "frame":
                before = ("frame", number_of(words[5], path, line), number_of(words[6], path, line))
            elif len(words) != 3:
                raise ExportError(f"{path.name} line {line}: a before clause names a strobe K or a frame P N")
            actions.append(Action("write", words[1], number_of(words[2], path, line), before=before, line=line))
        elif kind == "read" and len(words) in (3, 4):
            mask = number_of(words[3], path, line) if len(words) == 4 else 0xFFFFFFFF
            actions.append(Action("read", words[1], number_of(words[2], path, line), mask, line=line))
        else:
            raise ExportError(f"{path.name} line {line}: the replay takes write and read lines, not "
                              f"{' '.join(words)}")
        if "." in words[1]:
            raise ExportError(f"{path.name} line {line}: field {words[1]} is not replayed, only whole registers")
        if not 0 <= actions[-1].value < 1 << 32 or not 0 <= actions[-1].mask < 1 << 32:
            raise ExportError(f"{path.name} line {line}: value out of 32 bits")
    return actions


@dataclass
class Slot:
    kind: str
    symbol: int = None
    sequence: int = None
    misses: int = None
    words: list = None


def read_expected(path):
    """Grid size and the slots of an expected-output file, each symbol with its words."""
    lines = list(content_lines(path))
    first = path.read_text().splitlines()[:1] if path.is_file() else []
    if first != ["dlrx-expected 1"]:
        raise ExportError(f"{path.name}: the first line must be dlrx-expected 1")
    settings = {}
    slots = []
    for line, words in lines[1:]:
        if words[0] in ("blocks", "res_per_layer") and len(words) == 2 and not slots:
            settings[words[0]] = number_of(words[1], path, line)
        elif words[0] == "slot" and len(words) >= 3:
            if number_of(words[1], path, line) != len(slots):
                raise ExportError(f"{path.name} line {line}: slots out of order")
            if len(words) == 3 and words[2] in ("miss", "discard", "open"):
                slots.append(Slot(words[2]))
            elif len(words) == 8 and words[2::2] == ["symbol", "sequence", "misses"]:
                misses = None if words[7] == "-" else number_of(words[7], path, line)
                slots.append(Slot("symbol", number_of(words[3], path, line), number_of(words[5], path, line),
                                  misses, []))
            else:
                raise ExportError(f"{path.name} line {line}: bad slot line")
        elif words[0] in ("W", "Z") and len(words) == 2 and slots and slots[-1].kind == "symbol":
            if words[0] == "W":
                if len(words[1]) != 24 or not re.fullmatch(r"[0-9A-Fa-f]+", words[1]):
                    raise ExportError(f"{path.name} line {line}: a word has 24 hex digits")
                slots[-1].words.append(int(words[1], 16))
            else:
                slots[-1].words += [0] * number_of(words[1], path, line)
        else:
            raise ExportError(f"{path.name} line {line}: cannot parse {' '.join(words)}")
    if set(settings) != {"blocks", "res_per_layer"}:
        raise ExportError(f"{path.name}: blocks and res_per_layer must come before the slots")
    per_symbol = 1 + LAYERS * settings["res_per_layer"] // RES_PER_WORD
    for index, slot in enumerate(slots):
        if slot.kind == "symbol" and len(slot.words) != per_symbol:
            raise ExportError(f"{path.name}: slot {index} has {len(slot.words)} words, a symbol has {per_symbol}")
    return settings["blocks"], settings["res_per_layer"], slots


def check_header(slot, index, res_per_layer):
    word = slot.words[0]
    fields = (word >> 80, word >> 64 & 0xFFFF, word >> 56 & 0xFF, word >> 32 & 0xFFFF, word >> 16 & 0xFFFF)
    wanted = (SYNC, slot.symbol, slot.sequence & 0xFF, res_per_layer,
              fields[4] if slot.misses is None else slot.misses)
    if fields != wanted or word & (0xFF << 48 | 0xFFFF):
        raise ExportError(f"expected.txt: the header word of slot {index} does not match its slot line")


def re_lines(slot):
    """RE lines of the testbench for the data words of one symbol, zero REs left out."""
    lines = []
    for number, word in enumerate(slot.words[1:]):
        for position in range(RES_PER_WORD):
            value = word >> (32 * (RES_PER_WORD - 1 - position)) & 0xFFFFFFFF
            if value:
                stream = RES_PER_WORD * number + position
                i, q = value >> 16, value & 0xFFFF
                lines.append(f"RE {stream // LAYERS} {stream % LAYERS} {i - (i >> 15 << 16)} {q - (q >> 15 << 16)}")
    return lines


# register names of the host program's register map

def register_map():
    """Resolver of register names, from the register map of the bench package."""
    from dlrx_bench import registers

    def resolve(name):
        try:
            target = registers.resolve(name)
        except registers.RegisterError as error:
            raise ExportError(f"register {name}: {error}") from None
        if target.field is not None:
            raise ExportError(f"register {name}: the replay writes whole registers only")
        return target.address
    return resolve


# conversion

def convert(export, out, name):
    """Write a testbench case folder from the export's files alone and return a summary."""
    manifest_path = export / "export.json"
    try:
        manifest = json.loads(manifest_path.read_text())
    except (OSError, ValueError) as error:
        raise ExportError(f"cannot read {manifest_path}: {error}") from None
    if manifest.get("format") != "dlrx-export 1":
        raise ExportError(f"{manifest_path.name}: format {manifest.get('format')!r}, expected 'dlrx-export 1'")
    files = manifest["files"]
    blocks, res_per_layer, slots = read_expected(export / files["expected"])
    if blocks != manifest["blocks"]:
        raise ExportError(f"export.json says {manifest['blocks']} blocks, expected.txt {blocks}")
    frame_times = read_frames(export / files["frames"])
    strobes = read_strobes(export / files["strobes"])
    actions = read_script(export / files["registers"])
    resolve = register_map()

    # frames of each port, matched with their times
    frames = {}
    for port in manifest["ports"]:
        pcap = f"port{port}.pcap"
        if pcap not in files["pcap"]:
            raise ExportError(f"export.json lists port {port} but not {pcap}")
        for index, (stamp, body) in enumerate(read_pcap(export / pcap)):
            t = stamp - STAMP_OFFSET_NS
            timing = frame_times.pop((port, index), None)
            if timing is None:
                raise ExportError(f"frames.txt has no line for frame {port} {index}")
            if abs(timing.t - t) > 1.0:
                raise ExportError(f"frame {port} {index}: pcap time {t} ns, frames.txt {timing.t} ns")
            frames[(port, index)] = (t, body, timing)
    if frame_times:
        raise ExportError(f"frames.txt lists frames that no pcap holds: {sorted(frame_times)[:4]}")

    # honoured strobes by the minimum interval, one slot each
    cycles = [round(t / SCLK_NS) for t, _ in strobes]
    honoured = []
    for number, cycle in enumerate(cycles):
        if not honoured or cycle - cycles[honoured[-1]] >= MIN_INTERVAL_SCLK:
            honoured.append(number)
    if len(honoured) != len(slots):
        raise ExportError(f"{len(honoured)} strobes are honoured, expected.txt has {len(slots)} slots")

    # Place the first honoured strobe so that every frame and action fits after
    # the testbench's start, and every write goes ahead of its event.
    origin = max(FIRST_STROBE_SCLK, math.ceil((FIRST_FRAME_NS - min((f[0] for f in frames.values()),
                                                                    default=0.0)) / SCLK_NS))
    placed, short = place_actions(actions, origin * SCLK_NS, strobes, frames)
    if short > 0:
        origin += math.ceil(short / SCLK_NS)
        placed, short = place_actions(actions, origin * SCLK_NS, strobes, frames)
    if short > 1e-6:
        raise ExportError(f"the script's actions do not fit ahead of their events ({short:.0f} ns short)")
    origin_ns = origin * SCLK_NS

    # Start each frame on the first edge of a nominal RXC at or after its time, or the edge before.
    out.mkdir(parents=True, exist_ok=True)
    for port in range(4):
        lines = ["PPM 0 0", "LINK 0.000 1"]
        for (frame_port, index), (t, body, timing) in sorted(frames.items()):
            if frame_port != port:
                continue
            start = math.ceil((origin_ns + t) / RXC_NS - 1e-9) * RXC_NS
            if start - origin_ns > timing.latest:
                start -= RXC_NS
            if start - origin_ns < timing.earliest:
                raise ExportError(f"frame {port} {index}: its window holds no edge of RXC")
            lines.append(f"F {start:.3f} {(PREAMBLE + body).hex().upper()}")
        (out / f"port{port}.txt").write_text("\n".join(lines) + "\n")
    (out / "strobes.txt").write_text("".join(f"S {origin + cycle} {max(1, round(width / SCLK_NS))}\n"
                                             for cycle, (_, width) in zip(cycles, strobes)))
    events = []
    for action, t in placed:
        address = resolve(action.name)
        if action.kind == "write":
            events.append(f"WRITE {t:.3f} 0x{address:03X} 0x{action.value:08X}")
        else:
            events.append(f"READ {t:.3f} 0x{address:03X} 0x{action.value & action.mask:08X} 0x{action.mask:08X}")
    (out / "events.txt").write_text("".join(line + "\n" for line in events))

    # expected symbols
    expected = []
    for index, slot in enumerate(slots):
        if slot.kind == "symbol":
            check_header(slot, index, res_per_layer)
            expected.append(f"SYMBOL {index} {slot.symbol} {slot.sequence}")
            expected += re_lines(slot)
            expected.append("END")
        elif slot.kind == "miss":
            expected.append(f"MISS {index}")
        elif slot.kind == "open":
            expected.append(f"DONTCARE {index}")
        else:
            raise ExportError(f"expected.txt: slot {index} is discarded, and the export gives no output mode")
    expected.append(f"LATENCY {LATENCY_SCLK}")
    (out / "expected.txt").write_text("\n".join(expected) + "\n")

    # length and slots for the testbench
    words = 1 + LAYERS * res_per_layer // RES_PER_WORD
    framing_end = (origin + cycles[-1] + STROBE_SYNC_SCLK + LATENCY_SCLK + 2 * words + 8) * SCLK_NS
    last_frame = max((origin_ns + t + 8.0 * (len(body) + 8) for t, body, _ in frames.values()), default=0.0)
    last_action = max((t for _, t in placed), default=0.0)
    duration = math.ceil((max(framing_end, last_frame, last_action) + TAIL_NS) / 1000.0) * 1000.0
    meta = {
        "name": name,
        "title": f"replay of the bench export of {manifest['name']}",
        "duration_ns": duration,
        "blocks": blocks,
        "symbols": len(slots),
        "compared_slots": [index for index, slot in enumerate(slots) if slot.kind != "open"],
        "slots": [{"slot": index, "kind": slot.kind, "symbol": slot.symbol, "sequence": slot.sequence,
                   "strobe_sclk": origin + cycles[number], "strobe_ns": round((origin + cycles[number]) * SCLK_NS, 3),
                   "header_missed": slot.misses}
                  for index, (slot, number) in enumerate(zip(slots, honoured))],
    }
    (out / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
    return {"frames": len(frames), "strobes": len(strobes), "slots": len(slots), "actions": len(placed),
            "origin_sclk": origin, "duration_ns": duration}


def place_actions(actions, origin_ns, strobes, frames):
    """Times of the script's actions, each after the one before it, and how far the origin must move on.

    Each write with a before clause is sent as late as its event and the actions after it allow, which
    is what the clause promises. The other actions follow the one before them.
    """
    deadlines = []
    for action in actions:
        if action.before is None:
            deadlines.append(math.inf)
        elif action.before[0] == "strobe":
            if action.before[1] >= len(strobes):
                raise ExportError(f"registers.txt line {action.line}: there is no strobe {action.before[1]}")
            deadlines.append(origin_ns + strobes[action.before[1]][0] - WRITE_LEAD_NS)
        else:
            key = action.before[1:]
            if key not in frames:
                raise ExportError(f"registers.txt line {action.line}: there is no frame {key[0]} {key[1]}")
            deadlines.append(origin_ns + frames[key][2].earliest - WRITE_LEAD_NS)
    for number in range(len(actions) - 2, -1, -1):
        deadlines[number] = min(deadlines[number], deadlines[number + 1] - ACTION_SPACING_NS)

    placed = []
    cursor = FIRST_ACTION_NS
    short = 0.0
    for action, deadline in zip(actions, deadlines):
        t = cursor if deadline == math.inf else deadline
        short = max(short, cursor - t)
        placed.append((action, t))
        cursor = max(cursor, t) + ACTION_SPACING_NS
    return placed, short


# testbench run

def testbench(models, blocks):
    """The Verilator testbench without the transmit monitor, whose status frames an export does not hold."""
    sys.path.insert(0, str(ROOT / "tests" / "tb"))
    import run_cases
    binary = run_cases.build_verilator(models, blocks, name=BUILD_NAME.format(blocks=blocks), jobs=REPLAY_JOBS,
                                       compiler=run_cases.FAST_MODEL, leave_out=("rgmii_tx_monitor.sv",))
    return run_cases, binary


def run(case, build, models, blocks, timeout):
    run_cases, binary = testbench(models, blocks)
    if binary is None:
        return False, "the testbench did not build", 0.0
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    _, passed, detail, seconds, _, _ = run_cases.run_case(binary, case.name, case, logs, timeout=timeout)
    return passed, detail, seconds


def main():
    parser = argparse.ArgumentParser(description="Turn a bench export into a testbench case and run it.")
    parser.add_argument("export", type=Path, help="export folder")
    parser.add_argument("--out", required=True, type=Path, help="folder that takes the case folder")
    parser.add_argument("--name", help="case name (default: the export's folder name with _replay)")
    parser.add_argument("--run", action="store_true", help="build the testbench and run the case")
    parser.add_argument("--build", type=Path, help="folder of the testbench run's logs (default: OUT)")
    parser.add_argument("--models", type=Path,
                        help="folder of the testbench model (default: DLRX_MODELS if set, else BUILD)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the testbench run")
    args = parser.parse_args()

    name = args.name or f"{args.export.resolve().name}_replay"
    case = (args.out / name).resolve()
    try:
        summary = convert(args.export, case, name)
    except ExportError as error:
        print(f"replay {name}: {error}", file=sys.stderr, flush=True)
        return 2
    print(f"replay {name}: {summary['frames']} frames, {summary['strobes']} strobes, {summary['slots']} slots, "
          f"{summary['actions']} actions, first honoured strobe at sclk {summary['origin_sclk']}, "
          f"{summary['duration_ns'] / 1000:.0f} us, written to {case}", flush=True)
    if not args.run:
        return 0
    blocks = json.loads((case / "meta.json").read_text())["blocks"]
    started = time.monotonic()
    build = (args.build or args.out).resolve()
    models = args.models or (Path(os.environ["DLRX_MODELS"]) if os.environ.get("DLRX_MODELS") else build)
    passed, detail, seconds = run(case, build, models.resolve(), blocks, args.timeout)
    print(f"replay {name}: {'PASS' if passed else 'FAIL'} in the testbench at BLOCKS={blocks}, {seconds:.0f} s "
          f"of simulation, {time.monotonic() - started:.0f} s in all ({detail})", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
