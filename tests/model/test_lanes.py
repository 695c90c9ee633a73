# Output modes and lane trim in the reference model

import pytest

from dlrx_model.lanes import BASE_CODE, CLOCK, IDLE, NORMAL, PRBS, STATUS_NS
from dlrx_model.scenario import Scenario
from dlrx_model.timing import Ambiguous, LATENCY_SCLK, SCLK_NS


def scenario(events, count=5, intervals=None, duration_ns=None):
    strobes = {"first_sclk": 4800, "count": count, "width": 4}
    if intervals:
        strobes = {"first_sclk": 4800, "intervals": intervals, "width": 4}
    case = {"seed": 9, "blocks": 136, "strobes": strobes, "events": list(events), "traffic": []}
    if duration_ns:
        case["duration_ns"] = duration_ns
    built = Scenario("lanes", case)
    built.build()
    return built


def write(register, data, **time):
    return {"type": "write", "time": time, "register": register, "data": data}


def lines(built, keyword):
    return [line for line in built.event_lines()[0] if line.startswith(keyword)]


def test_mid_symbol_write_applies_after_the_symbol():
    built = scenario([write("OUTPUT_MODE", PRBS, strobe=1, us=10)])
    lanes = built.timeline.lanes
    slots = built.timeline.slots
    assert [slot.mode for slot in slots] == [NORMAL, NORMAL, PRBS, PRBS, PRBS]
    assert [slot.kind for slot in slots] == ["symbol", "symbol", "discard", "discard", "discard"]
    segment = lanes.segments[0]
    last_word = (slots[1].cycle + 2 + LATENCY_SCLK + 2 * 2177) * SCLK_NS
    assert segment.mode == PRBS and segment.lo < last_word <= segment.framer_lo < segment.hi < slots[2].edge_ns
    counters = built.result.counters
    assert counters[0x424] == 3 and counters[0x414] == 2


def test_return_to_normal_sends_the_next_symbol():
    built = scenario([write("OUTPUT_MODE", IDLE, strobe=1, us=10), write("OUTPUT_MODE", NORMAL, strobe=2, us=10)])
    assert [slot.kind for slot in built.timeline.slots] == ["symbol", "symbol", "discard", "symbol", "symbol"]
    assert built.timeline.lanes.mode_lines()[1].startswith("MODE 0 ")


def test_write_near_a_strobe_is_refused():
    with pytest.raises(Ambiguous, match="before or after the strobe of slot 2"):
        scenario([write("OUTPUT_MODE", CLOCK, strobe=2, us=-1)])


def test_trim_written_in_normal_mode_is_held_until_the_mode_leaves_it():
    events = [write("TRIM[4]", 100, strobe=1, us=5), write("OUTPUT_MODE", PRBS, strobe=2, us=10)]
    built = scenario(events)
    lanes = built.timeline.lanes
    move = lanes.moves[0]
    assert (move.pair, move.old, move.new) == (4, BASE_CODE, 100)
    assert move.start_lo == lanes.segments[0].lo
    assert lines(built, "MOVES") == [f"MOVES {move.start_lo:.3f} 0x0010"]

    # held: the register has the new code, the pair the old one, and bit 4 is clear
    t = built.time({"strobe": 1, "us": 15})
    assert lanes.register(0x0D0, t, t + 2000) == (BASE_CODE << 16 | 100, 0xFFFFFFFF)
    assert lanes.lane_status(t, t + 2000) == (0x00, 0xFFFFFFFF)
    t = move.end_hi + STATUS_NS + 3000
    assert lanes.register(0x0D0, t, t + 2000) == (100 << 16 | 100, 0xFFFFFFFF)
    assert lanes.lane_status(t, t + 2000) == (0x33, 0xFFFFFFFF)


def test_code_of_128_or_more_is_ignored():
    built = scenario([write("TRIM[0]", 0x80, strobe=1, us=5), write("TRIM[1]", 0x105, strobe=1, us=10)])
    lanes = built.timeline.lanes
    t = built.time({"strobe": 2, "us": 5})
    assert lanes.register(0x0C0, t, t)[0] == BASE_CODE << 16 | BASE_CODE
    assert lanes.register(0x0C4, t, t)[0] == BASE_CODE << 16 | 5


def test_return_to_normal_waits_for_the_moves():
    events = [write("OUTPUT_MODE", CLOCK, strobe=1, us=10), write("TRIM[13]", 0, strobe=2, us=5),
              write("OUTPUT_MODE", NORMAL, strobe=2, us=8)]
    built = scenario(events, intervals=[9000, 9000, 9000])
    lanes = built.timeline.lanes
    back = lanes.segments[1]
    assert back.mode == NORMAL and back.framer_lo >= lanes.moves[0].end_lo


