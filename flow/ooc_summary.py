#!/usr/bin/env python3
"""Summarize out-of-context runs: achieved frequency per unit, clock and seed."""

import json
import re
import sys
from pathlib import Path

from timing_summary import read_log

ADD_CLOCK = re.compile(r'ctx\.addClock\("([^"]+)",\s*([\d.]+)\)')


# runs and their clocks from the list that ooc_all.sh writes, else from each run folder
def find_runs(root):
    listed = root / "runs.txt"
    if listed.exists():
        runs = []
        for line in listed.read_text().splitlines():
            if line.strip():
                unit, clocks, seed = line.split()
                names = [clock.split("=")[0] for clock in clocks.split(",")]
                runs.append((unit, f"seed{seed}", names))
        return runs
    runs = []
    for folder in sorted(path for path in root.glob("*/seed*") if path.is_dir()):
        clocks = folder / "clocks.py"
        names = [name for name, _ in ADD_CLOCK.findall(clocks.read_text())] if clocks.exists() else []
        runs.append((folder.parent.name, folder.name, names))
    return runs


def summarize(folder, clocks):
    report = folder / "report.json"
    if not report.exists():
        return [], [f"no {report.name}"]
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        return [], [f"cannot read {report.name}: {error}"]
    fmax = {name.replace("$glbnet$", ""): figures for name, figures in data.get("fmax", {}).items()}
    problems = []
    if not clocks:
        problems.append("no clock list")
    problems += [f"no frequency for {clock}" for clock in clocks if clock not in fmax]

    log, log_problems = read_log(folder / "pnr.log")
    problems += log_problems
    hold = "unknown" if log is None or log["hold"] is None else log["hold"]
    if hold not in (0, "unknown"):
        problems.append(f"{hold} hold violations")

    rows = []
    for clock in sorted(fmax):
        achieved = fmax[clock]["achieved"]
        target = fmax[clock]["constraint"]
        rows.append((clock, target, achieved, achieved >= target, hold))
    return rows, problems


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ooc_summary.py OOC_FOLDER")
    root = Path(sys.argv[1])
    runs = find_runs(root) if root.is_dir() else []
    if not runs:
        print(f"ooc: no runs found in {root}")
        sys.exit(1)

    failed = False
    print("| unit | clock | seed | target MHz | achieved MHz | result | hold violations |")
    print("|---|---|---|---|---|---|---|")
    for unit, seed, clocks in runs:
        rows, problems = summarize(root / unit / seed, clocks)
        for clock, target, achieved, met, hold in rows:
            failed |= not met
            print(f"| {unit} | {clock} | {seed} | {target:.0f} | {achieved:.1f} | {'met' if met else 'MISSED'} | {hold} |")
        for problem in problems:
            failed = True
            print(f"| {unit} | {problem} | {seed} | | | FAIL | |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
