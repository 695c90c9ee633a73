# Bench export of a case

import json
import struct
from dataclasses import dataclass, field

from . import frame as eth
from .expected_output import write_expected
from .grid import NUM_PORTS, PHASE_ENTRIES
from .receiver import (ACCEPTED, CONFIG, CONTROL, DOMAIN_RESET, GAIN_BASE, GLOBAL_COUNTERS, ID, MALFORMED,
                       MDIO_COMMAND, PHASE_BASE, PHY_CONTROL, PORT_COUNTERS, RESET_VALUES, SYMBOL_NEXT,
                       T_GUARD, TRACE_CONTROL, UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW, global_counter_address,
                       port_counter_address)
from .lanes import OUTPUT_MODE, PAIRS, trim_address
from .register_map import (COUNTER_NAMES, GAIN_BY_ADDRESS, PHASE_BY_ADDRESS, PHY_RESET, PORT_ENABLE, gain_address,
                           trim_pair)
from .scenario import REGISTER_NAMES, Scenario
from .section import MalformedSection, decode_sections
from .timing import (Ambiguous, CaseError, BRIDGE_BYTES, MARGIN_NS, MAX_FRAME_WIRE, MIN_INTERVAL_SCLK,
                     PARSE_SLACK_NS, RGMII_NS, SCLK_NS, T_GUARD_MAX, T_GUARD_MIN, ParseClock, frame_costs,
                     skip_cost_cycles)

FORMAT = "dlrx-export 1"
PCAP_MAGIC_NS = 0xA1B23C4D
LINKTYPE_ETHERNET = 1
PCAP_SNAPLEN = 65535
STAMP_OFFSET_NS = 1_000_000_000

# A generator's clock is taken to be within 100 ppm, so a frame lasts its byte
# count times 8 ns within that tolerance.
GENERATOR_PPM = 100e-6

# A frame starts on an edge of its receive clock, so up to one byte time either side of the time asked for.
START_SLACK_NS = RGMII_NS

# Windows are searched to this resolution and no further than this from the frame's own time.
WINDOW_STEP_NS = 10.0
WINDOW_REACH_NS = 100_000.0

# A strobe interval this close to the minimum is decided by one sclk edge, so
# the strobe generator must run from the board's oscillator.
LOCKED_STROBE_SCLK = 2

# events a traffic generator and the host program cannot make
REFUSED_EVENTS = {
    "stop": "RXC of port {port} stops, which a traffic generator behind a PHY cannot do",
    "start": "RXC of port {port} starts again after a stop, which a traffic generator cannot do",
    "link": "port {port} reports link down in its in-band status, which the board's PHY sends, not a "
            "traffic generator",
    "reset": "a forced reset of the {domain} domain, which only the testbench can apply",
    "domain_reset": "a DOMAIN_RESET write, whose pulse lands within a window that no bench can time "
                    "against the traffic",
    "usb_clock_stop": "usb_clkout stops, which needs the USB bridge held on the board",
    "stall_writes": "SDRAM write bursts are held, which only the testbench's SDRAM model can do",
    "command": "a raw host command, which the host program does not send",
    "mdio_write": "an MDIO write, which changes the board's PHY and can take its link down",
    "poll": "a LANE_STATUS poll, which goes with the output modes and lane trims that the exporter refuses",
}

# build settings of the testbench that the bench image does not have
REFUSED_SETTINGS = {
    "trace_capacity": "a smaller SDRAM than the board's",
    "sdram_init_cycles": "a shorter SDRAM power-up wait than the bench image's",
    "tap_settle_sclk": "a settle time of the delay cell other than the chip model's",
    "cell_maps": "the FPGA map of a cell in place of its chip model",
}

# host events that do not change the output and that a script cannot hold
LEFT_OUT_EVENTS = {
    "trace_read": "trace read",
    "mdio_read": "MDIO read",
}


class Refused(Exception):
    """The case depends on an event that a bench cannot make."""


