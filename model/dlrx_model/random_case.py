# Constrained-random cases

import bisect
import random
import re
import time

from . import frame as eth
from .arith import BFP, BLOCK_SCALING, MU_LAW
from .export import Export
from .grid import NUM_BANKS, NUM_LAYERS, NUM_PORTS, PHASE_ENTRIES, POSITIONS, SYMBOL_RANGE
from .receiver import ACCEPTED, EARLY, LATE, MALFORMED, NOT_ACCEPTING, counter_name
from .scenario import IFG_BYTES, Scenario
from .section import HEADER_BYTES, MALFORMED_CODES, Section
from .timing import (Ambiguous, CaseError, CORE_NS, INBAND_IGNORED_NS, MARGIN_NS, NOMINAL_INTERVAL_SCLK, RGMII_NS,
                     SCLK_NS, T_GUARD_MAX, T_GUARD_RESET, READY_SPREAD_NS, section_cost_cycles)
from .traffic import FULL_MASK, Mix, random_code, random_param

GENERATOR_VERSION = 3

# Spread that the model does not resolve, in core cycles, each counted once
# more on top of the intervals that the model already keeps for it.
UNRESOLVED_CORE = {
    "take of a strobe, 1 to 8 cycles after its detection": 7,
    "commit of a frame through two flip-flops into core_clk": 2,
    "header word, the parser reading 32 bits a cycle": 1,
    "start slack and clock tolerance of the bench window search": 1,
}
MARGIN_CORE = 12

# The toggle times out after 64 cycles, two toggle periods (0.26 us) can pass
# before its last change, and the flag crosses two flip-flops. In-band loss is
# seen 67 or 68 cycles after the first idle byte with link down.
LOSS_BOUND_CORE = 80
LINK_CLEAR_NS = (MARGIN_CORE + LOSS_BOUND_CORE) * CORE_NS

# The model refuses a clock stop within 200 ns of a frame's last byte, which
# covers the MAC's commit latency of a few RXC cycles.
COMMIT_NS = 200.0
STOP_AFTER_FRAME_NS = COMMIT_NS + MARGIN_CORE * CORE_NS

# Hot-bank bursts start this long after a cutoff and end this long before the next take.
HOT_AFTER_CUTOFF_NS = 2000.0
HOT_BEFORE_TAKE_NS = 8000.0

# Sections whose header is due this close to a take or a cutoff mostly get a
# symbol whose outcome is the same on both sides, and a few one that tests the edge.
EDGE_NEAR_NS = 5000.0
EDGE_TESTERS = 0.12

FIRST_STROBE_SCLK = 4800
FIRST_TRAFFIC_NS = 20500.0
MOVE_ROUNDS = 3
MOVE_LIMIT_NS = 6000.0
MOVES_PER_FRAME = 2
MAX_ROUNDS = 10

METHOD_NAMES = {BFP: "bfp", BLOCK_SCALING: "scaling", MU_LAW: "mulaw"}
COMBOS = [(method, width) for method in (BFP, BLOCK_SCALING, MU_LAW) for width in range(6, 17)]
STRIPES = [0x555, 0xAAA, 0x333, 0xCCC, 0x249, 0x492, 0x924, 0xF0F, 0x0F0, 0x111, 0x888, 0x3C3, 0xC3C]
MAC_FAULTS = ["fcs", "rx_er", "address", "ethertype", "runt", "long"]
PROFILES = {"light": (0.05, 0.3), "medium": (0.3, 0.7), "heavy": (0.7, 0.95), "line_rate": (1.0, 1.0)}

OVERLAP_REASON = "repeated writes of one port meet writes of other ports in an order that depends on arbitration"
SEQUENCE_REASON = "whether the sequence number of a frame with a malformed transport header is checked is left open"


def case_name(seed, version=GENERATOR_VERSION):
    return f"random_v{version}_s{seed}"


def link_conflict(t, edges, clearance):
    """Name of the first strobe take or cutoff within clearance of t, or None."""
    for lo, hi, name in edges:
        if lo - clearance < t < hi + clearance:
            return name
    return None


def place_link_event(t, edges, clearance, latest):
    """Earliest time from t, up to latest, that is clear of every edge by clearance, or None."""
    while t <= latest:
        hits = [hi for lo, hi, _ in edges if lo - clearance < t < hi + clearance]
        if not hits:
            return t
        t = max(hits) + clearance + 1.0
    return None


def ready_span(up_ns):
    """When a port whose clock and link are good from up_ns has shown a good symbol."""
    return up_ns + READY_SPREAD_NS[0], up_ns + READY_SPREAD_NS[1]


def ready_conflict(up_ns, edges, clearance):
    lo, hi = ready_span(up_ns)
    for edge_lo, edge_hi, name in edges:
        if name.startswith("take") and edge_lo - clearance < hi and edge_hi + clearance > lo:
            return name
    return None


class _Probe(Scenario):
    """The case as gen_cases expands it, but a frame with no exact outcome is left out and noted."""

    def __init__(self, name, case):
        self.refusals = {}
        self.drafts = {}
        self._bounds = []
        super().__init__(name, case)

    def _frame_maker(self, item, rng, key=None):
        inner = super()._frame_maker(item, rng, key)

        def maker(plan, desired):
            self._bounds = []
            count = len(plan.frames)
            try:
                inner(plan, desired)
            except CaseError as error:
                self.refusals[id(item)] = (str(error), list(self._bounds))
                return
            self.drafts[id(item)] = plan.frames[count][2]
        return maker

    def send(self, plan, desired, draft):
        draft.optional = True
        try:
            return super().send(plan, desired, draft)
        except CaseError:
            return None

    def _resolve(self, port, target, expect, lo, hi):
        if expect != MALFORMED and isinstance(target, dict) and "symbol" in target:
            self._bounds.append((target["symbol"], lo, hi))
        return super()._resolve(port, target, expect, lo, hi)


