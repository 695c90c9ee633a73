#!/usr/bin/env python3
"""Summarize whole-design place and route runs: every clock's frequency and hold result per seed."""

import collections
import json
import re
import sys
from pathlib import Path

from crossings import PASSED

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for ")
TALLY = re.compile(r"^(\d+) warnings?, (\d+) errors?$", re.MULTILINE)
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
BUFFERS = re.compile(r"^Info:\s+DCCA:\s+(\d+)/", re.MULTILINE)
GLOBAL = re.compile(r"routing clock net (\S+) using global (\d+)")

# Loads through which a clock only reaches other clock cells, and the edge
# clock pins that nextpnr-ecp5 0.11.1 does not time
CLOCK_CELL_INPUTS = {("DCCA", "CLKI"), ("EHXPLLL", "CLKI"), ("ECLKSYNCB", "ECLKI"), ("ECLKBRIDGECS", "CLK0"),
                     ("ECLKBRIDGECS", "CLK1"), ("TRELLIS_ECLKBUF", "ECLKI"), ("CLKDIVF", "CLKI")}
EDGE_CLOCK_INPUTS = {("IOLOGIC", "ECLK"), ("SIOLOGIC", "ECLK"), ("CLKDIVF", "CLKI")}


# nextpnr-ecp5 0.11.1 prints its hold count only when it is above zero, in the
# same routed report as the critical paths. It closes every run that ends with
# "Program finished normally.", and it prints the count of warnings and errors
# before that only when the count is above zero. Zero hold violations is
# therefore read from a routed report that reached its closing line, never
# from a missing line.
FINISHED = "Info: Program finished normally."
def read_log(log):
    if not log.exists():
        return None, [f"no {log.name}"]
    text = log.read_text(errors="replace")
    if "Routing complete" not in text:
        return None, ["routing did not complete"]
    routed = text[text.rindex("Routing complete"):]

    problems = []
    clocks = {}
    for name, achieved, verdict, target in FREQUENCY.findall(routed):
        clocks[name.replace("$glbnet$", "")] = (float(achieved), float(target), verdict)
    if not clocks:
        problems.append("no clock frequency after routing")
    if "Critical path report for" not in routed:
        problems.append("no critical path report after routing")
    tally = TALLY.findall(routed)
    if tally:
        errors = int(tally[-1][1])
    elif FINISHED in routed:
        errors = 0
    else:
        errors = None
        problems.append("no closing line, the log is cut short")

    counts = HOLD_COUNT.findall(routed)
    listed = len(HOLD_PATH.findall(routed))
    hold = None
    if counts:
        hold = int(counts[-1])
    elif listed:
        problems.append(f"{listed} hold violations listed without their count")
    elif errors is not None:
        hold = 0
    return {"clocks": clocks, "hold": hold, "errors": errors}, problems


def read_globals(text):
    """Every global buffer's clock must be routed on a global network, not on fabric wires."""
    buffers = BUFFERS.findall(text)
    if not buffers:
        return None, "no DCCA count in the utilisation"
    start = text.find("Routing globals...")
    if start < 0:
        return None, "no global routing in the log"
    end = text.find("Routing..", start + len("Routing globals..."))
    routed = GLOBAL.findall(text[start:end if end > 0 else len(text)])
    wanted = int(buffers[-1])
    names = ", ".join(f"{name.replace('$glbnet$', '')} {number}" for name, number in routed)
    if len(routed) != wanted:
        return False, f"{len(routed)} of {wanted} global buffers routed on a global network ({names})"
    return True, f"{wanted} of {wanted} global buffers on global networks ({names})"


class Netlist:
    """Loads of each net in a routed netlist, to say why a constrained clock has no timed path."""

    def __init__(self, path):
        design = json.loads(path.read_text())
        module = next(iter(design["modules"].values()))
        self.bits = {name: net["bits"][0] for name, net in module["netnames"].items()}
        self.loads = collections.defaultdict(set)
        self.pads = {}
        self.outputs = {}
        for name, cell in module["cells"].items():
            for port, connection in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in connection:
                    if direction == "input":
                        self.loads[bit].add((cell["type"], port))
                    elif direction == "inout" and cell["type"] == "TRELLIS_IO":
                        self.pads[bit] = cell
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("O"):
                self.outputs[name] = cell["connections"]["O"][0]

    def reason(self, name):
        bit = self.bits.get(name)
        if bit is None:
            return None
        loads = self.loads.get(bit, set())
        if not loads and bit in self.pads:
            pad = self.pads[bit]
            loads = self.loads.get(pad["connections"].get("O", [None])[0], set())
        if not loads:
            return "no load"
        if loads <= CLOCK_CELL_INPUTS:
            cells = ", ".join(sorted(f"{cell}.{port}" for cell, port in loads))
            return f"feeds clock cells only ({cells}), timed on the clocks they drive"
        if loads <= EDGE_CLOCK_INPUTS:
            return "edge clock of the ODDRX2F gearing registers and the divider, whose ECLK pins nextpnr does not time"
        return None


