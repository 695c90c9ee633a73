# Resets made by DOMAIN_RESET writes and by usb_clkout stops

import pytest

from dlrx_model.scenario import CaseError, Scenario
from dlrx_model.timing import DOMAIN_RESET_DELAY_NS, DOMAIN_RESET_NS, USB_RELEASE_NS


def scenario(events, traffic=(), strobes=None, duration_ns=None):
    case = {"seed": 7, "blocks": 128, "strobes": strobes or {"first_sclk": 4800, "count": 3, "width": 4},
            "events": list(events), "traffic": list(traffic)}
    if duration_ns:
        case["duration_ns"] = duration_ns
    built = Scenario("resets", case)
    built.build()
    return built


def write_reset(domain, us):
    return {"type": "domain_reset", "domain": domain, "time": {"us": us}}


def lines_of(built, keyword):
    return [line for line in built.event_lines()[0] if line.startswith(keyword)]


@pytest.mark.parametrize("domain, bits", [("rx0", 0x001), ("rx3", 0x008), ("tx", 0x010), ("lvds", 0x020),
                                          ("sdram", 0x040), ("core", 0x100)])
def test_pulse_window(domain, bits):
    built = scenario([write_reset(domain, 5)])
    low, high = DOMAIN_RESET_DELAY_NS
    assert lines_of(built, "DOMAIN_RESET") == [
        f"DOMAIN_RESET 0 5000.000 0x{bits:03X} {5000 + low:.3f} {5000 + high:.3f}"]
    assert lines_of(built, "WRITE") == []
    reset = built.resets[0]
    assert reset.duration == DOMAIN_RESET_NS == 1280.0
    assert reset.start - reset.spread == 5000 + low
    assert (domain, reset.start, reset.end) in built.receiver.resets


def test_several_domains_in_one_write():
    built = scenario([{"type": "domain_reset", "domains": ["tx", "rx1"], "time": {"us": 50}}])
    assert lines_of(built, "DOMAIN_RESET")[0].split()[3] == "0x012"


def test_usb_has_no_bit():
    with pytest.raises(CaseError, match="no bit"):
        scenario([write_reset("usb", 50)])
    with pytest.raises(CaseError, match="usb_clock_stop"):
        scenario([{"type": "reset", "domain": "usb", "time": {"us": 50}, "duration_ns": 500}])


def test_write_behind_a_command_is_refused():
    events = [{"type": "read", "time": {"us": 49.8}, "register": "ID"}, write_reset("tx", 50)]
    with pytest.raises(CaseError, match="DOMAIN_RESET write of 0x010 at 50000 ns comes before read of ID at 49800 ns"):
        scenario(events)


def test_access_follows_the_release():
    events = [write_reset("core", 5),
              {"type": "write", "time": {"reset_end": 0, "ns": 3100}, "register": "T_GUARD", "data": 1200},
              {"type": "read", "time": {"us": 40}, "register": "ID"}]
    built = scenario(events)
    end = built.resets[0].end
    writes = lines_of(built, "WRITE")
    assert writes == [f"WRITE {end + 3100:.3f}@0+3100.000 0x010 0x000004B0"]
    assert lines_of(built, "READ")[0].startswith("READ 40000.000 ")


def test_strobe_follows_the_release():
    strobes = {"first_sclk": 4800, "count": 3, "width": 4, "after_reset": {"2": {"reset_end": 0, "ns": 243.333}}}
    built = scenario([{"type": "domain_reset", "domain": "lvds", "time": {"strobe": 2, "ns": -2166.667}}],
                     strobes=strobes)
    cycle = built.strobes[2][0]
    assert built.strobe_keys == {2: (0, 243.333)}
    assert abs(cycle * 20 / 3 - (built.resets[0].end + 243.333)) < 20 / 6


def test_forced_strobe_key_is_refused():
    strobes = {"first_sclk": 4800, "count": 3, "width": 4, "after_reset": {"2": {"reset_end": 0, "ns": 100}}}
    with pytest.raises(CaseError, match="can follow only"):
        scenario([{"type": "reset", "domain": "lvds", "time": {"strobe": 2, "us": -2}, "duration_ns": 1280}],
                 strobes=strobes)


def test_frame_follows_an_rx_release():
    frame = {"kind": "frame", "port": 2, "time": {"reset_end": 0, "ns": -8},
             "sections": [{"target": {"slot": 2}, "expect": "accepted", "mix": {"count": [4, 8]}}]}
    built = scenario([write_reset("rx2", 40)], traffic=[frame])
    reset = built.resets[0]
    lines = [text for _, text in built.plans[2].lines if text.startswith("FR ")]
    assert len(lines) == 1
    fields = lines[0].split()
    assert fields[1:3] == ["0", "-8.000"]
    assert reset.end - 8 <= float(fields[3]) < reset.end
    assert [r.outcome for r in built.result.sections if r.port == 2] == ["accepted"]


def test_frame_after_a_forced_reset_is_not_keyed():
    frame = {"kind": "frame", "port": 2, "time": {"reset_end": 0, "ns": 26},
             "sections": [{"target": {"slot": 2}, "expect": "accepted", "mix": {"count": [4, 8]}}]}
    built = scenario([{"type": "reset", "domain": "rx2", "time": {"us": 40}, "duration_ns": 1280}], traffic=[frame])
    assert [text.split()[0] for _, text in built.plans[2].lines] == ["F"]


def test_frame_before_a_core_release_meets_the_reset():
    # Only an rx reset of its own port lets a frame start before the release.
    frame = {"kind": "frame", "port": 2, "time": {"reset_end": 0, "ns": -8},
             "sections": [{"target": {"symbol": 9}, "mix": {"count": [4, 8]}}]}
    with pytest.raises(Exception, match="meets a reset"):
        scenario([write_reset("core", 70)], traffic=[frame], strobes={"first_sclk": 4800, "count": 1, "width": 4},
                 duration_ns=100000)


def test_usb_clock_stop():
    events = [{"type": "usb_clock_stop", "time": {"us": 50}, "duration_ns": 500},
              {"type": "read", "time": {"reset_end": 0, "us": 2.5}, "register": "ID"}]
    built = scenario(events)
    assert lines_of(built, "USB_STOP") == ["USB_STOP 0 50000.000 500.000"]
    assert ("usb", 50000.0, 50500.0 + USB_RELEASE_NS) in built.receiver.resets
    read = lines_of(built, "READ")[0]
    assert read.split()[1] == f"{50600.0 + 2500.0:.3f}@0+2500.000"


def test_command_during_a_usb_stop_is_refused():
    events = [{"type": "usb_clock_stop", "time": {"us": 50}, "duration_ns": 500},
              {"type": "read", "time": {"us": 50.3}, "register": "ID"}]
    with pytest.raises(Exception, match="meets a usb reset"):
        scenario(events)