class _Windows(Export):
    """Arrival windows of the bench export, on a probe, with no refusal of events that a bench cannot make."""

    def __init__(self, scenario, result):
        self.name = scenario.name
        self.case = scenario.case
        self.reasons = []
        self.scenario = scenario
        self.result = result
        self.timeline = scenario.timeline
        self.registers = self.timeline.registers
        self.origin = result.slots[0].edge_ns
        self.frames = self._frames()

    def troubles(self, shift_ns):
        """(port, frame index, reason) of every frame whose outcome may change when each frame moves by shift."""
        found = []
        for port in range(NUM_PORTS):
            frames = [frame for frame in self.frames if frame.port == port]
            shifts = [shift_ns] * len(frames)
            first = 0
            while first < len(frames):
                trouble = self._trouble(frames, shifts, shifts, first)
                if not trouble:
                    break
                index, reason = trouble
                found.append((port, frames[index].index, reason))
                first = index + 1
        return found


class _Draw:
    def __init__(self, seed, symbols, blocks):
        self.seed = seed
        self.symbols = symbols
        self.blocks = blocks
        self.rng = random.Random(f"dlrx random case {GENERATOR_VERSION} {seed}")
        self.name = case_name(seed)
        self.events = []
        self.event_log = []
        self.items = []
        self.meta = {}
        self.protected = [[] for _ in range(NUM_PORTS)]
        self.quiet = [[] for _ in range(NUM_PORTS)]
        self.regions = {}
        self.duplicates = {}
        self.combos = list(COMBOS)
        self.rng.shuffle(self.combos)
        self.rounds = []
        self.moved = set()
        self.dropped = 0

    # profile and timeline

    def profile(self):
        rng = self.rng
        load = rng.choices(list(PROFILES), weights=[15, 20, 20, 45])[0]
        enabled = [True] * NUM_PORTS
        if load != "line_rate" and rng.random() < 0.35:
            enabled[rng.randrange(NUM_PORTS)] = False
        low, high = PROFILES[load]
        self.load = load
        self.enabled = enabled
        self.port_load = [rng.uniform(low, high) if enabled[p] else 0.05 for p in range(NUM_PORTS)]
        self.ppm = [[rng.randint(-100, 100), rng.randint(-100, 100)] for _ in range(NUM_PORTS)]
        self.guard = T_GUARD_RESET if rng.random() < 0.6 else rng.randint(T_GUARD_RESET + 1, T_GUARD_MAX)
        self.first_symbol = rng.randrange(SYMBOL_RANGE) if rng.random() < 0.7 else 0
        self.width = rng.randint(2, 8)

        # settings written long before the first strobe
        if not all(enabled):
            mask = sum(1 << p for p in range(NUM_PORTS) if enabled[p])
            self.events.append({"type": "write", "time": {"ns": 4000.0}, "register": "CONTROL", "data": mask})
        if self.guard != T_GUARD_RESET:
            self.events.append({"type": "write", "time": {"ns": 8000.0}, "register": "T_GUARD", "data": self.guard})
        if self.first_symbol:
            self.events.append({"type": "write", "time": {"ns": 12000.0}, "register": "SYMBOL_NEXT",
                                "data": self.first_symbol})
        self.host_times = [4000.0, 8000.0, 12000.0]

    def timeline(self):
        base = {"seed": self.seed, "blocks": self.blocks, "events": list(self.events),
                "strobes": {"first_sclk": FIRST_STROBE_SCLK, "count": self.symbols, "width": self.width}}
        timeline = Scenario(self.name, base).timeline
        self.slots = timeline.taken
        self.takes = [slot.take_ns for slot in self.slots]
        self.cutoffs = [timeline.cutoff_ns(slot, slot.take_ns) for slot in self.slots]
        self.edges = []
        for slot, cutoff in zip(self.slots, self.cutoffs):
            self.edges.append((slot.take_lo, slot.take_hi, f"take of slot {slot.index}"))
            self.edges.append((cutoff - (slot.take_ns - slot.take_lo), cutoff + slot.take_hi - slot.take_ns,
                               f"cutoff after slot {slot.index}"))
        self.interval = NOMINAL_INTERVAL_SCLK * SCLK_NS
        self.traffic_end = self.takes[-1] - 2000.0

    def slot_at(self, t):
        """Index of the last taken slot at or before t, or -1."""
        return bisect.bisect_right(self.takes, t) - 1

    def symbol_after(self, index, distance):
        return (self.slots[index].symbol + distance) % SYMBOL_RANGE

    # link events

    def _record(self, kind, port, drawn, placed):
        self.event_log.append({"kind": kind, "port": port, "drawn_ns": round(drawn, 1),
                               "placed_ns": None if placed is None else round(placed, 1),
                               "moved": placed is not None and abs(placed - drawn) > 0.5,
                               "dropped": placed is None})

    def _episode(self, kind, port, first_slot, last_slot):
        """Place one loss and rejoin of a port in the slots given; return (down, up) or None."""
        rng = self.rng
        for _ in range(12):
            slot = rng.randint(first_slot, last_slot)
            drawn = self.takes[slot] + rng.uniform(0.0, self.interval)
            down = place_link_event(drawn, self.edges, LINK_CLEAR_NS, drawn + 8000.0)
            self._record(f"{kind}_down", port, drawn, down)
            if down is None:
                continue
            drawn_up = down + rng.uniform(6000.0, 45000.0)
            up = drawn_up
            while up is not None and (link_conflict(up, self.edges, LINK_CLEAR_NS)
                                      or ready_conflict(up, self.edges, LINK_CLEAR_NS)):
                up = place_link_event(up + 250.0, self.edges, LINK_CLEAR_NS, drawn_up + 12000.0)
            self._record(f"{kind}_up", port, drawn_up, up)
            if up is None:
                self.event_log[-2]["dropped"] = True
                self.event_log[-2]["placed_ns"] = None
                continue
            if ready_span(up)[1] + 2 * self.interval > self.traffic_end:
                self.event_log[-1]["dropped"] = self.event_log[-2]["dropped"] = True
                continue
            return down, up
        return None

    def link_events(self):
        rng = self.rng
        ports = [p for p in range(NUM_PORTS) if self.enabled[p]]
        count = max(1, self.symbols // 31)
        span = len(self.slots) // count
        for number in range(count):
            first = max(2, number * span)
            last = min(len(self.slots) - 6, first + span - 5)
            for kind in ("stop", "inband"):
                port = rng.choice(ports)
                placed = None
                if last >= first:
                    placed = self._episode(kind, port, first, last)
                if placed is None:
                    continue
                down, up = placed
                ready_hi = ready_span(up)[1]
                if any(lo < ready_hi + 4000.0 and hi > down - 16000.0 for lo, hi in self.quiet[port]):
                    self.event_log[-1]["dropped"] = self.event_log[-2]["dropped"] = True
                    continue
                if kind == "stop":
                    self.events.append({"type": "stop", "port": port, "time": {"ns": round(down, 1)}})
                    self.events.append({"type": "start", "port": port, "time": {"ns": round(up, 1)}})
                else:
                    self.events.append({"type": "link", "port": port, "up": 0, "time": {"ns": round(down, 1)}})
                    self.events.append({"type": "link", "port": port, "up": 1, "time": {"ns": round(up, 1)}})
                self.quiet[port].append((down - STOP_AFTER_FRAME_NS, ready_hi + 1000.0))

            # a dip of the in-band status too short to be a loss
            for _ in range(6):
                port = rng.choice(ports)
                slot = rng.randint(first, max(first, last))
                drawn = self.takes[slot] + rng.uniform(0.0, self.interval)
                down = place_link_event(drawn, self.edges, LINK_CLEAR_NS, drawn + 8000.0)
                up = None if down is None else down + rng.uniform(10, INBAND_IGNORED_NS / CORE_NS - 10) * CORE_NS
                if up is not None and any(lo < up + 2000.0 and hi > down - 16000.0 for lo, hi in self.quiet[port]):
                    down = None
                self._record("dip", port, drawn, down)
                if down is None:
                    continue
                self.events.append({"type": "link", "port": port, "up": 0, "time": {"ns": round(down, 1)}})
                self.events.append({"type": "link", "port": port, "up": 1, "time": {"ns": round(up, 1)}})
                self.quiet[port].append((down - 400.0, up + 400.0))
                break

    # register writes

    def _host_time(self, t, tries=3):
        """Time from t, a few command times on at most, when no other write holds the host bus, or None."""
        for _ in range(tries):
            if all(abs(t - other) > 3000.0 for other in self.host_times):
                return t
            t += 3500.0
        return None

    def _write(self, kind, port, drawn, placed, register, value):
        self._record(kind, port, drawn, placed)
        if placed is None:
            return False
        self.host_times.append(placed)
        self.events.append({"type": "write", "time": {"ns": round(placed, 1)}, "register": register, "data": value})
        return True

    def writes(self):
        rng = self.rng
        ports = [p for p in range(NUM_PORTS) if self.enabled[p]]
        scale = max(1, self.symbols // 31)
        for _ in range(rng.randint(2, 5) * scale):
            slot = rng.randrange(2, len(self.slots) - 2)
            drawn = self.takes[slot] + rng.uniform(2000.0, self.interval - 8000.0)
            port, layer = rng.choice(ports), rng.randrange(NUM_LAYERS)
            value = rng.choice([0x40000000, 0x2D413CCD, 0x00004000, 0x7FFF7FFF, 0x80008000,
                                rng.getrandbits(32), rng.getrandbits(32)])
            placed = self._host_time(drawn)
            if self._write("gain", port, drawn, placed, f"GAIN[{port}][{layer}]", value):
                self.protected[port].append((placed - 40000.0, placed + 10000.0, layer))

        # A phase entry is read at the take of each symbol that uses it, so write
        # one that neither this symbol nor the next one uses.
        for _ in range(rng.randint(1, 3) * scale):
            slot = rng.randrange(1, len(self.slots) - 5)
            entry = self.symbol_after(slot, rng.randint(2, 4)) % PHASE_ENTRIES
            drawn = self.takes[slot] + rng.uniform(6000.0, 14000.0)
            used = [self.symbol_after(slot, k) % PHASE_ENTRIES for k in (0, 1)]
            placed = self._host_time(drawn) if entry not in used else None
            value = rng.choice([0x40000000, 0x2D41D2BF, 0x00004000, 0xC0000000, rng.getrandbits(32)])
            self._write("phase", None, drawn, placed, f"PHASE[{entry}]", value)

    # hot-bank bursts

    def bursts(self):
        rng = self.rng
        ports = [p for p in range(NUM_PORTS) if self.enabled[p]]
        self.burst_spans = []
        for _ in range(max(2, self.symbols // 8)):
            slot = rng.randrange(1, len(self.slots) - 3)
            begin = self.cutoffs[slot] + HOT_AFTER_CUTOFF_NS + rng.uniform(0.0, 3000.0)
            latest = self.takes[slot + 1] - HOT_BEFORE_TAKE_NS
            end = min(latest, begin + rng.uniform(3000.0, 9000.0))
            if end - begin < 1500.0:
                continue
            members = rng.sample(ports, rng.randint(min(2, len(ports)), len(ports)))
            spec = {"shape": ["hot_pair", "hot_pair", "hot_single"], "hot_bank": rng.randrange(NUM_BANKS),
                    "widths": [6, 7, 8], "methods": [BFP, BLOCK_SCALING, MU_LAW]}
            self.burst_spans.append((begin, end, slot, members, spec))

    def burst_at(self, port, t):
        for begin, end, slot, members, spec in self.burst_spans:
            if port in members and begin <= t < end:
                return slot, spec
        return None

    # sections

    def _mask(self):
        rng = self.rng
        style = rng.choices(["dense", "sparse", "striped", "random"], weights=[45, 15, 20, 20])[0]
        if style == "dense":
            mask = FULL_MASK if rng.random() < 0.6 else FULL_MASK & ~sum(1 << b for b in rng.sample(range(12), 2))
        elif style == "sparse":
            mask = sum(1 << bit for bit in rng.sample(range(POSITIONS), rng.randint(1, 3)))
        elif style == "striped":
            mask = rng.choice(STRIPES)
        else:
            mask = rng.randrange(1, 1 << POSITIONS)
        return style, mask

    def _combo(self):
        if self.combos and self.rng.random() < 0.5:
            return self.combos.pop()
        if self.rng.random() < 0.4:
            return BFP, 9
        return self.rng.choice(COMBOS)

    def section(self, port, t, room, symbol, dense=False):
        """Fields of one well-formed section of at most room bytes with header, or None."""
        rng = self.rng
        layers = [layer for layer in range(NUM_LAYERS)
                  if not any(lo <= t < hi and layer == protected for lo, hi, protected in self.protected[port])]
        if not layers:
            return None

        # tie with another port's section for the same symbol
        shared = self.regions.get(symbol, [])
        if shared and rng.random() < 0.25:
            fields = dict(rng.choice(shared))
            if fields["layer"] in layers and HEADER_BYTES + _payload(fields) <= room:
                fields["tags"] = ["tie"]
                return fields

        # a duplicate of an earlier section for the same symbol
        pool = self.duplicates.get(symbol, [])
        if pool and rng.random() < 0.1:
            origin, fields = rng.choice(pool)
            if fields["layer"] in layers and HEADER_BYTES + _payload(fields) <= room:
                fields = dict(fields)
                fields["tags"] = ["duplicate_same_port" if origin == port else "duplicate_other_port"]
                return fields

        method, width = self._combo()
        style, mask = ("dense", FULL_MASK) if dense else self._mask()
        carried = bin(mask).count("1")
        record = 1 + (2 * width * carried + 7) // 8
        fit = (min(room, eth.MAX_SECTION_BYTES) - HEADER_BYTES) // record
        if fit < 1:
            return None
        start = rng.randrange(self.blocks)
        rest = self.blocks - start
        roll = rng.random()
        if roll < 0.12:
            count = min(rest, fit)
        elif roll < 0.27:
            count = 1
        else:
            count = rng.randint(1, min(rest, fit, rng.choice([4, 12, 40])))
        fields = {"layer": rng.choice(layers), "priority": rng.randrange(4), "method": method, "width": width,
                  "start": start, "count": count, "mask": f"0x{mask:03X}", "tags": [f"mask_{style}"]}

        # offer small sections to later frames as duplicates
        if count * carried <= 48 and rng.random() < 0.08:
            fields["params"] = [random_param(rng, method, width, 0.1) for _ in range(count)]
            fields["codes"] = [[random_code(rng, width), random_code(rng, width)] for _ in range(count * carried)]
            self.duplicates.setdefault(symbol, []).append((port, {k: v for k, v in fields.items() if k != "tags"}))
        elif rng.random() < 0.3:
            self.regions.setdefault(symbol, []).append({k: v for k, v in fields.items()
                                                        if k not in ("tags", "params", "codes")})
        return fields

    def hot_section(self, spec, room):
        for _ in range(6):
            section = Mix(spec, self.blocks).section(self.rng, room)
            if section is not None:
                return {"layer": section.layer, "priority": section.priority, "method": section.method,
                        "width": section.width, "start": section.start, "count": section.count,
                        "mask": f"0x{section.mask:03X}", "tags": ["hot_bank"]}
        return None

    def target(self, t, plain=False):
        """Symbol and tags of a section whose header the parser is expected to check near t.

        A plain section has the same outcome on both sides of an edge near t.
        """
        rng = self.rng
        index = self.slot_at(t)
        if index < 0:
            return (self.first_symbol + rng.randint(0, 3)) % SYMBOL_RANGE, ["before_first_strobe"]

        # specials, clear of the edges
        take, cutoff = self.takes[index], self.cutoffs[index]
        following = self.takes[index + 1] if index + 1 < len(self.takes) else take + self.interval
        near_take = min(t - take, following - t) < EDGE_NEAR_NS
        near_cutoff = abs(t - cutoff) < EDGE_NEAR_NS
        roll = rng.random()
        if not plain and not near_take and not near_cutoff and roll < 0.06:
            kind = rng.choice(["late_distance_0", "early", "far_future", "late_after_cutoff"])
            if kind == "late_distance_0":
                return self.symbol_after(index, 0), [kind]
            if kind == "early":
                return self.symbol_after(index, rng.randint(3, 139)), [kind]
            if kind == "far_future":
                return self.symbol_after(index, rng.randint(140, 279)), [kind]
            if t > cutoff:
                return self.symbol_after(index, 1), [kind]

        # edges of a window and of the cutoff
        if near_take:
            nearest = index if t - take < following - t else index + 1
            if nearest >= len(self.slots):
                return self.symbol_after(index, 2), []
            if not plain and rng.random() < EDGE_TESTERS:
                return self.symbol_after(nearest, 2), ["near_window_open"]
            return self.symbol_after(nearest, 1), []
        if near_cutoff:
            if not plain and rng.random() < EDGE_TESTERS:
                return self.symbol_after(index, 1), ["near_cutoff"]
            return self.symbol_after(index, 2), []
        if t < cutoff and not plain and rng.random() < 0.5:
            return self.symbol_after(index, 1), []
        return self.symbol_after(index, 2), []

    # frames

    def frame(self, port, t, line_rate, debt):
        rng = self.rng
        burst = self.burst_at(port, t)
        if line_rate:
            budget = rng.randint(1200, 1496) if rng.random() < 0.85 else rng.randint(60, 600)
        else:
            budget = rng.randint(40, 1496)

        # keep frames before the first strobe short, so that they are parsed before its take
        if t < self.takes[0]:
            budget = min(budget, int((self.takes[0] - 5000.0 - t) / RGMII_NS) - 60)
            if budget < 40:
                return None, 0
        sections = []
        used = 0
        tags = []
        parse = t + (budget + 40) * RGMII_NS + 300.0 + debt[0] * CORE_NS
        if burst:
            slot, spec = burst
            symbol = self.symbol_after(slot, 2)
            tags.append("hot_bank")
        while used + HEADER_BYTES + 2 <= budget and len(sections) < (80 if burst else 10):
            room = budget - used
            if burst:
                fields = self.hot_section(spec, room)
                target_tags = []
            else:
                symbol, target_tags = self.target(parse + (used / 4 + 50.0) * CORE_NS)
                fields = self.section(port, t, room, symbol, dense=debt[0] > 400.0)
            if fields is None:
                break
            fields["target"] = {"symbol": symbol}
            fields["tags"] = fields.get("tags", []) + target_tags
            sections.append(fields)
            size = HEADER_BYTES + _payload(fields)
            used += size
            debt[0] = max(0.0, debt[0] + _cost(fields) - size * RGMII_NS / CORE_NS)
        if not sections:
            return None, 0
        item = {"kind": "frame", "port": port, "time": {"ns": round(t, 1)}, "sections": sections}
        return item, used

    def malformed_frames(self):
        """One frame of every malformed code and every MAC drop per 31 symbols, at random times."""
        rng = self.rng
        ports = [p for p in range(NUM_PORTS) if self.enabled[p]]
        planned = self.planned = []
        for _ in range(max(1, self.symbols // 31)):
            for code in MALFORMED_CODES:
                planned.append(("malformed", code))
            for fault in MAC_FAULTS:
                planned.append(("fault", fault))
        self.special_frames = []
        for kind, value in planned:
            port = rng.choice(ports)
            t = rng.uniform(self.takes[0] + 2000.0, self.traffic_end - 3000.0)
            self.special_frames.append((port, t, kind, value))

    def special_item(self, port, t, kind, value):
        rng = self.rng
        sections = []
        if kind == "fault" and value == "runt":
            symbol, tags = self.target(t + 2000.0, plain=True)
            sections.append({"layer": rng.randrange(NUM_LAYERS), "priority": rng.randrange(4), "method": BFP,
                             "width": 6, "start": rng.randrange(self.blocks), "count": 1,
                             "mask": f"0x{1 << rng.randrange(POSITIONS):03X}", "target": {"symbol": symbol},
                             "tags": tags})
        else:
            for _ in range(rng.randint(1, 3)):
                symbol, tags = self.target(t + 3000.0, plain=True)
                fields = self.section(port, t, 300, symbol)
                if fields is None:
                    continue
                fields["target"] = {"symbol": symbol}
                fields["tags"] = fields.get("tags", []) + tags
                sections.append(fields)
        if not sections:
            return None
        item = {"kind": "frame", "port": port, "time": {"ns": round(t, 1)}, "sections": sections}
        if kind == "malformed":
            item["malformed"] = value
            if value == 6:
                item["bad"] = {"width": rng.choice([5, 17])}
            elif value == 7:
                item["bad"] = rng.choice([{"count": 0}, {"start": "B-2", "count": 3}, {"start": "B-1", "count": 2}])
        else:
            item["fault"] = value
        return item

    def _add(self, item):
        self.items.append(item)
        special = ("malformed", item["malformed"]) if "malformed" in item else \
            ("fault", item["fault"]) if "fault" in item else None
        self.meta[id(item)] = {"moves": 0, "special": special}

    def missing_specials(self):
        kept = {self.meta[id(item)]["special"] for item in self.items}
        return [(kind, value) for kind, value in self.planned if (kind, value) not in kept]

    def top_up(self, missing):
        """Draw another frame for each malformed code or MAC drop that the exact outcomes left out."""
        rng = self.rng
        ports = [p for p in range(NUM_PORTS) if self.enabled[p]]
        for kind, value in missing:
            for _ in range(20):
                port = rng.choice(ports)
                t = rng.uniform(self.takes[0] + 2000.0, self.traffic_end - 3000.0)
                if any(lo - 14000.0 < t < hi for lo, hi in self.quiet[port]):
                    continue
                item = self.special_item(port, t, kind, value)
                if item is not None:
                    self._add(item)
                    self.frames_drawn += 1
                    break

    def traffic(self):
        rng = self.rng
        for port in range(NUM_PORTS):
            line_rate = self.load == "line_rate" and self.enabled[port]
            specials = sorted((s for s in self.special_frames if s[0] == port), key=lambda s: s[1])
            t = FIRST_TRAFFIC_NS + rng.uniform(0.0, 2000.0)
            debt = [0.0]
            while t < self.traffic_end:
                quiet = [hi for lo, hi in self.quiet[port] if lo - 14000.0 < t < hi]
                if quiet:
                    t = max(quiet)
                    continue
                if specials and specials[0][1] <= t:
                    item = self.special_item(*specials.pop(0))
                    used = 0 if item is None else sum(HEADER_BYTES + _payload(f) for f in item["sections"]) + 40
                else:
                    item, used = self.frame(port, t, line_rate, debt)
                if item is None:
                    t += 2000.0
                    continue
                wire = 8 + (eth.MAX_FRAME + 4 if item.get("fault") == "long" else 14 + max(46, 4 + used) + 4)
                end = t + wire * RGMII_NS
                if any(lo < end and t < hi for lo, hi in self.quiet[port]):
                    t = max(hi for lo, hi in self.quiet[port] if lo < end and t < hi)
                    continue
                self._add(item)
                # a burst runs at line rate whatever the port's load
                gap = IFG_BYTES * RGMII_NS
                if not line_rate and self.burst_at(port, end + gap) is None:
                    gap += wire * RGMII_NS * (1.0 / self.port_load[port] - 1.0) * rng.uniform(0.3, 1.7)
                    begins = [begin for begin, _, _, members, _ in self.burst_spans if port in members and begin > end]
                    gap = min([gap] + [begin - end for begin in begins])
                t = end + gap
        self.frames_drawn = len(self.items)

    # recipe

    def recipe(self, margin=MARGIN_CORE, items=None):
        traffic = []
        self.copies = {}
        for item in (self.items if items is None else items):
            entry = {key: value for key, value in item.items() if key != "sections"}
            entry["sections"] = [{key: value for key, value in section.items() if key != "tags"}
                                 for section in item["sections"]]
            traffic.append(entry)
            self.copies[id(item)] = entry
        long = self.load == "line_rate" or self.symbols > 31
        recipe = {
            "title": f"Random case, generator version {GENERATOR_VERSION}, seed {self.seed}: {self.symbols} symbols, "
                     f"{self.load.replace('_', ' ')} load",
            "seed": self.seed,
            "long": long,
            "generator": {"version": GENERATOR_VERSION, "seed": self.seed, "symbols": self.symbols,
                          "blocks": self.blocks},
            "margin_core": margin,
            "strobes": {"first_sclk": FIRST_STROBE_SCLK, "count": self.symbols, "width": self.width},
            "ports": [{"ppm": list(ppm)} for ppm in self.ppm],
            "events": sorted(self.events, key=lambda e: e["time"]["ns"]),
            "traffic": traffic,
        }
        return recipe

    # exact outcomes

    @staticmethod
    def _shift(timeline, port, checks, margin):
        """Later start that gives every header check of a frame one outcome over its bounds widened by margin.

        checks holds (symbol, lo, hi) of each section. Returns None where no shift up to the limit does it.
        """
        shift = 0.0
        spots = timeline.boundaries(port)
        while shift <= MOVE_LIMIT_NS:
            needed = shift
            for symbol, lo, hi in checks:
                low, high = lo + shift - margin, hi + shift + margin
                try:
                    timeline.section_outcome(port, symbol, low, high)
                except Ambiguous:
                    met = [spot_hi for spot_lo, spot_hi in spots if spot_lo <= high and spot_hi >= low]
                    needed = max([needed] + [spot_hi - (lo - margin) + CORE_NS for spot_hi in met])
            if needed == shift:
                return shift
            shift = needed
        return None

    def exact(self):
        margin = MARGIN_CORE * CORE_NS
        moved = self.moved
        for number in range(MAX_ROUNDS):
            begin = time.monotonic()
            case = dict(self.recipe(0), blocks=self.blocks)
            probe = _Probe(self.name, case)
            try:
                result = probe.build()
            except Ambiguous as error:
                item = self._culprit(str(error), probe)
                if item is None:
                    raise CaseError(f"{self.name}: {error}") from None
                self.items.remove(item)
                self.dropped += 1
                self.rounds.append({"round": len(self.rounds), "troubles": 1, "reason": str(error),
                                    "seconds": round(time.monotonic() - begin, 1)})
                continue

            # frames with no exact outcome at their own time, then those whose window is too narrow
            by_draft = {}
            for plan in probe.plans:
                for index, (_, _, draft) in enumerate(sorted(plan.frames, key=lambda f: f[0])):
                    by_draft[id(draft)] = (plan.port, index)
            located = {}
            for item in self.items:
                draft = probe.drafts.get(id(self.copies[id(item)]))
                if draft is not None:
                    located[by_draft[id(draft)]] = item
            records = {}
            for record in result.sections:
                if record.outcome != MALFORMED:
                    records.setdefault((record.port, record.frame), []).append(
                        (record.symbol, record.parse_lo, record.parse_hi))
            troubles = []
            for item in self.items:
                if id(self.copies[id(item)]) in probe.refusals:
                    reason, bounds = probe.refusals[id(self.copies[id(item)])]
                    troubles.append((item, reason, bounds))
            for port, index, reason in _Windows(probe, result).troubles(margin):
                item = located[(port, index)]
                troubles.append((item, reason, records.get((port, index), [])))
            self.rounds.append({"round": len(self.rounds), "troubles": len(troubles),
                                "seconds": round(time.monotonic() - begin, 1)})
            if not troubles:
                self.probe, self.result = probe, result
                self.located = located
                break

            # move a frame later until its header checks clear the edge, or drop it
            for item, reason, bounds in troubles:
                meta = self.meta[id(item)]
                shift = None
                if number < MOVE_ROUNDS and meta["moves"] < MOVES_PER_FRAME and bounds \
                        and "speed bridge" not in reason:
                    shift = self._shift(probe.timeline, item["port"], bounds, margin + 10.0)
                if shift is not None and 0 < shift <= MOVE_LIMIT_NS:
                    item["time"] = {"ns": round(item["time"]["ns"] + shift, 1)}
                    meta["moves"] += 1
                    moved.add(id(item))
                else:
                    self.items.remove(item)
                    moved.discard(id(item))
                    self.dropped += 1
        else:
            raise CaseError(f"{self.name}: frames still without exact outcomes after {MAX_ROUNDS} rounds")

    def _culprit(self, message, probe):
        """The frame that an error of the model's run names by its start or by a section number."""
        if probe is None:
            return None
        by_start = re.search(r"port (\d) frame at (\d+) ns", message)
        by_section = re.search(r"port (\d) section (\d+)", message)
        for item in self.items:
            draft = probe.drafts.get(id(self.copies[id(item)]))
            if draft is None:
                continue
            if by_section and any(section.section_id == int(by_section[2]) for section in draft.sections) \
                    and item["port"] == int(by_section[1]):
                return item
            if by_start:
                port, start = int(by_start[1]), float(by_start[2])
                if any(frame_draft is draft and abs(frame_start - start) < 1.0
                       for frame_start, _, frame_draft in probe.plans[port].frames):
                    return item
        return None

    def expects(self):
        """Write the outcome that the model gives each section into the recipe."""
        outcomes = {}
        for record in self.result.sections:
            outcomes[(record.port, record.frame, record.index)] = record
        for (port, index), item in self.located.items():
            code = item.get("malformed", 0)
            if code in (1, 2):
                continue
            position = len(item["sections"]) if code in (0, 3) else min(1, len(item["sections"]))
            if code == 11:
                position = len(item["sections"])
            for number, fields in enumerate(item["sections"]):
                record = outcomes.get((port, index, number))
                if number < position and record is not None and record.outcome != "discarded":
                    fields["expect"] = record.outcome
                    fields["target"] = {"symbol": record.symbol}

    def omissions(self):
        omit = {}
        for address in self.result.ambiguous_counters:
            label = counter_name(address)
            if label.startswith("OVERLAPS["):
                omit["OVERLAPS[*]"] = OVERLAP_REASON
            elif label.startswith("SEQUENCE_GAPS[") and any(
                    item.get("malformed") in (1, 2) and f"[{item['port']}]" in label for item in self.items):
                omit[label] = SEQUENCE_REASON
            else:
                raise CaseError(f"{self.name}: counter {label} is not well defined "
                                f"({self.result.ambiguous_counters[address]})")
        return omit


def _payload(fields):
    carried = bin(int(fields["mask"], 0) & 0xFFF).count("1")
    return fields["count"] * (1 + (2 * fields["width"] * carried + 7) // 8)


def _cost(fields):
    section = Section(section_id=0, symbol=0, layer=fields["layer"], priority=fields["priority"],
                      method=fields["method"], width=fields["width"], start=fields["start"], count=fields["count"],
                      mask=int(fields["mask"], 0))
    return section_cost_cycles(section)


def _bins(draw, scenario, result):
    """Counts of what the case holds, from the model's expansion of the final recipe."""
    bins = {}

    def add(name, amount=1):
        bins[name] = bins.get(name, 0) + amount

    for method, width in COMBOS:
        bins[f"method_width:{METHOD_NAMES[method]}:{width}"] = 0
    for code in MALFORMED_CODES:
        bins[f"malformed:{code}"] = 0
    for name in ("late:distance_0", "late:after_cutoff", "late:far_future", "early:before_first_strobe",
                 "early:distance_3_to_139", "not_accepting", "link:stop", "link:start", "link:inband_down",
                 "link:inband_up", "link:dip", "link:loss", "link:join", "write:gain", "write:phase",
                 "priority_tie:2_ports", "priority_tie:3_ports", "priority_tie:4_ports", "duplicate:same_port",
                 "duplicate:other_port", "hot_bank:sections", "count:1", "count:rest_of_grid"):
        bins[name] = 0

    timeline = scenario.timeline
    per_re = {}
    records = {(r.port, r.frame, r.index): r for r in result.sections}
    for plan in scenario.plans:
        frames = sorted(plan.frames, key=lambda f: f[0])
        for index, (_, _, draft) in enumerate(frames):
            for number, section in enumerate(draft.sections):
                record = records.get((plan.port, index, number))
                if record is None or record.outcome == MALFORMED:
                    continue
                if record.outcome == ACCEPTED:
                    add(f"method_width:{METHOD_NAMES.get(section.method, section.method)}:{section.width}")
                    if section.count == 1:
                        add("count:1")
                    if section.start + section.count == draw.blocks:
                        add("count:rest_of_grid")
                    if record.target_slot is not None:
                        for n, _, _, _ in section.res():
                            key = (record.target_slot, section.layer, n)
                            per_re.setdefault(key, []).append((section.priority, plan.port))
                    continue
                current = timeline.last_take(record.parse_lo)
                if record.outcome == NOT_ACCEPTING:
                    add("not_accepting")
                elif current < 0:
                    add("early:before_first_strobe")
                else:
                    distance = (record.symbol - timeline.taken[current].symbol) % SYMBOL_RANGE
                    if record.outcome == EARLY:
                        add("early:distance_3_to_139")
                    elif record.outcome == LATE and distance == 1:
                        add("late:after_cutoff")
                    elif record.outcome == LATE and distance == 0:
                        add("late:distance_0")
                    elif record.outcome == LATE:
                        add("late:far_future")
    for record in result.sections:
        if record.outcome == MALFORMED:
            add(f"malformed:{record.code}")
    for frame in result.frames:
        if frame.verdict not in (eth.GOOD, "unseen"):
            add(f"mac_drop:{frame.verdict}")

    # writes per RE and ties at the winning priority
    for writers in per_re.values():
        count = len(writers)
        add(f"writes_per_re:{count if count < 5 else '5+'}")
        top = max(priority for priority, _ in writers)
        ports = {port for priority, port in writers if priority == top}
        if len(ports) > 1:
            add(f"priority_tie:{len(ports)}_ports")

    for item in draw.items:
        for fields in item["sections"]:
            for tag in fields["tags"]:
                if tag.startswith("duplicate_"):
                    add(tag.replace("duplicate_", "duplicate:"))
                elif tag == "hot_bank":
                    add("hot_bank:sections")
                elif tag.startswith("mask_"):
                    add(tag.replace("mask_", "mask:"))
    for event in draw.events:
        if event["type"] in ("stop", "start"):
            add(f"link:{event['type']}")
        elif event["type"] == "write" and event["register"].startswith(("GAIN", "PHASE")):
            add(f"write:{event['register'][:5].lower().rstrip('[')}")
    for entry in draw.event_log:
        if entry["kind"] in ("inband_down", "inband_up", "dip") and not entry["dropped"]:
            add(f"link:{entry['kind']}")
    for episodes in timeline.episodes:
        for episode in episodes:
            add("link:loss")
            if episode.join_slot is not None:
                add("link:join")
    return dict(sorted(bins.items()))


def edge_band(scenario, result, band_core=55):
    """Sections whose header check begins within band_core cycles after a cutoff (late) or a take (distance 2).

    A cutoff built from the nominal interval would accept the first group, and a
    window opened one strobe late would refuse the second.
    """
    timeline = scenario.timeline
    late = opened = 0
    for record in result.sections:
        current = timeline.last_take(record.parse_lo)
        if current < 0 or record.outcome not in (ACCEPTED, LATE):
            continue
        slot = timeline.taken[current]
        distance = (record.symbol - slot.symbol) % SYMBOL_RANGE
        cutoff_hi = timeline.cutoff_ns(slot, slot.take_ns) + slot.take_hi - slot.take_ns
        if record.outcome == LATE and distance == 1 and 0 <= record.parse_lo - cutoff_hi < band_core * CORE_NS:
            late += 1
        if record.outcome == ACCEPTED and distance == 2 and 0 <= record.parse_lo - slot.take_hi < band_core * CORE_NS:
            opened += 1
    return {"late_after_cutoff": late, "accepted_after_take": opened}


def draw(seed, symbols=31, blocks=136):
    """Draw the case of one seed; return (recipe, report) as plain dicts."""
    started = time.monotonic()
    case = _Draw(seed, symbols, blocks)
    case.profile()
    case.timeline()
    case.link_events()
    case.writes()
    case.bursts()
    case.malformed_frames()
    case.traffic()
    drawn_at = time.monotonic()
    for _ in range(3):
        case.exact()
        missing = case.missing_specials()
        if not missing:
            break
        case.top_up(missing)
    else:
        raise CaseError(f"{case.name}: no exact outcome for a frame of {missing}")
    case.expects()
    recipe = case.recipe()
    omit = case.omissions()
    if omit:
        recipe["omit_counters"] = omit

    # the expansion that gen_cases makes, with the recipe's own margin
    final = Scenario(case.name, dict(recipe, blocks=blocks))
    result = final.build()
    for address in result.ambiguous_counters:
        label = counter_name(address)
        if not any(label == key or key.endswith("[*]") and label.startswith(key[:-3] + "[") for key in omit):
            raise CaseError(f"{case.name}: counter {label} is not well defined in the final expansion")
    outcomes = {}
    for record in result.sections:
        outcomes[record.outcome] = outcomes.get(record.outcome, 0) + 1

    events_drawn = len(case.event_log)
    report = {
        "seed": seed,
        "version": GENERATOR_VERSION,
        "name": case.name,
        "symbols": symbols,
        "blocks": blocks,
        "profile": {"load": case.load, "enabled": case.enabled, "port_load": [round(x, 3) for x in case.port_load],
                    "ppm": case.ppm, "t_guard": case.guard, "first_symbol": case.first_symbol,
                    "strobe_width_sclk": case.width},
        "margins": {"cutoff": MARGIN_CORE, "window_open": MARGIN_CORE, "link": MARGIN_CORE + LOSS_BOUND_CORE,
                    "rejoin": MARGIN_CORE + LOSS_BOUND_CORE, "stop_after_frame": round(STOP_AFTER_FRAME_NS / CORE_NS),
                    "hot_bank_after_cutoff": round(HOT_AFTER_CUTOFF_NS / CORE_NS),
                    "hot_bank_before_take": round(HOT_BEFORE_TAKE_NS / CORE_NS),
                    "register_write": round(MARGIN_NS / CORE_NS)},
        "frames": {"drawn": case.frames_drawn, "moved": len(case.moved), "dropped": case.dropped,
                   "sent": sum(len(plan.frames) for plan in final.plans)},
        "events": {"drawn": events_drawn, "moved": sum(1 for e in case.event_log if e["moved"] and not e["dropped"]),
                   "dropped": sum(1 for e in case.event_log if e["dropped"]), "log": case.event_log},
        "bins": _bins(case, final, result),
        "edge_band_55": edge_band(final, result),
        "bursts": [{"begin_ns": round(begin, 1), "end_ns": round(end, 1), "slot": slot, "ports": sorted(members),
                    "hot_bank": spec["hot_bank"]} for begin, end, slot, members, spec in case.burst_spans],
        "outcomes": dict(sorted(outcomes.items())),
        "omitted_counters": sorted(omit),
        "rounds": case.rounds,
        "seconds": {"draw": round(drawn_at - started, 2), "exact": round(time.monotonic() - drawn_at, 2)},
    }
    return recipe, report
