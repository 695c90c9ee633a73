#!/usr/bin/env python3
# Top-level testbench runner

import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RECIPES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

from dlrx_model.recipe import pinned_size, read_recipe, size_problem  # noqa: E402
FAULT_CASES = ["smoke", "overlaps"]
SMOKE = "smoke"
TRIM_CASE = "lane_trim_one_interval"
SIGN_OFF_CASES = [SMOKE, TRIM_CASE]
DEFAULT_TRACE_CAPACITY = 8388608
DEFAULT_SDRAM_INIT = 20000
DEFAULT_JOBS = 8

# The short cases run for seconds, so a model compiled at -O1 finishes the set
# sooner than one at -O2, which takes about twice the compile time. The long
# rate cases keep -O2.
QUICK_BUILD = "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
FAST_MODEL = "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"


# Verilator orders a clock derived by logic after the updates of the clock
# that it comes from, so the flops behind the chip model of the clock gate
# would take the new values of their inputs. Verilator builds therefore take
# the gate's FPGA map, a clock enable on the free clock. Icarus and the unit
# tests keep the chip model.
VERILATOR_CELL_MAPS = ["dlrx_clock_gate.sv"]


def map_define(name):
    """Define that tells the testbench a build takes the FPGA map of a cell, such as TB_MAP_DLRX_LANE_DELAY."""
    return "TB_MAP_" + Path(name).stem.upper()


def rtl_sources(verilator=False, cell_maps=()):
    """Design sources. A case can take the FPGA map of more cells in place of their chip models."""
    core = sorted((ROOT / "rtl" / "core").glob("*.sv"))
    package = [path for path in core if path.name == "dlrx_pkg.sv"]
    cells = sorted((ROOT / "rtl" / "core" / "cells").glob("*.sv"))
    if verilator:
        maps = set(VERILATOR_CELL_MAPS) | set(cell_maps)
        cells = [ROOT / "rtl" / "fpga" / "map" / path.name if path.name in maps else path
                 for path in cells]
    rest = [path for path in core if path.name != "dlrx_pkg.sv"]
    fpga = sorted((ROOT / "rtl" / "fpga").glob("*.sv"))
    return [str(path) for path in package + cells + rest + fpga]


