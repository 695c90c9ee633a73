# Host commands, register reads and PHY management as the USB pins see them

import math
from dataclasses import dataclass, field

from .grid import NUM_PORTS
from .lanes import LANE_STATUS, OUTPUT_MODE, trim_pair
from .register_map import (CONFIG, CONTROL, DOMAIN_RESET, GAIN_BASE, GAIN_END, GLOBAL_COUNTERS_END, ID, MDIO_BUSY,
                           MDIO_COMMAND, MDIO_DATA, MDIO_PHY, MDIO_READ, MDIO_READ_DATA, MDIO_REGISTER, MDIO_STATUS,
                           MDIO_VALID, PHASE_BASE, PHASE_END, PHY_CONTROL, PHY_RESET, PORT_COUNTER_BASE, PORT_UP,
                           STATUS, STORE_READY, SYMBOL_NEXT, T_GUARD, TRACE_CONTROL, TRACE_STATUS, TRACE_WORDS,
                           UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW, USB_ORDER_FAULT)
from .timing import (Ambiguous, CaseError, CLEAR_MAX_NS, CLEAR_MIN_NS, CORE_NS, MARGIN_NS,
                     WRITE_SPREAD_NS)

USB_NS = 1000.0 / 60.0

# Longest register command in usb_clk cycles, from the host handing its first
# byte to the bridge until the bridge takes the last response byte, leg by leg
# (specification, section Command time). scripts/command_time.py finds the same
# total by trying every stretch that the bridge's limits allow.
COMMAND_LEGS = {
    "hand-over": 1,
    "turnaround": 3,
    "command bytes": 32,
    "decode and request": 4,
    "core_clk and back": 14,
    "response start": 4,
    "response bytes": 62,
}
COMMAND_CYCLES = sum(COMMAND_LEGS.values())
HOST_COMMAND_NS = COMMAND_CYCLES * USB_NS

# A zero byte ahead of a command can wait out one stretch of usb_rxf_n.
PAD_BYTE_NS = 7 * USB_NS

# A trace stream moves at most one byte on every usb_clk cycle (specification,
# Trace reads), four cycles a word. Under the bridge's stretch limits it can
# take 32 cycles a word: a stretch of 6 cycles and then 2 low ones move a
# single byte, because the device presents no byte right behind one that met
# usb_txe_n high at the edge before.
STREAM_MIN_NS_PER_WORD = 4 * USB_NS
STREAM_NS_PER_WORD = 32 * USB_NS
STREAM_SETUP_NS = 5000.0
STREAM_FIRST_WORD_NS = 3000.0

# The core's reset state reaches usb_clk through two flip-flops, so a command issued
# within four usb_clk cycles after the release can still get status 1.
CORE_STATE_NS = 4 * USB_NS + 2 * CORE_NS

# The device decides a command's status within its eight bytes and 32 usb_clk cycles.
COMMAND_DECISION_NS = 40 * USB_NS + 100.0

# The testbench polls a register every POLL_GAP_NS after the answer to its last read.
POLL_GAP_NS = 500.0

# MDIO frame of 64 MDC periods of 24 core cycles
MDIO_FRAME_NS = 64 * 24 * CORE_NS
MDIO_PHYS = range(4, 4 + NUM_PORTS)

READ_COMMAND = 0xA1
WRITE_COMMAND = 0xA2
TRACE_COMMAND = 0xA3
UNKNOWN_RESPONSE = 0xB0
DEVICE_WORDS = 8388608

# reset values of the testbench's PHY model, whose registers are all read and write
PHY_RESET_VALUES = {0: 0x1140, 1: 0x796D, 2: 0x4C52, 3: 0x5800}


def phy_reset_value(phy, register):
    value = PHY_RESET_VALUES.get(register, 0)
    return value + phy if register == 3 else value


HOST_KINDS = ("write", "read", "command", "trace_read", "mdio_write", "mdio_read", "domain_reset", "poll")

# The testbench leaves out its reads before and during a reset when a command
# of the case is due this soon after them, or when a command is in progress at
# their time. Its read after a reset waits for the command in progress.
PROBE_CLEAR_NS = {"core": 3000.0, "usb": 5 * USB_NS}


@dataclass
class HostEvent:
    kind: str
    t: float
    spec: dict
    order: int
    start: float = 0.0
    end: float = 0.0
    latest: float = 0.0
    fields: dict = field(default_factory=dict)
    dropped: bool = False
    spread: float = 0.0


def stream_ns(count):
    return count * STREAM_NS_PER_WORD + STREAM_SETUP_NS


