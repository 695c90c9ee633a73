# Output check on captures written from the model's words

import io
import os
import random
import re
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

from dlrx_bench import output_check
from dlrx_model.expected_output import write_expected
from lane_capture_encoder import Capture, read_expected_words, with_counts

ROOT = Path(__file__).resolve().parents[3]
SYMBOL_RANGE = 280


def model_result(kinds, blocks=136, seed=1, unknown_misses=()):
    """A model result with slots of the given kinds and a few REs set in each symbol."""
    generator = random.Random(seed)
    res = 12 * blocks
    zero = [(0, 0)] * res
    slots = []
    symbol = 0
    missed = 0
    for index, kind in enumerate(kinds):
        slot = SimpleNamespace(index=index, kind=kind, sequence=(index + 1) % 256, symbol=None, grid=None,
                               missed=None if index in unknown_misses else missed)
        if kind == "miss":
            missed += 1
        else:
            slot.symbol = symbol
            symbol = (symbol + 1) % SYMBOL_RANGE
        if kind == "symbol":
            slot.grid = [list(zero) for _ in range(4)]
            for _ in range(generator.randrange(1, 30)):
                slot.grid[generator.randrange(4)][generator.randrange(res)] = \
                    (generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
        slots.append(slot)
    return SimpleNamespace(blocks=blocks, slots=slots)


def encode(expected_path, sequence_offset=0, miss_offset=0, drop=(), open_symbols=True):
    """Capture of the expected output as the lanes carry it, with idle words between symbols and a
    test pattern in every discarded slot."""
    capture = Capture()
    starts = {}
    capture.idle(30)
    for index, (kind, words) in enumerate(read_expected_words(expected_path)):
        if kind == "symbol" and index not in drop:
            starts[index] = len(capture.times)
            capture.symbol([with_counts(words[0], sequence_offset, miss_offset)] + words[1:])
        elif kind == "discard":
            if index % 2:
                capture.prbs(300)
            else:
                capture.clock_pattern(300)
        elif kind == "open" and open_symbols:
            capture.noise(700, index)
        capture.idle(25)
    return capture, starts


def run_check(expected, capture_path):
    out = io.StringIO()
    code = output_check.check(str(expected), str(capture_path), out=out)
    text = out.getvalue()
    print(text)
    return code, text.splitlines()


@pytest.fixture(scope="module")
def short_case(tmp_path_factory):
    """Twelve slots with a miss, two discarded strobes, an open slot and a symbol after them."""
    folder = tmp_path_factory.mktemp("short")
    kinds = ["symbol", "symbol", "miss", "symbol", "discard", "discard", "symbol", "dontcare", "symbol",
             "miss", "symbol", "symbol"]
    result = model_result(kinds)
    path = folder / "expected_output.txt"
    write_expected(result, path, "encoder test")
    print(f"wrote {path} with {len(kinds)} slots")
    return folder, path, result


def test_passes_on_own_counts(short_case):
    folder, expected, _ = short_case
    capture, _ = encode(expected)
    code, lines = run_check(expected, capture.write(folder / "plain.capture"))
    assert code == 0
    assert lines[-1].startswith("total: 7 symbols compared, 0 with differences")
    assert "lock: captured symbol 0 at bit time 244 is slot 0 symbol 0, sequence offset 0, miss offset 0" in lines


def test_passes_with_counts_offset(short_case):
    folder, expected, _ = short_case
    capture, _ = encode(expected, sequence_offset=192, miss_offset=1)
    code, lines = run_check(expected, capture.write(folder / "offset.capture"))
    assert code == 0
    assert any(line.startswith("lock:") and line.endswith("sequence offset 192, miss offset 1") for line in lines)


def test_fails_on_a_miss_count_that_does_not_step(short_case):
    folder, expected, _ = short_case

    # a bench whose miss count stays at 5 where the model counts a miss
    capture = Capture()
    for kind, words in read_expected_words(expected):
        capture.idle(20)
        if kind == "symbol":
            header = words[0] & ~(0xFFFF << 16) | 5 << 16
            capture.symbol([header] + words[1:])
    code, lines = run_check(expected, capture.write(folder / "flat.capture"))
    assert code == 1
    assert "mismatch: slot 3 symbol 2 header miss count 5, expected 6" in lines


def test_fails_on_a_sequence_count_that_skips(short_case):
    folder, expected, _ = short_case

    # the bench's counts run from 193, and slot 6 carries one more than its strobe
    capture = Capture()
    for index, (kind, words) in enumerate(read_expected_words(expected)):
        capture.idle(20)
        if kind == "symbol":
            capture.symbol([with_counts(words[0], 193 if index == 6 else 192)] + words[1:])
    code, lines = run_check(expected, capture.write(folder / "skip.capture"))
    assert code == 1
    assert "mismatch: slot 6 symbol 5 header sequence count 200, expected 199" in lines
    assert lines[-1].startswith("total: 7 symbols compared, 1 with differences (0 REs, 1 header field), 0 missing, "
                                "0 extra")


def signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def test_fails_on_one_flipped_bit(short_case):
    folder, expected, result = short_case
    capture, starts = encode(expected)
    slot = result.slots[6]
    layer, number = next((layer, n) for n in range(len(slot.grid[0])) for layer in range(4)
                         if slot.grid[layer][n] != (0, 0))

    # flip bit 12 of I, bit 28 of the RE, where the lane layout puts it
    entry = 4 * number + layer
    word = 1 + entry // 3
    bit = 95 - 32 * (entry % 3) - 3
    lane = (95 - bit) // 8
    capture.flip(starts[6] + 4 + 8 * word + (95 - bit) % 8, lane)
    code, lines = run_check(expected, capture.write(folder / "flipped.capture"))
    i, q = slot.grid[layer][number]
    assert code == 1
    assert f"mismatch: slot 6 symbol {slot.symbol} layer {layer} RE {number} is ({signed(i ^ 0x1000)}, {q}), " \
           f"expected ({i}, {q}) (lanes {lane})" in lines
    assert lines[-1].startswith("total: 7 symbols compared, 1 with differences (1 RE, 0 header fields), 0 missing")


def test_fails_on_a_dropped_symbol(short_case):
    folder, expected, result = short_case
    capture, _ = encode(expected, sequence_offset=192, drop={8})
    code, lines = run_check(expected, capture.write(folder / "dropped.capture"))
    assert code == 1
    assert f"missing: slot 8 symbol {result.slots[8].symbol} sequence {(9 + 192) % 256}" in lines
    assert lines[-1].startswith("total: 6 symbols compared, 0 with differences (0 REs, 0 header fields), 1 missing, "
                                "0 extra")


def test_fails_on_two_swapped_lanes(short_case):
    folder, expected, _ = short_case
    capture, _ = encode(expected)
    capture.swap_lanes(3, 8)
    code, lines = run_check(expected, capture.write(folder / "swapped.capture"))
    assert code == 1
    assert "lanes: lanes 3 and 8 are swapped, since exchanging them matches every data word" in lines


def test_fails_on_a_symbol_where_a_miss_is_due(short_case):
    folder, expected, _ = short_case
    slots = read_expected_words(expected)
    capture = Capture()
    for index, (kind, words) in enumerate(slots):
        capture.idle(20)
        if kind == "symbol":
            capture.symbol(words)
        elif index == 2:
            # the next slot's empty symbol, sent one strobe early
            capture.symbol([with_counts(slots[3][1][0], -1)] + [0] * 2176)
    code, lines = run_check(expected, capture.write(folder / "extra.capture"))
    assert code == 1
    assert any(line.startswith("extra: symbol 2 sequence 3 at bit time") and
               line.endswith("where slot 2 expects a miss") for line in lines)


def test_cut_symbols_at_both_ends(short_case):
    folder, expected, _ = short_case
    capture, starts = encode(expected, sequence_offset=5)
    path = capture.write(folder / "cut.capture", start=starts[1] + 4 + 8 * 900 + 3, end=starts[10] + 4 + 8 * 50)
    code, lines = run_check(expected, path)
    assert code == 0
    assert "start: the capture starts inside a symbol, 1276 data words of slot 1 skipped" in lines
    assert "outside: 2 symbol slots lie before or after the capture, not compared: 0 11" in lines
    assert any(line.startswith("cut: slot 10 symbol") and "after 49 of 2176 data words" in line for line in lines)


def test_fails_on_a_symbol_broken_by_the_frame_lane(short_case):
    folder, expected, _ = short_case
    capture, starts = encode(expected)
    capture.flip(starts[3] + 4 + 8 * 101 + 5, 12)
    code, lines = run_check(expected, capture.write(folder / "broken.capture"))
    assert code == 1
    assert any(line.startswith("broken: slot 3 symbol 2 at bit time") and
               "after 100 of 2176 data words by a malformed word (frame lane 11000)" in line for line in lines)


def test_miss_count_after_an_lvds_reset(tmp_path):
    """The model's count falls to 0 at an lvds reset, and so does the bench's, whatever its offset."""
    result = model_result(["symbol", "miss", "symbol", "symbol", "symbol"])
    result.slots[3].missed = 0
    result.slots[4].missed = 0
    expected = tmp_path / "expected_output.txt"
    write_expected(result, expected)
    slots = read_expected_words(expected)

    good = Capture()
    bad = Capture()
    for index, (kind, words) in enumerate(slots):
        good.idle(10)
        bad.idle(10)
        if kind == "symbol":
            good.symbol([with_counts(words[0], 7, 3 if index < 3 else 0)] + words[1:])
            bad.symbol([with_counts(words[0], 7, 3)] + words[1:])
    code, lines = run_check(expected, good.write(tmp_path / "good.capture"))
    assert code == 0
    code, lines = run_check(expected, bad.write(tmp_path / "bad.capture"))
    assert code == 1
    assert "mismatch: slot 3 symbol 2 header miss count 3, expected 0" in lines


def test_miss_count_after_an_lvds_reset_that_the_model_does_not_show(tmp_path):
    """An lvds reset while the model's count is 0 clears the bench's offset, and the model's file
    shows nothing of it."""
    result = model_result(["symbol"] * 5)
    expected = tmp_path / "expected_output.txt"
    write_expected(result, expected)
    slots = read_expected_words(expected)
    codes = []
    for name, offsets in [("cleared", [2, 2, 0, 0, 0]), ("back", [2, 2, 0, 2, 2])]:
        capture = Capture()
        for (_, words), offset in zip(slots, offsets):
            capture.idle(10)
            capture.symbol([with_counts(words[0], 0, offset)] + words[1:])
        code, lines = run_check(expected, capture.write(tmp_path / f"{name}.capture"))
        codes.append(code)
        if name == "cleared":
            assert "misses: the miss count returns to the model's own count from slot 2 on, as after an lvds reset" \
                in lines
        else:
            assert "mismatch: slot 2 symbol 2 header miss count 0, expected 2" in lines
    assert codes == [0, 1]


def test_unknown_miss_count_takes_what_it_finds(tmp_path):
    result = model_result(["symbol", "symbol", "symbol"], unknown_misses=(1, 2))
    expected = tmp_path / "expected_output.txt"
    write_expected(result, expected)
    capture = Capture()
    for index, (_, words) in enumerate(read_expected_words(expected)):
        capture.idle(10)
        capture.symbol([with_counts(words[0], 0, 40 * index)] + words[1:])
    code, lines = run_check(expected, capture.write(tmp_path / "unknown.capture"))
    assert code == 0
    assert lines[-1].startswith("total: 3 symbols compared, 0 with differences")


def test_longer_than_256_symbols(tmp_path):
    kinds = ["symbol"] * 300
    for index in (40, 41, 170, 290):
        kinds[index] = "miss"
    for index in (100, 101):
        kinds[index] = "discard"
    kinds[200] = "dontcare"
    result = model_result(kinds, seed=7)
    expected = tmp_path / "expected_output.txt"
    write_expected(result, expected)
    print(f"wrote {expected} with {len(kinds)} slots")
    capture, _ = encode(expected, sequence_offset=192, miss_offset=1)
    path = capture.write(tmp_path / "long.capture")
    print(f"wrote {path} with {len(capture.times)} bit times")
    code, lines = run_check(expected, path)
    assert code == 0
    assert lines[-1].startswith("total: 293 symbols compared, 0 with differences (0 REs, 0 header fields), 0 missing")

    # drop one symbol after the sequence count has wrapped
    capture, _ = encode(expected, sequence_offset=192, miss_offset=1, drop={280})
    code, lines = run_check(expected, capture.write(tmp_path / "long_dropped.capture"))
    assert code == 1
    assert f"missing: slot 280 symbol {result.slots[280].symbol} sequence {(281 + 192) % 256}" in lines


@pytest.mark.parametrize("content, message", [
    ("dlrx-capture 2\n0000\n", "the first line is not 'dlrx-capture 1'"),
    ("dlrx-capture 1\nR 3\n", "a repeat comes before the first bit time"),
    ("dlrx-capture 1\n0000\n12G4\n", "cannot parse '12G4'"),
    ("dlrx-capture 1\n0000\n2000\n", "bits 15:13 of '2000' are not 0"),
    ("dlrx-capture 1\n0000\nR x\n", "cannot parse 'R x'"),
])
def test_unreadable_capture(short_case, tmp_path, content, message):
    _, expected, _ = short_case
    path = tmp_path / "bad.capture"
    path.write_text(content)
    code, lines = run_check(expected, path)
    assert code == 2
    assert lines[0].endswith(message)


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("dlrx-expected 1", "dlrx-expected"), ":1: the first line is not 'dlrx-expected 1'"),
    (lambda text: text.replace("slot 1 symbol 1", "slot 2 symbol 1"), "slot 2 follows slot 0"),
    (lambda text: text.replace("\nslot 1 ", "\nZ 1\nslot 1 ", 1), "slot 0 has more than 2177 words"),
    (lambda text: re.sub(r"\n[WZ] [0-9A-F]+\nslot 1 ", "\nslot 1 ", text, count=1), "words, not 2177"),
    (lambda text: text.replace("slot 3 symbol 2 sequence 4", "slot 3 symbol 2 sequence 5"),
     "the header word of slot 3 has sequence count 4, its slot line 5"),
    (lambda text: text.replace("slot 2 miss", "slot 2 lost"), "cannot parse 'slot 2 lost'"),
])
def test_unreadable_expected(short_case, tmp_path, edit, message):
    _, expected, _ = short_case
    path = tmp_path / "bad_expected.txt"
    path.write_text(edit(expected.read_text()))
    capture = tmp_path / "empty.capture"
    capture.write_text("dlrx-capture 1\n")
    code, lines = run_check(path, capture)
    assert code == 2
    assert message in lines[0]


def test_command_line_exit_codes(short_case, tmp_path):
    _, expected, _ = short_case
    capture, _ = encode(expected)
    good = capture.write(tmp_path / "good.capture")
    capture.swap_lanes(0, 1)
    bad = capture.write(tmp_path / "bad.capture")
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "bench"))
    codes = []
    for path in (good, bad, tmp_path / "none.capture"):
        done = subprocess.run([sys.executable, "-m", "dlrx_bench.output_check", str(expected), str(path)],
                              env=environment, capture_output=True, text=True)
        print(done.stdout)
        codes.append(done.returncode)
    assert codes == [0, 1, 2]
