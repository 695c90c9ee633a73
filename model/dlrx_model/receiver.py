# Receiver event model

import bisect
from dataclasses import dataclass, field

from . import frame as eth
from . import lvds
from .arith import complex_gain, expand, split_gain
from .grid import GRID_SIZES, NUM_LAYERS, NUM_PORTS, PHASE_ENTRIES, SYMBOL_RANGE, rank, res_per_layer, word, split_word
from .section import HEADER_BYTES, MalformedSection, decode_sections
from .status import count_windows, status_frames
from .timing import (Ambiguous, ParseClock, RxClock, frame_costs, skip_cost_cycles,
                     BRIDGE_BYTES, CLEAR_MAX_NS, CLEAR_MIN_NS, CORE_NS, COUNTER_LAG_NS, INBAND_IGNORED_NS,
                     INBAND_LOSS_NS, LATENCY_SCLK, LOSS_SPREAD_NS, MARGIN_NS, MAX_FRAME_WIRE,
                     MIN_INTERVAL_CORE, MIN_INTERVAL_SCLK, MIN_STROBE_WIDTH, PARSE_SLACK_NS,
                     READY_SPREAD_NS, RESET_SYNC_EDGES, RGMII_NS, SCLK_NS, STROBE_SYNC_SCLK,
                     TAKE_NOMINAL_NS, TAKE_SPREAD_NS, T_GUARD_MAX, T_GUARD_MIN, T_GUARD_RESET,
                     WRITE_SPREAD_NS)
from .lanes import CHIP_TAP_SCLK, NORMAL, OUTPUT_MODE, Lanes
from .trace import DEFAULT_INIT_CYCLES, DEVICE_WORDS, Trace

# registers
ID = 0x000
CONFIG = 0x004
CONTROL = 0x008
STATUS = 0x00C
T_GUARD = 0x010
SYMBOL_NEXT = 0x014
UNIT_ADDRESS_HIGH = 0x018
UNIT_ADDRESS_LOW = 0x01C
DOMAIN_RESET = 0x020
TRACE_CONTROL = 0x024
TRACE_STATUS = 0x028
TRACE_WORDS = 0x02C
MDIO_COMMAND = 0x030
MDIO_STATUS = 0x034
PHY_CONTROL = 0x038
GAIN_BASE = 0x040
PHASE_BASE = 0x100
PORT_COUNTER_BASE = 0x200
GLOBAL_COUNTER_BASE = 0x400

PORT_COUNTERS = ["FRAMES_GOOD", "FRAMES_DROPPED", "FRAMES_OVERFLOW", "SEQUENCE_GAPS",
                 "SECTIONS_ACCEPTED", "SECTIONS_LATE", "SECTIONS_EARLY", "SECTIONS_NOT_ACCEPTING",
                 "SECTIONS_MALFORMED", "OVERLAPS", "LINK_LOSSES", "RES_WRITTEN"] \
    + [f"MALFORMED_{code}" for code in range(1, 12)]
GLOBAL_COUNTERS = ["STROBES_HONOURED", "STROBE_IGNORED", "STROBE_DURING_CLEAR", "FRAMER_MISS",
                   "STORE_OVERRUN", "SYMBOLS_SENT", "TRACE_RECORDS", "TRACE_DROPPED",
                   "OUTPUT_FIFO_OVERFLOW", "STROBES_NOT_NORMAL"]

RESET_VALUES = {ID: 0x444C5258, CONTROL: 0xF, T_GUARD: T_GUARD_RESET, SYMBOL_NEXT: 0,
                UNIT_ADDRESS_HIGH: 0x0244, UNIT_ADDRESS_LOW: 0x4C525800, TRACE_CONTROL: 0,
                MDIO_COMMAND: 0, PHY_CONTROL: 0, OUTPUT_MODE: 0}
for _p in range(NUM_PORTS):
    for _l in range(NUM_LAYERS):
        RESET_VALUES[GAIN_BASE + 16 * _p + 4 * _l] = 0x40000000
for _i in range(PHASE_ENTRIES):
    RESET_VALUES[PHASE_BASE + 4 * _i] = 0x40000000

RESET_DOMAINS = ("core", "lvds", "tx", "sdram", "usb") + tuple(f"rx{p}" for p in range(NUM_PORTS))

ACCEPTED = "accepted"
LATE = "late"
EARLY = "early"
NOT_ACCEPTING = "not_accepting"
MALFORMED = "malformed"
DISCARDED = "discarded"


def config_value(blocks):
    return blocks


def port_counter_address(port, name):
    return PORT_COUNTER_BASE + 128 * port + 4 * PORT_COUNTERS.index(name)


def global_counter_address(name):
    return GLOBAL_COUNTER_BASE + 4 * GLOBAL_COUNTERS.index(name)