def reset_probes(domain, start, duration, order, spread=0.0, written=False):
    """The testbench's commands around a core or usb reset: in flight at its start, during it, just after it.

    A reset whose start or end is known only within spread of its nominal time
    moves its probes with it. A DOMAIN_RESET write still holds the bus when its
    own pulse starts, so no probe is in flight then.
    """
    reset = {"domain": domain, "reset": start}
    probes = []
    if domain == "core":
        if not written:
            probes.append(HostEvent("probe_before", start - 10 * USB_NS, dict(reset), order))
        if duration >= 800.0:
            probes.append(HostEvent("probe_during", start + spread + 150.0, dict(reset), order + len(probes)))
    elif domain == "usb":
        probes.append(HostEvent("probe_before", start - 4 * USB_NS, dict(reset), order))
    else:
        return probes
    probes.append(HostEvent("probe_after", start + duration, dict(reset), order + len(probes), spread=spread))
    return probes


def describe(event):
    """The event as a recipe or the testbench names it, with its time."""
    spec = event.spec
    at = f"at {event.t:.0f} ns"
    if event.kind in ("write", "read"):
        return f"{event.kind} of {spec['register']} {at}"
    if event.kind == "poll":
        return f"poll of {spec['register']} {at}"
    if event.kind == "domain_reset":
        return f"DOMAIN_RESET write of {spec['data']:#05x} {at}"
    if event.kind == "command":
        return f"command {spec['bytes']} {at}"
    if event.kind == "trace_read":
        return f"trace read of {spec['count']} words {at}"
    if event.kind in ("mdio_write", "mdio_read"):
        return f"{event.kind.replace('_', ' ')} of PHY {spec['phy']} register {spec['reg']} {at}"
    if event.kind == "mdio_poll":
        return f"the testbench's MDIO_STATUS poll after the {describe(spec['access'])} (due {at})"
    when = {"probe_before": "in flight at", "probe_during": "during", "probe_after": "after"}[event.kind]
    return f"the testbench's read {when} the {spec['domain']} reset of {spec['reset']:.0f} ns (due {at})"


def bus_ns(event):
    """How long the event holds the host bus from its start."""
    if event.kind == "trace_read":
        count = event.spec["count"]
        return stream_ns(count) if isinstance(count, int) else 1000.0 * event.spec["busy_us"]
    if event.kind == "command":
        body = bytes.fromhex(event.spec["bytes"])
        return HOST_COMMAND_NS + (len(body) - len(body.lstrip(b"\x00"))) * PAD_BYTE_NS
    if event.kind in ("mdio_write", "mdio_read"):
        return 2 * HOST_COMMAND_NS
    if event.kind == "mdio_poll":
        return 3 * HOST_COMMAND_NS
    if event.kind == "poll":
        return 1000.0 * event.spec["limit_us"] + HOST_COMMAND_NS
    if event.kind == "probe_before" and event.spec["domain"] == "usb":
        return event.spec["reset"] - event.t
    return HOST_COMMAND_NS


def follows(event):
    """The number of the reset whose release the event is placed after, or None."""
    key = event.fields.get("key")
    return None if key is None else key[0]


def mdio_polls(events):
    """The testbench's poll of MDIO_STATUS after each frame and its read of MDIO_COMMAND.

    The poll comes one frame time after the write is answered, which is within a
    command time of its start, so the pair is held within three command times.
    """
    polls = []
    for event in events:
        if event.kind in ("mdio_write", "mdio_read"):
            poll = HostEvent("mdio_poll", event.t + MDIO_FRAME_NS, {"access": event}, event.order)
            polls.append(poll)
    return polls


def schedule(events):
    """Serve host events one at a time in time order, and set when each lands at the latest.

    A command of the case never waits for another. A recipe that puts one inside
    the time that the event before it can hold the bus is refused. An event
    placed after a reset's release can go out within its spread of its time.
    """
    events = events + mdio_polls(events)
    case = [e.t for e in events if e.kind in HOST_KINDS]
    busy = -math.inf
    holder = None
    for event in sorted(events, key=lambda e: (e.t, e.order)):
        release = follows(event)
        earliest, limit = event.t - event.spread, busy
        if release is not None and holder is not None and holder.kind in HOST_KINDS and follows(holder) == release:
            # Both follow the same release, so they move together.
            earliest, limit = event.t, holder.t + bus_ns(holder)
        if event.kind in ("probe_before", "probe_during"):
            clear = PROBE_CLEAR_NS[event.spec["domain"]]
            near = any(event.t < t < event.t + clear for t in case)
            if near or busy > earliest:
                event.dropped = True
                if not near and event.t + bus_ns(event) > busy:
                    # The testbench sends it all the same when the command ahead ends early.
                    busy = event.t + bus_ns(event)
                    holder = event
                continue
        if earliest < limit and event.kind in HOST_KINDS:
            raise CaseError(f"{describe(event)} comes before {describe(holder)} can have ended at "
                            f"{limit:.0f} ns; it holds the host bus for up to {limit - holder.start:.0f} ns")
        event.start = max(event.t, busy)
        event.end = max(event.t + event.spread, busy) + bus_ns(event)
        event.latest = event.start + WRITE_SPREAD_NS[1]
        busy = event.end
        holder = event
    return sorted((e for e in events if not e.dropped), key=lambda e: (e.t, e.order))