def synthesis_sources():
    """Sources as synthesis reads them, with the FPGA maps of the core cells."""
    script = ROOT / "flow" / "sources.sh"
    if not script.exists():
        return rtl_sources()
    listed = subprocess.run(["sh", str(script), "top"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [str(ROOT / name) for name in listed.stdout.split()]


def sim_models():
    return [str(path) for path in sorted((ROOT / "rtl" / "sim").glob("*.sv"))]


# Board models that the testbench instantiates when their files are present
OPTIONAL_MODELS = [("rgmii_tx_monitor.sv", "TB_TX_MONITOR"), ("sdram_model.sv", "TB_SDRAM_MODEL"),
                   ("mdio_phy_model.sv", "TB_MDIO_PHY_MODEL")]


def testbench_sources(leave_out=()):
    """Testbench files, top last, and the defines that name the optional models."""
    folder = ROOT / "tests" / "tb"
    files = [folder / "usb_bridge_model.sv", folder / "host_pipe.sv", folder / "lane_capture.sv"]
    defines = []
    for name, define in OPTIONAL_MODELS:
        if (folder / name).exists() and name not in leave_out:
            files.append(folder / name)
            defines.append(f"-D{define}")
    return [str(path) for path in files + [folder / "tb_top.sv"]], defines


def top_parameters():
    """Parameter names of the top level."""
    text = (ROOT / "rtl" / "fpga" / "dlrx_top.sv").read_text()
    return set(re.findall(r"\bparameter\s+(?:int\s+|string\s+|bit\s+)?(\w+)\s*=", text))


def sdram_init_parameter():
    """Name of the top-level parameter that sets the SDRAM power-up wait, if any."""
    names = [name for name in ("SDRAM_INIT_CYCLES", "INIT_CYCLES") if name in top_parameters()]
    return names[0] if names else None


def reset_request_bits():
    """Width of domain_reset_req in the top level, which the testbench forces."""
    text = (ROOT / "rtl" / "fpga" / "dlrx_top.sv").read_text()
    match = re.search(r"logic\s*\[(\d+)\s*:\s*0\]\s*domain_reset_req\b", text)
    return int(match.group(1)) + 1 if match else 1


class Process:
    """A running command that a time-out or another case's failure can kill."""

    def __init__(self, pid):
        self.pid = pid
        self.lock = threading.Lock()
        self.done = False
        self.killed = False

    def kill(self):
        with self.lock:
            if self.done:
                return
            self.killed = True
            try:
                os.kill(self.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

    def finish(self):
        with self.lock:
            self.done = True


class Stopper:
    """Kills the cases still running once one of them has failed."""

    def __init__(self):
        self.lock = threading.Lock()
        self.running = set()
        self.stopped = False

    def add(self, process):
        with self.lock:
            self.running.add(process)
            stopped = self.stopped
        if stopped:
            process.kill()

    def remove(self, process):
        with self.lock:
            self.running.discard(process)

    def stop(self):
        with self.lock:
            self.stopped = True
            running = list(self.running)
        for process in running:
            process.kill()


def run_measured(command, log, cwd=None, timeout=None, stopper=None):
    """Run a command into its log. Return its exit code, processor seconds and how it was stopped."""
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        child = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    process = Process(child.pid)
    timer = None
    if timeout:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
    if stopper:
        stopper.add(process)

    # Reap the child here rather than through Popen, so that its processor
    # time, and that of the compilers below a build, can be read.
    _, status, usage = os.wait4(child.pid, 0)
    process.finish()
    child.returncode = os.waitstatus_to_exitcode(status)
    if timer:
        timer.cancel()
    if stopper:
        stopper.remove(process)
    ending = None
    if process.killed:
        ending = "stopped" if stopper and stopper.stopped else "timed out"
    return child.returncode, usage.ru_utime + usage.ru_stime, ending


def run(command, log, cwd=None):
    return run_measured(command, log, cwd=cwd)[0]


def tail(path, lines=15):
    try:
        return "\n".join(Path(path).read_text(errors="replace").splitlines()[-lines:])
    except OSError:
        return ""


def select_cases(kind, names):
    recipes = {path.stem: read_recipe(RECIPES, path.stem) for path in sorted(RECIPES.glob("*.json"))}
    if names:
        return names, {name: recipes.get(name, {}) for name in names}, []
    if kind == "faults":
        chosen = FAULT_CASES
    elif kind == "rate":
        chosen = [n for n, r in recipes.items() if r.get("set", "rate" if r.get("long") else "short") == "rate"]
    else:
        chosen = [n for n, r in recipes.items() if r.get("set", "rate" if r.get("long") else "short") == "short"]
    missing = [name for name in chosen if name not in recipes]
    return chosen, {name: recipes.get(name, {}) for name in chosen}, missing


def shared_models():
    """Folder of the testbench models that the case runner and the bench tests share."""
    if os.environ.get("DLRX_MODELS"):
        return Path(os.environ["DLRX_MODELS"]).resolve()
    return (Path(os.environ.get("DLRX_BUILD", ROOT / "build")) / "tb").resolve()


def verilator_version():
    found = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    return found.stdout.strip() or f"verilator --version exit {found.returncode}"


def build_key(command):
    """Digest of a build: Verilator's version, the command less its job count and every source's content."""
    digest = hashlib.sha256(verilator_version().encode())
    words = [word for index, word in enumerate(command)
             if word != "-j" and (index == 0 or command[index - 1] != "-j")]
    digest.update("\0".join(words).encode())
    for word in words:
        if word.endswith((".sv", ".v", ".vlt")):
            digest.update(word.encode() + b"\0" + Path(word).read_bytes())
    return digest.hexdigest()


class BuildLock:
    """Exclusive lock of one model folder, so that two processes never build into it at once."""

    def __init__(self, folder, label):
        self.path = folder / "build.lock"
        self.label = label
        self.handle = None

    def __enter__(self):
        self.handle = open(self.path, "a")
        try:
            fcntl.flock(self.handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            print(f"build: BLOCKS={self.label} is being built by another process, waiting", flush=True)
            started = time.monotonic()
            fcntl.flock(self.handle, fcntl.LOCK_EX)
            print(f"build: BLOCKS={self.label} free after {time.monotonic() - started:.0f} s", flush=True)
        return self

    def __exit__(self, *exc):
        fcntl.flock(self.handle, fcntl.LOCK_UN)
        self.handle.close()


def build_verilator(build, blocks, coverage=False, pins_only=False, sources=None, name=None, jobs=DEFAULT_JOBS,
                    trace_capacity=None, sdram_init=None, defines=(), compiler=QUICK_BUILD, cell_maps=(),
                    leave_out=()):
    variant = (f"_t{trace_capacity}" if trace_capacity else "") + (f"_i{sdram_init}" if sdram_init else "") \
        + "".join(f"_map_{Path(cell).stem}" for cell in cell_maps) + ("" if compiler == QUICK_BUILD else "_o2")
    folder = build / (name or f"obj_b{blocks}{variant}{'_cov' if coverage else ''}")
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ps/1fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", compiler,
               "--Mdir", str(folder), "--top-module", "tb_top", f"-GBLOCKS={blocks}",
               "-j", str(jobs), "-o", "tb"]
    if coverage:
        # Count lines of the design only, not of the models and the testbench.
        config = folder / "coverage.vlt"
        config.write_text("`verilator_config\n"
                          f'coverage_off -file "{ROOT}/rtl/sim/*"\n'
                          f'coverage_off -file "{ROOT}/tests/tb/*"\n')
        command += ["--coverage-line", str(config)]
    if pins_only:
        command.append("-DTB_PINS_ONLY")
    else:
        command.append(f"-DTB_RESET_BITS={reset_request_bits()}")
    if trace_capacity:
        command.append(f"-DTB_TRACE_CAPACITY={trace_capacity}")
    if sdram_init:
        command += [f"-DTB_SDRAM_INIT_CYCLES={sdram_init}", f"-DTB_SDRAM_INIT_NAME={sdram_init_parameter()}"]
    missing = [cell for cell in cell_maps if not (ROOT / "rtl" / "fpga" / "map" / cell).is_file()]
    if missing:
        print(f"build: FAILED, the case asks for the FPGA map of {', '.join(missing)}, which rtl/fpga/map lacks",
              flush=True)
        return None
    command += [f"-D{map_define(cell)}" for cell in cell_maps]
    bench, models = testbench_sources(leave_out)
    command += models + list(defines)
    command += sources if sources else sim_models() + rtl_sources(verilator=True, cell_maps=cell_maps)
    command += bench
    log = folder / "build.log"
    binary = folder / "tb"
    stamp = folder / "inputs.sha256"

    # Reuse a model built from sources of the same content. The lock makes a
    # second process wait for a build in progress and then take its result.
    with BuildLock(folder, f"{blocks}{variant}"):
        key = build_key(command)
        if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
            print(f"build: BLOCKS={blocks}{variant} is up to date in {folder}", flush=True)
            return binary

        print(f"build: verilator BLOCKS={blocks}{variant}{' with line coverage' if coverage else ''} in {folder}",
              flush=True)
        stamp.unlink(missing_ok=True)
        started = time.monotonic()
        code, processor, _ = run_measured(command, log)
        if code != 0 or not binary.is_file():
            print(f"build: FAILED after {time.monotonic() - started:.0f} s, see {log}\n{tail(log)}", flush=True)
            return None
        (folder / "command.txt").write_text(" ".join(command))
        stamp.write_text(key + "\n")
    print(f"build: BLOCKS={blocks}{variant} done in {time.monotonic() - started:.0f} s, "
          f"{processor:.0f} s of processor time on {jobs} jobs", flush=True)
    return binary


def parse_result(log_text, code):
    lines = log_text.splitlines()
    verdict = [line for line in lines if line.startswith("tb: PASS") or line.startswith("tb: FAIL")]
    errors = [line for line in lines if line.startswith("tb: ERROR")]
    if verdict and verdict[-1].startswith("tb: PASS") and code == 0 and not errors:
        return True, "PASS"
    if verdict and verdict[-1].startswith("tb: FAIL"):
        detail = verdict[-1][4:]
    elif code != 0:
        detail = f"simulator exit code {code}, no verdict"
    else:
        detail = "no verdict line"
    if errors:
        detail += f"; first: {errors[0][4:]}"
    return False, detail


def run_case(binary, case, folder, logs, coverage_file=None, timeout=3600, extra=(), stopper=None, capture=False):
    """Run one case folder and return (case, passed, detail, seconds, processor seconds, ending)."""
    log = logs / f"{case}.log"
    started = time.monotonic()
    if not folder.is_dir():
        log.write_text(f"case folder {folder} is missing\n")
        return case, False, f"case folder {folder} is missing", 0.0, 0.0, None
    command = [str(binary), f"+case={folder}"] + list(extra)
    if capture:
        command.append(f"+lane_capture={logs / (case + '.capture')}")
    if coverage_file:
        command += [f"+verilator+coverage+file+{coverage_file}", "+finish_on_fail"]
    code, processor, ending = run_measured(command, log, timeout=timeout, stopper=stopper)
    seconds = time.monotonic() - started
    if ending == "timed out":
        return case, False, f"timed out after {timeout} s", seconds, processor, ending
    if ending == "stopped":
        return case, False, "stopped after another case failed", seconds, processor, ending
    passed, detail = parse_result(log.read_text(errors="replace"), code)
    return case, passed, detail, seconds, processor, None


def longest_command(logs, names):
    """Print the longest register command of the cases that ran, from the testbench's summary line."""
    longest = None
    for name in names:
        log = logs / f"{name}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        match = re.search(r"register commands at most ([\d.]+) us \(([\d.]+) cycles, limit (\d+)\), longest (.*)", text)
        if match and (longest is None or float(match.group(2)) > longest[1]):
            longest = (name, float(match.group(2)), float(match.group(1)), int(match.group(3)), match.group(4))
    if longest:
        name, cycles, us, limit, what = longest
        print(f"run: longest register command {us:.3f} us ({cycles:.1f} usb_clk cycles, limit {limit}), "
              f"{what} in {name}", flush=True)


def generate(cases_dir, names, blocks):
    command = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(cases_dir),
               "--blocks", str(blocks)] + names
    print(f"cases: generating {len(names)} into {cases_dir}", flush=True)
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    return subprocess.run(command, env=env).returncode


def line_coverage(info_path):
    """Per-file (hit, total) of rtl/core lines from an lcov file."""
    files = {}
    current = None
    for line in Path(info_path).read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
            files.setdefault(current, {})
        elif line.startswith("DA:") and current:
            number, count = line[3:].split(",")[:2]
            previous = files[current].get(int(number), 0)
            files[current][int(number)] = max(previous, int(count))
    result = {}
    for path, lines in files.items():
        if "/rtl/core/" not in path and not path.startswith("rtl/core/"):
            continue
        result[path] = (sum(1 for count in lines.values() if count > 0), len(lines))
    return result


def report_coverage(build, data_files):
    merged = build / "coverage" / "merged.dat"
    info = build / "coverage" / "merged.info"
    annotated = build / "coverage" / "annotated"
    merged.parent.mkdir(parents=True, exist_ok=True)
    if annotated.exists():
        shutil.rmtree(annotated)
    data = [str(path) for path in data_files if path.exists()]
    if not data:
        print("coverage: no coverage data was written", flush=True)
        return False
    subprocess.run(["verilator_coverage", "--write", str(merged)] + data, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--write-info", str(info), str(merged)], check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1", str(merged)],
                   check=True, stdout=subprocess.DEVNULL)
    per_file = line_coverage(info)
    hit = sum(h for h, _ in per_file.values())
    total = sum(t for _, t in per_file.values())
    print("coverage: line coverage of rtl/core by file", flush=True)
    for path in sorted(per_file):
        h, t = per_file[path]
        name = path.split("/rtl/core/")[-1] if "/rtl/core/" in path else path
        print(f"coverage:   {name:32s} {h:5d} of {t:5d} lines  {100.0 * h / max(t, 1):5.1f}%", flush=True)
    percent = 100.0 * hit / max(total, 1)
    print(f"coverage: rtl/core {hit} of {total} lines, {percent:.1f}% (target 90%)", flush=True)
    print(f"coverage: annotated sources in {annotated}", flush=True)
    return percent >= 90.0


def case_parameters(cases_dir, name, blocks):
    """Top-level parameters and testbench defines of one case in a pins-only run, and why it cannot run."""
    meta = cases_dir / name / "meta.json"
    if not meta.is_file():
        return [], [], f"has no meta.json in {meta.parent}"
    settings = json.loads(meta.read_text())
    problem = size_problem(name, settings.get("blocks"), blocks)
    parameters, defines = [], []
    init = settings.get("sdram_init_cycles")
    if init not in (None, DEFAULT_SDRAM_INIT) and sdram_init_parameter():
        parameters.append(f"-G {sdram_init_parameter()}={int(init)}")
        defines.append(f"-DTB_SDRAM_INIT_CYCLES={int(init)}")
    capacity = settings.get("trace_capacity")
    if capacity not in (None, DEFAULT_TRACE_CAPACITY) and "TRACE_CAPACITY" in top_parameters():
        parameters.append(f"-G TRACE_CAPACITY={int(capacity)}")
        defines.append(f"-DTB_TRACE_CAPACITY={int(capacity)}")
    return parameters, defines, problem


def sign_off_settings(cases_dir, blocks):
    """Top-level parameters and testbench defines that the sign-off cases share, and why they cannot run.

    A converted or synthesized netlist has its parameters applied, so the
    cases' SDRAM power-up wait and trace capacity are set when it is made, and
    every case that runs on it must ask for the same ones."""
    shared = None
    for name in SIGN_OFF_CASES:
        parameters, defines, problem = case_parameters(cases_dir, name, blocks)
        if problem:
            return [], [], f"{name} {problem}"
        if shared is None:
            shared = (parameters, defines)
        elif shared != (parameters, defines):
            return [], [], f"{name} needs the top-level parameters {parameters}, {SIGN_OFF_CASES[0]} {shared[0]}"
    return shared[0], shared[1], None


def yosys_rtl_netlist(build, blocks, parameters):
    """Plain Verilog of the RTL after proc, for Icarus."""
    out = build / "icarus"
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "dlrx_top_rtl.v"
    script = (f"read_slang {' '.join(rtl_sources())} --top dlrx_top -G BLOCKS={blocks} -G DEBOUNCE_CYCLES=4 "
              f"{' '.join(parameters)}; "
              f"hierarchy -top dlrx_top; proc; opt_clean; bwmuxmap; write_verilog -noattr {netlist}")
    print("icarus: converting the RTL to plain Verilog with Yosys", flush=True)
    if run(["yosys", "-q", "-p", script], out / "yosys.log") != 0:
        print(f"icarus: Yosys FAILED\n{tail(out / 'yosys.log')}", flush=True)
        return None
    return netlist


ICARUS_LINES = ("tb: case", "tb: checked", "tb: ERROR", "tb: slot", "tb: pin", "tb: write", "tb: read", "tb: poll",
                "tb: pairs", "tb: unknown planted", "tb: output mode")


def four_state_case(vvp, name, folder, out, args, plant=None):
    """Run one case in vvp with the unknown check on. Return whether it passed, its detail and its log text."""
    log = out / (f"{name}.log" if plant is None else f"{name}.plant_{plant[0]}_{plant[1]:.3f}.log")
    command = ["vvp", "-n", str(vvp), f"+case={folder}", "+xcheck"]
    if plant is not None:
        command += [f"+plant_unknown_pair={plant[0]}", f"+plant_unknown_us={plant[1]:.3f}"]
    code, _, ending = run_measured(command, log, timeout=args.timeout)
    text = log.read_text(errors="replace")
    if ending:
        return False, f"{ending} after {args.timeout} s", text
    passed, detail = parse_result(text, code)
    return passed, detail, text


def move_windows(folder, text):
    """Pairs and windows in us that the MOVES lines open and the run's polls close, from events.txt and the log."""
    opened = []
    for line in (folder / "events.txt").read_text().splitlines():
        words = line.split()
        if words and words[0] == "MOVES":
            opened.append((float(words[1]) / 1000.0, int(words[2], 16)))
    closes = [float(match) for match in re.findall(r"pair moves closed at ([\d.]+) us", text)]
    windows = []
    for start, mask in opened:
        end = min((close for close in closes if close >= start), default=None)
        windows.append((start, end, [pair for pair in range(14) if mask >> pair & 1]))
    return windows


def pin_name(pair):
    return {12: "lvds_frame", 13: "lvds_clk"}.get(pair, f"lvds_data[{pair}]")


def plant_checks(windows):
    """Unknowns to plant around the first move window: (pair, time in us, whether the run must still pass, why)."""
    start, end, pairs = windows[0]
    moving = pairs[0]
    still = next(pair for pair in range(12) if all(pair not in window[2] for window in windows))
    middle = (start + end) / 2.0
    return [(moving, start - 2.0, False, "on the moving pair before its window opens"),
            (moving, end + 2.0, False, "on the moving pair after its window closes"),
            (still, middle, False, "on a pair that does not move, inside the window"),
            (moving, middle, True, "on the moving pair inside its window")]


def planted_outcome(text, pair, at, must_pass, passed):
    """Whether a run with a planted unknown ended as it must, and why not."""
    planted = re.search(r"tb: unknown planted on (\S+) at ([\d.]+) us", text)
    if not planted or planted.group(1) != pin_name(pair):
        return False, "the unknown was never planted"
    planted_at = float(planted.group(2))
    if planted_at < at or planted_at > at + 0.01:
        return False, f"the unknown was planted at {planted_at:.3f} us"
    errors = [line for line in text.splitlines() if line.startswith("tb: ERROR")]
    if must_pass:
        return (True, "passed") if passed else (False, "failed: " + (errors[0] if errors else "no error line"))
    if passed:
        return False, "passed, the check did not see the unknown"
    expected = re.compile(r"tb: ERROR at ([\d.]+) us: unknown output pins: " + re.escape(pin_name(pair)) + r"=x$")
    seen = [expected.match(line) for line in errors]
    if not errors or not all(seen):
        other = next((line for line, match in zip(errors, seen) if not match), "no error line")
        return False, f"failed for another reason: {other}"
    if any(abs(float(match.group(1)) - planted_at) > 0.01 for match in seen):
        return False, "failed on an unknown at another time"
    return True, f"failed as it must, {len(errors)} error at {planted_at:.3f} us"


def icarus_run(args, build, cases_dir):
    parameters, settings, problem = sign_off_settings(cases_dir, args.blocks)
    print(f"icarus: four-state run at BLOCKS={args.blocks} of {', '.join(SIGN_OFF_CASES)}", flush=True)
    if problem:
        print(f"icarus: FAIL, {problem}", flush=True)
        return False
    netlist = yosys_rtl_netlist(build, args.blocks, parameters)
    if netlist is None:
        return False
    out = netlist.parent
    vvp = out / "tb.vvp"

    # The transmit monitor stops vvp at time 0 when it is built with the
    # design, so it is left out, and the cases run from copies without their
    # status frames, which the testbench would otherwise fail for want of it.
    bench, defines = testbench_sources(leave_out=("rgmii_tx_monitor.sv",))
    copies = out / "cases"
    for name in SIGN_OFF_CASES:
        if (copies / name).exists():
            shutil.rmtree(copies / name)
        if (cases_dir / name).is_dir():
            shutil.copytree(cases_dir / name, copies / name, ignore=shutil.ignore_patterns("expected_tx.txt"))
    print("icarus: status frames are not compared, the transmit monitor is left out", flush=True)
    command = ["iverilog", "-g2012", "-DTB_PINS_ONLY", "-s", "tb_top", f"-Ptb_top.BLOCKS={args.blocks}",
               "-o", str(vvp)] + defines + settings + sim_models() + [str(netlist)] + bench
    print("icarus: compiling", flush=True)
    if run(command, out / "iverilog.log") != 0:
        print(f"icarus: iverilog FAILED\n{tail(out / 'iverilog.log')}", flush=True)
        return False

    # run each case with the check on every output pin
    results = {}
    texts = {}

    def one_case(name):
        folder = copies / name
        if not folder.is_dir():
            return name, False, f"case folder {cases_dir / name} is missing", ""
        started = time.monotonic()
        passed, detail, text = four_state_case(vvp, name, folder, out, args)
        return name, passed, f"in {time.monotonic() - started:.0f} s ({detail})", text

    print(f"icarus: running {', '.join(SIGN_OFF_CASES)} whole, with every output pin checked", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(SIGN_OFF_CASES)))) as pool:
        for name, passed, detail, text in pool.map(one_case, SIGN_OFF_CASES):
            for line in text.splitlines():
                if line.startswith(ICARUS_LINES) or " pin changes" in line or "host commands" in line \
                        or " pair moves closed" in line:
                    print(f"icarus: {name}: {line[4:]}", flush=True)
            results[name] = passed
            texts[name] = text
            print(f"icarus: {'PASS' if passed else 'FAIL'} {name} at BLOCKS={args.blocks} {detail}", flush=True)

    # The trim case must show unknowns inside its move windows, or the
    # windows were never tried. A planted unknown outside them must fail it.
    if not results[TRIM_CASE]:
        print(f"icarus: FAIL planted unknowns not tried, {TRIM_CASE} must pass first", flush=True)
        return False
    windows = move_windows(copies / TRIM_CASE, texts[TRIM_CASE])
    excused = re.search(r"tb: (\d+) pin changes with an unknown on a pair inside its move window", texts[TRIM_CASE])
    if not windows or any(end is None for _, end, _ in windows) or not excused or int(excused.group(1)) == 0:
        print(f"icarus: FAIL {TRIM_CASE} showed no unknown on a moving pair inside a closed move window, so no "
              "window was tried and no unknown is planted", flush=True)
        return False
    checks = plant_checks(windows)

    def one_plant(check):
        pair, at, must_pass, why = check
        passed, _, text = four_state_case(vvp, TRIM_CASE, copies / TRIM_CASE, out, args, plant=(pair, at))
        return check, planted_outcome(text, pair, at, must_pass, passed)

    print(f"icarus: planting unknowns around the move of {pin_name(windows[0][2][0])} from {windows[0][0]:.3f} "
          f"to {windows[0][1]:.3f} us", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(checks)))) as pool:
        for (pair, at, must_pass, why), (ok, detail) in pool.map(one_plant, checks):
            print(f"icarus: {'PASS' if ok else 'FAIL'} unknown planted on {pin_name(pair)} at {at:.3f} us {why}: "
                  f"{detail}", flush=True)
            results[f"plant {pair} {at}"] = ok
    return all(results.values())


