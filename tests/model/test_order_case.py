# Arrival-order case builder and its comparison

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

from dlrx_model import lvds
from dlrx_model.grid import NUM_PORTS
from dlrx_model.order_case import TARGET_SLOT, Layout, OrderRefused, build
from dlrx_model.scenario import Scenario

ROOT = Path(__file__).resolve().parents[2]
BLOCKS = 136
SEED = 1


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


sys.path.insert(0, str(ROOT / "bench"))
order_check = load(ROOT / "tests" / "tb" / "order_check.py", "order_check")
encoder = load(ROOT / "tests" / "bench" / "output" / "lane_capture_encoder.py", "lane_capture_encoder")


@pytest.fixture(scope="module")
def built():
    parts, checked, planted = build(SEED, BLOCKS, plant=True)
    return parts, {item.order.name: item for item in checked}, planted


def frames_of(item):
    """Each port's frames as the model places them: start, end and the sections as text, in time order."""
    case = dict(item.recipe, blocks=BLOCKS)
    scenario = Scenario(item.order.case_name, case)
    scenario.build()
    frames = {}
    for port in range(NUM_PORTS):
        placed = sorted(scenario.plans[port].frames, key=lambda f: f[0])
        items = sorted((t for t in item.recipe["traffic"] if t["port"] == port), key=lambda t: t["time"]["ns"])
        assert len(placed) == len(items)
        frames[port] = [(start, end, [json.dumps(s, sort_keys=True) for s in entry["sections"]])
                        for (start, end, _), entry in zip(placed, items)]
    return frames


def test_every_order_holds_the_same_sections(built):
    parts, orders, _ = built
    sets = {}
    for name, item in orders.items():
        for port, frames in frames_of(item).items():
            sections = sorted(s for _, _, group in frames for s in group)
            sets.setdefault(port, {})[name] = sections
        specs = [s for t in item.recipe["traffic"] for s in t["sections"]]
        assert len(specs) == len(parts)
        assert all(s["target"] == {"slot": TARGET_SLOT} and s["expect"] == "accepted" for s in specs)
    for port, by_order in sets.items():
        first = by_order["aligned"]
        assert len(first) == len(set(first)) > 0
        assert all(sections == first for sections in by_order.values()), f"port {port}"
    assert len(orders) >= 5


def test_orders_reorder_interleave_regroup_and_spread(built):
    _, orders, _ = built
    aligned = frames_of(orders["aligned"])
    reordered = frames_of(orders["reordered"])
    interleaved = frames_of(orders["interleaved"])
    regrouped = frames_of(orders["regrouped"])
    spread = frames_of(orders["spread"])

    def groups(frames):
        return [tuple(group) for _, _, group in frames]

    def arrivals(by_port):
        return [port for _, port in sorted((end, port) for port, frames in by_port.items()
                                           for _, end, _ in frames)]

    for port in range(NUM_PORTS):
        base = groups(aligned[port])

        # the same frames in another order
        assert sorted(groups(reordered[port])) == sorted(base) and groups(reordered[port]) != base

        # the same frames in the same order
        assert groups(interleaved[port]) == base

        # no frame holds the sections of a base frame
        assert not {frozenset(g) for g in groups(regrouped[port])} & {frozenset(g) for g in base}

        # the start and every gap move by a frame time at least
        assert groups(spread[port]) == base
        longest = max(end - start for start, end, _ in aligned[port])
        assert abs(spread[port][0][0] - aligned[port][0][0]) >= longest
        for number in range(1, len(base)):
            gap = aligned[port][number][0] - aligned[port][number - 1][1]
            moved = spread[port][number][0] - spread[port][number - 1][1]
            assert abs(moved - gap) >= longest

    # Every port of the base order starts at once, and the interleaved order
    # brings the ports' frames in another order.
    assert len({aligned[port][0][0] for port in range(NUM_PORTS)}) == 1
    assert arrivals(interleaved) != arrivals(aligned)


def test_every_order_gives_one_grid(built):
    _, orders, planted = built
    grids = [item.grid for item in orders.values()]
    assert all(grid == grids[0] for grid in grids)
    assert sum(1 for layer in grids[0] for value in layer if value != (0, 0)) > 100
    assert planted.grid != grids[0]


def test_planted_order_changes_one_priority(built):
    _, orders, planted = built
    base = [s for t in orders["aligned"].recipe["traffic"] for s in t["sections"]]
    changed = [s for t in planted.recipe["traffic"] for s in t["sections"]]
    differing = [(a, b) for a, b in zip(base, changed) if a != b]
    assert len(base) == len(changed) and len(differing) == 1
    a, b = differing[0]
    assert b["priority"] == a["priority"] + 1 and dict(a, priority=0) == dict(b, priority=0)


@pytest.mark.parametrize("layout, reason", [
    (Layout(start_ns=40000.0), "would have to be moved or dropped"),
    (Layout(gap_ns=-2000.0), "would be moved from"),
    (Layout(margin_ns=15000.0), "inside its window|less than 15.00 us"),
])
def test_refuses_an_order_that_needs_a_move_or_drop(layout, reason):
    with pytest.raises(OrderRefused, match=reason):
        build(SEED, BLOCKS, layout)


def test_command_line_writes_a_recipe_per_order(tmp_path):
    done = subprocess.run([sys.executable, str(ROOT / "model" / "order_case.py"), "--out", str(tmp_path),
                           "--seed", str(SEED), "--plant"], capture_output=True, text=True)
    assert done.returncode == 0, done.stdout + done.stderr
    manifest = json.loads((tmp_path / "orders.json").read_text())
    assert len(manifest["orders"]) >= 4 and manifest["planted"] == "order_planted"
    for name in manifest["orders"] + [manifest["planted"]]:
        assert (tmp_path / f"{name}.json").is_file()
        assert sum(line.startswith(f"{name}: ") for line in done.stdout.splitlines()) == 1


def symbol_capture(grid, symbol=2, sequence=3):
    words = [lvds.header_word(symbol, sequence, BLOCKS)] + lvds.data_words(grid)
    capture = encoder.Capture()
    capture.idle(6)
    capture.symbol(words)
    capture.idle(6)
    return words, capture.times


def test_comparison_passes_equal_captures_and_fails_a_flipped_bit(built):
    _, orders, _ = built
    words, bits = symbol_capture(orders["aligned"].grid)
    data_words = len(words) - 1
    found = order_check.captured_words(bits, 2, data_words, "encoded")
    assert found == words
    lines, good = order_check.compare({"one": found, "two": list(found)}, {"one": words, "two": words})
    assert good and all(": PASS" in line for line in lines)

    flipped = order_check.captured_words(order_check.flip_in_symbol(bits, 2, data_words), 2, data_words, "flipped")
    lines, good = order_check.compare({"one": found, "two": flipped}, {"one": words, "two": words})
    assert not good
    assert lines[0].startswith("one: FAIL") and "differs from two: 1 words and 1 bits differ" in lines[0]
    assert lines[1].startswith("two: FAIL") and "differs from the model" in lines[1]


def test_comparison_fails_without_the_symbol(built):
    _, orders, _ = built
    words, bits = symbol_capture(orders["aligned"].grid, symbol=5)
    with pytest.raises(order_check.CaptureError, match="0 captured symbols"):
        order_check.captured_words(bits, 2, len(words) - 1, "encoded")
    lines, good = order_check.compare({"one": "no capture"}, {})
    assert not good and lines == ["one: FAIL, no capture"]
