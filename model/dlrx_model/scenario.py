# Case recipes to timed stimulus and expectation

import random
import re
from dataclasses import dataclass, field

from . import frame as eth
from . import lvds
from .arith import BFP
from .grid import NUM_LAYERS, NUM_PORTS, SYMBOL_RANGE
from .host import HOST_COMMAND_NS, HOST_KINDS, POLL_GAP_NS, Host, HostEvent, reset_probes, schedule
from .receiver import (ACCEPTED, CONFIG, CONTROL, DOMAIN_RESET, GAIN_BASE, GLOBAL_COUNTERS, ID, MALFORMED,
                       MDIO_COMMAND, MDIO_STATUS, PHASE_BASE, PHY_CONTROL, PORT_COUNTERS, Receiver, STATUS,
                       SYMBOL_NEXT, TRACE_STATUS, TRACE_WORDS, T_GUARD, UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW,
                       global_counter_address, port_counter_address)
from .lanes import CORE_LOAD_NS, LANE_STATUS, OUTPUT_MODE, PAIRS, trim_address, trim_pair
from .status import TAKE_MARGIN_NS, window_range
from .trace import DEFAULT_INIT_CYCLES, DEVICE_WORDS, EDGE_MARGIN_NS, TRACE_CONTROL, SdramReadiness
from .section import MalformedSection, Section, decode_sections, encode_header, encode_payload
from .timing import (Ambiguous, CaseError, ParseClock, CORE_NS, DOMAIN_RESET_BITS, DOMAIN_RESET_DELAY_NS,
                     DOMAIN_RESET_NS, LATENCY_SCLK, MARGIN_NS, MAX_FRAME_WIRE, MIN_INTERVAL_CORE,
                     NOMINAL_INTERVAL_SCLK, RESET_SYNC_EDGES, RGMII_NS, SCLK_NS, STROBE_SYNC_SCLK,
                     TAKE_NOMINAL_NS, T_GUARD_RESET, USB_RELEASE_NS, frame_costs, skip_cost_cycles)
from .traffic import Mix, fill_section, grid_position

IFG_BYTES = 12
FIRST_TRAFFIC_NS = 20000.0
FIRST_STROBE_NS = 30000.0

REGISTER_NAMES = {"ID": ID, "CONFIG": CONFIG, "CONTROL": CONTROL, "STATUS": STATUS, "T_GUARD": T_GUARD,
                  "SYMBOL_NEXT": SYMBOL_NEXT, "UNIT_ADDRESS_HIGH": UNIT_ADDRESS_HIGH,
                  "UNIT_ADDRESS_LOW": UNIT_ADDRESS_LOW, "DOMAIN_RESET": DOMAIN_RESET,
                  "TRACE_CONTROL": TRACE_CONTROL, "TRACE_STATUS": TRACE_STATUS, "TRACE_WORDS": TRACE_WORDS,
                  "MDIO_COMMAND": MDIO_COMMAND, "MDIO_STATUS": MDIO_STATUS, "PHY_CONTROL": PHY_CONTROL,
                  "OUTPUT_MODE": OUTPUT_MODE, "LANE_STATUS": LANE_STATUS}


def register_address(name):
    if isinstance(name, int):
        return name
    if name in REGISTER_NAMES:
        return REGISTER_NAMES[name]
    match = re.fullmatch(r"GAIN\[(\d)\]\[(\d)\]", name)
    if match:
        return GAIN_BASE + 16 * int(match[1]) + 4 * int(match[2])
    match = re.fullmatch(r"PHASE\[(\d+)\]", name)
    if match:
        return PHASE_BASE + 4 * int(match[1])
    match = re.fullmatch(r"TRIM\[(\d+)\]", name)
    if match and int(match[1]) < PAIRS:
        return trim_address(int(match[1]))
    match = re.fullmatch(r"([A-Z_0-9]+)\[(\d)\]", name)
    if match and match[1] in PORT_COUNTERS:
        return port_counter_address(int(match[2]), match[1])
    if name in GLOBAL_COUNTERS:
        return global_counter_address(name)
    return int(name, 0)


def du_address(port):
    return bytes([0x02, 0x00, 0x00, 0x00, 0x00, port])


@dataclass
class Draft:
    """A frame before its start time and symbol numbers are fixed."""
    sections: list
    targets: list
    expects: list
    optional: bool = False
    fault: str = None
    malformed: int = 0
    transport: dict = field(default_factory=dict)
    key: tuple = None


@dataclass
class Reset:
    """A reset of the case. A forced one has exact times. One made by a DOMAIN_RESET write or a stop of
    usb_clkout ends within spread of its nominal end, and an access placed after it follows its release."""
    kind: str
    domains: list
    start: float
    duration: float
    spread: float = 0.0
    issued: float = 0.0
    bits: int = 0

    @property
    def end(self):
        return self.start + self.duration


class PortPlan:
    def __init__(self, scenario, port, ppm):
        self.scenario = scenario
        self.port = port
        self.ppm = ppm
        self.clock = scenario.receiver.ports[port].clock
        self.free = 0.0
        self.parse = ParseClock()
        self.sequence = 0
        self.epoch = 0
        self.section_id = port << 12
        self.frames = []
        self.lines = []
        self.declined = 0
        self.blackouts = []

    def place(self, desired, length, keyed=False):
        t = max(desired, self.free)
        while True:
            start = self.clock.next_edge(t)
            end = self.clock.after_bytes(start, length)
            if keyed:
                return start, end
            hits = [b for b in self.blackouts if start < b[1] and end > b[0]]
            if not hits:
                return start, end
            t = max(b[1] for b in hits)

    def next_id(self):
        self.section_id = (self.section_id & 0xF000) | ((self.section_id + 1) & 0xFFF)
        return self.section_id


