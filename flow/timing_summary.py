#!/usr/bin/env python3
"""Summarize whole-design place and route runs: every clock's frequency and hold result per seed."""

import re
import sys
from pathlib import Path

from crossings import PASSED

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for ")
TALLY = re.compile(r"^(\d+) warnings?, (\d+) errors?$", re.MULTILINE)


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


def read_crossings(log):
    if not log.exists():
        return False, f"no {log.name}"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if not lines:
        return False, f"{log.name} is empty"
    last = lines[-1].strip()
    return last == f"crossings: {PASSED}", last.removeprefix("crossings: ")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_summary.py PNR_FOLDER [SEED ...]")
    root = Path(sys.argv[1])
    if len(sys.argv) > 2:
        seeds = [root / f"seed{seed}" for seed in sys.argv[2:]]
    else:
        seeds = sorted(path for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
    failed = not seeds
    print("| seed | clock | target MHz | achieved MHz | setup | hold violations |")
    print("|---|---|---|---|---|---|")
    if not seeds:
        print(f"| | no seed folder in {root} | | | | |")
    for folder in seeds:
        result, problems = read_log(folder / "pnr.log")
        failed |= bool(problems)
        for problem in problems:
            print(f"| {folder.name} | {problem} | | | | |")
        if result is not None:
            hold = "unknown" if result["hold"] is None else result["hold"]
            for name, (achieved, target, verdict) in sorted(result["clocks"].items()):
                failed |= verdict != "PASS"
                print(f"| {folder.name} | {name} | {target:.0f} | {achieved:.1f} | {verdict.lower()} | {hold} |")
            if not result["clocks"]:
                print(f"| {folder.name} | - | | | | {hold} |")
            failed |= result["hold"] != 0 or result["errors"] != 0
            errors = "unknown" if result["errors"] is None else result["errors"]
            print(f"| {folder.name} | nextpnr errors: {errors} | | | | |")

        # crossing check of the same route
        passed, line = read_crossings(folder / "crossings.log")
        failed |= not passed
        print(f"| {folder.name} | crossings: {line if passed else 'FAIL, ' + line} | | | | |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
