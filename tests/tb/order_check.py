#!/usr/bin/env python3
# Arrival-order check

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "bench"))

from dlrx_bench.output_check import (FormatError, LAYERS, RES_PER_WORD, SYMBOL_FIELD,  # noqa: E402
                                     field_value, find_symbols, read_capture, read_expected, split_words)

# bit flipped in the planted capture: lane 5, third bit time of the word
FLIP_LANE = 5
FLIP_BIT = 2


class CaptureError(Exception):
    pass


def model_words(expected_path, slot_index):
    """Symbol number and words, header first, that the model gives one slot."""
    expected = read_expected(expected_path)
    slot = expected.slots[slot_index] if slot_index < len(expected.slots) else None
    if slot is None or slot.kind != "symbol":
        raise CaptureError(f"{expected_path}: slot {slot_index} is not a symbol")
    return slot.symbol, slot.words, expected.data_words


def captured_words(bits, symbol, data_words, where):
    """Words of the one whole captured symbol with the given symbol number."""
    stream = find_symbols(split_words(bits), data_words)
    found = [s for s in stream.symbols if s.words and field_value(s.header, SYMBOL_FIELD) == symbol]
    if len(found) != 1:
        raise CaptureError(f"{where}: {len(found)} captured symbols carry symbol number {symbol}, not one")
    if found[0].end != "whole":
        raise CaptureError(f"{where}: symbol {symbol} is {found[0].end}, {found[0].detail}")
    return found[0].words


def difference(found, wanted):
    """How two word lists of one symbol differ, or None when they are equal bit for bit."""
    if len(found) != len(wanted):
        return f"{len(found)} words against {len(wanted)}"
    differing = [n for n in range(len(found)) if found[n] != wanted[n]]
    if not differing:
        return None
    first = differing[0]
    if first == 0:
        place = "the header word"
    else:
        changed = found[first] ^ wanted[first]
        position = next(p for p in range(RES_PER_WORD) if changed >> (64 - 32 * p) & 0xFFFFFFFF)
        stream = RES_PER_WORD * (first - 1) + position
        place = f"word {first} (layer {stream % LAYERS} RE {stream // LAYERS})"
    bits = sum(bin(found[n] ^ wanted[n]).count("1") for n in differing)
    return f"{len(differing)} words and {bits} bits differ, the first at {place}"


def flip_in_symbol(bits, symbol, data_words):
    """A copy of a capture with one bit flipped in the first non-zero data word of a symbol."""
    words = split_words(bits)
    heads = [n for n, w in enumerate(words) if w.kind == "header" and field_value(w.value, SYMBOL_FIELD) == symbol]
    if not heads:
        raise CaptureError(f"no header of symbol {symbol} to plant a bit in")
    data = words[heads[0] + 1:heads[0] + 1 + data_words]
    target = next((w for w in data if w.value), data[0])
    flipped = list(bits)
    flipped[target.start + FLIP_BIT] ^= 1 << FLIP_LANE
    return flipped


def compare(runs, model):
    """Compare each run's captured words with the model and with every other run.

    runs maps a name to its words or to the reason it has none; model maps a name to the model's words.
    Return the lines to print and whether every run matched the model and every other run."""
    lines = []
    good = True
    names = list(runs)
    for name in names:
        words = runs[name]
        if isinstance(words, str):
            lines.append(f"{name}: FAIL, {words}")
            good = False
            continue
        notes = []
        against_model = difference(words, model[name])
        if against_model:
            notes.append(f"differs from the model: {against_model}")
        for other in names:
            if other == name or isinstance(runs[other], str):
                continue
            against = difference(words, runs[other])
            if against:
                notes.append(f"differs from {other}: {against}")
        nonzero = sum(1 for word in words[1:] for p in range(RES_PER_WORD) if word >> (64 - 32 * p) & 0xFFFFFFFF)
        if notes:
            good = False
            lines.append(f"{name}: FAIL, {len(words)} words, {nonzero} REs not zero; " + "; ".join(notes))
        else:
            lines.append(f"{name}: PASS, {len(words)} words, {nonzero} REs not zero, equal bit for bit to the "
                         f"model and to the {len(names) - 1} other runs")
    return lines, good


def plant_caught(name, words, orders, model):
    """Whether comparing a planted run with the unchanged orders and their model fails it."""
    wanted = model[next(iter(orders))]
    lines, good = compare(dict({name: words}, **orders), dict(model, **{name: wanted}))
    caught = [line for line in lines if line.startswith(f"{name}: FAIL")]
    for line in caught:
        print(line[:400], flush=True)
    if not good and caught:
        print(f"order check: {name} caught, it differs from the unchanged orders and their model", flush=True)
    return not good and bool(caught)


