# Trace capture, capture FIFO and SDRAM contents

import heapq
import math
from dataclasses import dataclass, field

from .grid import NUM_PORTS
from .status import OUTCOMES, TAKE_MARGIN_NS, saturate16, window_range
from .register_map import TRACE_CONTROL, TRACE_ENABLE, TRACE_FULL, TRACE_PORT, TRACE_READY, TRACE_RUNNING
from .timing import Ambiguous, CORE_NS

SECTION_RECORD = 1
SYMBOL_RECORD = 2
SYMBOL_RECORD_WORDS = 6
NO_SYMBOL = 511

FIFO_WORDS = 4096
# Words that leave the capture FIFO for the store's staging and accepted bursts while writes are held
STAGED_WORDS = 64
DEVICE_WORDS = 8388608
BURST_WORDS = 8

# SDRAM power-up as the testbench builds it. After INIT_CYCLES the precharge, eight
# refreshes and the mode write take at least 61 cycles, and the controller may add 2.4 us.
SDRAM_NS = 10.0
DEFAULT_INIT_CYCLES = 2000
READY_SPREAD_NS = (600.0, 3000.0)
NOT_READY_SPREAD_NS = (0.0, 100.0)

# The drain is taken as one word per core cycle, below the 1.1 words that the SDRAM
# keeps for the capture at 70% efficiency while a trace read streams.
DRAIN_NS_PER_WORD = CORE_NS

# time references of the decision word after a board or core reset
BOARD_RELEASE_NS = (0.0, 1000.0)
CORE_RELEASE_NS = (0.0, 200.0)
EDGE_MARGIN_NS = TAKE_MARGIN_NS


@dataclass
class Record:
    kind: int
    begin_lo: float
    begin_hi: float
    end_hi: float
    words: list
    order: tuple
    label: str = ""
    data_lo: float = 0.0


@dataclass
class Capture:
    start_lo: float
    start_hi: float
    stop_lo: float
    stop_hi: float
    port: int
    epoch: int


@dataclass
class Content:
    """SDRAM words from word 0, written by one capture from one start or restart."""
    capture: Capture
    opened_lo: float
    opened_hi: float
    closed_lo: float = math.inf
    words: list = field(default_factory=list)
    records: list = field(default_factory=list)
    arrivals: list = field(default_factory=list)
    stopped: bool = False
    settled_ns: float = math.inf
    full: bool = False
    full_ns: float = math.inf
    drops_allowed: bool = False


def first_word(kind, port, section_bytes, length):
    return (kind & 3) << 30 | (port & 3) << 28 | (section_bytes & 0xFFF) << 16 | (length & 0xFFF)


def symbol_record(slot, counts):
    """Six words of the symbol record of a taken slot, counts[port] = (accepted, dropped)."""
    words = [first_word(SYMBOL_RECORD, 0, 0, SYMBOL_RECORD_WORDS),
             (slot.sequence & 0xFF) << 24 | (slot.symbol & 0x1FF)]
    for accepted, dropped in counts:
        words.append(saturate16(accepted) << 16 | saturate16(dropped))
    return words


def decision_word(outcome, code, symbol):
    return (OUTCOMES.index(outcome) & 7) << 29 | (code & 0xF) << 25 | (symbol & 0x1FF) << 16


def section_record(port, data, decision, cycles):
    """Words of a section record, the decision word given as (value, lo, hi)."""
    padded = bytes(data) + bytes(-len(data) % 4)
    body = [int.from_bytes(padded[k:k + 4], "big") for k in range(0, len(padded), 4)]
    length = 2 + len(body)
    return [(first_word(SECTION_RECORD, port, len(data), length), None, None)] \
        + [(word, None, None) for word in body] + [(decision, cycles[0], cycles[1])]