def untimed_clocks(text, timed, routed_json):
    """Constrained and derived clocks without a frequency line, each with its reason."""
    constrained = {name: float(mhz) for name, mhz in CONSTRAINED.findall(text)}
    constrained.update({name: float(mhz) for mhz, name in DERIVED.findall(text)})
    missing = sorted(name for name in constrained if name not in timed)
    if not missing:
        return [], []
    if not routed_json.exists():
        return [], [f"no {routed_json.name} to explain {len(missing)} clocks without a timed path"]
    netlist = Netlist(routed_json)
    rows, problems = [], []
    for name in missing:
        reason = netlist.reason(name)
        if reason is None:
            problems.append(f"constrained clock {name} has loads but no timed path")
        else:
            rows.append((name, constrained[name], reason))
    return rows, problems


PINS_PASSED = "io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold"


def read_pins(log):
    if not log.exists():
        return False, f"no {log.name}"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        return False, f"{log.name} is empty"
    return lines[-1] == PINS_PASSED, lines[-1].removeprefix("io_timing: ")


def read_crossings(log):
    if not log.exists():
        return False, f"no {log.name}"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        return False, f"{log.name} is empty"
    last = lines[-1].strip()
    return last == f"crossings: {PASSED}", last.removeprefix("crossings: ")


def main():
    arguments = sys.argv[1:]
    release = None
    if arguments[:1] == ["--release"]:
        if len(arguments) < 2:
            sys.exit("usage: timing_summary.py [--release SEED] PNR_FOLDER [SEED ...]")
        release = f"seed{arguments[1]}"
        arguments = arguments[2:]
    if not arguments:
        sys.exit("usage: timing_summary.py [--release SEED] PNR_FOLDER [SEED ...]")
    root = Path(arguments[0])
    if len(arguments) > 1:
        seeds = [root / f"seed{seed}" for seed in arguments[1:]]
    else:
        seeds = sorted(path for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
    failed = not seeds
    reported = {}
    closed = {}
    print("| seed | clock | target MHz | achieved MHz | setup | hold violations |")
    print("|---|---|---|---|---|---|")
    if not seeds:
        print(f"| | no seed folder in {root} | | | | |")
    for folder in seeds:
        seed_failed = False
        result, problems = read_log(folder / "pnr.log")
        reported[folder.name] = result is not None
        untimed = []
        if result is not None:
            text = (folder / "pnr.log").read_text(errors="replace")
            on_globals, line = read_globals(text)
            if not on_globals:
                problems.append(line)
            untimed, more = untimed_clocks(text, result["clocks"], folder / "routed.json")
            problems += more
        seed_failed |= bool(problems)
        for problem in problems:
            print(f"| {folder.name} | {problem} | | | | |")
        if result is not None:
            hold = "unknown" if result["hold"] is None else result["hold"]
            for name, (achieved, target, verdict) in sorted(result["clocks"].items()):
                seed_failed |= verdict != "PASS"
                print(f"| {folder.name} | {name} | {target:.0f} | {achieved:.1f} | {verdict.lower()} | {hold} |")
            if not result["clocks"]:
                print(f"| {folder.name} | - | | | | {hold} |")
            seed_failed |= result["hold"] != 0 or result["errors"] != 0
            for name, target, reason in untimed:
                print(f"| {folder.name} | {name}: no timed path, {reason} | {target:.0f} | - | - | - |")
            if on_globals:
                print(f"| {folder.name} | {line} | | | | |")
            errors = "unknown" if result["errors"] is None else result["errors"]
            print(f"| {folder.name} | nextpnr errors: {errors} | | | | |")

        # crossing check and pin timing of the same route
        passed, line = read_crossings(folder / "crossings.log")
        seed_failed |= not passed
        print(f"| {folder.name} | crossings: {line if passed else 'FAIL, ' + line} | | | | |")
        if release is not None:
            passed, line = read_pins(folder / "io_timing.log")
            seed_failed |= not passed
            print(f"| {folder.name} | pins: {line if passed else 'FAIL, ' + line} | | | | |")
            packed = (folder / "dlrx_top.bit").exists()
            seed_failed |= not packed
            print(f"| {folder.name} | bitstream: {'packed' if packed else 'FAIL, no dlrx_top.bit'} | | | | |")
        closed[folder.name] = not seed_failed
        failed |= seed_failed

    # A release needs every seed reported, and every check met on the
    # release seed and on at least one other.
    if release is not None:
        others = [name for name in closed if name != release and closed[name]]
        verdict = (all(reported.values()) and closed.get(release, False) and bool(others))
        unreported = [name for name, done in reported.items() if not done]
        print()
        print(f"release: {release} {'met' if closed.get(release) else 'missed or unreported'}; "
              f"others met: {', '.join(others) if others else 'none'}; "
              f"unreported: {', '.join(unreported) if unreported else 'none'}; "
              f"{'PASS' if verdict else 'FAIL'}")
        sys.exit(0 if verdict else 1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