def response(command, tag, status, extra=0, data=0):
    return bytes([command, tag & 0xFF, status, extra]) + (data & 0xFFFFFFFF).to_bytes(4, "big")


class CoreState:
    """Whether a register command issued at t is served, refused or either."""

    def __init__(self, timeline):
        self.resets = timeline.core_resets

    def outcome(self, lo, hi):
        served = refused = False
        for start, end in self.resets:
            if hi < start - 100.0 or lo > end + CORE_STATE_NS + 100.0:
                continue
            if lo > start + 100.0 and hi < end:
                refused = True
            else:
                served = refused = True
        if not refused:
            return "served"
        return "either" if served else "refused"


def mdio_command(phy, register, data):
    """MDIO_COMMAND value of an access, the PHY and register numbers cut to their fields."""
    value = MDIO_PHY.insert(0, phy & MDIO_PHY.mask >> MDIO_PHY.low)
    value = MDIO_REGISTER.insert(value, register & MDIO_REGISTER.mask >> MDIO_REGISTER.low)
    return MDIO_DATA.insert(value, data)


class Mdio:
    """Management frames, the PHY registers as written, and the MDIO registers."""

    def __init__(self, timeline, host_events):
        self.timeline = timeline
        self.registers = timeline.registers
        self.ops = [e for e in host_events if e.kind in ("mdio_write", "mdio_read")]
        self.phy = {}
        previous_end = -math.inf
        for op in self.ops:
            phy, reg = op.spec["phy"], op.spec["reg"]
            if op.start < previous_end + 2000.0:
                raise Ambiguous(f"MDIO access at {op.t:.0f} ns starts before the previous frame surely ended")
            op.fields["end_lo"] = op.start + MDIO_FRAME_NS
            op.fields["end_hi"] = op.latest + MDIO_FRAME_NS + 1000.0
            previous_end = op.fields["end_hi"]
            for start, end in timeline.core_resets:
                if op.start - 1000.0 < end and start < previous_end:
                    raise Ambiguous(f"MDIO access at {op.t:.0f} ns meets a core reset")
            self._phy_reset(op)
            if op.kind == "mdio_write":
                data = op.spec["data"] & MDIO_DATA.mask >> MDIO_DATA.low
                op.fields["command"] = mdio_command(phy, reg, data)
                if phy in MDIO_PHYS:
                    self.phy[(phy, reg)] = data
            else:
                op.fields["command"] = MDIO_READ.insert(mdio_command(phy, reg, 0), 1)
                if "expect" in op.spec:
                    value = op.spec["expect"] & 0xFFFF
                elif phy not in MDIO_PHYS:
                    value = 0xFFFF
                elif (phy, reg) in self.phy:
                    value = self.phy[(phy, reg)]
                else:
                    value = phy_reset_value(phy, reg)
                op.fields["value"] = value

    def _phy_reset(self, op):
        """Forget written PHY registers after a PHY_CONTROL hold, and refuse access during one."""
        writes = sorted(self.registers.writes.get(PHY_CONTROL, []))
        for lo, hi, data in writes:
            if PHY_RESET.extract(data) and hi < op.start:
                self.phy.clear()
        if PHY_RESET.extract(self.registers.value(PHY_CONTROL, op.start)) \
                or PHY_RESET.extract(self.registers.value(PHY_CONTROL, op.fields["end_hi"])):
            raise Ambiguous(f"MDIO access at {op.t:.0f} ns while PHY_CONTROL holds the PHYs in reset")
        self.registers.check_stable(PHY_CONTROL, op.start, op.fields["end_hi"], f"MDIO access at {op.t:.0f} ns",
                                    PHY_RESET.mask)

    def _since_reset(self, lo, hi, what):
        """The accesses since the last core reset before a read; a read that meets a reset is refused."""
        since = self.registers.epoch_start(lo)
        if self.registers.epoch_start(hi + 100.0) != since or any(
                start - 100.0 <= hi and end + 100.0 >= lo for start, end in self.timeline.core_resets):
            raise Ambiguous(f"{what} read meets a core reset")
        return [op for op in self.ops if op.start >= since]

    def command_register(self, lo, hi):
        """The last command that started a frame since the last core reset, which clears the register."""
        value = 0
        for op in self._since_reset(lo, hi, "MDIO_COMMAND"):
            if op.start - 100.0 <= hi and op.latest + 100.0 >= lo:
                raise Ambiguous("MDIO_COMMAND read meets an MDIO access")
            if op.latest < lo:
                value = op.fields["command"]
        return value

    def status_register(self, lo, hi):
        """Busy, read data valid and read data; a core reset clears all three."""
        busy = False
        valid = 0
        data = 0
        for op in self._since_reset(lo, hi, "MDIO_STATUS"):
            edges = ((op.start, op.latest), (op.fields["end_lo"], op.fields["end_hi"]))
            if any(a - 100.0 <= hi and b + 100.0 >= lo for a, b in edges):
                raise Ambiguous("MDIO_STATUS read meets the start or end of an MDIO frame")
            if op.latest < lo and hi < op.fields["end_lo"]:
                busy = True
            if op.fields["end_hi"] < lo:
                valid = int(op.kind == "mdio_read")
                if op.kind == "mdio_read":
                    data = op.fields["value"]
            elif op.latest < lo:
                valid = 0
        return MDIO_BUSY.insert(MDIO_VALID.insert(MDIO_READ_DATA.insert(0, data), valid), int(busy))

    def busy_at(self, lo, hi):
        for op in self.ops:
            if op.latest + 100.0 < lo and hi < op.fields["end_lo"] - 100.0:
                return True
            if op.start - 100.0 <= hi and op.fields["end_hi"] + 100.0 >= lo:
                raise Ambiguous("a write to MDIO_COMMAND meets the edge of an MDIO frame")
        return False


