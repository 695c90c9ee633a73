#!/usr/bin/env python3
"""Summarize the line-rate runs: grid size, REs in and out per symbol, drops, latency and line occupancy."""

import json
import re
import sys
from pathlib import Path

PORT_COUNTERS = {"SECTIONS_ACCEPTED": 4, "SECTIONS_LATE": 5, "SECTIONS_EARLY": 6,
                 "SECTIONS_NOT_ACCEPTING": 7, "SECTIONS_MALFORMED": 8, "FRAMES_DROPPED": 1,
                 "FRAMES_OVERFLOW": 2, "RES_WRITTEN": 11}
BUILD = re.compile(r"^tb: case \S+, BLOCKS=(\d+)", re.M)
SLOT = re.compile(r"tb: slot (\d+) symbol \d+ sequence \d+: (\d+) REs decoded, (\d+) not zero \((\d+) expected\), "
                  r"latency ([\d.]+) sclk, (\d+) mismatches")
OVERRUN = re.compile(r"^tb: STORE_OVERRUN reads (\d+)", re.M)
OCCUPANCY = re.compile(r"^tb: port (\d): \d+ frames, RX_DV high in \d+ of \d+ RXC cycles .*occupancy ([\d.]+)%", re.M)
HEADER = ["case", "blocks", "symbols", "REs offered per symbol", "REs out per symbol", "sections accepted",
          "late, early, refused, malformed, dropped frames", "latency (sclk)", "STORE_OVERRUN",
          "RX_DV occupancy per port (%)", "frames put off per port", "result"]


def summarize(cases, logs, case):
    problems = []
    meta = json.loads((cases / case / "meta.json").read_text())
    counters = {}
    symbols = set()
    latency = None
    for line in (cases / case / "expected.txt").read_text().splitlines():
        if line.startswith("COUNTER"):
            _, address, value = line.split()
            counters[int(address, 16)] = int(value)
        elif line.startswith("SYMBOL"):
            symbols.add(int(line.split()[1]))
        elif line.startswith("LATENCY"):
            latency = int(line.split()[1])
    if latency is None:
        problems.append("expected.txt has no LATENCY line")

    # A counter that the case omits has no expected value, so it is reported, not read as zero.
    def total(name):
        values = [counters.get(0x200 + 128 * port + 4 * PORT_COUNTERS[name]) for port in range(4)]
        if None in values:
            problems.append(f"{name} missing from expected.txt")
            return None
        return sum(values)

    # grid size of the build against the case
    log = (logs / f"{case}.log").read_text(errors="replace")
    built = BUILD.search(log)
    blocks = int(built.group(1)) if built else None
    if blocks is None:
        problems.append("the log gives no BLOCKS")
    elif blocks != meta["blocks"]:
        problems.append(f"built with BLOCKS={blocks}, generated at {meta['blocks']}")

    # testbench verdict and every expected symbol
    slots = SLOT.findall(log)
    verdicts = [line for line in log.splitlines() if line.startswith(("tb: PASS", "tb: FAIL"))]
    if not verdicts or not verdicts[-1].startswith("tb: PASS"):
        problems.append("no tb: PASS" if not verdicts else verdicts[-1])
    reported = {int(slot) for slot, *_ in slots}
    if reported != symbols:
        problems.append(f"{len(symbols - reported)} expected symbols not reported, "
                        f"{len(reported - symbols)} unexpected")

    # REs decoded from the lanes, every RE of four layers in every symbol
    decoded = [int(count) for _, count, *_ in slots]
    grid = None if blocks is None else 4 * 12 * blocks
    if grid is not None and any(count != grid for count in decoded):
        problems.append(f"{sum(count != grid for count in decoded)} symbols with other than {grid:,} REs decoded")
    short = sum(1 for _, _, res, expected, *_ in slots if res != expected)
    if short:
        problems.append(f"{short} symbols with other than the expected RE count")
    mismatches = sum(int(count) for *_, count in slots)
    if mismatches:
        problems.append(f"{mismatches} mismatches")
    latencies = sorted({float(slot[4]) for slot in slots})
    if latency is not None and any(value != latency for value in latencies):
        problems.append(f"latency other than {latency} sclk")

    # store overrun, as the testbench read it
    overrun = OVERRUN.search(log)
    if overrun is None:
        problems.append("the log gives no STORE_OVERRUN")
    elif int(overrun.group(1)):
        problems.append(f"STORE_OVERRUN is {overrun.group(1)}")

    # line occupancy of each port as the testbench drove it
    occupancy = {int(port): value for port, value in OCCUPANCY.findall(log)}
    if sorted(occupancy) != [0, 1, 2, 3]:
        problems.append(f"occupancy of ports {sorted(set(range(4)) - set(occupancy))} missing from the log")

    loaded = [slot for slot in meta["slots"] if slot.get("res", 0) > 0]
    written = total("RES_WRITTEN")
    drops = [total("SECTIONS_LATE"), total("SECTIONS_EARLY"), total("SECTIONS_NOT_ACCEPTING"),
             total("SECTIONS_MALFORMED")]
    dropped, overflow = total("FRAMES_DROPPED"), total("FRAMES_OVERFLOW")
    drops.append(None if dropped is None or overflow is None else dropped + overflow)
    if any(drops):
        problems.append("sections or frames dropped")
    accepted = total("SECTIONS_ACCEPTED")
    outs = sorted(set(decoded))
    figures = [
        "-" if blocks is None else str(blocks),
        str(len(slots)),
        "-" if written is None else f"{written / max(len(loaded), 1):,.0f}",
        " to ".join(f"{count:,}" for count in outs) if outs else "-",
        "-" if accepted is None else f"{accepted:,}",
        ", ".join("-" if value is None else str(value) for value in drops),
        ", ".join(f"{value:.0f}" for value in latencies),
        "-" if overrun is None else overrun.group(1),
        ", ".join(occupancy.get(port, "-") for port in range(4)),
        ", ".join(str(count) for count in meta.get("frames_put_off", [])) or "-",
    ]
    return figures, problems


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rate_summary.py CASES_FOLDER LOG_FOLDER [CASE ...]")
    cases, logs = Path(sys.argv[1]), Path(sys.argv[2])
    names = sys.argv[3:] or sorted(path.parent.name for path in cases.glob("*/meta.json"))
    if not names:
        sys.exit(f"rate_summary: no cases in {cases}")
    failed = False
    print("| " + " | ".join(HEADER) + " |")
    print("|" + "---|" * len(HEADER))
    blank = " |" * (len(HEADER) - 3)
    for case in names:
        try:
            figures, problems = summarize(cases, logs, case)
        except (OSError, ValueError, KeyError) as error:
            failed = True
            print(f"| {case} | cannot read: {error} |{blank} FAIL |")
            continue
        failed |= bool(problems)
        print(f"| {case} | " + " | ".join(figures) + f" | {'pass' if not problems else 'FAIL'} |")
        for problem in problems:
            print(f"| {case} | {problem} |{blank} FAIL |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
