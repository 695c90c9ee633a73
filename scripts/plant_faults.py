#!/usr/bin/env python3
"""Plant each fault of the table in a copy of the design and check that the checks catch it."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from faults_common import mutate


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)


def plant(row, copy):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    # An anchor that the file holds more than once is taken at the row's line, and only there.
    if len(hits) > 1 and row.get("line", "").isdigit() and int(row["line"]) - 1 in hits:
        hits = [int(row["line"]) - 1]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}"
                           f"{' and not at line ' + row['line'] if len(hits) > 1 else ''}: {row['anchor']}")
    before = lines[hits[0]]
    lines[hits[0]] = mutate(row["operator"], before)
    path.write_text("".join(lines))
    return before.strip(), lines[hits[0]].strip()


def makefile_blocks():
    """The default grid size of the Makefile, for a run that is given none."""
    match = re.search(r"^BLOCKS\s*\?=\s*(\d+)\s*$", Path("Makefile").read_text(), re.M)
    if not match:
        sys.exit("faults: the Makefile sets no default BLOCKS; give --blocks")
    return int(match.group(1))


def generate_cases(tree, out, log, blocks):
    """Write the short cases from the model of a tree. Return True if every case was written."""
    command = [sys.executable, "model/gen_cases.py", "--out", str(out), "--blocks", str(blocks)]
    env = dict(os.environ, PYTHONPATH=str(tree / "model"))
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=tree, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    return code == 0


def check_sim(copy, cases, jobs, log, blocks):
    """Short cases, fault cases first, until one fails. Only a case that ran and failed catches the fault."""
    results = copy / "build" / "results.json"
    command = [sys.executable, "tests/tb/run_cases.py", "--build", str(copy / "build" / "sim"),
               "--cases", str(cases), "--blocks", str(blocks), "--set", "short", "--stop-on-fail", "--jobs", str(jobs),
               "--results", str(results)]
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT).returncode
    if not results.is_file():
        return False, f"the case runner ended with code {code} and wrote no results"
    outcomes = json.loads(results.read_text())
    failed = [outcome for outcome in outcomes if outcome["ran"] and not outcome["passed"]]
    if failed:
        return True, f"case {failed[0]['case']} failed: {failed[0]['detail']}"
    broken = [outcome for outcome in outcomes if not outcome["passed"] and outcome["ending"] != "stopped"]
    if broken:
        return False, f"no case ran to a failure, {broken[0]['case']}: {broken[0]['detail']}"
    return False, f"{sum(outcome['passed'] for outcome in outcomes)} short cases passed"


def check_pins(copy, log):
    """Pin check of the copy. Only a failed rule of the checker catches the fault."""
    command = ["make", "--no-print-directory", "pins", f"BUILD={copy / 'build'}", f"PYTHON={sys.executable}"]
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT).returncode
    rules = re.findall(r"^FAIL ([\w-]+): (\d+) problem", log.read_text(errors="replace"), re.M)
    if code != 0 and rules:
        return True, "pin check " + ", ".join(f"{rule}: {count} problem(s)" for rule, count in rules)
    if code != 0:
        return False, f"the pin check ended with code {code} and no failed rule"
    return False, "the pin check passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=8, help="cases run and compilers started at once")
    parser.add_argument("--blocks", type=int, help="blocks per layer of the build (default: the Makefile's)")
    args = parser.parse_args()
    blocks = args.blocks or makefile_blocks()
    print(f"faults: short cases at BLOCKS={blocks}" + ("" if args.blocks else ", the Makefile's default"))

    rows = [row for row in csv.DictReader(open(args.table), delimiter="\t")
            if row["status"] not in ("equivalent",)]
    if len(rows) < 3:
        print(f"faults: only {len(rows)} usable rows in {args.table}, at least 3 are needed")
        sys.exit(1)
    unknown = [row["id"] for row in rows if row["check"] not in ("sim", "pins")]
    if unknown:
        print(f"faults: no check named for {', '.join(unknown)}")
        sys.exit(1)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    root = Path.cwd()

    # Generate the cases once from the clean tree. A fault in the model or the
    # recipes would change them, so such a row writes its own.
    shared_cases = build / "cases"
    if any(row["check"] == "sim" for row in rows):
        started = time.time()
        if shared_cases.exists():
            shutil.rmtree(shared_cases)
        if not generate_cases(root, shared_cases, build / "cases.log", blocks):
            print(f"faults: the short cases could not be generated, see {build / 'cases.log'}")
            sys.exit(1)
        print(f"faults: short cases generated in {time.time() - started:.0f} s")

    missed = []
    for row in rows:
        copy = build / row["id"]
        copy_tree(copy)
        before, after = plant(row, copy)
        print(f"faults: {row['id']} {row['file']} {row['operator']}")
        print(f"faults:   - {before}")
        print(f"faults:   + {after}")
        started = time.time()
        log = copy / "check.log"
        if row["check"] == "sim":
            cases = shared_cases
            if row["file"].startswith(("model/", "tests/cases/")):
                cases = copy / "build" / "cases"
                generate_cases(copy, cases, copy / "cases.log", blocks)
            caught, detail = check_sim(copy, cases, args.jobs, log, blocks)
        else:
            caught, detail = check_pins(copy, log)
        seconds = time.time() - started
        if caught:
            print(f"faults:   caught by '{row['check']}' in {seconds:.0f} s, {detail}")
        else:
            print(f"faults:   MISSED by '{row['check']}' in {seconds:.0f} s, {detail}, see {log}")
            missed.append(row["id"])
    print(f"faults: {len(rows) - len(missed)} caught, {len(missed)} missed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
