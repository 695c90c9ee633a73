#!/usr/bin/env python3
# Random case generator

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlrx_model.random_case import GENERATOR_VERSION, case_name, draw  # noqa: E402
from dlrx_model.timing import Ambiguous, CaseError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Draw a constrained-random case recipe from one seed.")
    parser.add_argument("--seed", required=True, type=int)
    parser.add_argument("--symbols", type=int, default=31, help="honoured strobes of the case")
    parser.add_argument("--blocks", type=int, default=136, help="blocks per layer that the case is drawn for")
    parser.add_argument("--version", type=int, help="generator version that the seed was listed with")
    parser.add_argument("--out", required=True, type=Path, help="folder for the recipe and its report")
    args = parser.parse_args()

    if args.version is not None and args.version != GENERATOR_VERSION:
        print(f"random_case: seed {args.seed} names generator version {args.version}, this is version "
              f"{GENERATOR_VERSION}", file=sys.stderr)
        return 2

    name = case_name(args.seed)
    print(f"random_case: drawing {name}, {args.symbols} symbols at {args.blocks} blocks", flush=True)
    started = time.monotonic()
    try:
        recipe, report = draw(args.seed, args.symbols, args.blocks)
    except (CaseError, Ambiguous, ValueError) as error:
        print(f"random_case: FAILED: {error}", flush=True)
        return 1
    for entry in report["rounds"]:
        print(f"random_case: round {entry['round']}: {entry['troubles']} frames without an exact outcome, "
              f"{entry['seconds']} s", flush=True)
    margins = ", ".join(f"{key} {value}" for key, value in report["margins"].items())
    print(f"random_case: margins in core cycles: {margins}", flush=True)
    frames, events = report["frames"], report["events"]
    print(f"random_case: {report['profile']['load']} load, frames drawn {frames['drawn']}, moved {frames['moved']}, "
          f"dropped {frames['dropped']}; events drawn {events['drawn']}, moved {events['moved']}, "
          f"dropped {events['dropped']}", flush=True)
    empty = [key for key, value in report["bins"].items() if not value]
    print(f"random_case: {len(report['bins']) - len(empty)} of {len(report['bins'])} bins reached"
          + (f", empty: {', '.join(empty)}" if empty else ""), flush=True)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{name}.json").write_text(json.dumps(recipe, indent=1) + "\n")
    (args.out / f"{name}.report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"random_case: wrote {args.out / name}.json and its report in {time.monotonic() - started:.1f} s",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