def main():
    parser = argparse.ArgumentParser(description="Run every arrival order of the order case in the testbench and "
                                                 "compare the LVDS words of its symbol across the orders.")
    parser.add_argument("--recipes", required=True, type=Path, help="folder that model/order_case.py wrote")
    parser.add_argument("--work", required=True, type=Path, help="folder for the generated cases and plants")
    parser.add_argument("--build", required=True, type=Path, help="build folder of tests/tb/run_cases.py")
    parser.add_argument("--blocks", required=True, type=int, help="blocks per layer of the build")
    parser.add_argument("--jobs", type=int, default=2, help="cases run and compilers started at once")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per case")
    args = parser.parse_args()
    begin = time.monotonic()

    manifest = json.loads((args.recipes / "orders.json").read_text())
    orders = manifest["orders"]
    planted = manifest.get("planted")
    slot = manifest["slot"]
    print(f"order check: seed {manifest['seed']}, {len(orders)} orders, slot {slot}, "
          f"{args.blocks} blocks per layer", flush=True)
    failures = []
    if manifest["blocks"] != args.blocks:
        failures.append(f"the recipes were drawn for {manifest['blocks']} blocks, the build has {args.blocks}")
    if len(orders) < 4:
        failures.append(f"only {len(orders)} orders")
    if not planted:
        failures.append("orders.json names no planted order, so the check is not seen to fail; write the recipes "
                        "with --plant")
    names = orders + ([planted] if planted else [])

    # expand and run every order with its lane capture
    cases = args.work / "cases"
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    generated = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--cases", str(args.recipes),
                                "--out", str(cases), "--blocks", str(args.blocks)] + names, env=environment)
    if generated.returncode != 0:
        failures.append("model/gen_cases.py refused a recipe")
    results = args.work / "results.json"
    if results.exists():
        results.unlink()
    subprocess.run([sys.executable, str(ROOT / "tests" / "tb" / "run_cases.py"), "--build", str(args.build),
                    "--cases", str(cases), "--blocks", str(args.blocks), "--jobs", str(args.jobs), "--timeout",
                    str(args.timeout), "--capture", "--results", str(results)] + names, env=environment)
    verdicts = {}
    if results.is_file():
        verdicts = {entry["case"]: entry for entry in json.loads(results.read_text())}
    else:
        failures.append("tests/tb/run_cases.py wrote no results")
    logs = args.build.resolve() / "logs"

    # words of the slot from each capture and from the model
    runs = {}
    model = {}
    bits_of = {}
    symbol = None
    data_words = None
    for name in names:
        entry = verdicts.get(name)
        try:
            symbol, model[name], data_words = model_words(cases / name / "expected_output.txt", slot)
            if entry is None or not entry["passed"]:
                raise CaptureError("the testbench did not pass it: "
                                   + (entry["detail"] if entry else "no result"))
            bits_of[name] = read_capture(logs / f"{name}.capture")
            runs[name] = captured_words(bits_of[name], symbol, data_words, name)
        except (CaptureError, FormatError, OSError) as error:
            runs[name] = str(error)

    # the orders among themselves and against the model
    print(f"order check: slot {slot} of each order against the model and against every other order", flush=True)
    lines, good = compare({name: runs[name] for name in orders}, model)
    for line in lines:
        print(line, flush=True)
    if not good:
        failures.append("the orders differ")
    if len({tuple(model[name]) for name in orders if name in model}) > 1:
        failures.append("the model gives the orders different words")

    # The planted order and a capture with one bit flipped must each make the comparison fail.
    if planted:
        print(f"order check: planted {planted}, {manifest['planted_change']}", flush=True)
        if isinstance(runs[planted], str):
            failures.append(f"{planted} has no words to compare: {runs[planted]}")
        elif difference(runs[planted], model[planted]):
            failures.append(f"{planted} differs from its own model: {difference(runs[planted], model[planted])}")
        elif not plant_caught(planted, runs[planted], {order: runs[order] for order in orders}, model):
            failures.append(f"the comparison passed {planted}")
    first = orders[0]
    if first in bits_of and not isinstance(runs[first], str):
        name = f"{first}_flipped"
        try:
            words = captured_words(flip_in_symbol(bits_of[first], symbol, data_words), symbol, data_words, name)
        except CaptureError as error:
            failures.append(f"the flipped capture could not be compared: {error}")
        else:
            if not plant_caught(name, words, {order: runs[order] for order in orders}, model):
                failures.append(f"the comparison passed {name}")
    else:
        failures.append(f"no capture of {first} to flip a bit in")

    for failure in failures:
        print(f"order check: {failure}", flush=True)
    verdict = "FAIL" if failures else "PASS"
    print(f"order check: {verdict}, {len(orders)} orders of seed {manifest['seed']} in "
          f"{time.monotonic() - begin:.0f} s", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
