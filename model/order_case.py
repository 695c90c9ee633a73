#!/usr/bin/env python3
# Arrival-order case recipes

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlrx_model.order_case import Layout, OrderRefused, write_orders  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the recipes of one section set sent in several arrival "
                                                 "orders, refusing any order that would need a frame moved or "
                                                 "dropped.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the recipes and orders.json")
    parser.add_argument("--seed", type=int, default=1, help="seed of the section set")
    parser.add_argument("--blocks", type=int, default=136, help="blocks per layer of the build")
    parser.add_argument("--plant", action="store_true",
                        help="add order_planted, the aligned order with one section's priority raised")
    args = parser.parse_args()
    try:
        lines = write_orders(args.out, args.seed, args.blocks, Layout(), args.plant)
    except OrderRefused as error:
        print(f"order case: REFUSED: {error}", flush=True)
        return 1
    for line in lines:
        print(line, flush=True)
    print(f"order case: recipes written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