def register_name(address):
    """Name of a register as the register map gives it, the malformed counters as MALFORMED_<code>[p]."""
    for name, value in REGISTER_NAMES.items():
        if value == address:
            return name
    if address in GAIN_BY_ADDRESS:
        return "GAIN[{}][{}]".format(*GAIN_BY_ADDRESS[address])
    if address in PHASE_BY_ADDRESS:
        return f"PHASE[{PHASE_BY_ADDRESS[address]}]"
    if trim_pair(address) is not None:
        return f"TRIM[{trim_pair(address)}]"
    if address in COUNTER_NAMES:
        return COUNTER_NAMES[address]
    return f"0x{address:03X}"


@dataclass
class Frame:
    port: int
    index: int
    start: float
    data: bytes
    verdict: str
    unit: bytes
    items: list = field(default_factory=list)
    costs: list = field(default_factory=list)
    offsets: list = None
    records: list = field(default_factory=list)
    earliest: float = None
    latest: float = None
    early_limit: str = ""
    late_limit: str = ""

    @property
    def wire_bytes(self):
        return len(self.data)

    @property
    def event(self):
        return f"frame {self.port} {self.index}"


@dataclass
class Use:
    """A time at which the design takes a register's value, with the bench event behind it."""
    t: float
    event: str
    order: float
    value: int
    mask: int = 0xFFFFFFFF


