# Random case generator

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

from dlrx_model import random_case
from dlrx_model.random_case import (GENERATOR_VERSION, HOT_AFTER_CUTOFF_NS, HOT_BEFORE_TAKE_NS, LINK_CLEAR_NS,
                                    MARGIN_CORE, STOP_AFTER_FRAME_NS, UNRESOLVED_CORE, draw, link_conflict,
                                    place_link_event, ready_conflict)
from dlrx_model.receiver import MALFORMED
from dlrx_model.scenario import Scenario
from dlrx_model.section import MALFORMED_CODES
from dlrx_model.timing import MARGIN_NS, CORE_NS, CaseError

ROOT = Path(__file__).resolve().parents[2]
BLOCKS = 136

# seeds of each load, drawn once for the whole module
SEEDS = {"line_rate": 4, "medium": 1}


@pytest.fixture(scope="module")
def drawn():
    cases = {}
    for load, seed in SEEDS.items():
        print(f"drawing seed {seed}", flush=True)
        recipe, report = draw(seed)
        assert report["profile"]["load"] == load
        cases[load] = (recipe, report)
    return cases


@pytest.fixture(scope="module")
def built(drawn):
    """The expansion that gen_cases makes of each drawn recipe."""
    result = {}
    for load, (recipe, report) in drawn.items():
        scenario = Scenario(report["name"], dict(recipe, blocks=BLOCKS))
        result[load] = (scenario, scenario.build())
    return result


def edges(scenario):
    timeline = scenario.timeline
    found = []
    for slot in timeline.taken:
        cutoff = timeline.cutoff_ns(slot, slot.take_ns)
        found.append((slot.take_lo, slot.take_hi, f"take of slot {slot.index}"))
        found.append((cutoff - (slot.take_ns - slot.take_lo), cutoff + slot.take_hi - slot.take_ns,
                      f"cutoff after slot {slot.index}"))
    return found


def link_violations(recipe):
    """Link events of a recipe closer than the margin and the loss bound to a take or cutoff."""
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    spots = edges(scenario)
    found = []
    for event in recipe["events"]:
        if event["type"] not in ("stop", "start", "link"):
            continue
        t = scenario.time(event["time"])
        near = link_conflict(t, spots, LINK_CLEAR_NS)
        if near:
            found.append(f"{event['type']} of port {event['port']} at {t:.0f} ns is near the {near}")
        if event["type"] == "start" or event["type"] == "link" and event["up"]:
            near = ready_conflict(t, spots, LINK_CLEAR_NS)
            if near:
                found.append(f"good symbol after {t:.0f} ns ends near the {near}")
    return found


def stop_violations(scenario):
    """Clock stops less than the commit latency and margin after the end of a frame of their port."""
    found = []
    for plan in scenario.plans:
        stops = scenario.receiver.ports[plan.port].stops
        for stop in stops:
            for start, end, _ in plan.frames:
                if start < stop and end > stop - STOP_AFTER_FRAME_NS:
                    found.append(f"port {plan.port} stops at {stop:.0f} ns, {stop - end:.0f} ns after a frame ends")
    return found


def window_violations(recipe, margin_core=MARGIN_CORE):
    """Frames whose bench window leaves less than the margin either side, at a model margin of 0."""
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS, margin_core=0))
    result = scenario.build()
    return random_case._Windows(scenario, result).troubles(margin_core * CORE_NS)


def burst_violations(recipe, report):
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    timeline = scenario.timeline
    found = []
    for burst in report["bursts"]:
        slot = timeline.taken[burst["slot"]]
        after = timeline.taken[burst["slot"] + 1]
        if burst["begin_ns"] < timeline.cutoff_ns(slot, slot.take_ns) + HOT_AFTER_CUTOFF_NS:
            found.append(f"burst at {burst['begin_ns']} ns starts too soon after a cutoff")
        if burst["end_ns"] > after.take_ns - HOT_BEFORE_TAKE_NS:
            found.append(f"burst ending {burst['end_ns']} ns comes too close to a take")
    return found


