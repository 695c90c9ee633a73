#!/usr/bin/env python3
"""Summarize the line-rate runs: REs offered and delivered per symbol, drops and latency."""

import json
import re
import sys
from pathlib import Path

PORT_COUNTERS = {"SECTIONS_ACCEPTED": 4, "SECTIONS_LATE": 5, "SECTIONS_EARLY": 6,
                 "SECTIONS_NOT_ACCEPTING": 7, "SECTIONS_MALFORMED": 8, "FRAMES_DROPPED": 1,
                 "FRAMES_OVERFLOW": 2, "RES_WRITTEN": 11}
SLOT = re.compile(r"tb: slot (\d+) symbol \d+ sequence \d+: (\d+) REs \((\d+) expected\), latency ([\d.]+) sclk, (\d+) mismatches")


def summarize(cases, logs, case):
    problems = []
    meta = json.loads((cases / case / "meta.json").read_text())
    counters = {}
    symbols = set()
    for line in (cases / case / "expected.txt").read_text().splitlines():
        if line.startswith("COUNTER"):
            _, address, value = line.split()
            counters[int(address, 16)] = int(value)
        elif line.startswith("SYMBOL"):
            symbols.add(int(line.split()[1]))

    # A counter that the case omits has no expected value, so it is reported, not read as zero.
    def total(name):
        values = [counters.get(0x200 + 128 * port + 4 * PORT_COUNTERS[name]) for port in range(4)]
        if None in values:
            problems.append(f"{name} missing from expected.txt")
            return None
        return sum(values)

    # testbench verdict and every expected symbol
    log = (logs / f"{case}.log").read_text(errors="replace")
    slots = SLOT.findall(log)
    verdicts = [line for line in log.splitlines() if line.startswith(("tb: PASS", "tb: FAIL"))]
    if not verdicts or not verdicts[-1].startswith("tb: PASS"):
        problems.append("no tb: PASS" if not verdicts else verdicts[-1])
    reported = {int(slot) for slot, *_ in slots}
    if reported != symbols:
        problems.append(f"{len(symbols - reported)} expected symbols not reported, {len(reported - symbols)} unexpected")
    short = sum(1 for _, res, expected, *_ in slots if res != expected)
    if short:
        problems.append(f"{short} symbols with other than the expected RE count")
    mismatches = sum(int(count) for *_, count in slots)
    if mismatches:
        problems.append(f"{mismatches} mismatches")

    loaded = [slot for slot in meta["slots"] if slot.get("res", 0) > 0]
    written = total("RES_WRITTEN")
    drops = [total("SECTIONS_LATE"), total("SECTIONS_EARLY"), total("SECTIONS_NOT_ACCEPTING"),
             total("SECTIONS_MALFORMED")]
    dropped, overflow = total("FRAMES_DROPPED"), total("FRAMES_OVERFLOW")
    drops.append(None if dropped is None or overflow is None else dropped + overflow)
    accepted = total("SECTIONS_ACCEPTED")
    figures = {
        "symbols": len(slots),
        "offered": "-" if written is None else f"{written / max(len(loaded), 1):,.0f}",
        "out": f"{12 * meta['blocks'] * 4:,}",
        "accepted": "-" if accepted is None else f"{accepted:,}",
        "drops": ", ".join("-" if value is None else str(value) for value in drops),
        "latency": ", ".join(f"{value:.0f}" for value in sorted({float(slot[3]) for slot in slots})),
    }
    return figures, problems


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: rate_summary.py CASES_FOLDER LOG_FOLDER CASE ...")
    cases, logs = Path(sys.argv[1]), Path(sys.argv[2])
    failed = False
    print("| case | symbols | REs offered per symbol | REs out per symbol | sections accepted | "
          "late, early, refused, malformed, dropped frames | latency (sclk) | result |")
    print("|---|---|---|---|---|---|---|---|")
    for case in sys.argv[3:]:
        try:
            figures, problems = summarize(cases, logs, case)
        except (OSError, ValueError, KeyError) as error:
            failed = True
            print(f"| {case} | cannot read: {error} | | | | | | FAIL |")
            continue
        failed |= bool(problems)
        print(f"| {case} | {figures['symbols']} | {figures['offered']} | {figures['out']} | {figures['accepted']} | "
              f"{figures['drops']} | {figures['latency']} | {'pass' if not problems else 'FAIL'} |")
        for problem in problems:
            print(f"| {case} | {problem} | | | | | | FAIL |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
