# Host command responses

import pytest

from dlrx_model.scenario import Scenario
from dlrx_model.timing import Ambiguous


def command(us, data):
    return {"type": "command", "time": {"us": us}, "bytes": data}


# Commands with their expected responses, one tag each
COMMANDS = [
    # Trace read while the SDRAM is still being initialized, 20 us from the reset
    (5, "A301000000000010", "B301010000000000"),

    # Unknown command bytes: 0xB0, status 2, the byte itself in byte 3
    (7, "5A03112233445566", "B003025A00000000"),
    (13, "FF1300000000AAAA", "B01302FF00000000"),
    (17, "B114000000000000", "B01402B100000000"),
    (19, "A415000000000000", "B01502A400000000"),

    # Zero bytes where a command would start are skipped, but not inside a command
    (25, "000000A104000000000000", "B1040000444C5258"),
    (29.37, "00A1050004FFFFFFFF", "B105000000000080"),
    (31.5, "A100000000000000", "B1000000444C5258"),

    # Unused addresses read 0
    (35.5, "A10C008400000000", "B10C000000000000"),
    (37.5, "A10D00F800000000", "B10D000000000000"),

    # T_GUARD read back after writes of 1,200, 300 and 2,500, held within 1,000 to 1,700, and ID after a
    # write to it, which is ignored
    (9, "A107001000000000", "B1070000000004B0"),
    (21, "A109001000000000", "B1090000000003E8"),
    (23, "A10F000000000000", "B10F0000444C5258"),
    (33.5, "A10B001000000000", "B10B0000000006A4"),

    # Trace ranges that end one word past 8,388,608 (0x800000), or further
    (39.5, "A3107FFFF0000011", "B310030000000000"),
    (41.5, "A3117FFFFF000002", "B311030000000000"),
    (43.5, "A312000000800001", "B312030000000000"),
    (45.5, "A313FFFFFFFFFFFF", "B313030000000000"),

    # Register commands during a core reset from 48 to 58 us get status 1
    (49.5, "A120000000000000", "B120010000000000"),
    (51.5, "A2210010000004B0", "B221010000000000"),

    # An unknown byte and a trace range past the end, which no core register serves, keep their status
    (53.5, "5A23000000000000", "B023025A00000000"),
    (55.5, "A3247FFFFF000002", "B324030000000000"),

    # After it, T_GUARD is back at its reset value 1,000. The capture starts at 62.5 us, after the core
    # reset, and writes the symbol records of the strobes at 85 and 121 us.
    (60.5, "A122001000000000", "B1220000000003E8"),
]


@pytest.fixture(scope="module")
def served():
    events = [command(us, data) for us, data, _ in COMMANDS]
    events += [
        {"type": "write", "time": {"us": 3}, "register": "T_GUARD", "data": 1200},
        {"type": "write", "time": {"us": 11}, "register": "ID", "data": 0x12345678},
        {"type": "write", "time": {"us": 15}, "register": "T_GUARD", "data": 300},
        {"type": "write", "time": {"us": 27.36}, "register": "T_GUARD", "data": 2500},
        {"type": "reset", "domain": "core", "time": {"us": 48}, "duration_ns": 10000},
        {"type": "write", "time": {"us": 62.5}, "register": "TRACE_CONTROL", "data": 1},
        {"type": "write", "time": {"take": 1, "us": 75}, "register": "TRACE_CONTROL", "data": 0},

        # Trace reads of the symbol record of strobe 0, of part of it and of no word
        {"type": "trace_read", "time": {"take": 1, "us": 80}, "first": 0, "count": 6, "tag": 0x30},
        {"type": "trace_read", "time": {"take": 1, "us": 90}, "first": 1, "count": 3, "tag": 0x31},
        {"type": "trace_read", "time": {"take": 1, "us": 100}, "first": 0, "count": 0, "tag": 0x32},

        # A read of 600 words, 40 us at 60 MB/s, during which the sdram domain is reset
        {"type": "trace_read", "time": {"take": 1, "us": 110}, "first": 0, "count": 600, "tag": 0x33},
        {"type": "reset", "domain": "sdram", "time": {"take": 1, "us": 140}, "duration_ns": 20000},
    ]

    # Five 78-block sections after strobe 1, records of 376 words
    big = {"target": {"symbol": 3}, "expect": "accepted", "layer": 0, "priority": 1, "method": 1, "width": 6,
           "start": 0, "count": 78, "mask": "0xFFF"}
    traffic = [{"kind": "frame", "port": 0, "time": {"take": 1, "us": 3 + 13 * k}, "sections": [big]}
               for k in range(5)]
    case = {"seed": 1, "blocks": 128, "strobes": {"first_sclk": 12750, "count": 2, "width": 4},
            "duration_ns": 650000, "events": events, "traffic": traffic}
    scenario = Scenario("host", case)
    scenario.build()
    lines, reads = scenario.event_lines()
    return scenario, lines, reads