def counter_name(address):
    if address >= GLOBAL_COUNTER_BASE:
        return GLOBAL_COUNTERS[(address - GLOBAL_COUNTER_BASE) // 4]
    port, offset = divmod(address - PORT_COUNTER_BASE, 128)
    return f"{PORT_COUNTERS[offset // 4]}[{port}]"


@dataclass
class Slot:
    """One honoured strobe as seen at the LVDS pins."""
    index: int
    cycle: int
    width: int
    sequence: int
    edge_ns: float
    take_ns: float
    take_lo: float
    take_hi: float
    taken: bool = True
    during_clear: bool = False
    too_soon: bool = False
    epoch: int = 0
    symbol: int = None
    dontcare: bool = False
    dontcare_reason: str = ""
    missed: int = 0
    stored: dict = None
    readout_end_ns: float = 0.0
    framing_start_ns: float = 0.0
    framing_end_ns: float = 0.0
    grid: list = None
    mode: int = NORMAL

    @property
    def discarded(self):
        """The strobe is honoured while the applied output mode is not normal."""
        return self.mode != NORMAL

    @property
    def kind(self):
        if self.dontcare:
            return "dontcare"
        if self.discarded:
            return "discard"
        return "symbol" if self.taken else "miss"


@dataclass
class SectionOutcome:
    port: int
    frame: int
    index: int
    section_id: int
    symbol: int
    outcome: str
    code: int = 0
    target_slot: int = None
    parse_lo: float = 0.0
    parse_hi: float = 0.0
    res: int = 0
    data: bytes = b""
    done_ns: float = 0.0
    gain: tuple = None
    gain_changes_inside: int = 0


@dataclass
class FrameOutcome:
    port: int
    index: int
    start_ns: float
    end_ns: float
    verdict: str
    sequence: int = None


@dataclass
class Result:
    blocks: int
    slots: list
    counters: dict
    ambiguous_counters: dict
    sections: list
    frames: list
    duration_ns: float
    windows: dict = None
    status_frames: list = None
    trace: object = None
    counter_events: object = None

    def counter(self, name, port=None):
        address = global_counter_address(name) if port is None else port_counter_address(port, name)
        return self.counters[address]


@dataclass
class _Episode:
    stop_ns: float
    loss_ns: float
    loss_lo: float
    loss_hi: float
    start_ns: float = None
    ready_ns: float = None
    ready_lo: float = None
    ready_hi: float = None
    join_slot: int = None
    join_ns: float = None
    end_ns: float = None
    release_lo: float = None
    release_hi: float = None
    counted: bool = True

    def lost_at(self, t):
        """Whether the port counts as lost at t, joined or reset ports being up."""
        ends = [x for x in (self.join_ns, self.end_ns) if x is not None]
        return self.loss_ns <= t < min(ends, default=float("inf"))


@dataclass
class _PortEvents:
    clock: RxClock = None
    frames: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    links: list = field(default_factory=list)


class Receiver:
    """Event model of the whole receiver, from RGMII pins to LVDS pins and counters."""

    def __init__(self, blocks=128, duration_ns=1e6, trace_capacity=DEVICE_WORDS,
                 sdram_init_cycles=DEFAULT_INIT_CYCLES):
        if blocks not in GRID_SIZES:
            raise ValueError(f"blocks must be one of {GRID_SIZES}")
        self.blocks = blocks
        self.duration_ns = duration_ns
        self.trace_capacity = trace_capacity
        self.sdram_init_cycles = sdram_init_cycles
        self.ports = [_PortEvents(clock=RxClock(0, 0, duration_ns)) for _ in range(NUM_PORTS)]
        self.strobes = []
        self.resets = []
        # strobes whose snapshot the testbench times to the first tx cycle after a tx reset ends
        self.placed_snapshots = set()
        self.writes = []
        self.write_stalls = []
        self.tap_sclk = CHIP_TAP_SCLK
        # A recipe can set a smaller margin for header checks against strobes and cutoffs.
        self.section_margin_ns = MARGIN_NS
        self._timeline = None

    # event input

    def set_ppm(self, port, ppm_start, ppm_end=None):
        self.ports[port].clock = RxClock(ppm_start, ppm_start if ppm_end is None else ppm_end,
                                         self.duration_ns)
        self._timeline = None

    def add_frame(self, port, start_ns, data, error_byte=None, spread_ns=0.0, follows=None):
        """A frame that starts at start_ns, or within spread_ns of it when it follows a reset's release.

        A frame that follows an rx reset ending at follows is placed by the testbench so that the MAC sees
        its first byte in its first cycle out of reset, and it is received whole.
        """
        self.ports[port].frames.append((start_ns, bytes(data), error_byte, spread_ns, follows))

    def add_clock_stop(self, port, t_ns):
        self.ports[port].stops.append(t_ns)
        self._timeline = None

    def add_clock_start(self, port, t_ns):
        self.ports[port].starts.append(t_ns)
        self._timeline = None

    def add_link_status(self, port, t_ns, up):
        self.ports[port].links.append((t_ns, bool(up)))
        self._timeline = None

    def add_strobe(self, sclk_cycle, width=4):
        self.strobes.append((int(sclk_cycle), int(width)))
        self._timeline = None

    def add_reset(self, domain, t_ns, duration_ns):
        if domain not in RESET_DOMAINS:
            raise ValueError(f"unknown reset domain {domain}")
        self.resets.append((domain, t_ns, t_ns + duration_ns))
        self._timeline = None

    def add_write_stall(self, t_ns, duration_ns):
        """The SDRAM controller takes no write burst from t_ns for duration_ns."""
        self.write_stalls.append((t_ns, t_ns + duration_ns))

    def add_write(self, t_ns, address, data, latest_ns=None):
        """A register write issued at t_ns, landing by latest_ns (default: the usual spread)."""
        if latest_ns is None:
            latest_ns = t_ns + WRITE_SPREAD_NS[1]
        self.writes.append((t_ns, address, data & 0xFFFFFFFF, latest_ns))
        self._timeline = None

    # timeline of strobes, core resets and port states

    def timeline(self):
        if self._timeline is None:
            self._timeline = _Timeline(self)
        return self._timeline

    def outcome(self, port, symbol, lo, hi):
        """Outcome and target slot of a well-formed section parsed in [lo, hi]."""
        return self.timeline().section_outcome(port, symbol, lo, hi)

    # full run

    def run(self):
        timeline = self.timeline()
        counters = _Counters(timeline)
        sections = []
        frames = []
        writes = {}
        for port in range(NUM_PORTS):
            _PortRun(self, timeline, port, counters, sections, frames, writes).run()
        slots = _readout(self, timeline, writes, counters)
        timeline.count_strobes(counters)
        windows = count_windows(timeline, sections)
        frames_out = status_frames(timeline, windows)
        trace = Trace(timeline, sections, windows, counters, timeline.sdram_resets, self.trace_capacity,
                      self.sdram_init_cycles, sorted(self.write_stalls))
        values, ambiguous = counters.final()
        return Result(self.blocks, slots, values, ambiguous, sections, frames, self.duration_ns,
                      windows, frames_out, trace, counters)


class _Registers:
    """Register values over time, reset by every core reset."""

    def __init__(self, writes, core_resets):
        self.core_resets = core_resets
        self.writes = {}
        for t, address, data, latest in sorted(writes):
            lo, hi = t + WRITE_SPREAD_NS[0], latest
            for start, end in core_resets:
                if lo < end + 4 * CORE_NS and hi > start:
                    raise Ambiguous(f"register write at {t:.0f} ns meets a core reset")
            self.writes.setdefault(address, []).append((lo, hi, data))

    def epoch_start(self, t):
        start = 0.0
        for reset_start, end in self.core_resets:
            if end <= t:
                start = end
        return start

    def value(self, address, t):
        since = self.epoch_start(t)
        value = RESET_VALUES.get(address, 0)
        for lo, hi, data in self.writes.get(address, []):
            if lo >= since and (lo + hi) / 2 <= t:
                value = data
        if address == T_GUARD:
            value = min(max(value, T_GUARD_MIN), T_GUARD_MAX)
        return value

    def check_stable(self, address, lo, hi, what, mask=0xFFFFFFFF):
        """Raise when a write that changes the masked bits may land within [lo, hi]."""
        for write_lo, write_hi, data in self.writes.get(address, []):
            if write_lo <= hi + MARGIN_NS and write_hi >= lo - MARGIN_NS:
                before = self.value(address, write_lo - 1.0)
                if (before ^ data) & mask:
                    raise Ambiguous(f"write to {address:#05x} at {write_lo:.0f} ns is too close to {what}")

    def boundaries(self, address):
        return [(lo, hi) for lo, hi, _ in self.writes.get(address, [])]


class _Timeline:
    def __init__(self, receiver):
        self.receiver = receiver
        self.blocks = receiver.blocks
        # boundaries and acceptance flags of each port, kept once the timeline is complete
        self._spots = {}
        self._flags = {}
        self.core_resets = sorted((s, e) for d, s, e in receiver.resets if d == "core")
        self.lvds_resets = sorted((s, e) for d, s, e in receiver.resets if d == "lvds")
        self.rx_resets = [sorted((s, e) for d, s, e in receiver.resets if d == f"rx{p}")
                          for p in range(NUM_PORTS)]
        self.tx_resets = sorted((s, e) for d, s, e in receiver.resets if d == "tx")
        self.sdram_resets = sorted((s, e) for d, s, e in receiver.resets if d == "sdram")
        self.usb_resets = sorted((s, e) for d, s, e in receiver.resets if d == "usb")
        self.registers = _Registers(receiver.writes, self.core_resets)
        self.ignored = []
        self.slots = self._strobes()
        self._core()
        self.taken = [slot for slot in self.slots if slot.taken]
        self.take_times = [slot.take_ns for slot in self.taken]
        self.episodes = [self._port_episodes(p) for p in range(NUM_PORTS)]
        self.lanes = Lanes(self, receiver.tap_sclk)

    # strobe decision in lvds_sclk

    def _strobes(self):
        slots = []
        last = None
        last_edge_end = None
        sequence = 0
        pending_lvds = list(self.lvds_resets)
        for cycle, width in sorted(self.receiver.strobes):
            edge_ns = cycle * SCLK_NS
            pulse_end = edge_ns + width * SCLK_NS
            if width < MIN_STROBE_WIDTH:
                raise Ambiguous(f"strobe at sclk {cycle} is narrower than {MIN_STROBE_WIDTH} cycles")
            if last_edge_end is not None and edge_ns - last_edge_end < 2 * SCLK_NS:
                raise Ambiguous(f"strobe at sclk {cycle} follows the previous pulse too closely")
            last_edge_end = pulse_end

            # forget the decision after an lvds reset
            unseen = False
            while pending_lvds and pending_lvds[0][1] + (RESET_SYNC_EDGES + 1) * SCLK_NS <= edge_ns:
                pending_lvds.pop(0)
                last = None
            for start, end in self.lvds_resets:
                if start <= edge_ns and pulse_end <= end:
                    unseen = True
                elif edge_ns < end + (RESET_SYNC_EDGES + 1) * SCLK_NS and pulse_end > start - 2 * SCLK_NS:
                    raise Ambiguous(f"strobe at sclk {cycle} overlaps the edge of an lvds reset")
            if unseen:
                continue

            if last is not None and cycle - last < MIN_INTERVAL_SCLK:
                self.ignored.append(edge_ns)
                continue
            last = cycle
            sequence = (sequence + 1) & 0xFF
            detect = (cycle + STROBE_SYNC_SCLK) * SCLK_NS
            slot = Slot(index=len(slots), cycle=cycle, width=width, sequence=sequence,
                        edge_ns=edge_ns, take_ns=detect + TAKE_NOMINAL_NS,
                        take_lo=detect + TAKE_SPREAD_NS[0], take_hi=detect + TAKE_SPREAD_NS[1])
            words = lvds.words_per_symbol(self.blocks)
            slot.framing_start_ns = (cycle + STROBE_SYNC_SCLK + LATENCY_SCLK) * SCLK_NS
            slot.framing_end_ns = slot.framing_start_ns + (2 * words + 4) * SCLK_NS
            slot.readout_end_ns = slot.take_hi + (res_per_layer(self.blocks) + 64) * CORE_NS
            self._core_interval(slot, [s for s in slots if not s.too_soon])
            slots.append(slot)
        return slots

    def _core_interval(self, slot, earlier):
        """Drop a strobe that reaches the core sooner than MIN_INTERVAL_CORE after the last one it took.

        Only a strobe honoured right after an lvds reset can come that soon.
        The core counts it in STROBE_IGNORED and the framer misses it."""
        if not earlier:
            return
        previous = earlier[-1]
        if any(previous.take_ns < start < slot.take_hi for start, _ in self.core_resets):
            return

        # The two synchronizations into core_clk can bring the takes two cycles closer or further
        interval = slot.take_ns - previous.take_ns
        limit = MIN_INTERVAL_CORE * CORE_NS
        if interval - 2 * CORE_NS >= limit:
            return
        if interval + 3 * CORE_NS < limit:
            slot.taken = False
            slot.too_soon = True
            return
        raise Ambiguous(f"strobe at sclk {slot.cycle} may reach the core just before or after the minimum "
                        f"interval from the strobe at sclk {previous.cycle}")

    # core side: clear after reset, symbol numbers, slots in flight

    def epoch_of(self, t):
        epoch = 0
        for index, (start, end) in enumerate(self.core_resets):
            if t >= start:
                epoch = index + 1
        return epoch

    def _core(self):
        releases = [(0.0, 0.0)] + self.core_resets
        for slot in self.slots:
            slot.epoch = self.epoch_of(slot.take_ns)
            start, release = releases[slot.epoch]
            if slot.take_hi >= start - CORE_NS and slot.take_lo <= release + RESET_SYNC_EDGES * CORE_NS \
                    and slot.epoch > 0:
                raise Ambiguous(f"strobe of slot {slot.index} meets a core reset")
            if slot.take_hi <= release + CLEAR_MIN_NS and slot.epoch > 0:
                slot.taken = False
                slot.during_clear = True
            elif slot.take_lo < release + CLEAR_MAX_NS:
                raise Ambiguous(f"strobe of slot {slot.index} may come before or after the store "
                                f"clear that follows the reset released at {release:.0f} ns")

        # symbol numbers from SYMBOL_NEXT
        # Only a write that lands before the first taken strobe of an epoch counts. Later
        # writes are ignored, because the filling buffers hold sections of the running numbering.
        for epoch in range(len(releases)):
            taken = [slot for slot in self.slots if slot.epoch == epoch and slot.taken]
            if not taken:
                continue
            first = taken[0]
            writes = [w for w in self.registers.writes.get(SYMBOL_NEXT, [])
                      if self.epoch_of(w[0]) == epoch and w[2] < SYMBOL_RANGE]
            for lo, hi, data in writes:
                if lo - MARGIN_NS / 3 <= first.take_hi and hi + MARGIN_NS / 3 >= first.take_lo:
                    raise Ambiguous(f"SYMBOL_NEXT write at {lo:.0f} ns meets the first strobe after "
                                    f"a reset (slot {first.index})")
            applied = [data for lo, hi, data in writes if hi < first.take_lo]
            symbol = applied[-1] if applied else 0
            for slot in taken:
                slot.symbol = symbol
                symbol = (symbol + 1) % SYMBOL_RANGE

        # slots whose readout or framing meets a reset
        for slot in self.slots:
            for start, end in self.core_resets:
                if start < max(slot.readout_end_ns, slot.framing_end_ns) and end > slot.edge_ns:
                    slot.dontcare = True
                    slot.dontcare_reason = f"core reset at {start:.0f} ns meets its readout"
            for start, end in self.lvds_resets:
                if start < slot.framing_end_ns and end > slot.edge_ns:
                    slot.dontcare = True
                    slot.dontcare_reason = f"lvds reset at {start:.0f} ns meets its framing"

        # misses since the last lvds reset for the symbol header
        missed = 0
        known = True
        previous_edge = -1.0
        for slot in self.slots:
            if any(previous_edge < end < slot.edge_ns for start, end in self.lvds_resets):
                missed = 0
                known = True
            previous_edge = slot.edge_ns
            slot.missed = missed if known else None
            if slot.dontcare:
                known = False
            elif not slot.taken:
                missed += 1

    # outcome of a section

    def cutoff_ns(self, slot, t):
        guard = self.registers.value(T_GUARD, t)
        return slot.take_ns + (MIN_INTERVAL_CORE - guard) * CORE_NS

    def last_take(self, t):
        index = bisect.bisect_right(self.take_times, t) - 1
        return index

    def outcome_at(self, port, symbol, t):
        epoch = self.epoch_of(t)
        index = self.last_take(t)
        if index < 0 or self.taken[index].epoch != epoch:
            return EARLY, None
        slot = self.taken[index]
        distance = (symbol - slot.symbol) % SYMBOL_RANGE
        if distance == 1 and t >= self.cutoff_ns(slot, t):
            return LATE, None
        if distance in (1, 2):
            if distance not in self.accepting(port, t):
                return NOT_ACCEPTING, None
            target = index + distance
            if target < len(self.taken) and self.taken[target].epoch == epoch:
                return ACCEPTED, self.taken[target].index
            return ACCEPTED, None
        if 3 <= distance <= 139:
            return EARLY, None
        return LATE, None

    def boundaries(self, port):
        return list(self._sorted_boundaries(port)[0])

    def _sorted_boundaries(self, port):
        """Boundaries of the port sorted by start, their starts and the longest of them."""
        if port not in self._spots:
            spots = []
            for slot in self.slots:
                spots.append((slot.take_lo, slot.take_hi))
                if slot.taken:
                    cutoff = self.cutoff_ns(slot, slot.take_ns)
                    spots.append((cutoff - (slot.take_ns - slot.take_lo), cutoff + slot.take_hi - slot.take_ns))
            for episode in self.episodes[port]:
                spots.append((episode.loss_lo, episode.loss_hi))
            spots.extend(self.registers.boundaries(T_GUARD))
            spots.sort()
            self._spots[port] = (spots, [lo for lo, _ in spots], max((hi - lo for lo, hi in spots), default=0.0))
        return self._spots[port]

    def boundaries_near(self, port, low, high):
        """The boundaries of the port that meet [low, high]."""
        spots, starts, longest = self._sorted_boundaries(port)
        first = bisect.bisect_left(starts, low - longest)
        last = bisect.bisect_right(starts, high)
        return [(lo, hi) for lo, hi in spots[first:last] if lo <= high and hi >= low]

    def section_outcome(self, port, symbol, lo, hi):
        if lo > hi:
            raise ValueError("parse range is empty")
        # a section parsed after a core reset never saw the time before it
        release = max([end for start, end in self.core_resets if end <= lo] or [0.0])
        margin = self.receiver.section_margin_ns
        window_lo = max(lo - margin, release)
        window_hi = hi + margin
        points = [window_lo, window_hi, (lo + hi) / 2]
        for spot_lo, spot_hi in self.boundaries_near(port, window_lo, window_hi):
            points.extend((spot_lo - 1.0, spot_hi + 1.0))
        outcomes = {self.outcome_at(port, symbol, t) for t in points}
        if len(outcomes) > 1:
            raise Ambiguous(f"port {port} section for symbol {symbol} parsed in "
                            f"[{lo:.0f}, {hi:.0f}] ns has outcomes {sorted(map(str, outcomes))}")
        return outcomes.pop()

    # link loss and rejoin

    def _port_episodes(self, port):
        events = self.receiver.ports[port]
        changes = sorted([(t, "stop") for t in events.stops] + [(t, "start") for t in events.starts]
                         + [(t, "up" if up else "down") for t, up in events.links]
                         + [(t, "reset") for t, _ in self.core_resets]
                         + [(t, "release") for _, t in self.core_resets])
        episodes = []
        running = True
        link = True
        in_reset = False
        up_since = None
        def lose(t):
            if any(t < start <= t + LOSS_SPREAD_NS[1] + 200.0 for start, _ in self.core_resets):
                raise Ambiguous(f"port {port} loss may be seen before or after a core reset")
            episode = self._new_episode(port, t)

            # a port lost again before its join strobe never joins
            previous = episodes[-1] if episodes else None
            if previous and previous.end_ns is None and (previous.join_ns is None
                                                         or previous.join_ns > episode.loss_ns):
                previous.join_slot = None
                previous.join_ns = None
                previous.end_ns = episode.loss_ns
            episodes.append(episode)

        def lost_not_ready(t):
            return bool(episodes) and episodes[-1].ready_ns is None and episodes[-1].end_ns is None

        for number, (t, kind) in enumerate(changes):
            if kind == "stop" and running:
                running = False
                if in_reset:
                    continue
                if lost_not_ready(t):
                    raise Ambiguous(f"port {port} stops again before it was ready to rejoin")
                lose(t)
                up_since = None
            elif kind == "start" and not running:
                running = True
                if in_reset:
                    continue
                episode = episodes[-1]
                if t < episode.loss_hi + MARGIN_NS:
                    raise Ambiguous(f"port {port} clock restarts before its loss is certain")
                episode.start_ns = t
                up_since = t if link else None
            elif kind == "down":
                link = False
                up_since = None
                if running and not in_reset:
                    # In-band link down for 64 core cycles is a loss, a shorter dip is ignored.
                    recovery = [c for c, k in changes[number + 1:] if k in ("up", "reset")]
                    dip = (recovery[0] if recovery else float("inf")) - t
                    waiting = bool(episodes) and episodes[-1].ready_ns is not None \
                        and episodes[-1].end_ns is None and episodes[-1].join_ns is not None \
                        and episodes[-1].join_ns > t
                    if INBAND_IGNORED_NS < dip < INBAND_LOSS_NS:
                        raise Ambiguous(f"port {port} link is down for {dip:.0f} ns, too close to "
                                        "the 64 cycles that make a loss")
                    if dip <= INBAND_IGNORED_NS:
                        if waiting:
                            raise Ambiguous(f"port {port} link dips while the port waits to join")
                    elif not lost_not_ready(t):
                        lose(t)
            elif kind == "up":
                link = True
                if running and up_since is None and not in_reset:
                    up_since = t
            elif kind == "reset":
                # A core reset puts the port up, so a loss in progress ends here.
                in_reset = True
                up_since = None
                if episodes and episodes[-1].end_ns is None and episodes[-1].join_ns is None:
                    episode = episodes[-1]
                    episode.end_ns = t
                    if episode.release_lo is None:
                        episode.release_lo = episode.release_hi = t
            elif kind == "release":
                in_reset = False
                if running and not link:
                    raise Ambiguous(f"port {port} shows link down when a core reset ends")
                if running:
                    up_since = t if link else None
                else:
                    # A port without a clock is lost again, uncounted, after the release.
                    episode = self._new_episode(port, t)
                    episode.counted = False
                    episodes.append(episode)

            # ready once the link has been up long enough without a break
            if not episodes or episodes[-1].ready_ns is not None or episodes[-1].end_ns is not None \
                    or not running or in_reset or up_since is None:
                continue
            ready_lo = up_since + READY_SPREAD_NS[0]
            ready_hi = up_since + READY_SPREAD_NS[1]
            breaks = [c for c, k in changes[number + 1:] if k in ("stop", "down", "reset")]
            if breaks and breaks[0] <= ready_hi:
                if breaks[0] >= ready_lo:
                    raise Ambiguous(f"port {port} link breaks just as it becomes ready to rejoin")
                continue
            self._set_ready(port, episodes[-1], up_since)
        return episodes

    def _new_episode(self, port, t):
        episode = _Episode(stop_ns=t, loss_ns=t + sum(LOSS_SPREAD_NS) / 2,
                           loss_lo=t + LOSS_SPREAD_NS[0], loss_hi=t + LOSS_SPREAD_NS[1])
        for slot in self.taken:
            if slot.take_hi >= episode.loss_lo - 200.0 and slot.take_lo <= episode.loss_hi + 200.0:
                raise Ambiguous(f"port {port} loss is seen too close to slot {slot.index}")
        return episode

    def _set_ready(self, port, episode, up_since):
        episode.ready_lo = up_since + READY_SPREAD_NS[0]
        episode.ready_hi = up_since + READY_SPREAD_NS[1]
        episode.ready_ns = (episode.ready_lo + episode.ready_hi) / 2
        episode.release_lo = episode.ready_lo
        episode.release_hi = episode.ready_hi
        epoch = self.epoch_of(episode.ready_hi)
        for slot in self.taken:
            if slot.take_hi >= episode.ready_lo - MARGIN_NS / 3 and slot.take_lo <= episode.ready_hi + MARGIN_NS / 3:
                raise Ambiguous(f"port {port} becomes ready to rejoin too close to slot {slot.index}")
            if slot.take_lo > episode.ready_hi:
                if slot.epoch == epoch:
                    episode.join_slot = slot.index
                    episode.join_ns = slot.take_ns
                break

    def lost_at(self, port, t):
        return any(episode.lost_at(t) for episode in self.episodes[port])

    def accepting(self, port, t):
        """Distances that the port accepts at t, from its distance-1 and distance-2 flags."""
        epoch = self.epoch_of(t)
        key = (port, self.last_take(t), epoch)
        if key not in self._flags:
            self._flags[key] = self._accepting(port, t, epoch)
        return self._flags[key]

    def _accepting(self, port, t, epoch):
        joins = {episode.join_slot for episode in self.episodes[port]}
        near = far = False
        first = True
        for slot in self.taken[:self.last_take(t) + 1]:
            if slot.epoch != epoch:
                continue

            # shift the flags, except at the first strobe after a reset, which opens both windows
            if slot.index in joins:
                near, far = False, True
            else:
                up = not self.lost_at(port, slot.take_ns)
                near, far = (up if first else far), up
            first = False
        return tuple(distance for distance, flag in ((1, near), (2, far)) if flag)

    def receive_side_held(self, port, start, end):
        """True when a frame falls wholly in a time the port's receive side is held."""
        for episode in self.episodes[port]:
            if end <= episode.stop_ns:
                continue
            ready_lo = episode.release_lo if episode.release_lo is not None else float("inf")
            ready_hi = episode.release_hi if episode.release_hi is not None else float("inf")
            if start >= ready_hi + 100.0:
                continue
            if end <= ready_lo - 100.0:
                return True
            raise Ambiguous(f"port {port} frame at {start:.0f} ns meets the end of a link loss")
        return False

    # global counters of the strobe decision

    def count_strobes(self, counters):
        for port, episodes in enumerate(self.episodes):
            for episode in episodes:
                if episode.counted:
                    counters.add(port, "LINK_LOSSES", episode.loss_lo, latest=episode.loss_hi)
        for t in self.ignored:
            counters.add(None, "STROBE_IGNORED", t, latest=t + 200.0)
        for slot in self.slots:
            framer_ns = slot.framing_start_ns
            if slot.discarded:
                counters.add(None, "STROBES_NOT_NORMAL", slot.take_lo, latest=slot.take_hi)
            if slot.dontcare:
                if slot.taken:
                    counters.add(None, "STROBES_HONOURED", slot.take_lo, latest=slot.take_hi)
                if not slot.discarded:
                    counters.unsure(None, "SYMBOLS_SENT", framer_ns, slot.framing_end_ns)
                if any(start < slot.framing_end_ns and end > slot.edge_ns for start, end in self.core_resets):
                    counters.unsure(None, "FRAMER_MISS", framer_ns, slot.framing_end_ns)
                continue
            if slot.taken:
                counters.add(None, "STROBES_HONOURED", slot.take_lo, latest=slot.take_hi)
                if not slot.discarded:
                    counters.add(None, "SYMBOLS_SENT", framer_ns, latest=slot.framing_end_ns)
            elif slot.too_soon:
                counters.add(None, "STROBES_HONOURED", slot.take_lo, latest=slot.take_hi)
                counters.add(None, "STROBE_IGNORED", slot.take_lo, latest=slot.take_hi)
                counters.add(None, "FRAMER_MISS", framer_ns, latest=slot.framing_end_ns)
            else:
                counters.unsure(None, "STROBES_HONOURED", slot.take_ns, slot.take_ns)
                counters.add(None, "STROBE_DURING_CLEAR", slot.take_lo, latest=slot.take_hi)
                counters.add(None, "FRAMER_MISS", framer_ns, latest=slot.framing_end_ns)


class _Counters:
    def __init__(self, timeline):
        self.timeline = timeline
        self.final_epoch = len(timeline.core_resets)
        self.values = {}
        self.ambiguous = {}
        self.events = []
        for port in range(NUM_PORTS):
            for name in PORT_COUNTERS:
                self.values[port_counter_address(port, name)] = 0
        for name in GLOBAL_COUNTERS:
            self.values[global_counter_address(name)] = 0

    def _address(self, port, name):
        return global_counter_address(name) if port is None else port_counter_address(port, name)

    def add(self, port, name, t, amount=1, latest=None):
        address = self._address(port, name)
        epoch = self.timeline.epoch_of(t)
        self.events.append((address, t, t if latest is None else latest, amount, epoch))
        if epoch == self.final_epoch:
            self.values[address] += amount

    def unsure(self, port, name, lo, hi, reason="timing"):
        address = self._address(port, name)
        self.events.append((address, lo, hi, None, self.timeline.epoch_of(hi)))
        if self.timeline.epoch_of(hi) == self.final_epoch:
            self.ambiguous.setdefault(address, reason)

    def value_at(self, address, lo, hi):
        """Counter value read by a command that lands within [lo, hi]; raise if it is open."""
        epoch = self.timeline.epoch_of(lo)
        if self.timeline.epoch_of(hi) != epoch:
            raise Ambiguous(f"read of counter {counter_name(address)} meets a core reset")
        value = 0
        for event_address, event_lo, event_hi, amount, event_epoch in self.events:
            if event_address != address or event_epoch != epoch:
                continue
            if event_lo > hi + MARGIN_NS:
                continue
            if amount is None or event_hi + COUNTER_LAG_NS + MARGIN_NS > lo:
                raise Ambiguous(f"read of counter {counter_name(address)} at {lo:.0f} ns is too close "
                                f"to one of its events at {event_lo:.0f} ns")
            value += amount
        return min(value, 0xFFFFFFFF)

    def final(self):
        return {a: min(v, 0xFFFFFFFF) for a, v in self.values.items()}, dict(self.ambiguous)


class _PortRun:
    """MAC, speed bridge and parser of one port."""

    def __init__(self, receiver, timeline, port, counters, sections, frames, writes):
        self.receiver = receiver
        self.timeline = timeline
        self.port = port
        self.counters = counters
        self.sections = sections
        self.frames = frames
        self.writes = writes
        self.events = receiver.ports[port]
        self.clock = self.events.clock
        self.parse = ParseClock()
        self.expected_sequence = None
        self.epoch = 0

    def run(self):
        previous_end = -1e9
        frames = sorted(self.events.frames, key=lambda f: f[0])
        for index, (start, data, error_byte, spread, follows) in enumerate(frames):
            end = self.clock.after_bytes(start, len(data))
            if start < previous_end + 8 * RGMII_NS:
                raise ValueError(f"port {self.port} frame {index} at {start:.0f} ns overlaps the "
                                 "previous frame")
            previous_end = end + spread
            self._frame(index, start, end, data, error_byte, spread, follows)

    def _visible(self, start, end, follows=None):
        """Whether the MAC and bridge see a frame; raise when that is open."""
        events = self.events
        for stop in events.stops:
            later = [s for s in events.starts if s > stop]
            restart = later[0] if later else float("inf")
            if start < restart and end > stop - 200.0:
                raise Ambiguous(f"port {self.port} frame at {start:.0f} ns meets a clock stop")
        if self.timeline.receive_side_held(self.port, start, end):
            return False
        first_edge = (RESET_SYNC_EDGES + 1) * RGMII_NS * 1.01
        domain_resets = self.timeline.rx_resets[self.port] + self.timeline.core_resets
        for reset_start, reset_end in domain_resets:
            if follows is not None and reset_end == follows and reset_start < start:
                continue
            if reset_start <= start and end <= reset_end:
                return False
            if start < reset_end + first_edge and end > reset_start - 200.0:
                raise Ambiguous(f"port {self.port} frame at {start:.0f} ns meets a reset")
        return True

    def _frame(self, index, start, end, data, error_byte, spread=0.0, follows=None):
        port = self.port
        record = FrameOutcome(port, index, start, end, "unseen")
        self.frames.append(record)
        if not self._visible(start, end, follows):
            return

        # parser and bridge start empty after a core reset
        epoch = self.timeline.epoch_of(start)
        if epoch != self.epoch:
            self.epoch = epoch
            self.parse.reset(self.timeline.core_resets[epoch - 1][1])
            self.expected_sequence = None

        # MAC checks
        registers = self.timeline.registers
        what = f"port {port} frame at {start:.0f} ns"
        registers.check_stable(CONTROL, start, end, what, 1 << port)
        registers.check_stable(UNIT_ADDRESS_HIGH, start, end, what, 0xFFFF)
        registers.check_stable(UNIT_ADDRESS_LOW, start, end, what)
        unit = (registers.value(UNIT_ADDRESS_HIGH, end) & 0xFFFF).to_bytes(2, "big") \
            + registers.value(UNIT_ADDRESS_LOW, end).to_bytes(4, "big")
        verdict, payload = eth.check_frame(data, unit)
        if error_byte is not None:
            verdict = eth.RX_ERROR
        if verdict == eth.GOOD and not registers.value(CONTROL, end) >> port & 1:
            verdict = eth.DISABLED
        record.verdict = verdict
        if verdict != eth.GOOD:
            self.counters.add(port, "FRAMES_DROPPED", end, latest=end + 200.0)
            return
        if self.parse.occupancy(start) + MAX_FRAME_WIRE > BRIDGE_BYTES:
            raise Ambiguous(f"port {port} frame at {start:.0f} ns may find the speed bridge full")
        self.counters.add(port, "FRAMES_GOOD", end, latest=end + 200.0)

        # transport header and sequence
        hi_first = end + PARSE_SLACK_NS + max(0.0, self.parse.done - end)
        code, sequence, section_bytes = eth.check_transport(payload)
        record.sequence = sequence
        if code:
            items = [MalformedSection(code, 0)]
            costs = [skip_cost_cycles(len(payload))]
            self.counters.unsure(port, "SEQUENCE_GAPS", end, end, "transport header is malformed")
            self.expected_sequence = None
        else:
            if self.expected_sequence is None:
                if sequence != 0:
                    self.counters.unsure(port, "SEQUENCE_GAPS", end, end, "first frame after a reset")
            elif sequence != self.expected_sequence:
                self.counters.add(port, "SEQUENCE_GAPS", end, latest=hi_first)
            self.expected_sequence = (sequence + 1) & 0xFF
            items = decode_sections(section_bytes, self.receiver.blocks)
            costs, offsets = frame_costs(items, len(section_bytes))
        bounds = self.parse.frame(end, costs, len(data), offsets if not code else None, spread)
        later_resets = [s for s, e in self.timeline.core_resets if s > end]
        next_reset = later_resets[0] if later_resets else None
        for number, (item, cost, (lo, hi)) in enumerate(zip(items, costs, bounds)):
            if code:
                data = b""
            elif isinstance(item, MalformedSection):
                data = item.header
            else:
                data = section_bytes[offsets[number]:offsets[number] + HEADER_BYTES + item.payload_bytes()]
            self._section(index, number, item, cost, lo, hi, next_reset, bytes(data))

    def _section(self, frame_index, number, item, cost, lo, hi, next_reset, data=b""):
        port = self.port
        timeline = self.timeline
        malformed = isinstance(item, MalformedSection)
        record = SectionOutcome(port, frame_index, number,
                                -1 if malformed else item.section_id,
                                -1 if malformed else item.symbol, MALFORMED if malformed else "",
                                item.code if malformed else 0, None, lo, hi)
        record.data = data
        record.done_ns = hi + cost * CORE_NS
        self.sections.append(record)

        # a core reset may clear the section before or after it is parsed
        if next_reset is not None and hi + MARGIN_NS > next_reset:
            record.outcome = DISCARDED
            if malformed or lo + MARGIN_NS > next_reset:
                return
            outcome, target = timeline.section_outcome(port, item.symbol, lo, next_reset - MARGIN_NS)
            if target is not None and timeline.slots[target].take_ns < next_reset:
                raise Ambiguous(f"port {port} section {item.section_id} may be cleared by the "
                                f"core reset at {next_reset:.0f} ns")
            return

        if malformed:
            self.counters.add(port, "SECTIONS_MALFORMED", lo, latest=hi)
            self.counters.add(port, f"MALFORMED_{item.code}", lo, latest=hi)
            return

        outcome, target = timeline.section_outcome(port, item.symbol, lo, hi)
        record.outcome = outcome
        record.target_slot = target
        name = {ACCEPTED: "SECTIONS_ACCEPTED", LATE: "SECTIONS_LATE", EARLY: "SECTIONS_EARLY",
                NOT_ACCEPTING: "SECTIONS_NOT_ACCEPTING"}[outcome]
        self.counters.add(port, name, lo, latest=hi)
        if outcome != ACCEPTED:
            return
        record.res = item.count * item.carried()
        self.counters.add(port, "RES_WRITTEN", lo, record.res, latest=hi)

        # The section takes its layer gain once, at its header check.
        gain_address = GAIN_BASE + 16 * port + 4 * item.layer
        done = hi + cost * CORE_NS
        registers = timeline.registers
        registers.check_stable(gain_address, lo, hi, f"header check of port {port} section {item.section_id}")
        gi, gq = split_gain(registers.value(gain_address, lo))
        record.gain = (gi, gq)

        # note writes that surely land while the section is expanded
        last_re = lo + record.res / 2 * CORE_NS
        for write_lo, write_hi, value in registers.writes.get(gain_address, []):
            if write_lo > hi + MARGIN_NS and write_hi < last_re and split_gain(value) != (gi, gq):
                record.gain_changes_inside += 1
        # A symbol that no strobe of the case reads out still takes its writes,
        # and they count overlaps, so keep them by epoch and symbol.
        if target is None:
            target = ("unread", timeline.epoch_of(lo), item.symbol)
        entry_rank = rank(item.priority, port)
        order = (port, frame_index, number)
        entries = self.writes.setdefault(target, [])
        for n, param, code_i, code_q in item.res():
            i = expand(item.method, code_i, item.width, param)
            q = expand(item.method, code_q, item.width, param)
            i, q = complex_gain(i, q, gi, gq)
            entries.append((item.layer, n, word(entry_rank, i, q), entry_rank, order, lo, done))


def _readout(receiver, timeline, writes, counters):
    """Merge every slot's writes and apply the phase compensation."""
    size = res_per_layer(receiver.blocks)
    for key, entries in writes.items():
        if isinstance(key, tuple):
            by_re = {}
            for entry in entries:
                by_re.setdefault((entry[0], entry[1]), []).append(entry)
            _count_overlaps(by_re, counters)
    for slot in timeline.slots:
        if not slot.taken:
            continue
        stored = {}
        by_re = {}
        for entry in writes.get(slot.index, []):
            key = (entry[0], entry[1])
            if entry[2] > stored.get(key, 0):
                stored[key] = entry[2]
            by_re.setdefault(key, []).append(entry)
        _count_overlaps(by_re, counters)

        entry = PHASE_BASE + 4 * (slot.symbol % PHASE_ENTRIES)
        timeline.registers.check_stable(entry, slot.take_lo, slot.readout_end_ns,
                                        f"readout of slot {slot.index}")
        c, d = split_gain(timeline.registers.value(entry, slot.take_ns))
        grid = [[(0, 0)] * size for _ in range(NUM_LAYERS)]
        for (layer, n), value in stored.items():
            _, i, q = split_word(value)
            grid[layer][n] = complex_gain(i, q, c, d)
        slot.grid = grid
        slot.stored = stored
    return timeline.slots


def _count_overlaps(by_re, counters):
    for entries in by_re.values():
        if len(entries) < 2:
            continue
        seen = set()
        for entry in sorted(entries, key=lambda e: e[4]):
            _, _, _, entry_rank, order, lo, done = entry
            if entry_rank not in seen:
                seen.add(entry_rank)
                continue
            higher_before = False
            unknown = False
            for other in entries:
                if other[3] <= entry_rank:
                    continue
                if other[4][0] == order[0]:
                    higher_before |= other[4] < order
                elif other[6] + MARGIN_NS < lo:
                    higher_before = True
                elif other[5] <= done + MARGIN_NS:
                    unknown = True
            if higher_before:
                continue

            # The store cannot tell a word of rank 0 and value zero from an empty one,
            # so a write that meets such a word counts no overlap.
            empty = entry_rank == 0 and all(other[2] == 0 for other in entries
                                            if other[4][0] == order[0] and other[4] < order)
            if unknown:
                counters.unsure(order[0], "OVERLAPS", lo, done, "order against a higher rank is open")
            elif not empty:
                counters.add(order[0], "OVERLAPS", lo, latest=done)