def coverage_gaps(report, combos=True):
    bins = report["bins"]
    wanted = [f"malformed:{code}" for code in MALFORMED_CODES]
    wanted += ["late:distance_0", "late:after_cutoff", "late:far_future", "early:distance_3_to_139",
               "duplicate:same_port", "duplicate:other_port", "write:gain", "write:phase", "link:stop",
               "link:start", "link:inband_down", "link:inband_up", "link:dip", "link:join", "hot_bank:sections",
               "priority_tie:2_ports", "count:1", "count:rest_of_grid", "not_accepting"]
    if combos:
        wanted += [name for name in bins if name.startswith("method_width:")]
    return [name for name in wanted if not bins.get(name)]


# determinism

def test_same_seed_same_case():
    print("drawing seed 5 twice at 12 symbols", flush=True)
    first = draw(5, symbols=12)
    second = draw(5, symbols=12)
    assert json.dumps(first[0]) == json.dumps(second[0])
    assert first[1]["frames"] == second[1]["frames"]
    assert first[0]["generator"] == {"version": GENERATOR_VERSION, "seed": 5, "symbols": 12, "blocks": BLOCKS}


def test_other_seed_or_version_other_case(monkeypatch):
    print("drawing seeds 5 and 6 and seed 5 as version 99", flush=True)
    base = draw(5, symbols=12)[0]
    assert json.dumps(draw(6, symbols=12)[0]["traffic"]) != json.dumps(base["traffic"])
    monkeypatch.setattr(random_case, "GENERATOR_VERSION", 99)
    other = draw(5, symbols=12)[0]
    assert other["generator"]["version"] == 99
    assert json.dumps(other["traffic"]) != json.dumps(base["traffic"])


# recipe and report

def test_recipe_keys(drawn):
    for load, (recipe, report) in drawn.items():
        assert recipe["title"] and recipe["seed"] == report["seed"]
        assert recipe["long"] == (load == "line_rate")
        assert recipe["generator"]["version"] == GENERATOR_VERSION == report["version"]
        assert recipe["margin_core"] == MARGIN_CORE
        assert recipe["strobes"]["count"] == report["symbols"] == 31
        assert all(-100 <= ppm <= 100 for port in recipe["ports"] for ppm in port["ppm"])
        for key in ("cutoff", "window_open", "link", "rejoin", "stop_after_frame"):
            assert isinstance(report["margins"][key], int)
        frames, events = report["frames"], report["events"]
        assert frames["sent"] == frames["drawn"] - frames["dropped"] == len(recipe["traffic"])
        assert 0 <= frames["moved"] <= frames["sent"]
        assert events["drawn"] == len(events["log"]) >= events["moved"] + events["dropped"]
        assert all(isinstance(count, int) for count in report["bins"].values())


def test_margin_derivation():
    assert sum(UNRESOLVED_CORE.values()) <= MARGIN_CORE
    assert 2 * MARGIN_CORE < 55
    assert MARGIN_CORE * CORE_NS < MARGIN_NS


def test_line_rate_on_four_ports(drawn):
    recipe, report = drawn["line_rate"]
    assert report["profile"]["enabled"] == [True] * 4
    ports = {item["port"] for item in recipe["traffic"]}
    assert ports == {0, 1, 2, 3}


# exact outcomes

def test_expansion_is_exact(drawn, built):
    for load, (recipe, report) in drawn.items():
        scenario, result = built[load]
        omitted = recipe.get("omit_counters", {})
        for pattern, reason in omitted.items():
            assert pattern == "OVERLAPS[*]" and reason == random_case.OVERLAP_REASON \
                or pattern.startswith("SEQUENCE_GAPS[") and reason == random_case.SEQUENCE_REASON
        expected = sum(1 for item in recipe["traffic"] for section in item["sections"] if "expect" in section)
        assert expected > 0.8 * sum(len(item["sections"]) for item in recipe["traffic"])