def filtered_cell_models(out):
    """Yosys ECP5 cell models with the includes inlined, less the cells that rtl/sim models."""
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip()) / "ecp5"
    own = {Path(path).stem for path in sim_models()}
    own |= set(re.findall(r"^module\s+(\w+)", (ROOT / "tests" / "tb" / "netlist_cells.sv").read_text(), re.M))

    def expand(path):
        text = path.read_text()
        return re.sub(r'`include "([^"]+)"', lambda m: expand(datdir / m.group(1)), text)

    text = expand(datdir / "cells_sim.v")
    pattern = re.compile(r"^[ \t]*module\s+([A-Za-z_]\w*)\b.*?\bendmodule\b", re.M | re.S)
    seen = set()

    # drop the cells modelled here and second copies of an included file
    def keep(match):
        name = match.group(1)
        if name in own or name in seen:
            return ""
        seen.add(name)
        return match.group(0)

    kept = pattern.sub(keep, text)
    target = out / "ecp5_cells_sim.v"
    target.write_text("`timescale 1ps / 1fs\n" + kept + "\n")
    return target


def pads_to_sim_models(netlist, target):
    """Turn the TRELLIS_IO pads of a synthesized netlist back into the IB, OB and BB of rtl/sim."""
    text = netlist.read_text()
    pattern = re.compile(r'  TRELLIS_IO #\(\s*\.DIR\("(\w+)"\)\s*\) (\S+)\s*\((.*?)\n  \);', re.S)
    cell = {"INPUT": "IB", "OUTPUT": "OB", "BIDIR": "BB"}
    rename = {"INPUT": {"B": "I", "O": "O"}, "OUTPUT": {"B": "O", "I": "I"},
              "BIDIR": {"B": "B", "I": "I", "O": "O", "T": "T"}}

    def replace(match):
        direction, name, body = match.groups()
        ports = re.findall(r"\.(\w+)\((.*?)\),?\s*$", body, re.M)
        if any(port not in rename[direction] for port, _ in ports):
            raise ValueError(f"pad {name} has an unexpected port: {ports}")
        if direction == "OUTPUT" and "T" in dict(ports):
            raise ValueError(f"pad {name} is a tristate output")
        connections = ",\n".join(f"    .{rename[direction][port]}({net})" for port, net in ports)
        return f"  {cell[direction]} {name} (\n{connections}\n  );"

    converted, count = pattern.subn(replace, text)
    target.write_text(converted)
    return count