class Export:
    def __init__(self, name, case):
        self.name = name
        self.case = case
        self.reasons = []
        self._screen_recipe()
        try:
            self.scenario = Scenario(name, case)
            self.result = self.scenario.build()
        except (Ambiguous, ValueError) as error:
            raise CaseError(str(error)) from None
        self.timeline = self.scenario.timeline
        self.registers = self.timeline.registers
        self._screen_model()
        if self.reasons:
            raise Refused("; ".join(self.reasons))
        self.origin = self.result.slots[0].edge_ns
        self.frames = self._frames()
        for port in range(NUM_PORTS):
            self._windows([f for f in self.frames if f.port == port])
        self.script = self._script()
        if self.reasons:
            raise Refused("; ".join(self.reasons))

    # refusals

    def _screen_recipe(self):
        for event in self.case.get("events", []):
            kind = event["type"]
            if kind in REFUSED_EVENTS:
                reason = REFUSED_EVENTS[kind].format(port=event.get("port"), domain=event.get("domain"))
                if reason not in self.reasons:
                    self.reasons.append(reason)
        for key, what in REFUSED_SETTINGS.items():
            if key in self.case:
                self.reasons.append(f"the recipe sets {key}, {what}")
        if "after_reset" in self.case.get("strobes", {}):
            self.reasons.append("a strobe is placed after a reset's release")

    def _screen_model(self):
        for port in range(NUM_PORTS):
            for start, data, error_byte, spread, follows in self.scenario.receiver.ports[port].frames:
                if error_byte is not None:
                    self.reasons.append(f"port {port} frame at {start:.0f} ns carries RX_ER at byte {error_byte}, "
                                        "which a pcap cannot hold and a generator cannot place through a PHY")
                if data[:8] != eth.PREAMBLE:
                    self.reasons.append(f"port {port} frame at {start:.0f} ns has its own preamble, which the "
                                        "generator's MAC replaces")
                if spread or follows is not None:
                    self.reasons.append(f"port {port} frame at {start:.0f} ns follows a reset's release")
        for slot in self.result.slots:
            if slot.discarded:
                self.reasons.append(f"slot {slot.index} is honoured in a test mode")

    # frames and their windows

    def _frames(self):
        records = {}
        for record in self.result.sections:
            records.setdefault((record.port, record.frame), []).append(record)
        verdicts = {(record.port, record.index): record.verdict for record in self.result.frames}
        frames = []
        for port in range(NUM_PORTS):
            listed = sorted(self.scenario.receiver.ports[port].frames, key=lambda f: f[0])
            for index, (start, data, _, _, _) in enumerate(listed):
                end = start + self._duration(data)
                unit = self._unit(end)
                frame = Frame(port, index, start, bytes(data), verdicts[(port, index)], unit)
                if frame.verdict == eth.GOOD:
                    payload = eth.check_frame(data, unit)[1]
                    code, _, section_bytes = eth.check_transport(payload)
                    if code:
                        frame.items = [MalformedSection(code, 0)]
                        frame.costs = [skip_cost_cycles(len(payload))]
                    else:
                        frame.items = decode_sections(section_bytes, self.result.blocks)
                        frame.costs, frame.offsets = frame_costs(frame.items, len(section_bytes))
                    frame.records = sorted(records.get((port, index), []), key=lambda r: r.index)
                    if len(frame.records) != len(frame.items):
                        raise CaseError(f"{frame.event}: the model has {len(frame.records)} section outcomes "
                                        f"for {len(frame.items)} sections")
                frames.append(frame)
        return frames

    @staticmethod
    def _duration(data, stretch=0.0):
        return len(data) * RGMII_NS * (1.0 + stretch)

    def _unit(self, t):
        return ((self.registers.value(UNIT_ADDRESS_HIGH, t) & 0xFFFF).to_bytes(2, "big")
                + self.registers.value(UNIT_ADDRESS_LOW, t).to_bytes(4, "big"))

    def _windows(self, frames):
        """Earliest and latest start of each frame of one port for which every outcome holds.

        Every frame is taken at its latest start to bound when the parser reads each header, and at its
        earliest to bound how soon it reads them, so the windows hold for frames placed anywhere inside
        them at once.
        """
        if not frames:
            return
        late = [0.0] * len(frames)
        early = [0.0] * len(frames)
        trouble = self._trouble(frames, early, late)
        if trouble:
            raise Refused(f"{frames[trouble[0]].event} has no window at the bench's clock tolerance: {trouble[1]}")

        # Widen the latest starts in time order. A later start of one frame can
        # only delay the frames behind it while the parser is still busy with it.
        for n, frame in enumerate(frames):
            baseline = self._late_pass(frames, late)
            late[n], frame.late_limit = self._widen(
                lambda shift: self._trouble(frames, early, late[:n] + [shift] + late[n + 1:], n, baseline))

        # widen the earliest starts, each of which moves only its own frame's checks
        for n, frame in enumerate(frames):
            early[n], frame.early_limit = self._widen(
                lambda shift: self._trouble(frames, early[:n] + [shift] + early[n + 1:], late, n, last=n))

        trouble = self._trouble(frames, early, late)
        if trouble:
            raise CaseError(f"windows of port {frames[0].port} do not hold together: {trouble[1]}")
        for n, frame in enumerate(frames):
            frame.earliest = frame.start - early[n]
            frame.latest = frame.start + late[n]

    @staticmethod
    def _widen(trouble_at):
        """Largest shift on the search grid with no trouble, and what stops a larger one."""
        low, high = 0, int(WINDOW_REACH_NS / WINDOW_STEP_NS)
        first = trouble_at(high * WINDOW_STEP_NS)
        if not first:
            return high * WINDOW_STEP_NS, f"none within {WINDOW_REACH_NS / 1000:.0f} us"
        reason = first[1]
        while high - low > 1:
            middle = (low + high) // 2
            found = trouble_at(middle * WINDOW_STEP_NS)
            if found:
                high, reason = middle, found[1]
            else:
                low = middle
        return low * WINDOW_STEP_NS, reason

    def _late_pass(self, frames, late):
        """Time at which the parser is done with each frame when every frame comes at its latest."""
        clock = ParseClock()
        done = []
        for n, frame in enumerate(frames):
            if frame.verdict == eth.GOOD:
                end = frame.start + late[n] + START_SLACK_NS + self._duration(frame.data, GENERATOR_PPM)
                clock.done = clock.preview(end, frame.costs, frame.offsets)[1]
            done.append(clock.done)
        return done

    def _trouble(self, frames, early, late, first=0, baseline=None, last=None):
        """(index, reason) of the first frame from first whose outcome may change, or None.

        With a baseline of parser done times, the check ends at the first frame after first whose done
        time is the baseline's, and with last it ends after that frame.
        """
        clock = ParseClock()
        pending = []
        for n, frame in enumerate(frames):
            if last is not None and n > last:
                break
            start_lo = frame.start - early[n] - START_SLACK_NS
            start_hi = frame.start + late[n] + START_SLACK_NS
            end_lo = start_lo + self._duration(frame.data, -GENERATOR_PPM)
            end_hi = start_hi + self._duration(frame.data, GENERATOR_PPM)
            if frame.verdict != eth.GOOD:
                if n >= first:
                    reason = self._mac_trouble(frame, start_lo, end_hi)
                    if reason:
                        return n, reason
                continue

            # header checks between the earliest and the latest parse
            low, _ = ParseClock().preview(end_lo, frame.costs, frame.offsets)
            high, done = clock.preview(end_hi, frame.costs, frame.offsets)
            clock.done = done
            if n >= first:
                reason = self._mac_trouble(frame, start_lo, end_hi)
                if reason:
                    return n, reason

                # speed bridge room, counting every earlier frame that may still be unread
                held = sum(length for unread, length in pending if unread > start_lo)
                if held + MAX_FRAME_WIRE > BRIDGE_BYTES:
                    return n, "the speed bridge may be full"
                for number, (item, record) in enumerate(zip(frame.items, frame.records)):
                    reason = self._section_trouble(frame, item, record, low[number][0], high[number][1])
                    if reason:
                        return n, f"section {number} {reason}"
                if baseline is not None and n > first and done == baseline[n]:
                    break
            pending.append((done + PARSE_SLACK_NS, frame.wire_bytes))
        return None

    def _boundary(self, port, lo, hi):
        """The decision nearest to an end of the span that a header check within [lo, hi] ns must keep clear of."""
        low, high = lo - MARGIN_NS, hi + MARGIN_NS
        spots = []
        for slot in self.timeline.slots:
            strobe = self.strobe_number(slot.cycle)
            spots.append((slot.take_lo, slot.take_hi, f"the take of strobe {strobe}"))
            if slot.taken:
                cutoff = self.timeline.cutoff_ns(slot, slot.take_ns)
                spots.append((cutoff - (slot.take_ns - slot.take_lo), cutoff + slot.take_hi - slot.take_ns,
                              f"the cutoff after strobe {strobe}"))
        spots += [(start, end, "a T_GUARD write") for start, end in self.registers.boundaries(T_GUARD)]
        inside = [(min(abs(end - low), abs(high - start)), name) for start, end, name in spots
                  if start <= high and end >= low]
        return min(inside)[1] if inside else "the end of its symbol's window"

    def _mac_trouble(self, frame, lo, hi):
        what = f"{frame.event}"
        try:
            self.registers.check_stable(CONTROL, lo, hi, what, 1 << PORT_ENABLE.low + frame.port)
            self.registers.check_stable(UNIT_ADDRESS_HIGH, lo, hi, what, 0xFFFF)
            self.registers.check_stable(UNIT_ADDRESS_LOW, lo, hi, what)
        except Ambiguous:
            return "a CONTROL or UNIT_ADDRESS write may land while it arrives"
        return None

    def _section_trouble(self, frame, item, record, lo, hi):
        if isinstance(item, MalformedSection):
            return None if record.outcome == MALFORMED else f"is malformed, the model gives {record.outcome}"
        try:
            outcome, target = self.timeline.section_outcome(frame.port, item.symbol, lo, hi)
        except Ambiguous:
            outcome, target = None, None
        if (outcome, target) != (record.outcome, record.target_slot):
            return f"({record.outcome} for symbol {item.symbol}) would meet {self._boundary(frame.port, lo, hi)}"
        if outcome != ACCEPTED:
            return None
        address = gain_address(frame.port, item.layer)
        try:
            self.registers.check_stable(address, lo, hi, "header check")
        except Ambiguous:
            return f"would meet the write of {register_name(address)}"
        value = self.registers.value(address, lo)
        if (value >> 16 & 0xFFFF, value & 0xFFFF) != tuple(g & 0xFFFF for g in record.gain):
            return f"would take another value of {register_name(address)}"
        return None

    # register writes and reads

    def strobe_number(self, cycle):
        return [c for c, _ in self.scenario.strobes].index(cycle)

    def _uses(self, address):
        """Times at which the design takes the register's value, or None where the exporter has no rule."""
        uses = []
        if address in GAIN_BY_ADDRESS:
            port, layer = GAIN_BY_ADDRESS[address]
            for frame in self.frames:
                for item, record in zip(frame.items, frame.records):
                    if frame.port == port and record.outcome == ACCEPTED and item.layer == layer:
                        uses.append(Use(record.parse_lo, frame.event, frame.earliest,
                                        self.registers.value(address, record.parse_lo)))
        elif address in PHASE_BY_ADDRESS:
            entry = PHASE_BY_ADDRESS[address]
            for slot in self.result.slots:
                if slot.taken and not slot.dontcare and slot.symbol % PHASE_ENTRIES == entry:
                    uses.append(Use(slot.take_ns, f"strobe {self.strobe_number(slot.cycle)}", slot.edge_ns,
                                    self.registers.value(address, slot.take_ns)))
        elif address in (CONTROL, UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW):
            for frame in self.frames:
                end = frame.start + self._duration(frame.data)
                mask = 1 << PORT_ENABLE.low + frame.port if address == CONTROL else 0xFFFFFFFF
                uses.append(Use(end, frame.event, frame.earliest, self.registers.value(address, end) & mask, mask))
        elif address == T_GUARD:
            for frame in self.frames:
                for record in frame.records:
                    if record.outcome != MALFORMED:
                        uses.append(Use(record.parse_lo, frame.event, frame.earliest,
                                        self.registers.value(address, record.parse_lo)))
        elif address == SYMBOL_NEXT:
            first = self.result.slots[0]
            uses.append(Use(first.take_lo, f"strobe {self.strobe_number(first.cycle)}", first.edge_ns,
                            first.symbol))
        elif address in (TRACE_CONTROL, MDIO_COMMAND, PHY_CONTROL):
            pass
        else:
            return None
        return uses

    def _write_line(self, event):
        address = event.fields["address"]
        data = event.spec["data"] & 0xFFFFFFFF
        name = register_name(address)
        if address == PHY_CONTROL and PHY_RESET.extract(data):
            self.reasons.append("a PHY_CONTROL write holds phy_rst_n low, which takes every link down on a bench")
            return None
        if address == DOMAIN_RESET:
            self.reasons.append("a DOMAIN_RESET write resets a domain")
            return None
        if address in (OUTPUT_MODE,) or name.startswith("TRIM["):
            self.reasons.append(f"a write of {name}, whose output modes and lane moves the exporter does not "
                                "follow")
            return None
        uses = self._uses(address)
        if uses is None:
            self.reasons.append(f"a write of {name}, for which the exporter knows no use")
            return None

        # The write must land after every use of an older value, and a script can only say before.
        landing = (event.start + event.latest) / 2
        taken = min(max(data, T_GUARD_MIN), T_GUARD_MAX) if address == T_GUARD else data
        changed = [u for u in uses if u.t < landing and u.value != taken & u.mask]
        if changed:
            self.reasons.append(f"the write of {name} at {event.t:.0f} ns must come after {changed[-1].event}, "
                                "and a script can only name the event that a write comes before")
            return None
        later = sorted((u for u in uses if u.t >= landing), key=lambda u: u.order)
        return f"write {name} 0x{data:08X}" + (f" before {later[0].event}" if later else "")

    def _script(self):
        """Lines of the host-program script, with a comment in place of each action left out."""
        lines = []
        values = dict(RESET_VALUES)
        for event in self.scenario.host:
            kind = event.kind
            if kind in LEFT_OUT_EVENTS:
                lines.append(f"# {LEFT_OUT_EVENTS[kind]} at {event.t - self.origin:.0f} ns left out, the output "
                             "does not depend on it")
                continue
            if kind == "write":
                line = self._write_line(event)
                if line:
                    lines.append(line)
                    values[event.fields["address"]] = event.spec["data"] & 0xFFFFFFFF
            elif kind == "read":
                address = event.fields["address"]
                name = register_name(address)
                fixed = self._fixed_read(address, values)
                value, mask = self.scenario.host_model.register_value(address, event.start, event.latest)
                if fixed is None or mask != 0xFFFFFFFF:
                    lines.append(f"# read of {name} at {event.t - self.origin:.0f} ns left out, its value "
                                 "depends on when it runs")
                elif fixed != value:
                    raise CaseError(f"read of {name}: the model gives 0x{value:08X}, the writes before it "
                                    f"0x{fixed:08X}")
                else:
                    lines.append(f"read {name} 0x{value:08X}")
        return lines

    def _fixed_read(self, address, values):
        """Value that a read returns wherever the script lets it run, or None."""
        if address == ID:
            return 0x444C5258
        if address == CONFIG:
            return self.result.blocks
        if address in (CONTROL, UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW, TRACE_CONTROL, PHY_CONTROL) \
                or address in GAIN_BY_ADDRESS or address in PHASE_BY_ADDRESS:
            return values.get(address, 0)
        if address == T_GUARD:
            return min(max(values.get(address, 0), T_GUARD_MIN), T_GUARD_MAX)
        return None

    # files

    def strobe_lines(self):
        lines = []
        honoured = None
        closest = None
        for cycle, width in self.scenario.strobes:
            if honoured is not None:
                interval = cycle - honoured
                distance = abs(interval - MIN_INTERVAL_SCLK)
                closest = distance if closest is None else min(closest, distance)
            if honoured is None or cycle - honoured >= MIN_INTERVAL_SCLK:
                honoured = cycle
            lines.append(f"strobe {cycle * SCLK_NS - self.origin:.3f} {width * SCLK_NS:.3f}")
        return lines, closest

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("port*.pcap"):
            old.unlink()
        ports = sorted({frame.port for frame in self.frames})

        # frames of each port as nanosecond pcap
        for port in ports:
            with open(folder / f"port{port}.pcap", "wb") as out:
                out.write(struct.pack("<IHHiIII", PCAP_MAGIC_NS, 2, 4, 0, 0, PCAP_SNAPLEN, LINKTYPE_ETHERNET))
                for frame in (f for f in self.frames if f.port == port):
                    body = frame.data[8:]
                    stamp = STAMP_OFFSET_NS + round(frame.start - self.origin)
                    if stamp < 0:
                        raise CaseError(f"{frame.event} comes more than 1 s before the first strobe")
                    seconds, nanoseconds = divmod(stamp, STAMP_OFFSET_NS)
                    out.write(struct.pack("<IIII", seconds, nanoseconds, len(body), len(body)) + body)

        # times and windows
        lines = [f"# {self.name}: frame PORT N TIME EARLIEST LATEST, ns from the first honoured strobe"]
        for frame in self.frames:
            lines.append(f"frame {frame.port} {frame.index} {frame.start - self.origin:.3f} "
                         f"{frame.earliest - self.origin:.3f} {frame.latest - self.origin:.3f}"
                         f"  # earliest: {frame.early_limit}; latest: {frame.late_limit}")
        (folder / "frames.txt").write_text("\n".join(lines) + "\n")

        strobes, closest = self.strobe_lines()
        (folder / "strobes.txt").write_text(f"# {self.name}: strobe TIME WIDTH, ns from the first honoured "
                                            "strobe\n" + "\n".join(strobes) + "\n")
        script = [f"# {self.name}: register writes and reads"] + self.script
        (folder / "registers.txt").write_text("\n".join(script) + "\n")
        write_expected(self.result, folder / "expected.txt", self.case.get("title", ""))

        notes = []
        if closest is not None and closest <= LOCKED_STROBE_SCLK:
            notes.append(f"A strobe interval lies {closest} sclk cycles from the minimum of {MIN_INTERVAL_SCLK}, "
                         "so the strobe generator must run from the board's 125 MHz oscillator.")
        narrowest = min((f.latest - f.earliest for f in self.frames if f.verdict == eth.GOOD), default=None)
        if narrowest is not None:
            notes.append(f"The narrowest window of a good frame is {narrowest / 1000:.2f} us.")
        meta = {
            "format": FORMAT,
            "name": self.name,
            "title": self.case.get("title", ""),
            "blocks": self.result.blocks,
            "ports": ports,
            "files": {
                "pcap": [f"port{port}.pcap" for port in ports],
                "frames": "frames.txt",
                "strobes": "strobes.txt",
                "registers": "registers.txt",
                "expected": "expected.txt",
            },
            "notes": notes,
        }
        (folder / "export.json").write_text(json.dumps(meta, indent=1) + "\n")
        return meta
