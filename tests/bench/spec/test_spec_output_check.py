# Output check against captures written from the LVDS output rules

import copy
from array import array

import pytest

from spec_lanes import (FRAME_BIT, LaneCapture, Slot, capture_of, expected_text, header_fields, header_word,
                        on_every_lane, prbs7, read_expected, swap_lanes, synthetic_expected)
from spec_tools import generated_case, run_tool

PASS, DIFFERENCE, UNREADABLE = 0, 1, 2


def output_check(expected_path, capture, tmp_path, timeout=300):
    capture_path = tmp_path / "capture.txt"
    if isinstance(capture, str):
        capture_path.write_text(capture)
    else:
        capture.write(capture_path)
    result = run_tool(["-m", "dlrx_bench.output_check", expected_path, capture_path], timeout=timeout)
    print(result.stdout[-3000:])
    print(result.stderr[-3000:])
    return result


def written(expected, tmp_path, name="expected.txt"):
    path = tmp_path / name
    path.write_text(expected_text(expected))
    return path


def assert_passes(result):
    assert result.returncode == PASS, f"output check exit {result.returncode} on a matching capture"


def assert_difference(result):
    assert result.returncode == DIFFERENCE, f"output check exit {result.returncode}, 1 expected"
    assert result.stdout.strip(), "a difference gives no report on stdout"


@pytest.fixture(scope="module")
def smoke(smoke_case):
    return smoke_case / "expected_output.txt", read_expected(smoke_case / "expected_output.txt")


# the writer itself

def test_writer_follows_the_lane_layout():
    capture = LaneCapture()
    capture.symbol([0xA55A0001_02000660_00000000, 0x123456789ABCDEF0_11223344])
    bits = capture.bits
    lane = [sum(((bits[time] >> index) & 1) << (7 - time) for time in range(8)) for index in range(12)]
    assert lane[:5] == [0xA5, 0x5A, 0x00, 0x01, 0x02]
    assert [(bits[time] >> FRAME_BIT) & 1 for time in range(16)] == [1, 1, 1, 0, 0, 0, 0, 0,
                                                                   1, 1, 0, 0, 0, 0, 0, 0]
    second = [sum(((bits[8 + time] >> index) & 1) << (7 - time) for time in range(8)) for index in range(12)]
    assert second == [0x12, 0x34, 0x56, 0x78, 0x9A, 0xBC, 0xDE, 0xF0, 0x11, 0x22, 0x33, 0x44]
    assert all(value >> 13 == 0 for value in bits)
    assert capture.text().splitlines()[:4] == ["dlrx-capture 1", "1001", "1082", "1081"]


def test_model_file_has_whole_symbols(smoke):
    _, expected = smoke
    symbols = [slot for slot in expected.slots if slot.kind == "symbol"]
    assert len(symbols) == 5
    assert all(len(slot.words) == expected.symbol_words == 2177 for slot in symbols)
    assert [header_fields(slot.words[0])["sequence"] for slot in symbols] == [1, 2, 3, 4, 5]


# captures that must pass

def test_exact_model_capture_passes(smoke, tmp_path):
    path, expected = smoke
    assert_passes(output_check(path, capture_of(expected), tmp_path))


def test_exact_synthetic_capture_passes(tmp_path):
    expected = synthetic_expected(4)
    assert_passes(output_check(written(expected, tmp_path), capture_of(expected), tmp_path))


def test_idle_words_between_symbols_pass(smoke, tmp_path):
    path, expected = smoke
    capture = LaneCapture()
    gaps = [(True, 380), (False, 3), (True, 1000), (True, 0), (False, 1)]
    for slot, (cut, idle) in zip([s for s in expected.slots if s.kind == "symbol"], gaps):
        capture.idle(idle)
        if cut:
            capture.cut_idle()
        capture.symbol(slot.words)
    capture.idle(2)
    assert_passes(output_check(path, capture, tmp_path))


@pytest.mark.parametrize("start_bit", [3, 4, 7])
def test_capture_starting_mid_symbol_passes(smoke, tmp_path, start_bit):
    path, expected = smoke
    earlier = LaneCapture()
    earlier.symbol(synthetic_expected(1, blocks=136).slots[0].words)
    lead = earlier.bits[len(earlier.bits) - 40 * 8 + start_bit:]
    capture = capture_of(expected, lead_bits=lead)
    capture.raw(capture.bits[-8:][:5])
    assert_passes(output_check(path, capture, tmp_path))


def test_capture_starting_mid_idle_word_passes(smoke, tmp_path):
    path, expected = smoke
    capture = capture_of(expected)
    capture.bits = capture.bits[5:]
    assert_passes(output_check(path, capture, tmp_path))


