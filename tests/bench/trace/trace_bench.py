# Trace cases through the testbench and the model's records

import concurrent.futures
import hashlib
import importlib.util
import json
import os
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from dlrx_model.recipe import grid_size, read_recipe  # noqa: E402
from dlrx_model.scenario import Scenario  # noqa: E402
from dlrx_model.section import HEADER_BYTES, decode_header  # noqa: E402
from dlrx_model.status import saturate16  # noqa: E402
from dlrx_model.trace import SECTION_RECORD, SYMBOL_RECORD  # noqa: E402

CASES = ROOT / "tests" / "cases"
BLOCKS = int(os.environ.get("BLOCKS", "136"))
BUILD = Path(os.environ.get("DLRX_BUILD", ROOT / "build")).resolve() / "bench_trace"
JOBS = int(os.environ.get("DLRX_BENCH_JOBS", "2"))
CASE_TIMEOUT = 1800

# Every case with a trace read, raw command or not. trace_rate_one_block, a
# case of the rate set, runs in about 20 s here.
TRACE_CASES = ["host_commands", "trace_outcomes", "trace_full", "trace_overflow", "trace_fifo_overflow",
               "sdram_reset_mid_read", "sdram_reset_mid_capture", "trace_rate_one_block"]


def _runner():
    spec = importlib.util.spec_from_file_location("run_cases", ROOT / "tests" / "tb" / "run_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


run_cases = _runner()


def progress(text):
    print(f"trace bench: {text}", file=sys.stderr, flush=True)


@dataclass
class Read:
    """One trace read command of a case, in the order of the bus."""
    first: int
    count: int
    tag: int
    response: bytes = None          # whole expected response of a raw command
    stream_status: int = 0
    content: object = None
    data: bytes = None


@dataclass
class CaseRun:
    name: str
    result: object = None
    reads: list = field(default_factory=list)
    drops_allowed: bool = False
    verdict: str = ""
    problem: str = None
    seconds: float = 0.0


# the model's side

def _reads(scenario, events, reads):
    """Trace read commands from the model's event lines, with the content and stream status of each."""
    listed = iter(reads)
    found = []
    lines = iter(events)
    for line in lines:
        fields = line.split()
        if fields[0] == "TRACE_READ":
            content, status = next(listed)
            found.append(Read(int(fields[2]), int(fields[3]), int(fields[4]), stream_status=status,
                              content=content))
        elif fields[0] == "COMMAND":
            command = bytes.fromhex(fields[2]).lstrip(b"\0")
            answer = next(lines).split()
            if command[0] == 0xA3:
                found.append(Read(int.from_bytes(command[2:5], "big"), int.from_bytes(command[5:8], "big"),
                                  command[1], response=bytes.fromhex(answer[1])))
    return found


def model_records(result, content):
    """Records of a capture content as the model gives them, each with its SDRAM word and words."""
    trace = result.trace
    sections = {(s.port, s.frame, s.index): s for s in result.sections}
    slots = {slot.index: slot for slot in trace.timeline.slots}
    records = []
    word = 0
    for record in content.records:
        entry = {"word": word, "length": len(record.words), "words": record.words}
        if record.kind == SECTION_RECORD:
            frame, index = record.order[2]
            section = sections[(content.capture.port, frame, index)]
            symbol, _ = trace._decision_time(section.parse_lo, section.parse_hi)
            _, low, high = record.words[-1]
            header = None
            if len(section.data) >= HEADER_BYTES:
                fields = decode_header(section.data[:HEADER_BYTES])
                header = {"section_id": fields.section_id, "symbol_number": fields.symbol, "layer": fields.layer,
                          "priority": fields.priority, "method": fields.method, "width": fields.width,
                          "start_block": fields.start, "block_count": fields.count, "re_mask": fields.mask,
                          "payload_length": fields.length_field}
            entry.update(type="section", port=section.port, section_bytes=len(section.data),
                         bytes=section.data.hex(), header=header, outcome=section.outcome, code=section.code,
                         symbol=symbol, cycles=(low, high))
        else:
            assert record.kind == SYMBOL_RECORD
            slot = slots[int(record.label.split()[-1])]
            windows = trace.windows[slot.index]
            entry.update(type="symbol", sequence=slot.sequence & 0xFF, symbol=slot.symbol,
                         accepted=[saturate16(windows[p].low[0]) for p in range(4)],
                         dropped=[saturate16(sum(windows[p].low) - windows[p].low[0]) for p in range(4)])
        records.append(entry)
        word += len(record.words)
    return records


def generate(name, out):
    """Write the case folder and return the model's result and trace reads."""
    recipe = read_recipe(CASES, name)
    case = dict(recipe, blocks=grid_size(name, recipe, BLOCKS))
    gen_cases.write_case(name, case, out)
    scenario = Scenario(name, case)
    result = scenario.build()
    events, reads = scenario.event_lines()
    written = (out / name / "events.txt").read_text().splitlines()
    if written != events:
        raise AssertionError(f"{name}: a second build of the model gives other events than events.txt")
    return result, _reads(scenario, events, reads), any(c.drops_allowed for c, _ in reads if c)


# the testbench's side

def _variant(name, cases):
    settings = json.loads((cases / name / "meta.json").read_text())
    capacity = settings.get("trace_capacity")
    capacity = None if capacity in (None, run_cases.DEFAULT_TRACE_CAPACITY) else int(capacity)
    init = settings.get("sdram_init_cycles")
    init = None if init in (None, run_cases.DEFAULT_SDRAM_INIT) or not run_cases.sdram_init_parameter() else int(init)
    return settings["blocks"], capacity, init, tuple(sorted(settings.get("cell_maps", [])))


def _digest(binary, folder):
    digest = hashlib.sha256()
    digest.update(f"{binary} {binary.stat().st_mtime_ns} {binary.stat().st_size}".encode())
    for path in sorted(folder.iterdir()):
        if path.is_file():
            digest.update(path.name.encode() + path.read_bytes())
    return digest.hexdigest()


def _run(binary, run, cases):
    """Run one case with the trace log, unless its pin log is there from the same binary and case files."""
    folder = cases / run.name
    pins = BUILD / "pins" / run.name
    stamp = BUILD / "pins" / f"{run.name}.stamp"
    digest = _digest(binary, folder)
    log = BUILD / "logs" / f"{run.name}.log"
    if stamp.is_file() and stamp.read_text().split("\n")[0] == digest and log.is_file():
        run.verdict = stamp.read_text().split("\n")[1]
        progress(f"{run.name}: pin log reused from {pins} ({run.verdict})")
    else:
        shutil.rmtree(pins, ignore_errors=True)
        pins.mkdir(parents=True)
        stamp.unlink(missing_ok=True)
        progress(f"{run.name}: running the testbench")
        _, passed, detail, seconds, _, ending = run_cases.run_case(
            binary, run.name, folder, BUILD / "logs", timeout=CASE_TIMEOUT, extra=[f"+usb_trace_log={pins}"])
        run.seconds = seconds
        if ending:
            run.problem = f"the testbench run {ending} after {seconds:.0f} s, see {log}"
            return
        run.verdict = "PASS" if passed else f"FAIL ({detail})"
        stamp.write_text(f"{digest}\n{run.verdict}\n")
        progress(f"{run.name}: testbench {run.verdict} in {seconds:.0f} s")
    files = sorted(pins.glob("trace_read_*.bin"), key=lambda path: int(path.stem.split("_")[-1]))
    if len(files) != len(run.reads):
        run.problem = f"{len(files)} trace read responses logged at the pins for {len(run.reads)} commands, see {log}"
        return
    for read, path in zip(run.reads, files):
        read.data = path.read_bytes()


def prepare(names):
    """Generate, build and run the cases, two runs at a time, and return a CaseRun for each."""
    cases = BUILD / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    runs = {}
    for name in names:
        run = CaseRun(name)
        runs[name] = run
        try:
            run.result, run.reads, run.drops_allowed = generate(name, cases)
        except Exception as error:
            run.problem = f"the model refused the case: {error}"
        progress(f"{name}: " + (run.problem or f"generated, {len(run.reads)} trace reads"))

    # one model per build variant
    binaries = {}
    for run in runs.values():
        if run.problem:
            continue
        variant = _variant(run.name, cases)
        if variant not in binaries:
            started = time.monotonic()
            binaries[variant] = run_cases.build_verilator(run_cases.shared_models(), variant[0],
                                                          trace_capacity=variant[1], sdram_init=variant[2], jobs=JOBS,
                                                          compiler=run_cases.QUICK_BUILD, cell_maps=variant[3])
            progress(f"model for {variant} ready in {time.monotonic() - started:.0f} s")
        if binaries[variant] is None:
            run.problem = f"the testbench did not build, see {run_cases.shared_models()}"

    # longest first, so that no long run is left alone at the end
    pending = sorted((run for run in runs.values() if not run.problem), key=lambda run: -run.result.duration_ns)
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [pool.submit(_run, binaries[_variant(run.name, cases)], run, cases) for run in pending]
        for future in futures:
            future.result()
    return runs


# decoded reads against the model

def _stream_words(data):
    body = data[8:-4]
    return [int.from_bytes(body[k:k + 4], "big") for k in range(0, len(body), 4)]


def _same_record(decoded, expected, with_word=True):
    """Differences between a decoded record and the model's, as text."""
    keys = ["type", "length"]
    if with_word:
        keys.append("word")
    if expected["type"] == "section":
        keys += ["port", "section_bytes", "bytes", "header", "outcome", "code", "symbol"]
    else:
        keys += ["sequence", "symbol", "accepted", "dropped"]
    found = [f"{key} {decoded.get(key)!r}, model {expected[key]!r}" for key in keys
             if decoded.get(key) != expected[key]]
    if expected["type"] == "section":
        low, high = expected["cycles"]
        if not low <= decoded.get("cycles", -1) <= high:
            found.append(f"cycles {decoded.get('cycles')} outside the model's {low} to {high}")
    return found


def check_read(read, decoded, drops_allowed, records):
    """Every difference between a decoded read and the model's records of the same words."""
    if read.response is not None:
        problems = []
        if read.data != read.response:
            problems.append(f"bytes {read.data.hex()} at the pins, the model's response is {read.response.hex()}")
        if (decoded["status"], decoded["tag"], decoded["records"]) != (read.response[2], read.response[1], []):
            problems.append(f"decoded status {decoded['status']}, tag {decoded['tag']}, "
                            f"{len(decoded['records'])} records")
        return problems

    problems = []
    if decoded["status"] != 0 or decoded["tag"] != read.tag:
        problems.append(f"status {decoded['status']} and tag {decoded['tag']}, expected 0 and {read.tag}")
    if decoded["trailer"]["stream_status"] != read.stream_status:
        problems.append(f"stream status {decoded['trailer']['stream_status']}, the model's is {read.stream_status}")
    first = read.first
    words = _stream_words(read.data)
    end = len(words)
    if read.stream_status & 1:
        while end and words[end - 1] == 0:
            end -= 1

    if drops_allowed:
        # whole records of the list, in order
        at = 0
        for record in decoded["records"]:
            while at < len(records) and _same_record(record, records[at], with_word=False):
                at += 1
            if at == len(records):
                problems.append(f"record at word {record['word']} is no listed record after those found")
                break
            at += 1
        if decoded["leading_partial"] or decoded["cut_tail"] or decoded["resume_word"] != first + len(words):
            problems.append("a read of whole records has a partial record or resumes early")
        return problems

    # the words that came against the model's
    expected_words = [word for record in records for word in record["words"]]
    for offset in range(end):
        if first + offset >= len(expected_words):
            problems.append(f"word {first + offset} is past the model's {len(expected_words)} words")
            break
        value, low, high = expected_words[first + offset]
        word = words[offset]
        if (word >> 16 != value >> 16) or (low is None and word != value) \
                or (low is not None and not low <= word & 0xFFFF <= high):
            problems.append(f"word {first + offset} is 0x{word:08X}, the model gives 0x{value:08X}")
            break

    # leading partial, whole records and cut tail by the model's record bounds
    stop = first + end
    leading = next(({"word": first, "words": r["word"] + r["length"] - first} for r in records
                    if r["word"] < first < r["word"] + r["length"]), None)
    whole = [r for r in records if r["word"] >= first and r["word"] + r["length"] <= stop]
    cut = next(({"word": r["word"], "words": stop - r["word"]} for r in records
                if r["word"] < stop < r["word"] + r["length"] and r["word"] >= first), None)
    resume = whole[-1]["word"] + whole[-1]["length"] if whole else first
    if leading and leading["words"] >= end:
        leading = {"word": first, "words": end}
    if decoded["leading_partial"] != leading:
        problems.append(f"leading partial {decoded['leading_partial']}, the model's bounds give {leading}")
    if decoded["cut_tail"] != cut:
        problems.append(f"cut tail {decoded['cut_tail']}, the model's bounds give {cut}")
    if decoded["resume_word"] != resume:
        problems.append(f"resume word {decoded['resume_word']}, the model's bounds give {resume}")
    if len(decoded["records"]) != len(whole):
        problems.append(f"{len(decoded['records'])} whole records decoded, the model has {len(whole)}")
    for record, expected in zip(decoded["records"], whole):
        found = _same_record(record, expected)
        if found:
            problems.append(f"record at word {expected['word']}: " + "; ".join(found))
    return problems