NETLIST_LINES = ("tb: case", "tb: slot", "tb: ERROR", "tb: write", "tb: read", "tb: poll", "tb: pairs",
                 "tb: output mode", "tb: pattern errors", "tb: STORE_OVERRUN")


def netlist_run(args, build, cases_dir):
    out = build / "netlist"
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "dlrx_top_syn.v"
    parameters, settings, problem = sign_off_settings(cases_dir, args.blocks)
    print(f"netlist: {', '.join(SIGN_OFF_CASES)} on the netlist at BLOCKS={args.blocks}", flush=True)
    if problem:
        print(f"netlist: FAIL, {problem}", flush=True)
        return False
    sources = synthesis_sources()
    script = (f"read_slang {' '.join(sources)} --top dlrx_top -G BLOCKS={args.blocks} -G DEBOUNCE_CYCLES=4 "
              f"{' '.join(parameters)}; synth_ecp5 -nowidelut -top dlrx_top; write_verilog -noattr {netlist}")
    started = time.monotonic()
    newest = max(Path(path).stat().st_mtime for path in sources)
    stamp = out / "synth_script.txt"
    if (args.reuse_netlist and netlist.exists() and netlist.stat().st_mtime > newest and stamp.exists()
            and stamp.read_text() == script):
        print(f"netlist: reusing {netlist}, which is newer than every RTL source", flush=True)
    else:
        print("netlist: synthesizing with synth_ecp5", flush=True)
        if run(["yosys", "-q", "-l", str(out / "synth.log"), "-p", script], out / "yosys.log") != 0:
            print(f"netlist: synthesis FAILED\n{tail(out / 'yosys.log')}", flush=True)
            return False
        stamp.write_text(script)
        print(f"netlist: synthesized in {time.monotonic() - started:.0f} s", flush=True)
    simulated = out / "dlrx_top_sim.v"
    pads = pads_to_sim_models(netlist, simulated)
    print(f"netlist: {pads} pads mapped back to the rtl/sim buffer models", flush=True)
    cells = filtered_cell_models(out)
    binary = build_verilator(out, args.blocks, pins_only=True, name="obj",
                             sources=sim_models() + [str(ROOT / "tests" / "tb" / "netlist_cells.sv"), str(cells),
                                                     str(simulated)], jobs=args.jobs, defines=settings)
    if binary is None:
        return False
    print(f"netlist: running {', '.join(SIGN_OFF_CASES)} on the synthesized netlist", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(SIGN_OFF_CASES)))) as pool:
        runs = list(pool.map(lambda name: run_case(binary, name, cases_dir / name, out, timeout=args.timeout),
                             SIGN_OFF_CASES))
    for name, passed, detail, seconds, _, _ in runs:
        for line in (out / f"{name}.log").read_text(errors="replace").splitlines():
            if line.startswith(NETLIST_LINES) or " counters and " in line or " configuration registers read" in line \
                    or " pair moves closed" in line:
                print(f"netlist: {name}: {line[4:]}", flush=True)
        print(f"netlist: {'PASS' if passed else 'FAIL'} {name} at BLOCKS={args.blocks} in {seconds:.0f} s ({detail})",
              flush=True)
    return all(passed for _, passed, _, _, _, _ in runs)


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench and run generated cases.")
    parser.add_argument("--build", type=Path, default=Path("/var/cache/dlrx-build/tb/sim"),
                        help="build folder")
    parser.add_argument("--blocks", type=int, required=True,
                        help="blocks per layer of the build; every case that pins no size by name must have it")
    parser.add_argument("--cases", type=Path, default=None,
                        help="folder of generated cases (default BUILD/cases)")
    parser.add_argument("--set", choices=["short", "rate", "faults"], default="short")
    parser.add_argument("--generate", action="store_true",
                        help="write the case folders with model/gen_cases.py first")
    parser.add_argument("--stop-on-fail", action="store_true")
    parser.add_argument("--jobs", type=int, default=min(DEFAULT_JOBS, os.cpu_count() or 1),
                        help="cases run and compilers started at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per case")
    parser.add_argument("--results", type=Path, help="write each case's outcome to this JSON file")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="plusarg for every case, such as usb_worst_stalls; the logs go to logs-NAME")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage and merge it")
    parser.add_argument("--capture", action="store_true", help="write each case's lane capture beside its log")
    parser.add_argument("--icarus", action="store_true",
                        help="four-state run of the sign-off cases in Icarus, with unknowns planted in the trim case")
    parser.add_argument("--netlist", action="store_true", help="sign-off cases on the synthesized netlist")
    parser.add_argument("--reuse-netlist", action="store_true",
                        help="skip synthesis when the netlist is newer than the RTL")
    parser.add_argument("--models", type=Path, default=None,
                        help="folder of the Verilator models of the cases, shared with other runs "
                             "(default DLRX_MODELS if set, else BUILD)")
    parser.add_argument("--build-only", action="store_true",
                        help="build the models that the cases need and run none")
    parser.add_argument("names", nargs="*", help="case names (default: the whole set)")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    models = (args.models or (Path(os.environ["DLRX_MODELS"]) if os.environ.get("DLRX_MODELS") else build)).resolve()
    cases_dir = (args.cases or build / "cases").resolve()
    begin = time.monotonic()

    if args.icarus or args.netlist:
        if args.generate and generate(cases_dir, SIGN_OFF_CASES, args.blocks) != 0:
            print("0 passed, 1 failed")
            return 1
        results = []
        if args.icarus:
            results.append(icarus_run(args, build, cases_dir))
        if args.netlist:
            results.append(netlist_run(args, build, cases_dir))
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 0 if all(results) else 1

    names, recipes, unknown = select_cases(args.set, args.names)
    failed_to_start = [(name, "no recipe in tests/cases") for name in unknown]
    names = [name for name in names if name not in unknown]
    if args.generate and names and generate(cases_dir, names, args.blocks) != 0:
        print("cases: generation refused some cases, their folders may be missing", flush=True)
    print(f"run: {len(names)} cases of set {args.set} from {cases_dir}", flush=True)

    # Grid size, trace capacity and SDRAM initialization from the generated
    # case. A case runs at the build's size unless its name pins another. The
    # SDRAM setting applies only where the top level has the parameter, and
    # the testbench fails a case that needs it.
    parameters = top_parameters()
    variants = {}
    refused = {}
    duration = {}
    for name in names:
        meta = cases_dir / name / "meta.json"
        settings = json.loads(meta.read_text()) if meta.is_file() else {}
        blocks = settings.get("blocks")
        problem = size_problem(name, blocks, args.blocks) if meta.is_file() else f"no meta.json in {meta.parent}"
        if problem:
            refused[name] = problem
        duration[name] = float(settings.get("duration_ns", 0))
        capacity = settings.get("trace_capacity")
        capacity = None if capacity in (None, DEFAULT_TRACE_CAPACITY) else int(capacity)
        init = settings.get("sdram_init_cycles")
        init = None if init in (None, DEFAULT_SDRAM_INIT) or not sdram_init_parameter() else int(init)
        if capacity and "TRACE_CAPACITY" not in parameters:
            refused.setdefault(name, f"the case needs TRACE_CAPACITY={capacity}, which dlrx_top does not have")
        variants[name] = (blocks, capacity, init, tuple(sorted(settings.get("cell_maps", []))))
    pinned = [f"{name} at {variants[name][0]}" for name in names if pinned_size(name) and name not in refused]
    print(f"run: BLOCKS={args.blocks}, the build's size" + (f"; pinned by name: {', '.join(pinned)}" if pinned else ""),
          flush=True)
    if not sdram_init_parameter():
        print("build: dlrx_top has no SDRAM_INIT_CYCLES or INIT_CYCLES parameter, so every build has the default",
              flush=True)

    # Order the cases. A run that stops at its first failure takes the fault
    # cases first, then the rest of their build shortest first, then each
    # other build. A full run starts the longest cases first, so that none of
    # them is left running alone at the end.
    if args.stop_on_fail:
        first = [name for name in FAULT_CASES if name in names]
        by_build = {}
        for name in sorted((name for name in names if name not in first), key=lambda name: duration[name]):
            by_build.setdefault(variants[name], []).append(name)
        later = sorted(by_build.items(), key=lambda item: not first or item[0] != variants[first[0]])
        groups = ([first] if first else []) + [group for _, group in later]
    else:
        groups = [sorted(names, key=lambda name: -duration[name])]

    logs = build / "-".join(["logs"] + [plusarg.split("=")[0] for plusarg in args.plusarg])
    logs.mkdir(exist_ok=True)
    extra = [f"+{plusarg}" for plusarg in args.plusarg]
    coverage_dir = build / "coverage" / "data"
    if args.coverage:
        if coverage_dir.exists():
            shutil.rmtree(coverage_dir)
        coverage_dir.mkdir(parents=True)

    results = []

    def report(name, passed, detail, seconds=None, processor=None, ending=None):
        blocks = variants.get(name, (None,))[0]
        results.append({"case": name, "blocks": blocks, "passed": passed, "detail": detail, "seconds": seconds,
                        "processor_seconds": processor, "ran": seconds is not None and ending is None,
                        "ending": ending})
        size = f"BLOCKS={blocks}" if blocks else "BLOCKS=-"
        if seconds is None:
            print(f"FAIL {name:28s} {size:10s}     -   {detail}", flush=True)
        else:
            verdict = "PASS" if passed else "STOP" if ending == "stopped" else "FAIL"
            print(f"{verdict} {name:28s} {size:10s} {seconds:6.1f} s {processor:6.1f} s cpu  "
                  f"{'' if passed else detail}", flush=True)

    compiler = FAST_MODEL if any(recipes[name].get("long") for name in names) else QUICK_BUILD

    def build_side_by_side(needed):
        """Build the models of the variants given, side by side, sharing the jobs."""
        shares = [args.jobs // len(needed) + (1 if index < args.jobs % len(needed) else 0)
                  for index in range(len(needed))]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(needed))) as pool:
            futures = {variant: pool.submit(build_verilator, models, variant[0], args.coverage, False, None, None,
                                            max(1, share), variant[1], variant[2], (), compiler, variant[3])
                       for variant, share in zip(needed, shares)}
            return {variant: future.result() for variant, future in futures.items()}

    # build every model that the cases need and run none
    if args.build_only:
        for name, reason in failed_to_start + [(name, refused[name]) for name in names if name in refused]:
            print(f"build: no model for {name}, {reason}", flush=True)
        needed = []
        for name in names:
            if name not in refused and variants[name] not in needed:
                needed.append(variants[name])
        built = build_side_by_side(needed)
        broken = [variant for variant, binary in built.items() if binary is None]
        print(f"build: {len(built) - len(broken)} of {len(built)} models built in {models}, "
              f"wall time {time.monotonic() - begin:.0f} s", flush=True)
        return 0 if built and not broken else 1

    for name, reason in failed_to_start:
        report(name, False, reason)
    for name in names:
        if name in refused:
            report(name, False, refused[name])

    binaries = {}
    stopper = Stopper()
    build_time = 0.0
    for group in groups:
        needed = []
        for name in group:
            if name not in refused and variants[name] not in binaries and variants[name] not in needed:
                needed.append(variants[name])
        started = time.monotonic()
        binaries.update(build_side_by_side(needed))
        build_time += time.monotonic() - started
        broken = args.stop_on_fail and any(binaries[variant] is None for variant in needed)

        # Run the group's cases, at most one per job.
        pending = []
        for name in group:
            if name in refused:
                continue
            if binaries[variants[name]] is None:
                report(name, False, "the model did not build")
            else:
                pending.append(name)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = []
            for name in pending:
                data = coverage_dir / f"{name}.dat" if args.coverage else None
                futures.append(pool.submit(run_case, binaries[variants[name]], name, cases_dir / name, logs, data,
                                           args.timeout, extra, stopper, args.capture))
            for future in concurrent.futures.as_completed(futures):
                if future.cancelled():
                    continue
                name, passed, detail, seconds, processor, ending = future.result()
                report(name, passed, detail, seconds, processor, ending)
                if not passed and args.stop_on_fail and not stopper.stopped:
                    print("run: stopping after the first failure", flush=True)
                    stopper.stop()
                    for other in futures:
                        other.cancel()
        if broken:
            print("run: stopping after a failed build", flush=True)
        if stopper.stopped or broken:
            break

    if args.results:
        args.results.write_text(json.dumps(results, indent=1) + "\n")
    passed = sum(1 for result in results if result["passed"])
    failed = sum(1 for result in results if not result["passed"] and result["ending"] != "stopped")
    skipped = len(names) + len(failed_to_start) - len(results) + sum(1 for result in results
                                                                     if result["ending"] == "stopped")
    if skipped:
        print(f"run: {skipped} cases not run", flush=True)
    processor = sum(result["processor_seconds"] or 0.0 for result in results)
    print(f"run: logs in {logs}, wall time {time.monotonic() - begin:.0f} s, {build_time:.0f} s of it building, "
          f"{processor:.0f} s of processor time in the cases", flush=True)
    longest_command(logs, [result["case"] for result in results])

    coverage_ok = True
    if args.coverage:
        coverage_ok = report_coverage(build, sorted(coverage_dir.glob("*.dat")))

    print(f"{passed} passed, {failed + skipped} failed")
    return 0 if failed == 0 and skipped == 0 and coverage_ok else 1


if __name__ == "__main__":
    sys.exit(main())