def test_directed_reasons_are_the_same():
    rate = json.loads((ROOT / "tests" / "cases" / "rate_bfp9.json").read_text())
    malformed = json.loads((ROOT / "tests" / "cases" / "malformed.json").read_text())
    assert rate["omit_counters"]["OVERLAPS[*]"] == random_case.OVERLAP_REASON
    assert malformed["omit_counters"]["SEQUENCE_GAPS[0]"] == random_case.SEQUENCE_REASON


def test_windows_leave_the_margin(drawn):
    for recipe, report in drawn.values():
        print(f"window search on seed {report['seed']}", flush=True)
        assert window_violations(recipe) == []


def test_window_check_fails_on_a_frame_at_the_cutoff(drawn):
    recipe, report = drawn["medium"]
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    timeline = scenario.timeline
    port = report["profile"]["enabled"].index(True)
    events = [scenario.time(event["time"]) for event in recipe["events"] if event.get("port") == port]
    slot = next(slot for slot in timeline.taken[3:-3]
                if all(abs(t - slot.take_ns) > 80000.0 for t in events))
    cutoff = timeline.cutoff_ns(slot, slot.take_ns)
    spot_hi = cutoff + slot.take_hi - slot.take_ns

    # One 72-byte frame whose single header is checked from 300 ns after its end,
    # a few cycles after the cutoff: exact at its own time, late, and inside the margin.
    section = {"target": {"symbol": (slot.symbol + 1) % 280}, "layer": 0, "priority": 0, "method": 1,
               "width": 9, "start": 0, "count": 1, "mask": "0x001"}
    bad = copy.deepcopy(recipe)
    bad["traffic"] = [item for item in bad["traffic"]
                      if item["port"] != port or not cutoff - 40000.0 < item["time"]["ns"] < cutoff + 20000.0]
    start = spot_hi + 5 * CORE_NS - 300.0 - 72 * 8.0
    bad["traffic"].append({"kind": "frame", "port": port, "time": {"ns": start}, "sections": [section]})
    troubles = window_violations(bad)
    assert [trouble[:1] for trouble in troubles] == [(port,)]
    assert "(late for symbol" in troubles[0][2]


def test_malformed_sections_keep_their_outcome(built):
    for scenario, result in built.values():
        codes = {record.code for record in result.sections if record.outcome == MALFORMED}
        assert codes == set(MALFORMED_CODES)


# link events

def test_link_events_clear_of_edges(drawn, built):
    for load, (recipe, report) in drawn.items():
        assert link_violations(recipe) == []
        assert stop_violations(built[load][0]) == []
        kinds = {event["type"] for event in recipe["events"]}
        assert {"stop", "start", "link"} <= kinds
        joined = [episode for episodes in built[load][0].timeline.episodes for episode in episodes
                  if episode.join_slot is not None]
        assert len(joined) >= 2


def test_link_check_fails_on_an_event_inside_the_bound(drawn):
    recipe, report = drawn["line_rate"]
    bad = copy.deepcopy(recipe)
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    stop = next(event for event in bad["events"] if event["type"] == "stop")
    slot = scenario.timeline.taken[scenario.timeline.last_take(scenario.time(stop["time"]))]
    stop["time"] = {"ns": slot.take_hi + LINK_CLEAR_NS / 2}
    assert any("stop" in line for line in link_violations(bad))


def test_stop_check_fails_on_a_frame_ending_at_the_stop(built):
    scenario, _ = built["line_rate"]
    plan = next(plan for plan in scenario.plans if scenario.receiver.ports[plan.port].stops)
    stop = scenario.receiver.ports[plan.port].stops[0]
    start, end, draft = max((f for f in plan.frames if f[1] < stop), key=lambda f: f[1])
    plan.frames.append((stop - 300.0, stop - 100.0, draft))
    assert stop_violations(scenario)
    plan.frames.pop()


