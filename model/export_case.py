#!/usr/bin/env python3
# Bench export of case recipes

import argparse
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlrx_model.export import Export, Refused  # noqa: E402
from dlrx_model.recipe import grid_size, read_recipe  # noqa: E402
from dlrx_model.timing import Ambiguous, CaseError  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def main():
    parser = argparse.ArgumentParser(description="Export case recipes for a bench: pcaps with windows, strobes, "
                                                 "a host-program script and the expected output.")
    parser.add_argument("--out", required=True, type=Path, help="folder that takes one export folder per case")
    parser.add_argument("--blocks", required=True, type=int,
                        help="blocks per layer of the bench image, for every recipe that pins no size")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of case recipes")
    parser.add_argument("names", nargs="+", help="case names")
    args = parser.parse_args()

    failures = 0
    for name in args.names:
        started = time.monotonic()
        folder = args.out / name
        try:
            case = read_recipe(args.cases, name)
            blocks = grid_size(name, case, args.blocks)
            print(f"export {name}: {blocks} blocks per layer", flush=True)
            export = Export(name, dict(case, blocks=blocks))
            meta = export.write(folder)
        except Refused as refusal:
            failures += 1
            print(f"export {name}: REFUSED: {refusal}", file=sys.stderr, flush=True)
            shutil.rmtree(folder, ignore_errors=True)
            continue
        except (CaseError, Ambiguous, ValueError, OSError) as error:
            failures += 1
            print(f"export {name}: FAILED: {error}", file=sys.stderr, flush=True)
            shutil.rmtree(folder, ignore_errors=True)
            continue
        good = [f for f in export.frames if f.verdict == "good"]
        narrowest = min((f.latest - f.earliest for f in good), default=0.0)
        print(f"export {name}: {len(export.frames)} frames on ports {meta['ports']}, "
              f"{len(export.scenario.strobes)} strobes, {sum(not line.startswith('#') for line in export.script)} script lines, "
              f"narrowest window {narrowest / 1000:.2f} us, written to {folder} "
              f"in {time.monotonic() - started:.1f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