class Host:
    """Expected results of the host events of one case."""

    def __init__(self, scenario, result, events):
        self.scenario = scenario
        self.result = result
        self.timeline = scenario.timeline
        self.events = events
        self.core = CoreState(self.timeline)
        self.mdio = Mdio(self.timeline, events)
        self._check_usb_resets()
        self._check_mdio_command_writes()

    def _check_usb_resets(self):
        for event in self.events:
            if event.kind.startswith("probe"):
                continue
            for start, end in self.timeline.usb_resets:
                if event.start < end + 2 * USB_NS and start < event.end + 200.0:
                    raise Ambiguous(f"host {event.kind} at {event.t:.0f} ns meets a usb reset")

    def _check_mdio_command_writes(self):
        for event in self.events:
            if event.kind == "write" and event.fields.get("address") == MDIO_COMMAND:
                if not self.mdio.busy_at(event.start, event.latest):
                    raise Ambiguous("a raw write to MDIO_COMMAND would start a frame; use an MDIO event")

    # register reads

    def register_value(self, address, lo, hi):
        """(value, mask) that a register read landing within [lo, hi] returns."""
        timeline = self.timeline
        registers = timeline.registers
        result = self.result
        if self.core.outcome(lo, hi + HOST_COMMAND_NS) != "served":
            raise Ambiguous(f"register read at {lo:.0f} ns meets a core reset")
        if address == ID:
            return 0x444C5258, 0xFFFFFFFF
        if address == CONFIG:
            return result.blocks, 0xFFFFFFFF
        if address == STATUS:
            return self._status(lo, hi)
        if address == SYMBOL_NEXT and registers.writes.get(address):
            raise Ambiguous("SYMBOL_NEXT reads are only modelled without writes")
        if address in (CONTROL, T_GUARD, SYMBOL_NEXT, UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW, TRACE_CONTROL, PHY_CONTROL) \
                or GAIN_BASE <= address < GAIN_END or PHASE_BASE <= address < PHASE_END:
            registers.check_stable(address, lo, hi, f"register read at {lo:.0f} ns")
            return registers.value(address, lo), 0xFFFFFFFF
        if address == DOMAIN_RESET:
            return 0, 0xFFFFFFFF
        if address == TRACE_STATUS:
            return result.trace.status_register(lo, hi)
        if address == TRACE_WORDS:
            return result.trace.words_register(lo, hi), 0xFFFFFFFF
        if address == MDIO_COMMAND:
            return self.mdio.command_register(lo, hi), 0xFFFFFFFF
        if address == MDIO_STATUS:
            return self.mdio.status_register(lo, hi), 0xFFFFFFFF
        if address == OUTPUT_MODE or address == LANE_STATUS or trim_pair(address) is not None:
            return timeline.lanes.register(address, lo, hi)
        if PORT_COUNTER_BASE <= address < GLOBAL_COUNTERS_END:
            if address in result.counters:
                if address in result.ambiguous_counters:
                    raise Ambiguous(f"counter {address:#05x} is not well defined")
                return result.counter_events.value_at(address, lo, hi), 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def _status(self, lo, hi):
        timeline = self.timeline
        value = 0
        for port in range(NUM_PORTS):
            states = {timeline.lost_at(port, t) for t in (lo - MARGIN_NS, hi + MARGIN_NS)}
            if len(states) > 1:
                raise Ambiguous(f"STATUS read meets a change of port {port}")
            if not states.pop():
                value |= 1 << PORT_UP.low + port
        # usb_order_fault stays clear, because the testbench's bridge never takes a byte out of order
        known = PORT_UP.mask | USB_ORDER_FAULT.mask
        release = max([end for start, end in timeline.core_resets if end <= lo] or [0.0])
        if release + CLEAR_MAX_NS < lo:
            value |= STORE_READY.mask
        elif hi > release + CLEAR_MIN_NS:
            return value, known
        return value, known | STORE_READY.mask

    # raw commands

    def command_response(self, event):
        """The eight response bytes of a raw command."""
        body = bytes.fromhex(event.spec["bytes"]).lstrip(b"\x00")
        if len(body) != 8:
            raise Ambiguous(f"command at {event.t:.0f} ns has {len(body)} bytes after its zero padding")
        command, tag = body[0], body[1]
        lo, hi = event.start, event.start + COMMAND_DECISION_NS
        if command in (READ_COMMAND, WRITE_COMMAND):
            outcome = self.core.outcome(lo, hi)
            if outcome == "refused":
                return response(command + 0x10, tag, 1)
            if outcome == "either":
                raise Ambiguous(f"command at {event.t:.0f} ns meets a core reset, where two responses are "
                                "allowed; the testbench sends such commands itself")
            if command == WRITE_COMMAND:
                raise Ambiguous("a raw register write that the core serves must be a write event")
            value, mask = self.register_value(int.from_bytes(body[2:4], "big"), lo, hi)
            if mask != 0xFFFFFFFF:
                raise Ambiguous("a raw register read must have a fully known value")
            return response(0xB1, tag, 0, 0, value)
        if command == TRACE_COMMAND:
            first = int.from_bytes(body[2:5], "big")
            count = int.from_bytes(body[5:8], "big")
            ready = self.result.trace.readiness.ready(lo, hi + STREAM_FIRST_WORD_NS, "trace read command")
            if not ready:
                return response(0xB3, tag, 1)
            if first + count > DEVICE_WORDS:
                return response(0xB3, tag, 3)
            raise Ambiguous("a trace read that streams words must be a trace_read event")
        return response(UNKNOWN_RESPONSE, tag, 2, command)

    # trace reads

    def trace_stream(self, event):
        """Stream status and the content that a trace read returns."""
        trace = self.result.trace
        first = event.spec["first"]
        lo = event.start
        if not trace.readiness.ready(lo, event.latest + STREAM_FIRST_WORD_NS, "trace read"):
            raise Ambiguous("a trace read that gets status 1 must be a command event")
        content = trace.content_at(lo)
        if content is None and event.spec["count"] == 0:
            return None, first, 0, 0
        if content is None:
            raise Ambiguous(f"trace read at {lo:.0f} ns finds no capture in the SDRAM")
        final = trace.final_words(content, lo)
        if first < 0:
            first += final
        count = event.spec["count"]
        if count == "final":
            count = final - first
            if event.start + stream_ns(count) > event.end:
                raise Ambiguous(f"trace read of {count} words at {lo:.0f} ns takes longer than its busy_us")
        if first + count > final:
            raise Ambiguous(f"trace read at {lo:.0f} ns asks for words up to {first + count}, "
                            f"but only {final} are surely written")
        if first + count > DEVICE_WORDS:
            raise Ambiguous("an out-of-range trace read must be a command event")
        status = 0
        stream_end = event.start + stream_ns(count)
        for start, end in trace.sdram_resets:
            if start < lo - 100.0 or start > stream_end + 1000.0:
                continue
            if start > event.latest + STREAM_FIRST_WORD_NS and start < lo + count * STREAM_MIN_NS_PER_WORD - 1000.0:
                status = 1
            else:
                raise Ambiguous(f"sdram reset at {start:.0f} ns meets the trace read at {lo:.0f} ns "
                                "at no well-defined point")
        return content, first, count, status