class SdramReadiness:
    """When the core sees the SDRAM initialized, with the spread of each edge."""

    def __init__(self, sdram_resets, init_cycles):
        init = init_cycles * SDRAM_NS
        self.spans = [(-math.inf, -math.inf, init + READY_SPREAD_NS[0], init + READY_SPREAD_NS[1])]
        for start, end in sdram_resets:
            self.spans.append((start + NOT_READY_SPREAD_NS[0], start + NOT_READY_SPREAD_NS[1],
                               end + init + READY_SPREAD_NS[0], end + init + READY_SPREAD_NS[1]))

    def ready(self, lo, hi, what, margin=EDGE_MARGIN_NS):
        ready = True
        for down_lo, down_hi, up_lo, up_hi in self.spans:
            for edge_lo, edge_hi in ((down_lo, down_hi), (up_lo, up_hi)):
                if edge_lo - margin <= hi and edge_hi + margin >= lo:
                    raise Ambiguous(f"{what} meets the edge of the SDRAM ready state at {edge_lo:.0f} ns")
            if down_hi < lo and hi < up_lo:
                ready = False
        return ready

    def up_after(self, t):
        """(lo, hi) of the first time after t at which the SDRAM is ready again, or None."""
        for down_lo, down_hi, up_lo, up_hi in self.spans:
            if down_lo <= t < up_hi:
                return up_lo, up_hi
        return None