class Scenario:
    def __init__(self, name, case):
        self.name = name
        self.case = case
        self.seed = case["seed"]
        if "blocks" not in case:
            raise CaseError("the case has no grid size (blocks)")
        self.blocks = case["blocks"]
        drawn = case.get("generator", {}).get("blocks")
        if drawn is not None and drawn != self.blocks:
            raise CaseError(f"the case was drawn for {drawn} blocks per layer, not {self.blocks}")
        self.strobes = self._strobes()
        last_cycle = self.strobes[-1][0]
        words = lvds.words_per_symbol(self.blocks)
        framing_end = (last_cycle + STROBE_SYNC_SCLK + LATENCY_SCLK + 2 * words + 8) * SCLK_NS
        self.duration_ns = float(case.get("duration_ns", round(framing_end + 5000.0, -3)))
        self.trace_capacity = case.get("trace_capacity", DEVICE_WORDS)
        self.sdram_init_cycles = case.get("sdram_init_cycles", DEFAULT_INIT_CYCLES)
        self.receiver = Receiver(self.blocks, self.duration_ns, self.trace_capacity, self.sdram_init_cycles)
        if "tap_settle_sclk" in case:
            self.receiver.tap_sclk = tuple(case["tap_settle_sclk"])
        if "margin_core" in case:
            margin = case["margin_core"]
            if not isinstance(margin, int) or not 0 <= margin * CORE_NS <= MARGIN_NS:
                raise CaseError(f"margin_core {margin!r} is not a whole number of core cycles from 0 to "
                                f"{MARGIN_NS / CORE_NS:.0f}")
            self.receiver.section_margin_ns = margin * CORE_NS
        port_specs = case.get("ports", [{}] * NUM_PORTS)
        for port in range(NUM_PORTS):
            ppm = port_specs[port].get("ppm", [0, 0])
            self.receiver.set_ppm(port, ppm[0], ppm[1])
        self.plans = [PortPlan(self, p, port_specs[p].get("ppm", [0, 0])) for p in range(NUM_PORTS)]
        self.events = []
        self.resets = []
        self.host = []
        self.taken_res = {}
        self.line_windows = {}
        for event in case.get("events", []):
            self._event(event)
        self._place_strobes()
        for cycle, width in self.strobes:
            self.receiver.add_strobe(cycle, width)
        self.host = schedule(self.host)
        host_end = max((event.end for event in self.host), default=0.0)
        if host_end + 5000.0 > self.duration_ns:
            raise CaseError(f"host events run until {host_end:.0f} ns; set duration_ns beyond it")
        for event in self.host:
            if event.kind == "write":
                self.receiver.add_write(event.t, event.fields["address"], event.spec["data"], event.latest)
        self.timeline = self.receiver.timeline()
        self.readiness = SdramReadiness(self.timeline.sdram_resets, self.sdram_init_cycles)
        self.captures = self._captures()
        self._blackouts()

    # strobes and time references

    def _strobes(self):
        spec = self.case["strobes"]
        width = spec.get("width", 4)
        if "cycles" in spec:
            return [(c, w) for c, w in spec["cycles"]]
        first = spec.get("first_sclk", 4800)
        if "intervals" in spec:
            cycles = [first]
            for step in spec["intervals"]:
                cycles.append(cycles[-1] + step)
        else:
            interval = spec.get("interval_sclk", NOMINAL_INTERVAL_SCLK)
            cycles = [first + round(k * interval) for k in range(spec["count"])]
        widths = spec.get("widths", {})
        strobes = [(c, widths.get(str(k), width)) for k, c in enumerate(cycles)]
        if strobes[0][0] * SCLK_NS < FIRST_STROBE_NS:
            raise CaseError("the first strobe must come at least 30 us after the board reset")
        self.strobe_keys = {}
        return strobes

    def _place_strobes(self):
        """Move each strobe that the recipe places after a reset to its nominal time."""
        for number, ref in self.case["strobes"].get("after_reset", {}).items():
            number = int(number)
            key = self.keyed(ref)
            if key is None:
                raise CaseError(f"strobe {number} can follow only a DOMAIN_RESET write or a usb_clkout stop")
            cycle = round(self.time(ref) / SCLK_NS)
            if number >= len(self.strobes) or number > 0 and cycle <= self.strobes[number - 1][0] \
                    or number + 1 < len(self.strobes) and cycle >= self.strobes[number + 1][0]:
                raise CaseError(f"strobe {number} after reset {key[0]} leaves the strobe order")
            self.strobes[number] = (cycle, self.strobes[number][1])
            self.strobe_keys[number] = key
            reset = self.resets[key[0]]
            if "tx" in reset.domains:
                self.receiver.placed_snapshots.add((cycle, reset.end))
        last = self.strobes[-1][0]
        framing_end = (last + STROBE_SYNC_SCLK + LATENCY_SCLK + 2 * lvds.words_per_symbol(self.blocks) + 8) * SCLK_NS
        if framing_end + 1000.0 > self.duration_ns:
            raise CaseError("the last strobe moved past the end of the case; set duration_ns")

    def time(self, ref):
        if isinstance(ref, (int, float)):
            return float(ref)
        offset = ref.get("us", 0.0) * 1000.0 + ref.get("ns", 0.0) + ref.get("sclk", 0) * SCLK_NS
        if "strobe" in ref:
            return self.strobes[ref["strobe"]][0] * SCLK_NS + offset
        if "take" in ref:
            return (self.strobes[ref["take"]][0] + STROBE_SYNC_SCLK) * SCLK_NS + TAKE_NOMINAL_NS + offset
        if "cutoff" in ref:
            take = (self.strobes[ref["cutoff"]][0] + STROBE_SYNC_SCLK) * SCLK_NS + TAKE_NOMINAL_NS
            guard = ref.get("guard", T_GUARD_RESET)
            return take + (MIN_INTERVAL_CORE - guard) * CORE_NS + offset
        if "reset_end" in ref:
            return self.resets[ref["reset_end"]].end + offset
        return offset

    def keyed(self, ref):
        """(reset number, offset) of an access that follows the release of a reset with no exact time."""
        if not isinstance(ref, dict) or "reset_end" not in ref:
            return None
        if self.resets[ref["reset_end"]].kind == "forced":
            return None
        return ref["reset_end"], ref.get("us", 0.0) * 1000.0 + ref.get("ns", 0.0) + ref.get("sclk", 0) * SCLK_NS

    @staticmethod
    def key_text(t, key):
        return f"{t:.3f}" if key is None else f"{t:.3f}@{key[0]}+{key[1]:.3f}"

    # events

    def _event(self, event):
        kind = event["type"]
        t = self.time(event["time"])
        if kind == "reset":
            if "until" in event:
                duration = self.time(event["until"]) - t
            else:
                duration = float(event["duration_ns"])
            if event["domain"] == "usb":
                raise CaseError("the usb domain is reset by a usb_clock_stop event")
            self.receiver.add_reset(event["domain"], t, duration)
            self.resets.append(Reset("forced", [event["domain"]], t, duration))
            self.events.append(("RESET", event["domain"], t, duration))

            # The testbench sends commands of its own around core resets.
            self.host += reset_probes(event["domain"], t, duration, len(self.host))
        elif kind == "domain_reset":
            # The pulse follows the write by a window and lasts 64 core cycles.
            domains = event.get("domains", [event.get("domain")])
            unknown = [d for d in domains if d not in DOMAIN_RESET_BITS]
            if unknown:
                raise CaseError(f"DOMAIN_RESET has no bit for {unknown}")
            bits = sum(1 << DOMAIN_RESET_BITS[d] for d in domains)
            low, high = DOMAIN_RESET_DELAY_NS
            start = t + (low + high) / 2
            reset = Reset("write", domains, start, DOMAIN_RESET_NS, (high - low) / 2, t, bits)
            index = len(self.resets)
            self.resets.append(reset)
            for domain in domains:
                self.receiver.add_reset(domain, start, DOMAIN_RESET_NS)
            spec = {"data": bits, "reset": index}
            spec.update({key: event[key] for key in ("first_read", "expect", "mask") if key in event})
            host = HostEvent("domain_reset", t, spec, len(self.host))
            host.fields["address"] = DOMAIN_RESET
            self.host.append(host)
            if "core" in domains:
                self.host += reset_probes("core", start, DOMAIN_RESET_NS, len(self.host), reset.spread, written=True)
        elif kind == "usb_clock_stop":
            # The usb domain is held from the stop until the clock has run again for a while.
            stopped = float(event["duration_ns"])
            reset = Reset("usb_stop", ["usb"], t, stopped + USB_RELEASE_NS / 2, USB_RELEASE_NS / 2, t)
            self.resets.append(reset)
            self.receiver.add_reset("usb", t, stopped + USB_RELEASE_NS)
            self.events.append(("USB_STOP", len(self.resets) - 1, t, stopped))
            self.host += reset_probes("usb", t, reset.duration, len(self.host), reset.spread)
        elif kind == "stall_writes":
            if "until" in event:
                duration = self.time(event["until"]) - t
            else:
                duration = float(event["duration_ns"])
            if duration <= 0:
                raise CaseError("a write stall needs a positive length")
            self.receiver.add_write_stall(t, duration)
            self.events.append(("STALL_WRITES", t, duration))
        elif kind in HOST_KINDS:
            host = HostEvent(kind, t, event, len(self.host))
            host.fields["key"] = self.keyed(event["time"])
            if host.fields["key"] is not None:
                host.spread = self.resets[host.fields["key"][0]].spread
            if "register" in event:
                host.fields["address"] = register_address(event["register"])
            self.host.append(host)
        elif kind in ("stop", "start"):
            port = event["port"]
            t = self.receiver.ports[port].clock.next_edge(t)
            if kind == "stop":
                self.receiver.add_clock_stop(port, t)
            else:
                self.receiver.add_clock_start(port, t)
            self.plans[port].lines.append((t, f"{kind.upper()} {t:.3f}"))
        elif kind == "link":
            port = event["port"]
            t = self.receiver.ports[port].clock.next_edge(t)
            self.receiver.add_link_status(port, t, event["up"])
            self.plans[port].lines.append((t, f"LINK {t:.3f} {int(bool(event['up']))}"))
        else:
            raise CaseError(f"unknown event type {kind}")

    def _captures(self):
        """Traced port and the landing windows of each capture's start and stop."""
        captures = []
        for lo, hi, data in sorted(self.timeline.registers.writes.get(TRACE_CONTROL, [])):
            if data & 1 and (not captures or captures[-1][3] < float("inf")):
                captures.append([lo, hi, float("inf"), float("inf"), data >> 4 & 3])
            elif not data & 1 and captures and captures[-1][3] == float("inf"):
                captures[-1][2:4] = [lo, hi]
        return captures

    def _blackouts(self):
        timeline = self.timeline
        core = timeline.core_resets
        for plan in self.plans:
            links = sorted(self.receiver.ports[plan.port].links)
            for number, (t, up) in enumerate(links):
                if not up:
                    later = [u for u, state in links[number + 1:] if state]
                    plan.blackouts.append((t - 300.0, (later[0] if later else float("inf")) + 300.0))
            edges = (RESET_SYNC_EDGES + 1) * RGMII_NS * 1.01 + 1.0
            for reset in self.resets:
                if "core" in reset.domains or f"rx{plan.port}" in reset.domains:
                    plan.blackouts.append((reset.start - 250.0 - reset.spread, reset.end + reset.spread + edges))
            for episode in timeline.episodes[plan.port]:
                until = episode.release_hi + 300.0 if episode.release_hi is not None else float("inf")
                plan.blackouts.append((episode.stop_ns - 300.0, until))

    # slots

    def slot(self, index):
        if index >= len(self.timeline.slots):
            raise CaseError(f"slot {index} does not exist; only {len(self.timeline.slots)} strobes are honoured")
        return self.timeline.slots[index]

    def window_open(self, index):
        """Earliest time a section for slot index can be accepted."""
        taken = self.timeline.taken
        slot = self.slot(index)
        if not slot.taken:
            return None
        position = taken.index(slot)
        earlier = [s for s in taken[max(0, position - 2):position] if s.epoch == slot.epoch]
        return earlier[0].take_ns if earlier else None

    # traffic

    def build(self):
        requests = [[] for _ in range(NUM_PORTS)]
        for number, item in enumerate(self.case.get("traffic", [])):
            for port, desired, maker in self._requests(number, item):
                requests[port].append((desired, len(requests[port]), maker))
        # A frame placed after a reset goes ahead of the frames that the reset pushes past its release.
        for plan in self.plans:
            order = sorted(requests[plan.port], key=lambda r: (getattr(r[2], "ahead_of", r[0]), r[1]))
            for desired, _, maker in order:
                maker(plan, desired)
        self.result = self.receiver.run()
        self._check_expectations()
        self._check_combos()
        self._check_gain_changes()
        wanted = self.case.get("require_straddling_records")
        if wanted is not None and len(self.result.trace.straddling) != wanted:
            raise CaseError(f"{len(self.result.trace.straddling)} dropped records are still being read when "
                            f"the SDRAM becomes ready, the recipe wants {wanted}")
        self.host_model = Host(self, self.result, self.host)
        return self.result

    def _check_gain_changes(self):
        """Count sections that a GAIN write surely lands inside, as the recipe asks."""
        wanted = self.case.get("require_mid_section_gain")
        if wanted is None:
            return
        inside = sum(1 for record in self.result.sections if record.gain_changes_inside)
        if inside != wanted:
            raise CaseError(f"{inside} sections have a GAIN write land while they are expanded, "
                            f"the recipe wants {wanted}")

    def event_lines(self):
        """Lines of events.txt and the trace reads' content and stream status."""
        host = self.host_model
        items = []
        for number, (_, domain, t, duration) in enumerate(e for e in self.events if e[0] == "RESET"):
            items.append((t, 0, number, [f"RESET {domain} {t:.3f} {duration:.3f}"]))
        for _, index, t, duration in (e for e in self.events if e[0] == "USB_STOP"):
            items.append((t, 0, 2000 + index, [f"USB_STOP {index} {t:.3f} {duration:.3f}"]))
        for number, (_, t, duration) in enumerate(e for e in self.events if e[0] == "STALL_WRITES"):
            items.append((t, 0, 1000 + number, [f"STALL_WRITES {t:.3f} {duration:.3f}"]))
        reads = []
        for event in self.host:
            spec = event.spec
            t = event.t
            if event.kind not in HOST_KINDS:
                continue
            when = self.key_text(t, event.fields.get("key"))
            if event.kind == "domain_reset":
                reset = self.resets[spec["reset"]]
                lines = [f"DOMAIN_RESET {spec['reset']} {t:.3f} 0x{spec['data']:03X} "
                         f"{reset.start - reset.spread:.3f} {reset.start + reset.spread:.3f}"
                         + self._first_read(spec, reset)]
            elif event.kind == "write":
                lines = [f"WRITE {when} 0x{event.fields['address']:03X} 0x{spec['data'] & 0xFFFFFFFF:08X}"]
            elif event.kind == "read":
                address = event.fields["address"]
                value, mask = host.register_value(address, event.start, event.latest)
                mask = self._read_mask(spec, address, value, mask, f"read of {spec['register']} at {t:.0f} ns")
                lines = [f"READ {when} 0x{address:03X} 0x{value & mask:08X} 0x{mask:08X}"]
            elif event.kind == "poll":
                lines = [self._poll_line(event, when)]
            elif event.kind == "mdio_write":
                lines = [f"MDIO_WRITE {t:.3f} {spec['phy']} {spec['reg']} 0x{spec['data'] & 0xFFFF:04X}"]
            elif event.kind == "mdio_read":
                value = next(op.fields["value"] for op in host.mdio.ops if op is event)
                lines = [f"MDIO_READ {t:.3f} {spec['phy']} {spec['reg']} 0x{value:04X}"]
            elif event.kind == "trace_read":
                content, first, count, status = host.trace_stream(event)
                reads.append((content, status))
                lines = [f"TRACE_READ {when} {first} {count} {spec.get('tag', 0)}"]
            else:
                answer = host.command_response(event).hex().upper()
                lines = [f"COMMAND {when} {spec['bytes'].upper()}", f"RESPONSE {answer}"]
            items.append((t, 1, event.order, lines))
        for t, line in self.timeline.lanes.move_lines():
            items.append((t, 2, 0, [line]))
        lines = [line for _, _, _, group in sorted(items, key=lambda i: i[:3]) for line in group]
        return lines, reads

    @staticmethod
    def _read_mask(spec, address, value, known, what):
        """Mask of a read, which must cover what the recipe asks for and hold what it expects."""
        wanted = spec.get("mask", 0xFFFFFFFF)
        if address in (OUTPUT_MODE, LANE_STATUS) or trim_pair(address) is not None:
            if wanted & ~known:
                raise Ambiguous(f"{what}: bits 0x{wanted & ~known:08X} are open at that time")
        mask = known & wanted
        if "expect" in spec and (value ^ spec["expect"]) & mask:
            raise CaseError(f"{what}: the model gives 0x{value & mask:08X} under mask 0x{mask:08X}, "
                            f"the recipe expects 0x{spec['expect'] & mask:08X}")
        return mask

    def _first_read(self, spec, reset):
        """Register, value and mask of the testbench's read in the first cycle after a core reset."""
        if "first_read" not in spec:
            return ""
        address = register_address(spec["first_read"])
        if "core" not in reset.domains:
            raise CaseError("first_read goes with a core reset; place a read after any other reset")
        if address not in (OUTPUT_MODE, LANE_STATUS) and trim_pair(address) is None:
            raise CaseError("first_read reads OUTPUT_MODE, LANE_STATUS or a TRIM register")
        lo = reset.end - reset.spread
        hi = reset.end + reset.spread + CORE_LOAD_NS + HOST_COMMAND_NS
        value, known = self.timeline.lanes.register(address, lo, hi)
        mask = self._read_mask(spec, address, value, known, f"first read of {spec['first_read']} after reset "
                               f"{spec['reset']}")
        return f" 0x{address:03X} 0x{value & mask:08X} 0x{mask:08X}"

    def _poll_line(self, event, when):
        """POLL line of a LANE_STATUS poll, which must surely end within its limit."""
        spec = event.spec
        address = event.fields["address"]
        limit = 1000.0 * spec["limit_us"]
        expected = spec["expect"]
        mask = spec.get("mask", 0xFFFFFFFF)
        done = self.timeline.lanes.poll_done(address, expected, mask, event.start, event.latest,
                                             event.start + limit)
        if done + 2 * HOST_COMMAND_NS + POLL_GAP_NS > event.start + limit:
            raise Ambiguous(f"poll of {spec['register']} at {event.t:.0f} ns may run past its "
                            f"{spec['limit_us']} us")
        return f"POLL {when} 0x{address:03X} 0x{expected & mask:08X} 0x{mask:08X} {spec['limit_us']}"

    def _check_combos(self):
        """Every method and width pair that the recipe names must reach the grid."""
        wanted = self.case.get("require_combos")
        if not wanted:
            return
        accepted = {(r.port, r.frame, r.index) for r in self.result.sections if r.outcome == ACCEPTED}
        seen = set()
        for plan in self.plans:
            for index, (start, end, draft) in enumerate(sorted(plan.frames, key=lambda f: f[0])):
                for number, section in enumerate(draft.sections):
                    if (plan.port, index, number) in accepted:
                        seen.add((section.method, section.width))
        missing = [combo for combo in map(tuple, wanted) if combo not in seen]
        if missing:
            raise CaseError(f"no accepted section for method and width {missing}")

    def _requests(self, number, item):
        kind = item["kind"]
        ports = item.get("ports", [item.get("port")])
        if kind == "fill":
            first, last = item["slots"]
            for port in ports:
                for index in range(first, last + 1):
                    opened = self.window_open(index)
                    if opened is None:
                        continue
                    same = item.get("same_on_all_ports", False)
                    rng = random.Random(f"{self.seed}:{number}:{'all' if same else port}:{index}")
                    for frame_number in range(item.get("frames", 1)):
                        desired = opened + 1000.0 * (item.get("offset_us", 3.5)
                                                     + frame_number * item.get("spacing_us", 0.0))
                        yield port, desired, self._fill_maker(item, rng, index)
        elif kind == "line_rate":
            for port in ports:
                rng = random.Random(f"{self.seed}:{number}:{port}")
                begin, end = self.line_windows.get(port, (float("inf"), 0.0))
                self.line_windows[port] = (min(begin, self.time(item["from"])), max(end, self.time(item["until"])))
                yield port, self.time(item["from"]), self._stream_maker(item, rng)
        elif kind == "frame":
            rng = random.Random(f"{self.seed}:{number}")
            yield item["port"], self.time(item["time"]), self._frame_maker(item, rng, self.keyed(item["time"]))
        else:
            raise CaseError(f"unknown traffic kind {kind}")

    def _fill_maker(self, item, rng, index):
        mix = Mix(item.get("mix", {}), self.blocks)

        # Keep each port from repeating an RE at one priority, because the overlap
        # count of such a repeat depends on when other ports write the same RE.
        def maker(plan, desired):
            budget = rng.randint(*item.get("bytes", [200, 1496]))
            taken = None if item.get("self_overlap") else self.taken_res.setdefault((plan.port, index), set())

            # shrink a frame that would miss its window
            for _ in range(4):
                sections = mix.frame_sections(rng, budget, item.get("sections", 8), taken=taken)
                if not sections:
                    return
                draft = Draft(sections, [{"slot": index}] * len(sections), [ACCEPTED] * len(sections),
                              optional=True)
                if self.send(plan, desired, draft) is not None:
                    return
                budget //= 2
            plan.declined += 1
        return maker

    def _stream_maker(self, item, rng):
        mix = Mix(item.get("mix", {}), self.blocks)
        until = self.time(item["until"])

        # With shrink, a frame that finds no clear window is cut down before it is put off.
        def maker(plan, desired):
            t = desired
            while t < until:
                budget = rng.randint(*item.get("bytes", [1400, 1496]))
                sections = mix.frame_sections(rng, budget, item.get("sections", 64))
                end = None
                while end is None and sections:
                    draft = Draft(sections, ["auto"] * len(sections), [ACCEPTED] * len(sections),
                                  optional=True)
                    end = self.send(plan, t, draft)
                    if not item.get("shrink") or len(sections) < 4:
                        break
                    sections = sections[:len(sections) // 2]
                if end is None:
                    plan.declined += 1
                t = end if end is not None else max(t, plan.free) + 1000.0 * item.get("retry_us", 1.0)
        return maker

    def _frame_maker(self, item, rng, key=None):
        def maker(plan, desired):
            sections = []
            targets = []
            expects = []
            for spec in item.get("sections", []):
                sections.append(self._section_from_spec(spec, rng))
                targets.append(spec.get("target", "auto"))
                expects.append(spec.get("expect"))
            draft = Draft(sections, targets, expects, fault=item.get("fault"),
                          malformed=item.get("malformed", 0), transport=item.get("transport", {}), key=key)
            if draft.malformed:
                self._add_malformed(draft, rng, item)
            end = self.send(plan, desired, draft)
            if end is None:
                raise CaseError(f"port {plan.port} frame at {desired:.0f} ns could not be sent")
        if key is not None:
            reset = self.resets[key[0]]
            maker.ahead_of = reset.start - reset.spread - 1000.0 - 1.01 * MAX_FRAME_WIRE * RGMII_NS
        return maker

    def _section_from_spec(self, spec, rng):
        mix = Mix(spec.get("mix", {}), self.blocks)
        fields = dict(layer=spec.get("layer"), priority=spec.get("priority"), method=spec.get("method"),
                      width=spec.get("width"), start=spec.get("start"), count=spec.get("count"),
                      mask=spec.get("mask"))
        for key in ("start", "count"):
            if fields[key] is not None:
                fields[key] = grid_position(fields[key], self.blocks)
        if any(value is None for value in fields.values()):
            for _ in range(50):
                drawn = mix.section(rng, 1496)
                if drawn is not None:
                    break
            for key, value in fields.items():
                if value is None:
                    fields[key] = getattr(drawn, key)
        if isinstance(fields["mask"], str):
            fields["mask"] = int(fields["mask"], 0)
        section = Section(section_id=0, symbol=0, **fields)
        fill_section(rng, section, spec.get("saturate", 0.1))
        if "params" in spec:
            section.params = list(spec["params"]) * (section.count // len(spec["params"]))
        if "codes" in spec:
            mask = (1 << section.width) - 1
            codes = [(int(i) & mask, int(q) & mask) for i, q in spec["codes"]]
            section.codes = (codes * section.count * section.carried())[:section.count * section.carried()]
        return section

    def _add_malformed(self, draft, rng, item):
        code = draft.malformed
        if code in (1, 2):
            draft.expects = [MALFORMED] + [None] * (len(draft.expects) - 1)
            return
        if code == 3:
            return
        bad = Section(section_id=0, symbol=0, layer=rng.randrange(NUM_LAYERS), priority=3, method=BFP,
                      width=9, start=rng.randrange(self.blocks - 2), count=2, mask=0x0F0)
        if code == 4:
            bad.symbol = rng.randint(SYMBOL_RANGE, 0xFFFF)
        elif code == 5:
            bad.method = 0
        elif code == 6:
            bad.width = rng.choice([5, 17])
        elif code == 7:
            if rng.random() < 0.5:
                bad.count = 0
            else:
                bad.start = self.blocks - 1
        elif code == 8:
            bad.mask = 0
        elif code == 9:
            if rng.random() < 0.5:
                bad.reserved_method_bits = rng.randint(1, 3)
            else:
                bad.reserved_mask_bits = 1 << rng.randrange(4)

        # place the bad section where the recipe asks, such as one block past the end of the grid
        for key, value in item.get("bad", {}).items():
            if key not in ("layer", "priority", "width", "start", "count"):
                raise CaseError(f"the bad section of a malformed frame has no field {key}")
            setattr(bad, key, grid_position(value, self.blocks) if key in ("start", "count") else value)
        fill_section(rng, bad)
        if code == 10:
            bad.length_field = bad.payload_bytes() + rng.choice([-1, 1, 28])

        # the bad section goes second, or last for a payload overrun
        position = len(draft.sections) if code == 11 else min(item.get("bad_index", 1), len(draft.sections))
        draft.sections.insert(position, bad)
        draft.targets.insert(position, {"symbol": bad.symbol})
        draft.expects.insert(position, MALFORMED)
        for later in range(position + 1, len(draft.expects)):
            draft.expects[later] = None

    # frame assembly

    def _assemble(self, draft, symbols):
        body = bytearray()
        for section, symbol in zip(draft.sections, symbols):
            if symbol is not None:
                section.symbol = symbol
            body += encode_header(section) + encode_payload(section)
        length_field = len(body)
        padding = b""
        if draft.fault == "long":
            padding = bytes(eth.MAX_FRAME + 4 - 18 - 4 - len(body))

        # damage the transport header or the end of the section bytes
        code = draft.malformed
        transport = dict(draft.transport)
        if code == 3:
            body += bytes((7 * index + 1) & 0xFF for index in range(1 + len(body) % 11))
            length_field = len(body)
        elif code == 11:
            length_field = len(body) - 1 - len(body) % draft.sections[-1].payload_bytes()
        elif code == 1:
            transport.setdefault("version", 2)
        elif code == 2:
            payload = max(46, 4 + len(body) + len(padding))
            transport.setdefault("section_length", 11 if len(body) % 2 else payload - 3)
        options = dict(version=transport.get("version", 1), reserved=transport.get("reserved", 0),
                       section_length=transport.get("section_length", length_field))
        destination = bytes.fromhex("02444C525801") if draft.fault == "address" else eth.UNIT_ADDRESS
        return destination, bytes(body), padding, options

    def send(self, plan, desired, draft):
        """Place a frame on its port, fix its symbols and record it; return its end or None."""
        placeholder = [None if t == "auto" or "symbol" not in t else t["symbol"] for t in draft.targets]
        destination, body, padding, options = self._assemble(draft, placeholder)
        data = self._frame_bytes(plan, draft, destination, body, padding, options)
        spread = 0.0
        if draft.key is not None:
            spread = self.resets[draft.key[0]].spread
            if desired < plan.free:
                raise CaseError(f"port {plan.port} frame after reset {draft.key[0]} meets the frame before it")
        start, end = plan.place(desired, len(data), keyed=draft.key is not None)
        if start < FIRST_TRAFFIC_NS:
            raise CaseError(f"port {plan.port} frame at {start:.0f} ns comes before traffic may start "
                            f"({FIRST_TRAFFIC_NS:.0f} ns)")

        # MAC verdict as the receiver will see it
        timeline = self.timeline
        epoch = timeline.epoch_of(start)
        if epoch != plan.epoch:
            plan.epoch = epoch
            plan.sequence = 0
            plan.parse.reset(timeline.core_resets[epoch - 1][1])
        registers = timeline.registers
        unit = (registers.value(UNIT_ADDRESS_HIGH, end) & 0xFFFF).to_bytes(2, "big") \
            + registers.value(UNIT_ADDRESS_LOW, end).to_bytes(4, "big")
        verdict, payload = eth.check_frame(data, unit)
        good = verdict == eth.GOOD and draft.fault not in ("rx_er",) \
            and registers.value(CONTROL, end) >> plan.port & 1

        # symbols from the parse-time bounds
        symbols = [None] * len(draft.sections)
        if good:
            items, costs, offsets = self._parse_plan(payload)
            bounds, _ = plan.parse.spread_preview(end, costs, offsets, spread)
            for number, target in enumerate(draft.targets):
                if number >= len(bounds):
                    symbols[number] = self._static_symbol(target)
                    continue
                symbol = self._resolve(plan.port, target, draft.expects[number], *bounds[number])
                if symbol is None:
                    if not draft.optional:
                        raise CaseError(f"port {plan.port} frame at {start:.0f} ns: section {number} "
                                        f"has no well-defined outcome")
                    return None
                symbols[number] = symbol
            trouble = self._edges(plan.port, bounds)
            if trouble:
                if draft.optional:
                    return None
                raise CaseError(f"port {plan.port} frame at {start:.0f} ns: {trouble}")
        else:
            symbols = [0 if t == "auto" else self._static_symbol(t) for t in draft.targets]

        # final bytes with the chosen symbols
        for section in draft.sections:
            section.section_id = plan.next_id()
        destination, body, padding, options = self._assemble(draft, symbols)
        data = self._frame_bytes(plan, draft, destination, body, padding, options)
        if good:
            items, costs, offsets = self._parse_plan(eth.check_frame(data, unit)[1])
            plan.parse.frame(end, costs, len(data), offsets, spread)
            self._check_decode(plan, draft, items)

        error_byte = None
        if draft.fault == "rx_er":
            error_byte = random.Random(len(data) + plan.port).randrange(22, len(data) - 4)
        plan.frames.append((start, end, draft))
        plan.sequence = (plan.sequence + 1) & 0xFF
        follows = None
        if draft.key is not None and f"rx{plan.port}" in self.resets[draft.key[0]].domains:
            follows = self.resets[draft.key[0]].end
        self.receiver.add_frame(plan.port, start, data, error_byte, spread, follows)
        text = data.hex().upper()
        if draft.key is not None:
            if error_byte is not None:
                raise CaseError("a frame placed after a reset carries no receive error")
            plan.lines.append((start, f"FR {draft.key[0]} {draft.key[1]:.3f} {start:.3f} {text}"))
        elif error_byte is None:
            plan.lines.append((start, f"F {start:.3f} {text}"))
        else:
            plan.lines.append((start, f"E {start:.3f} {text} {error_byte}"))
        plan.free = plan.clock.after_bytes(end, IFG_BYTES) + spread
        return end

    def _edges(self, port, bounds):
        """Why the header checks of a frame have no known place against strobes and captures."""
        timeline = self.timeline
        exact = self.case.get("exact_status", False)
        for lo, hi in bounds:
            if exact or self._captured(port, lo, hi):
                _, first, last = window_range(timeline, lo, hi, TAKE_MARGIN_NS)
                if first != last:
                    return f"a header check in [{lo:.0f}, {hi:.0f}] ns is too close to a strobe"
            for start_lo, start_hi, stop_lo, stop_hi, traced in self.captures:
                if traced != port:
                    continue
                for edge_lo, edge_hi in ((start_lo, start_hi), (stop_lo, stop_hi)):
                    if edge_lo - EDGE_MARGIN_NS <= hi and edge_hi + EDGE_MARGIN_NS >= lo:
                        return f"a header check in [{lo:.0f}, {hi:.0f}] ns meets a TRACE_CONTROL write"
                if self._captured(port, lo, hi):
                    try:
                        self.readiness.ready(lo, hi, "header check")
                    except Ambiguous as error:
                        return str(error)
        return None

    def _captured(self, port, lo, hi):
        return any(traced == port and hi > start_lo and lo < stop_hi
                   for start_lo, start_hi, stop_lo, stop_hi, traced in self.captures)

    def _parse_plan(self, payload):
        code, _, section_bytes = eth.check_transport(payload)
        if code:
            return [MalformedSection(code, 0)], [skip_cost_cycles(len(payload))], None
        items = decode_sections(section_bytes, self.blocks)
        costs, offsets = frame_costs(items, len(section_bytes))
        return items, costs, offsets

    def _frame_bytes(self, plan, draft, destination, body, padding, options):
        if draft.fault == "ethertype":
            ethertype = 0x0800
        else:
            ethertype = eth.ETHERTYPE
        data = eth.build_frame(destination, du_address(plan.port), plan.sequence, body,
                               pad_to_min=draft.fault != "runt", ethertype=ethertype, padding=padding,
                               corrupt_fcs=draft.fault == "fcs", **options)
        if draft.fault == "runt" and len(data) - 8 >= eth.MIN_FRAME:
            raise CaseError("a runt frame must carry fewer than 46 payload bytes")
        if draft.fault != "long" and len(data) - 8 > eth.MAX_FRAME:
            raise CaseError(f"port {plan.port} frame of {len(data) - 8} bytes is longer than "
                            f"{eth.MAX_FRAME} bytes")
        return data

    def _static_symbol(self, target):
        if target == "auto":
            return 0
        if "symbol" in target:
            return target["symbol"]
        if "slot" in target:
            return self.slot(target["slot"]).symbol or 0
        return 0

    def _resolve(self, port, target, expect, lo, hi):
        timeline = self.timeline
        if expect == MALFORMED:
            return self._static_symbol(target)
        if target == "auto":
            index = timeline.last_take(lo)
            if index < 0:
                return None
            current = timeline.taken[index].symbol
            for distance in (2, 1):
                symbol = (current + distance) % SYMBOL_RANGE
                try:
                    outcome, slot = timeline.section_outcome(port, symbol, lo, hi)
                except Ambiguous:
                    continue
                if outcome == ACCEPTED and slot is not None:
                    return symbol
            return None
        if "slot" in target:
            symbol = self.slot(target["slot"]).symbol
            if symbol is None:
                raise CaseError(f"slot {target['slot']} is not read out")
            if "plus" in target:
                symbol = (symbol + target["plus"]) % SYMBOL_RANGE
        elif "distance" in target:
            index = timeline.last_take(lo)
            if index < 0:
                raise CaseError("a distance needs an earlier honoured strobe")
            symbol = (timeline.taken[index].symbol + target["distance"]) % SYMBOL_RANGE
        else:
            symbol = target["symbol"]
        try:
            outcome, slot = timeline.section_outcome(port, symbol, lo, hi)
        except Ambiguous as error:
            if expect == ACCEPTED and target != "auto":
                return None
            raise CaseError(str(error)) from None
        wanted_slot = target.get("slot") if "plus" not in target else None
        if expect is not None and outcome != expect:
            if expect == ACCEPTED:
                return None
            raise CaseError(f"port {port} section for symbol {symbol} would be {outcome}, not {expect}")
        if expect == ACCEPTED and wanted_slot is not None and slot != wanted_slot:
            return None
        return symbol

    def _check_decode(self, plan, draft, items):
        if draft.malformed in (1, 2):
            wanted = [draft.malformed]
        else:
            wanted = []
            for expect in draft.expects:
                wanted.append(draft.malformed if expect == MALFORMED else 0)
                if expect == MALFORMED:
                    break
            if draft.malformed == 3:
                wanted.append(3)
        got = [item.code if isinstance(item, MalformedSection) else 0 for item in items]
        if got != wanted:
            raise CaseError(f"port {plan.port} frame decodes to codes {got}, expected {wanted}")

    def _check_expectations(self):
        outcomes = {}
        for record in self.result.sections:
            outcomes[(record.port, record.frame, record.index)] = record
        for plan in self.plans:
            for index, (start, end, draft) in enumerate(sorted(plan.frames, key=lambda f: f[0])):
                for number, expect in enumerate(draft.expects):
                    if expect is None:
                        continue
                    record = outcomes.get((plan.port, index, number))
                    if record is None:
                        raise CaseError(f"port {plan.port} frame {index} section {number} never reaches "
                                        f"the parser, but the recipe expects {expect}")
                    if record.outcome != expect:
                        raise CaseError(f"port {plan.port} frame {index} section {number}: model gives "
                                        f"{record.outcome}, recipe expects {expect}")