def responses(lines):
    answers = {}
    for sent, answer in zip(lines, lines[1:]):
        if sent.startswith("COMMAND "):
            assert answer.startswith("RESPONSE ")
            answers[sent.split()[2]] = answer.split()[1]
    return answers


@pytest.mark.parametrize("us, data, expected", COMMANDS, ids=[c[1] for c in COMMANDS])
def test_response(served, us, data, expected):
    _, lines, _ = served
    answers = responses(lines)
    assert data in answers, f"no response to {data}"
    assert answers[data] == expected
    assert len(bytes.fromhex(answers[data])) == 8


def trace_reads(scenario):
    return {event.spec["tag"]: event for event in scenario.host if event.kind == "trace_read"}


def test_trace_read_stream(served):
    scenario, _, _ = served
    events = trace_reads(scenario)

    # Symbol record of strobe 0: 0x80000006, count 1 and symbol 0, four zero count words
    content, first, count, status = scenario.host_model.trace_stream(events[0x30])
    assert (first, count, status) == (0, 6, 0)
    assert [word[0] for word in content.words[:6]] == [0x80000006, 0x01000000, 0, 0, 0, 0]

    _, first, count, status = scenario.host_model.trace_stream(events[0x31])
    assert (first, count, status) == (1, 3, 0)


# A count of 0 sends the header and the trailer only, with stream status 0
def test_trace_read_of_no_word(served):
    scenario, _, _ = served
    _, first, count, status = scenario.host_model.trace_stream(trace_reads(scenario)[0x32])
    assert (count, status) == (0, 0)


def test_sdram_reset_during_stream(served):
    scenario, _, _ = served
    content, first, count, status = scenario.host_model.trace_stream(trace_reads(scenario)[0x33])
    assert (first, count, status) == (0, 600, 1)
    assert len(content.words) == 6 + 5 * 376 + 6


def test_trace_lines(served):
    _, lines, reads = served
    assert [line.split()[4] for line in lines if line.startswith("TRACE_READ")] == ["48", "49", "50", "51"]
    assert [status for _, status in reads] == [0, 0, 0, 1]


# A range that reaches past the written words streams, so it is no raw command of the model
def test_range_at_the_limit_streams():
    case = {"seed": 1, "blocks": 128, "strobes": {"first_sclk": 9000, "count": 2, "width": 4},
            "events": [{"type": "write", "time": {"us": 25}, "register": "TRACE_CONTROL", "data": 1},
                       command(90, "A3407FFFFF000001")]}
    scenario = Scenario("limit", case)
    scenario.build()
    with pytest.raises(Ambiguous, match="trace_read"):
        scenario.event_lines()


def test_config_at_136_blocks():
    case = {"seed": 1, "blocks": 136, "strobes": {"first_sclk": 9000, "count": 1, "width": 4},
            "events": [command(10, "A150000400000000")]}
    scenario = Scenario("config", case)
    scenario.build()
    lines, _ = scenario.event_lines()
    assert responses(lines)["A150000400000000"] == "B150000000000088"