class Trace:
    def __init__(self, timeline, sections, windows, counters, sdram_resets, capacity=DEVICE_WORDS,
                 init_cycles=DEFAULT_INIT_CYCLES, write_stalls=()):
        self.timeline = timeline
        self.write_stalls = list(write_stalls)
        self.windows = windows
        self.capacity = capacity
        self.readiness = SdramReadiness(sdram_resets, init_cycles)
        self.sdram_resets = sorted(sdram_resets)
        self.captures = self._captures()
        self.contents = []
        self.straddling = []
        for capture in self.captures:
            self._run(capture, sections, counters)

        # an sdram reset loses the contents, also after the capture has stopped
        for content in self.contents:
            later = [start for start, _ in self.sdram_resets if start > content.opened_lo]
            if later:
                content.closed_lo = min(content.closed_lo, later[0])

    # capture starts and stops from TRACE_CONTROL

    def _captures(self):
        timeline = self.timeline
        writes = sorted(timeline.registers.writes.get(TRACE_CONTROL, []))
        captures = []
        enabled = False
        epoch = 0
        for lo, hi, data in writes:
            if timeline.epoch_of(lo) != epoch:
                epoch = timeline.epoch_of(lo)
                enabled = False
            if TRACE_ENABLE.extract(data) and not enabled:
                captures.append(Capture(lo, hi, math.inf, math.inf, TRACE_PORT.extract(data), epoch))
            elif not TRACE_ENABLE.extract(data) and enabled:
                captures[-1].stop_lo, captures[-1].stop_hi = lo, hi
            enabled = bool(TRACE_ENABLE.extract(data))
        for capture in captures:
            for start, end in timeline.core_resets:
                if capture.start_lo < end and start < capture.stop_hi:
                    raise Ambiguous(f"a core reset at {start:.0f} ns meets the capture started at "
                                    f"{capture.start_lo:.0f} ns")
        return captures

    def _inside(self, capture, lo, hi, what):
        margin = EDGE_MARGIN_NS
        if lo - margin > capture.start_hi and hi + margin < capture.stop_lo:
            return True
        if hi + margin < capture.start_lo or lo - margin > capture.stop_hi:
            return False
        raise Ambiguous(f"{what} begins too close to a TRACE_CONTROL write")

    # records of one capture

    def _records(self, capture, sections):
        timeline = self.timeline
        records = []
        for slot in timeline.taken:
            if not self._inside(capture, slot.take_lo, slot.take_hi, f"symbol record of slot {slot.index}"):
                continue
            counts = []
            for port in range(NUM_PORTS):
                window = self.windows[slot.index][port]
                if not window.exact():
                    raise Ambiguous(f"symbol record of slot {slot.index}: port {port} has header checks "
                                    "too close to a strobe")
                accepted = window.low[0]
                counts.append((accepted, sum(window.low) - accepted))
            words = [(word, None, None) for word in symbol_record(slot, counts)]
            records.append(Record(SYMBOL_RECORD, slot.take_lo, slot.take_hi, slot.take_hi + 3 * CORE_NS,
                                  words, (slot.take_lo, 0), f"symbol record of slot {slot.index}"))

        for record in sections:
            if record.port != capture.port:
                continue
            lo, hi = record.parse_lo, record.parse_hi
            what = f"port {record.port} section record at {lo:.0f} ns"
            if not self._inside(capture, lo, hi, what):
                continue
            if record.outcome == "discarded":
                raise Ambiguous(f"{what} may be cleared by a core reset")
            symbol, cycles = self._decision_time(lo, hi)
            decision = decision_word(record.outcome, record.code, symbol)
            words = section_record(record.port, record.data, decision, cycles)
            # the parser reads at most one word a cycle, so the bytes leave it no sooner than this
            data_lo = lo + len(record.data) / 4 * CORE_NS
            records.append(Record(SECTION_RECORD, lo, hi, max(record.done_ns, hi + len(words) * CORE_NS),
                                  words, (lo, 1, (record.frame, record.index)), what, data_lo))
        records.sort(key=lambda r: r.order)

        # a symbol record and a section record must begin in a known order
        takes = [r for r in records if r.kind == SYMBOL_RECORD]
        for record in records:
            if record.kind != SECTION_RECORD:
                continue
            for take in takes:
                if record.begin_lo - TAKE_MARGIN_NS <= take.begin_hi and record.begin_hi + TAKE_MARGIN_NS >= take.begin_lo:
                    raise Ambiguous(f"{record.label} begins too close to the {take.label}")

        # Header check windows of successive frames can overlap, but the parser checks them in
        # arrival order, so sections keep their stream order (frame, then place in the frame)
        # between the symbol records.
        before = 0
        for record in sorted((r for r in records if r.kind == SECTION_RECORD), key=lambda r: r.order[2]):
            passed = sum(1 for take in takes if take.begin_hi < record.begin_lo)
            if passed < before:
                raise Ambiguous(f"{record.label} is parsed after a section that follows a later strobe")
            before = passed
            record.order = (passed, 1, record.order[2])
        for number, take in enumerate(takes):
            take.order = (number + 1, 0, 0)
        records.sort(key=lambda r: r.order)
        return records

    def _decision_time(self, lo, hi):
        """Symbol under readout and the window of core cycles since the last strobe."""
        timeline = self.timeline
        epoch, first, last = window_range(timeline, lo, hi)
        if first != last:
            raise Ambiguous(f"header check in [{lo:.0f}, {hi:.0f}] ns is too close to a strobe")
        takes = [slot for slot in timeline.taken if slot.epoch == epoch]
        if first > 0:
            slot = takes[first - 1]
            symbol, ref_lo, ref_hi = slot.symbol, slot.take_lo, slot.take_hi
        else:
            symbol = NO_SYMBOL
            if epoch == 0:
                ref_lo, ref_hi = BOARD_RELEASE_NS
            else:
                release = timeline.core_resets[epoch - 1][1]
                ref_lo, ref_hi = release + CORE_RELEASE_NS[0], release + CORE_RELEASE_NS[1]
        low = max(0, math.floor((lo - ref_hi) / CORE_NS) - 1)
        high = math.ceil((hi - ref_lo) / CORE_NS) + 1
        return symbol, (min(low, 0xFFFF), min(high, 0xFFFF))

    # admission into the capture FIFO and the SDRAM

    def _run(self, capture, sections, counters):
        records = self._records(capture, sections)
        content = Content(capture, capture.start_lo, capture.start_hi)
        self.contents.append(content)
        backlog = _Backlog(self.write_stalls)
        resets = [r for r in self.sdram_resets if capture.start_lo < r[1] and r[0] < capture.stop_hi]
        stalls = [s for s in self.write_stalls if capture.start_lo < s[1] and s[0] < capture.stop_hi]
        for start, end in stalls:
            if any(start < r_end + 1000.0 and r_start < end for r_start, r_end in self.sdram_resets):
                raise Ambiguous(f"the write stall at {start:.0f} ns meets an sdram reset")
        content.drops_allowed = bool(stalls)
        for record in records:
            # an sdram reset loses the contents and the capture restarts at word 0
            while resets and resets[0][0] < record.begin_lo:
                start, end = resets.pop(0)
                content.closed_lo = start
                up_lo, up_hi = self.readiness.up_after(start + 1.0)
                content = Content(capture, up_lo, up_hi)
                self.contents.append(content)
                backlog = _Backlog(self.write_stalls)

            length = len(record.words)
            if not self.readiness.ready(record.begin_lo, record.begin_hi, record.label):
                counters.add(None, "TRACE_DROPPED", record.begin_lo, latest=record.begin_hi)
                up = self.readiness.up_after(record.begin_hi)
                if up and record.data_lo > up[1] + EDGE_MARGIN_NS:
                    self.straddling.append(record)
                continue
            if content.full:
                continue
            if len(content.words) + length > self.capacity:
                content.full = True
                content.full_ns = record.begin_hi
                continue
            # Behind a write stall any record may find the FIFO full, so the list holds every
            # record and the testbench accepts any in-order subset of whole records.
            if backlog.reserved(record.begin_lo) + length > FIFO_WORDS and not content.drops_allowed:
                raise Ambiguous(f"{record.label} may find the capture FIFO full")
            counters.add(None, "TRACE_RECORDS", record.begin_lo, latest=record.begin_hi)
            if record.kind == SYMBOL_RECORD and not any(r.kind == SYMBOL_RECORD for r in content.records):
                self._check_first_symbol_record(content, record, sections)
            content.records.append(record)
            content.words.extend(record.words)
            content.arrivals.append((record.begin_hi, record.end_hi, length))
            backlog.admit(record.begin_lo, record.end_hi, length)
        if resets:
            start, _ = resets[0]
            content.closed_lo = start

        # a stall must surely fill the FIFO, so that some record is dropped
        for start, end in stalls:
            held = sum(len(r.words) for r in records if r.begin_lo >= start and r.end_hi <= end)
            if held < FIFO_WORDS + STAGED_WORDS + max(len(r.words) for r in records):
                raise Ambiguous(f"the write stall at {start:.0f} ns surely brings only {held} words, "
                                "too few to fill the capture FIFO")

        # the capture ends at the stop or at a full stop, and then drains
        for item in self.contents:
            if item.capture is not capture:
                continue
            ends = [item.full_ns, capture.stop_hi]
            last_arrival = max([a[1] for a in item.arrivals], default=item.opened_hi)
            end = min(ends)
            if end < math.inf and end < item.closed_lo:
                item.stopped = True
                fluid = _Backlog(self.write_stalls)
                for begin, arrival, length in item.arrivals:
                    fluid.admit(begin, arrival, length)
                last = max(end, last_arrival)
                for start, stop in self.write_stalls:
                    if start <= last < stop:
                        last = stop
                item.settled_ns = last + fluid.reserved(last) * DRAIN_NS_PER_WORD + 2000.0

    def _check_first_symbol_record(self, content, first, sections):
        """Keep the first symbol record of a capture or restart free of earlier header checks.

        Its counts cover the time since the previous strobe, which the capture start or the
        restart after an sdram reset splits.
        """
        slot = self.timeline.slots[int(first.label.split()[-1])]
        earlier = [s for s in self.timeline.taken if s.epoch == slot.epoch and s.take_hi < slot.take_lo]
        begin = earlier[-1].take_lo if earlier else -math.inf
        for record in sections:
            if record.parse_hi + EDGE_MARGIN_NS > begin and record.parse_lo - EDGE_MARGIN_NS < content.opened_hi:
                raise Ambiguous(f"port {record.port} header check at {record.parse_lo:.0f} ns falls between "
                                f"the strobe before the {first.label} and the start or restart of the "
                                "capture, so that record would depend on where its counts begin")

    # what the registers and the host see

    def content_at(self, t):
        chosen = None
        for content in self.contents:
            if content.opened_lo <= t < content.closed_lo:
                chosen = content
        return chosen

    def words_register(self, lo, hi):
        """TRACE_WORDS read within [lo, hi]."""
        for start, end in self.sdram_resets:
            if start - EDGE_MARGIN_NS <= hi and end + EDGE_MARGIN_NS >= lo:
                raise Ambiguous("TRACE_WORDS read meets an sdram reset")
        latest = None
        for content in self.contents:
            if content.opened_lo - EDGE_MARGIN_NS <= hi and content.opened_hi + EDGE_MARGIN_NS >= lo:
                raise Ambiguous("TRACE_WORDS read meets a capture start")
            if content.opened_hi < lo:
                latest = content
        if latest is None or latest.closed_lo < lo or not latest.words:
            return 0
        if latest.settled_ns < lo:
            return len(latest.words)
        raise Ambiguous(f"TRACE_WORDS read at {lo:.0f} ns comes while the capture still writes")

    def status_register(self, lo, hi):
        """(value, mask) of TRACE_STATUS read within [lo, hi]."""
        ready = self.readiness.ready(lo, hi, "TRACE_STATUS read")
        value = TRACE_READY.mask if ready else 0
        mask = TRACE_READY.mask
        running = None
        full = False
        for content in self.contents:
            if content.opened_lo - EDGE_MARGIN_NS <= hi and content.opened_hi + EDGE_MARGIN_NS >= lo:
                raise Ambiguous("TRACE_STATUS read meets a capture start")
            if content.opened_hi < lo and content.closed_lo > hi:
                if content.stopped and content.settled_ns < lo:
                    running = False
                elif not content.stopped or content.settled_ns > hi:
                    end = min(content.full_ns, content.capture.stop_lo)
                    running = True if end > hi else None
                full = content.full and content.full_ns < lo
        enabled = [c for c in self.captures if c.start_lo - EDGE_MARGIN_NS <= hi and c.stop_hi + EDGE_MARGIN_NS >= lo]
        if running is None and not enabled:
            settling = any(c.stopped and c.settled_ns > lo and c.closed_lo > hi for c in self.contents)
            running = None if settling else False
        if ready and running is not None:
            mask |= TRACE_RUNNING.mask
            value |= TRACE_RUNNING.insert(0, int(running))
        if ready:
            mask |= TRACE_FULL.mask
            value |= TRACE_FULL.insert(0, int(full))
        return value, mask

    def final_words(self, content, t):
        """Words of a content that are surely in the SDRAM by t."""
        if content.stopped and content.settled_ns < t:
            return len(content.words)
        backlog = _Backlog(self.write_stalls)
        for begin, arrival, length in content.arrivals:
            backlog.admit(begin, arrival, length)
        return backlog.drained(t) // BURST_WORDS * BURST_WORDS