def test_poll_line_and_its_limit():
    events = [write("OUTPUT_MODE", PRBS, strobe=1, us=10),
              {"type": "poll", "time": {"strobe": 1, "us": 12}, "register": "LANE_STATUS", "expect": 3, "mask": 3,
               "limit_us": 30}]
    assert lines(scenario(events), "POLL")[0].endswith(" 0x080 0x00000003 0x00000003 30")
    events[1]["limit_us"] = 10
    with pytest.raises(Ambiguous, match="may not see|may run past"):
        lines(scenario(events), "POLL")


def lvds_reset(**time):
    return {"type": "domain_reset", "domain": "lvds", "time": time}


def test_lvds_reset_in_a_test_mode_applies_the_mode_again():
    built = scenario([write("OUTPUT_MODE", PRBS, strobe=1, us=10), lvds_reset(strobe=2, us=14)])
    lanes = built.timeline.lanes
    stop = lanes.stops[0]
    assert [(s.mode, s.reset) for s in lanes.segments] == [(PRBS, False), (IDLE, True), (PRBS, False)]
    assert lanes.segments[2].framer_lo >= stop.release_lo
    assert len(lanes.mode_lines()) == 2
    assert [slot.mode for slot in built.timeline.slots[3:]] == [PRBS, PRBS]


def test_lvds_reset_keeps_a_held_code_held():
    events = [write("TRIM[4]", 100, strobe=1, us=5), lvds_reset(strobe=2, us=14),
              write("OUTPUT_MODE", IDLE, strobe=3, us=10)]
    lanes = scenario(events).timeline.lanes
    assert [(s.mode, s.reset) for s in lanes.segments] == [(IDLE, False)]
    move = lanes.moves[0]
    assert (move.pair, move.new) == (4, 100) and move.start_lo == lanes.segments[0].lo


# A code held in normal mode starts to move as the clock pattern is applied at
# the end of symbol 1, about sclk 5,116 after its strobe.
HELD_MOVE = [write("TRIM[7]", 0, strobe=1, us=3), write("OUTPUT_MODE", CLOCK, strobe=1, sclk=1000)]
STROBES = [5357, 8000, 5357]


def test_move_counts_its_taps_on_lvds_sclk():
    """An lvds reset in mid-move stops lvds_sclk, and the move ends that much later."""
    free = scenario(HELD_MOVE, intervals=STROBES).timeline.lanes.moves[0]
    lanes = scenario(HELD_MOVE + [lvds_reset(strobe=1, sclk=5439)], intervals=STROBES).timeline.lanes
    move = lanes.moves[0]
    length_lo, length_hi = lanes.stops[0].length
    assert 1380 < length_lo < length_hi < 1460
    assert move.start_hi < lanes.stops[0].begin_lo
    assert move.end_lo == pytest.approx(free.end_lo + length_lo)
    assert move.end_hi == pytest.approx(free.end_hi + length_hi)
    assert move.end_lo > lanes.stops[0].release_hi


def test_return_to_normal_across_a_reset_waits_for_the_moves():
    events = HELD_MOVE + [write("OUTPUT_MODE", NORMAL, strobe=1, sclk=5146), lvds_reset(strobe=1, sclk=5450)]
    lanes = scenario(events, intervals=STROBES).timeline.lanes
    modes = [(s.mode, s.reset) for s in lanes.segments]
    assert modes == [(CLOCK, False), (IDLE, True), (NORMAL, False)]
    assert lanes.segments[2].framer_lo >= lanes.moves[0].end_lo > lanes.stops[0].release_hi


def test_lvds_reset_at_the_end_of_a_move_is_refused():
    with pytest.raises(Ambiguous, match="before or after a count"):
        scenario(HELD_MOVE + [lvds_reset(strobe=1, sclk=5540)], intervals=STROBES)


def test_strobe_too_soon_after_an_lvds_reset_is_missed():
    events = [write("OUTPUT_MODE", PRBS, strobe=1, us=10), lvds_reset(strobe=2, us=14)]
    built = scenario(events, intervals=[5357, 5357, 3000, 5357, 5357])
    slot = built.timeline.slots[3]
    assert slot.too_soon and not slot.taken and slot.kind == "discard"
    assert built.timeline.slots[4].missed == 1
    counters = built.result.counters
    assert counters[0x40C] == 1 and counters[0x404] == 1 and counters[0x424] == 4


def test_strobe_past_the_core_interval_after_an_lvds_reset_is_taken():
    built = scenario([lvds_reset(strobe=1, us=14)], intervals=[5357, 5250, 5357])
    assert built.timeline.slots[2].taken