def test_placement_refuses_an_event_inside_the_bound(drawn):
    recipe, report = drawn["line_rate"]
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    spots = edges(scenario)
    take = scenario.timeline.taken[4]
    inside = take.take_hi + LINK_CLEAR_NS - 5 * CORE_NS
    assert link_conflict(inside, spots, LINK_CLEAR_NS) == "take of slot 4"
    placed = place_link_event(inside, spots, LINK_CLEAR_NS, inside + 10000.0)
    assert placed >= take.take_hi + LINK_CLEAR_NS
    assert link_conflict(placed, spots, LINK_CLEAR_NS) is None
    assert place_link_event(inside, spots, LINK_CLEAR_NS, inside + 1.0) is None

    # every event that the draw moved was drawn inside the bound
    for entry in report["events"]["log"]:
        if entry["moved"] and entry["kind"].endswith("_down"):
            assert link_conflict(entry["drawn_ns"], spots, LINK_CLEAR_NS) is not None


# hot banks and coverage

def test_bursts_clear_of_edges(drawn):
    for recipe, report in drawn.values():
        assert report["bursts"]
        assert burst_violations(recipe, report) == []


def test_burst_check_fails_on_a_burst_at_the_cutoff(drawn):
    recipe, report = drawn["medium"]
    bad = copy.deepcopy(report)
    scenario = Scenario("check", dict(recipe, blocks=BLOCKS))
    slot = scenario.timeline.taken[bad["bursts"][0]["slot"]]
    bad["bursts"][0]["begin_ns"] = scenario.timeline.cutoff_ns(slot, slot.take_ns) + 100.0
    assert burst_violations(recipe, bad)


def test_coverage(drawn):
    assert coverage_gaps(drawn["line_rate"][1]) == []
    assert coverage_gaps(drawn["medium"][1], combos=False) == []


def test_coverage_check_fails_without_malformed_frames(drawn):
    report = copy.deepcopy(drawn["medium"][1])
    report["bins"]["malformed:7"] = 0
    assert coverage_gaps(report, combos=False) == ["malformed:7"]


def test_edge_band_is_reached(drawn):
    band = drawn["line_rate"][1]["edge_band_55"]
    assert band["late_after_cutoff"] > 0 and band["accepted_after_take"] > 0


# recipe options of the model

def test_margin_option():
    recipe, _ = draw(5, symbols=12)
    assert Scenario("check", dict(recipe, blocks=BLOCKS)).receiver.section_margin_ns == MARGIN_CORE * CORE_NS
    plain = {key: value for key, value in recipe.items() if key not in ("margin_core", "generator")}
    assert Scenario("check", dict(plain, blocks=BLOCKS)).receiver.section_margin_ns == MARGIN_NS
    with pytest.raises(CaseError):
        Scenario("check", dict(recipe, blocks=BLOCKS, margin_core=151))
    with pytest.raises(CaseError):
        Scenario("check", dict(recipe, blocks=128))


# command line

def test_command_line(tmp_path):
    script = ROOT / "model" / "random_case.py"
    refused = subprocess.run([sys.executable, str(script), "--seed", "5", "--version", "0", "--out", str(tmp_path)],
                             capture_output=True, text=True)
    assert refused.returncode == 2
    assert len((refused.stdout + refused.stderr).strip().splitlines()) == 1
    assert not list(tmp_path.iterdir())

    run = subprocess.run([sys.executable, str(script), "--seed", "5", "--symbols", "12", "--version",
                          str(GENERATOR_VERSION), "--out", str(tmp_path)], capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 0
    assert "margins in core cycles: cutoff 12" in run.stdout
    name = f"random_v{GENERATOR_VERSION}_s5"
    report = json.loads((tmp_path / f"{name}.report.json").read_text())
    assert report["seed"] == 5 and report["symbols"] == 12

    cases = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--cases", str(tmp_path), "--out",
                            str(tmp_path / "out"), "--blocks", str(BLOCKS), name], capture_output=True, text=True)
    print(cases.stdout)
    assert cases.returncode == 0
    assert (tmp_path / "out" / name / "expected.txt").is_file()