class _Backlog:
    """Fluid bound of the capture FIFO: words arrive at a record's latest end, drain at one a cycle.

    Nothing drains during a write stall. Queries must come in rising time order.
    """

    def __init__(self, stalls=()):
        self.stalls = list(stalls)
        self.pending = []
        self.queue = 0.0
        self.drained_words = 0.0
        self.admitted_words = 0
        self.clock = -math.inf

    def admit(self, begin, arrival, length):
        heapq.heappush(self.pending, (arrival, length))
        self.admitted_words += length

    def _advance(self, t):
        while True:
            until = min(t, self.pending[0][0]) if self.pending else t
            if until > self.clock and self.clock > -math.inf:
                step = min(self.queue, self._open_ns(self.clock, until) / DRAIN_NS_PER_WORD)
                self.queue -= step
                self.drained_words += step
            self.clock = max(self.clock, until)
            if self.pending and self.pending[0][0] <= t:
                _, length = heapq.heappop(self.pending)
                self.queue += length
                continue
            return

    def _open_ns(self, begin, end):
        held = sum(max(0.0, min(end, stop) - max(begin, start)) for start, stop in self.stalls)
        return end - begin - held

    def drained(self, t):
        self._advance(t)
        return int(self.drained_words)

    def reserved(self, t):
        self._advance(t)
        return self.admitted_words - self.drained_words