def test_counts_of_a_board_history_pass(smoke, tmp_path):
    path, expected = smoke
    assert_passes(output_check(path, capture_of(expected, sequence_offset=192, miss_offset=1), tmp_path))


def test_capture_longer_than_256_symbols_passes(tmp_path):
    expected = synthetic_expected(260)
    sequences = [header_fields(slot.words[0])["sequence"] for slot in expected.slots]
    assert sequences[254:258] == [255, 0, 1, 2]
    capture = capture_of(expected, sequence_offset=192, miss_offset=1)
    assert_passes(output_check(written(expected, tmp_path), capture, tmp_path, timeout=900))


def test_misses_and_discards_pass(tmp_path):
    expected = synthetic_expected(7, misses_at={2, 5}, discards_at={3})
    assert [slot.kind for slot in expected.slots] == ["symbol", "symbol", "miss", "discard", "symbol",
                                                      "miss", "symbol"]
    assert_passes(output_check(written(expected, tmp_path), capture_of(expected, sequence_offset=192), tmp_path))


def test_unknown_miss_count_takes_the_count_found(tmp_path):
    expected = synthetic_expected(4)
    for slot in expected.slots:
        slot.misses = None
    found = {slot.index: 7 for slot in expected.slots}
    capture = capture_of(expected, misses_found=found)
    assert_passes(output_check(written(expected, tmp_path), capture, tmp_path))


@pytest.mark.parametrize("name", ["smoke_b128", "cutoff_edges", "lane_trim_core_reset"])
def test_model_cases_with_offset_counts_pass(tmp_path, name):
    path = generated_case(name) / "expected_output.txt"
    expected = read_expected(path)
    assert_passes(output_check(path, capture_of(expected, sequence_offset=192, miss_offset=1), tmp_path))


