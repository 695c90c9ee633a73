# Host command time and the refusal of packed commands

import pytest

from dlrx_model.host import (HOST_COMMAND_NS, MDIO_FRAME_NS, PAD_BYTE_NS, STREAM_NS_PER_WORD, STREAM_SETUP_NS,
                             USB_NS)
from dlrx_model.scenario import CaseError, Scenario
from dlrx_model.timing import DOMAIN_RESET_DELAY_NS, USB_RELEASE_NS


def recipe(events):
    return {"seed": 1, "blocks": 128, "strobes": {"first_sclk": 9000, "count": 1, "width": 4}, "events": events}


def write(ns, register="GAIN[0][0]", data=0x40000000):
    return {"type": "write", "time": {"ns": ns}, "register": register, "data": data}


def read(ns, register="ID"):
    return {"type": "read", "time": {"ns": ns}, "register": register}


# Two writes closer than a command time: the recipe is refused, and the error names both
def test_packed_writes_are_refused():
    with pytest.raises(CaseError) as refused:
        Scenario("packed", recipe([write(21000.0), write(22000.0, "GAIN[0][1]")]))
    message = str(refused.value)
    assert "write of GAIN[0][1] at 22000 ns" in message
    assert "write of GAIN[0][0] at 21000 ns" in message


def test_commands_one_command_time_apart_are_kept():
    scenario = Scenario("spaced", recipe([write(21000.0), read(21000.0 + HOST_COMMAND_NS)]))
    first, second = scenario.host
    assert second.start == second.t
    assert first.end == pytest.approx(second.t)


# The zero bytes ahead of a raw command hold the bus as well
def test_padding_lengthens_a_raw_command():
    padded = {"type": "command", "time": {"ns": 21000.0}, "bytes": "0000A100000000000000"}
    after = 21000.0 + HOST_COMMAND_NS + 1.5 * PAD_BYTE_NS
    with pytest.raises(CaseError, match="command 0000A100000000000000 at 21000 ns"):
        Scenario("padded", recipe([padded, read(after)]))
    Scenario("padded", recipe([padded, read(after + PAD_BYTE_NS)]))


# The testbench reads T_GUARD in the first cycle after a core reset, and a case
# command must leave room for it
def test_command_meets_the_read_after_a_reset():
    reset = {"type": "reset", "domain": "core", "time": {"ns": 21000.0}, "duration_ns": 1000}
    with pytest.raises(CaseError, match="the testbench's read after the core reset of 21000 ns"):
        Scenario("after_reset", recipe([reset, write(22100.0)]))
    Scenario("after_reset", recipe([reset, write(22000.0 + 2 * HOST_COMMAND_NS)]))


# The read before the reset is left out when a case command is due within 3 us,
# so only the read after the reset holds the bus
def test_read_before_a_reset_gives_way():
    reset = {"type": "reset", "domain": "core", "time": {"ns": 23000.0}, "duration_ns": 500}
    scenario = Scenario("before_reset", recipe([write(19000.0), reset, write(23500.0 + HOST_COMMAND_NS)]))
    kinds = [event.kind for event in scenario.host]
    assert kinds == ["write", "probe_after", "write"]


# After each management frame the testbench polls MDIO_STATUS and reads MDIO_COMMAND
def test_command_meets_the_poll_after_a_frame():
    access = {"type": "mdio_write", "time": {"ns": 21000.0}, "phy": 4, "reg": 16, "data": 0x1234}
    due = 21000.0 + MDIO_FRAME_NS
    with pytest.raises(CaseError, match="the testbench's MDIO_STATUS poll after the mdio write"):
        Scenario("poll", recipe([access, read(due + HOST_COMMAND_NS)]))
    Scenario("poll", recipe([access, read(due + 3 * HOST_COMMAND_NS)]))


# A DOMAIN_RESET write holds the bus like any register command
def test_command_meets_a_domain_reset_write():
    reset = {"type": "domain_reset", "domain": "tx", "time": {"ns": 21000.0}}
    with pytest.raises(CaseError, match="read of ID at 22000 ns comes before DOMAIN_RESET write of 0x010"):
        Scenario("written", recipe([reset, read(22000.0)]))
    Scenario("written", recipe([reset, read(21000.0 + HOST_COMMAND_NS)]))


# A command placed after a written reset is due from the earliest release, and
# must leave the testbench's read after a written core reset its whole time
def test_command_after_a_written_core_reset():
    reset = {"type": "domain_reset", "domain": "core", "time": {"ns": 21000.0}}
    alone = Scenario("written_core", recipe([reset]))
    after = [event for event in alone.host if event.kind == "probe_after"][0]
    release = alone.resets[0]
    offset = after.end - release.end + release.spread
    placed = {"type": "read", "time": {"reset_end": 0, "ns": offset - 10.0}, "register": "ID"}
    with pytest.raises(CaseError, match="the testbench's read after the core reset"):
        Scenario("written_core", recipe([reset, placed]))
    placed["time"]["ns"] = offset
    scenario = Scenario("written_core", recipe([reset, placed]))
    assert [event.kind for event in scenario.host] == ["domain_reset", "probe_after", "read"]


# The read during a written core reset is left out, since the write still holds
# the bus at its time, but the read after the release allows for it
def test_read_during_a_written_core_reset():
    reset = {"type": "domain_reset", "domain": "core", "time": {"ns": 21000.0}}
    scenario = Scenario("written_core", recipe([reset]))
    after = [event for event in scenario.host if event.kind == "probe_after"][0]
    during = 21000.0 + DOMAIN_RESET_DELAY_NS[1] + 150.0
    assert after.end == pytest.approx(during + 2 * HOST_COMMAND_NS)


# Two commands placed after the same release keep their own distance
def test_commands_after_one_release_move_together():
    reset = {"type": "domain_reset", "domain": "sdram", "time": {"ns": 21000.0}}
    first = {"type": "read", "time": {"reset_end": 0, "ns": 200.0}, "register": "ID"}
    second = {"type": "read", "time": {"reset_end": 0, "ns": 200.0 + HOST_COMMAND_NS}, "register": "CONFIG"}
    Scenario("one_release", recipe([reset, first, second]))
    second["time"]["ns"] -= 10.0
    with pytest.raises(CaseError, match="read of CONFIG"):
        Scenario("one_release", recipe([reset, first, second]))


# The read after a usb_clkout stop is offered at the restart and taken up at the release
def test_command_meets_the_read_after_a_clock_stop():
    stop = {"type": "usb_clock_stop", "time": {"ns": 21000.0}, "duration_ns": 500}
    latest = 21500.0 + USB_RELEASE_NS + HOST_COMMAND_NS
    with pytest.raises(CaseError, match="the testbench's read after the usb reset of 21000 ns"):
        Scenario("stop", recipe([stop, read(latest - 10.0)]))
    Scenario("stop", recipe([stop, read(latest)]))


# A trace read holds the bus for its longest stream, 32 usb_clk cycles a word
def test_command_waits_for_the_longest_stream():
    stream = {"type": "trace_read", "time": {"ns": 21000.0}, "first": 0, "count": 100, "tag": 1}
    longest = STREAM_SETUP_NS + 100 * 32 * USB_NS
    assert STREAM_NS_PER_WORD == pytest.approx(533.333, abs=0.001)
    with pytest.raises(CaseError, match="trace read of 100 words at 21000 ns"):
        Scenario("stream", recipe([stream, read(21000.0 + longest - 100.0)]))
    Scenario("stream", recipe([stream, read(21000.0 + longest)]))