def pattern_fills(expected, mode):
    """Test pattern bit times from a word boundary before the first discarded slot to one after the last."""
    discards = [slot.index for slot in expected.slots if slot.kind == "discard"]
    assert discards == list(range(discards[0], discards[-1] + 1))
    length = 8 * 1300 * len(discards)
    bits = prbs7(length) if mode == "prbs7" else [1, 0] * (length // 2)
    fills = {index: array("H") for index in discards}
    fills[discards[0]] = on_every_lane(bits) + LaneCapture.idle_bits(3)
    return fills


@pytest.mark.parametrize("mode", ["clock", "prbs7"])
def test_test_patterns_in_place_of_discarded_symbols_pass(tmp_path, mode):
    path = generated_case("output_modes_strobes_discarded") / "expected_output.txt"
    expected = read_expected(path)
    capture = capture_of(expected, sequence_offset=192, fills=pattern_fills(expected, mode))
    assert_passes(output_check(path, capture, tmp_path))


def open_fill(expected, index, data_words):
    """A symbol of no known content with the counts of its slot, cut after some data words."""
    sequence = expected.slots[index - 1].sequence + 1
    fill = LaneCapture()
    fill.cut_idle()
    symbol = expected.slots[index - 1].symbol + 1
    fill.symbol([header_word(symbol, sequence, expected.res_per_layer, 0)] + [0x0F0F] * data_words)
    fill.idle(3)
    return fill.bits


@pytest.mark.parametrize("fill", ["nothing", "cut_symbol", "whole_symbol"])
def test_open_slot_takes_what_comes(tmp_path, fill):
    path = generated_case("lvds_reset_mid_symbol") / "expected_output.txt"
    expected = read_expected(path)
    assert expected.slots[1].kind == "open"
    fills = {"nothing": {1: array("H")},
             "cut_symbol": {1: open_fill(expected, 1, 1000)},
             "whole_symbol": {1: open_fill(expected, 1, expected.symbol_words - 1)}}[fill]
    assert_passes(output_check(path, capture_of(expected, fills=fills), tmp_path))


def test_unknown_miss_counts_of_the_model_pass(tmp_path):
    path = generated_case("core_reset_mid_traffic") / "expected_output.txt"
    expected = read_expected(path)
    unknown = [slot.index for slot in expected.slots if slot.kind == "symbol" and slot.misses is None]
    assert unknown == [2, 3, 5, 6]
    found = {2: 3, 3: 3, 5: 4, 6: 4}
    capture = capture_of(expected, sequence_offset=192, misses_found=found, fills={1: array("H")})
    assert_passes(output_check(path, capture, tmp_path))


# captures that must fail

def test_uncounted_miss_fails(tmp_path):
    expected = synthetic_expected(5, misses_at={2})
    path = written(expected, tmp_path)
    uncounted = copy.deepcopy(expected)
    for slot in uncounted.slots[3:]:
        slot.words[0] -= 1 << 16
    assert_difference(output_check(path, capture_of(uncounted), tmp_path))


DATA_WORD = 700


@pytest.mark.parametrize("word, bit", [(DATA_WORD, 40), (DATA_WORD, 95), (2176, 0), (1500, 64)],
                         ids=["first_data_word", "bit_95", "last_word", "zero_word"])
def test_flipped_data_bit_fails(smoke, tmp_path, word, bit):
    path, expected = smoke
    capture = capture_of(expected)
    capture.flip(capture.symbol_starts[2] + 8 * word, bit)
    assert_difference(output_check(path, capture, tmp_path))


HEADER_BITS = {"sync": 88, "symbol": 64, "sequence": 56, "reserved_high": 50, "res_per_layer": 41,
               "misses": 20, "reserved_low": 3}


@pytest.mark.parametrize("field", HEADER_BITS)
def test_flipped_header_bit_fails(smoke, tmp_path, field):
    path, expected = smoke
    capture = capture_of(expected)
    capture.flip(capture.symbol_starts[2], HEADER_BITS[field])
    assert_difference(output_check(path, capture, tmp_path))


@pytest.mark.parametrize("word, time", [(0, 2), (DATA_WORD, 1), (DATA_WORD, 6)],
                         ids=["header_mark", "data_mark", "data_tail"])
def test_flipped_frame_bit_fails(smoke, tmp_path, word, time):
    path, expected = smoke
    capture = capture_of(expected)
    capture.flip_frame(capture.symbol_starts[2] + 8 * word, time)
    assert_difference(output_check(path, capture, tmp_path))


def test_dropped_symbol_fails(smoke, tmp_path):
    path, expected = smoke
    shorter = copy.deepcopy(expected)
    del shorter.slots[2]
    assert_difference(output_check(path, capture_of(shorter), tmp_path))


def test_symbol_sent_as_idle_fails(smoke, tmp_path):
    path, expected = smoke
    idle = copy.deepcopy(expected)
    idle.slots[2] = Slot(2, "miss")
    assert_difference(output_check(path, capture_of(idle), tmp_path))


@pytest.mark.parametrize("first, second", [(0, 1), (5, 11)])
def test_swapped_lanes_fail(smoke, tmp_path, first, second):
    path, expected = smoke
    capture = capture_of(expected)
    capture.bits = swap_lanes(capture.bits, first, second)
    assert_difference(output_check(path, capture, tmp_path))


def test_capture_without_symbols_fails(smoke, tmp_path):
    path, _ = smoke
    capture = LaneCapture()
    capture.idle(5000)
    assert_difference(output_check(path, capture, tmp_path))


# files that cannot be read

BAD_FILES = {
    "no_format_line": "1000\nR 7\n",
    "wrong_format_line": "dlrx-capture 2\n1000\n",
    "repeat_first": "dlrx-capture 1\nR 3\n1000\n",
}
BAD_TAILS = {
    "not_hex": "10G0\n",
    "five_digits": "10000\n",
    "three_digits": "100\n",
    "repeat_without_count": "R\n",
    "repeat_not_a_number": "R x\n",
}


@pytest.mark.parametrize("name", list(BAD_FILES) + list(BAD_TAILS))
def test_malformed_capture_exits_2(smoke, tmp_path, name):
    path, expected = smoke
    text = BAD_FILES.get(name) or capture_of(expected).text() + BAD_TAILS[name]
    assert output_check(path, text, tmp_path).returncode == UNREADABLE


def test_missing_capture_exits_2(smoke, tmp_path):
    path, _ = smoke
    result = run_tool(["-m", "dlrx_bench.output_check", path, tmp_path / "absent.txt"])
    assert result.returncode == UNREADABLE


@pytest.mark.parametrize("change", ["format_line", "short_symbol", "bad_word"])
def test_malformed_expected_exits_2(smoke, tmp_path, change):
    path, expected = smoke
    lines = path.read_text().splitlines()
    if change == "format_line":
        lines[0] = "dlrx-expected 9"
    elif change == "short_symbol":
        index = max(number for number, line in enumerate(lines) if line.startswith("Z "))
        count = int(lines[index].split()[1])
        lines[index] = f"Z {count - 1}"
    else:
        index = next(number for number, line in enumerate(lines) if line.startswith("W ") and number > 40)
        lines[index] = lines[index][:-1]
    broken = tmp_path / "expected.txt"
    broken.write_text("\n".join(lines) + "\n")
    assert output_check(broken, capture_of(expected), tmp_path).returncode == UNREADABLE
