# Output modes and lane trim

from dataclasses import dataclass

from . import lvds
from .timing import (Ambiguous, CORE_NS, DOMAIN_RESET_DELAY_NS, LATENCY_SCLK, MARGIN_NS, SCLK_NS,
                     STROBE_SYNC_SCLK)
from .register_map import (LANE_MODE, LANE_MOVED, LANE_SETTLED, LANE_STATUS, MODE, OUTPUT_MODE, PAIRS,
                           TRIM_BASE, TRIM_CODE, TRIM_REACHED, trim_address, trim_pair)  # noqa: F401

BASE_CODE = 64
CODE_RANGE = 128

NORMAL, IDLE, CLOCK, PRBS = range(4)
MODE_NAMES = ("normal", "idle", "clock pattern", "PRBS7")

# A mode or code that lands in the core reaches the framer's side within
# CROSS_NS: the handshake may still carry the value before it, then takes the
# new one through two flip-flops, and the mode follows the codes two cycles later.
CROSS_NS = 300.0

# The lvds side's snapshot of the applied mode, the codes and the flags
# reaches the registers within STATUS_NS of a change.
STATUS_NS = 400.0

# The framer applies a mode at a word boundary, and a return to normal takes
# two boundaries behind the registered settled flags. The pins follow the
# framer's decision a few sclk cycles later.
APPLY_NS = 16 * SCLK_NS
PIN_NS = 12 * SCLK_NS

# A mode must reach the framer this far ahead of a strobe's honour, or the
# strobe may or may not find it applied.
HONOUR_MARGIN_NS = 30 * SCLK_NS

# After a core reset the registers take the cells' codes and send OUTPUT_MODE
# within 24 core cycles.
CORE_LOAD_NS = 24 * CORE_NS

# A move ends d taps times the settle time per tap after it starts, and the
# settled flags lag it by a few cycles.
MOVE_LAG_NS = 8 * SCLK_NS

# Chip model of the delay cell: 8 lvds_sclk cycles of settling per tap
CHIP_TAP_SCLK = (8, 8)

# An lvds reset stops lvds_sclk from STOP_DELAY_NS after its request rises
# until RESTART_NS after the request falls, and the lvds logic leaves reset
# RELEASE_NS after the fall (the specification's section LVDS clocks). The
# delay cells and lane_trim count on lvds_sclk, so a move that the stop meets
# ends that much later. A reset made by a DOMAIN_RESET write starts within
# RESET_SPREAD_NS of its nominal time.
STOP_DELAY_NS = (8.0, 40.0)
RESTART_NS = (145.0, 180.0)
RELEASE_NS = (228.0, 298.0)
RESET_SPREAD_NS = (DOMAIN_RESET_DELAY_NS[1] - DOMAIN_RESET_DELAY_NS[0]) / 2


@dataclass
class Segment:
    """The applied mode becomes mode at a word boundary within [lo, hi], as the pins show it.

    A reset segment is the idle mode that an lvds reset gives the framer, with
    the trims closed. The testbench follows it from the reset itself, so it
    has no MODE line."""
    mode: int
    lo: float
    hi: float
    framer_lo: float
    framer_hi: float
    reset: bool = False
    started: list = None
    opens: float = None


class Stop:
    """An lvds reset from start to end of its request: lvds_sclk stops within [begin_lo, begin_hi], runs
    again within [restart_lo, restart_hi], and the lvds logic leaves reset within [release_lo, release_hi]."""

    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.begin_lo, self.begin_hi = (start + delay for delay in (STOP_DELAY_NS[0] - RESET_SPREAD_NS,
                                                                    STOP_DELAY_NS[1] + RESET_SPREAD_NS))
        self.restart_lo, self.restart_hi = (end + delay for delay in (RESTART_NS[0] - RESET_SPREAD_NS,
                                                                      RESTART_NS[1] + RESET_SPREAD_NS))
        self.release_lo, self.release_hi = (end + delay for delay in (RELEASE_NS[0] - RESET_SPREAD_NS,
                                                                      RELEASE_NS[1] + RESET_SPREAD_NS))

        # The spread moves the whole reset, so it leaves the length of the stop alone
        self.length = (end - start + RESTART_NS[0] - STOP_DELAY_NS[1], end - start + RESTART_NS[1] - STOP_DELAY_NS[0])


@dataclass
class Move:
    pair: int
    old: int
    new: int
    start_lo: float
    start_hi: float
    end_lo: float
    end_hi: float


def _overlap(a_lo, a_hi, b_lo, b_hi):
    return a_lo <= b_hi and b_lo <= a_hi


class Lanes:
    """Applied output mode, the pairs' moves and the lane registers over the time of a case."""

    def __init__(self, timeline, tap_sclk=CHIP_TAP_SCLK):
        self.timeline = timeline
        self.registers = timeline.registers
        self.tap_sclk = tuple(tap_sclk)
        self.words = lvds.words_per_symbol(timeline.blocks)
        self.segments = []
        self.moves = []
        self.code_changes = [[(0.0, 0.0, BASE_CODE, 0.0)] for _ in range(PAIRS)]
        self.held = {}
        self.target = [BASE_CODE] * PAIRS
        self.request = NORMAL
        self.stops = [Stop(start, end) for start, end in timeline.lvds_resets]
        self._flights = self._symbol_flights()
        self._run()
        for slot in timeline.slots:
            slot.mode = self.mode_at(self.honour_ns(slot), f"the strobe of slot {slot.index}")

    # symbols in flight

    def honour_ns(self, slot):
        return (slot.cycle + STROBE_SYNC_SCLK + 1) * SCLK_NS

    def _symbol_flights(self):
        """(honour, sure end, latest end, reason) of each honoured strobe's symbol.

        A symbol read out in full is in flight until its last word has left. A
        missed one is given up when its header would have left, and whether
        the framer counts the rest of that symbol as in flight is open, as it is
        for a symbol that a core reset meets. An lvds reset clears the framer,
        which ends the flight of a symbol that it meets.
        """
        flights = []
        for slot in self.timeline.slots:
            honour = self.honour_ns(slot)
            header = (slot.cycle + STROBE_SYNC_SCLK + LATENCY_SCLK) * SCLK_NS
            end = header + 2 * self.words * SCLK_NS
            cleared = [stop.start + RESET_SPREAD_NS for stop in self.stops if honour < stop.start < end + 8 * SCLK_NS]
            if cleared:
                flights.append((honour, cleared[0], cleared[0], None))
            elif slot.dontcare:
                flights.append((honour, honour, end + 8 * SCLK_NS, f"slot {slot.index} ({slot.dontcare_reason})"))
            elif not slot.taken:
                flights.append((honour, header, end + 8 * SCLK_NS, f"missed slot {slot.index}"))
            else:
                flights.append((honour, end, end, None))
        return flights

    def _check_honours(self, lo, hi, what):
        """Refuse a change that may reach the framer before or after a strobe's honour."""
        for slot, (honour, _, _, _) in zip(self.timeline.slots, self._flights):
            if lo < honour and hi > honour - HONOUR_MARGIN_NS:
                raise Ambiguous(f"{what} may reach the framer before or after the strobe of slot {slot.index}")

    def _free_at(self, t, what):
        """Earliest time from t at which no symbol is in flight."""
        for honour, sure_end, latest_end, reason in self._flights:
            if honour - HONOUR_MARGIN_NS <= t < sure_end:
                t = sure_end
            if reason is not None and sure_end <= t < latest_end + HONOUR_MARGIN_NS:
                raise Ambiguous(f"{what} reaches the framer during {reason}, whose end of flight is open")
        return t

    # applied mode and moves

    def _events(self):
        events = []
        for lo, hi, data in self.registers.writes.get(OUTPUT_MODE, []):
            events.append((lo, 1, "mode", hi, MODE.extract(data)))
        for pair in range(PAIRS):
            for lo, hi, data in self.registers.writes.get(trim_address(pair), []):
                events.append((lo, 2, "trim", hi, (pair, data)))
        for start, end in self.timeline.core_resets:
            events.append((start, 0, "core", end, None))
        for start, end in self.timeline.lvds_resets:
            events.append((start, 0, "lvds", end, None))
        return sorted(events, key=lambda e: (e[0], e[1]))

    def _run(self):
        for lo, _, kind, hi, value in self._events():
            if kind == "mode":
                self._mode_arrives(lo, hi + CROSS_NS, value, f"OUTPUT_MODE write at {lo:.0f} ns")
            elif kind == "trim":
                self._trim_written(lo, hi, *value)
            elif kind == "core":
                self._core_reset(lo, hi)
            else:
                self._lvds_reset(lo, hi)

    def mode_at(self, t, what):
        """Applied mode at the framer at t; refuse t inside a change."""
        mode = NORMAL
        for segment in self.segments:
            if segment.framer_lo - 2 * SCLK_NS <= t <= segment.framer_hi + 2 * SCLK_NS:
                raise Ambiguous(f"{what} meets the change to {MODE_NAMES[segment.mode]} output "
                                f"within [{segment.lo:.0f}, {segment.hi:.0f}] ns")
            if segment.framer_hi < t:
                mode = segment.mode
        return mode

    def _moves_end(self, after):
        """Latest bounds of the ends of moves that may still run after a time."""
        ends = [(move.end_lo, move.end_hi) for move in self.moves if move.end_hi > after]
        if not ends:
            return None
        return max(lo for lo, _ in ends), max(hi for _, hi in ends)

    def _mode_arrives(self, lo, hi, mode, what):
        # A mode that lands during an lvds reset is applied once the framer leaves it
        for stop in self.stops:
            if _overlap(lo, hi, stop.start - RESET_SPREAD_NS - APPLY_NS, stop.release_hi):
                if lo < stop.start + RESET_SPREAD_NS:
                    raise Ambiguous(f"{what} may reach the framer before or during the lvds reset at "
                                    f"{stop.start:.0f} ns")
                lo, hi = max(lo, stop.release_lo), max(hi, stop.release_hi)
        last = self.segments[-1] if self.segments else None
        if last and lo <= last.framer_hi + 2 * SCLK_NS and not (last.reset and lo >= last.framer_lo):
            raise Ambiguous(f"{what} reaches the framer before the mode change ahead of it is surely applied")
        previous = last.mode if last else NORMAL
        self.request = mode
        if mode == previous and not (last and last.reset):
            return
        self._check_honours(lo, hi, what)
        if mode == NORMAL:
            ends = self._moves_end(lo)
            if ends is not None:
                lo, hi = max(lo, ends[0]), max(hi, ends[1])
                self._check_honours(lo, hi, f"the return to normal of the {what}, behind the moves,")
        framer_lo = self._free_at(lo, what)
        framer_hi = self._free_at(hi, what) + APPLY_NS
        segment = Segment(mode, framer_lo - 4 * SCLK_NS, framer_hi + PIN_NS, framer_lo, framer_hi, started=[])
        self.segments.append(segment)

        # Codes held while the trims are closed move once the framer opens them, which the pins may
        # show a little ahead of the framer's estimate
        if mode != NORMAL and (previous == NORMAL or last.reset):
            start_lo = max(segment.lo, last.opens) if last and last.reset else segment.lo
            for pair, code in sorted(self.held.items()):
                segment.started.append((pair, self.target[pair]))
                self._start_move(pair, code, start_lo, framer_hi)
            self.held = {}

    def _start_move(self, pair, code, start_lo, start_hi):
        old = self.target[pair]
        if code == old:
            return
        taps = abs(code - old)
        end_lo, end_hi = self._sclk_later(start_lo, start_hi, taps * self.tap_sclk[0] * SCLK_NS,
                                          taps * self.tap_sclk[1] * SCLK_NS + MOVE_LAG_NS)
        self.moves.append(Move(pair, old, code, start_lo, start_hi, end_lo, end_hi))
        self.target[pair] = code

    def _sclk_later(self, start_lo, start_hi, span_lo, span_hi):
        """Bounds of the end of a count of lvds_sclk edges that starts within [start_lo, start_hi] and
        lasts [span_lo, span_hi] ns of running clock.

        Every stop of lvds_sclk that surely comes inside the count adds its
        length. A move starts only while the lvds logic is out of reset, so a
        start from the earliest release on follows the restart of the clock."""
        lo, hi = start_lo + span_lo, start_hi + span_hi
        for stop in self.stops:
            length_lo, length_hi = stop.length
            if stop.restart_hi < start_lo or start_lo >= stop.release_lo:
                continue
            if stop.begin_lo <= start_hi:
                raise Ambiguous(f"a count on lvds_sclk from [{start_lo:.0f}, {start_hi:.0f}] ns meets the "
                                f"lvds reset at {stop.start:.0f} ns")
            if stop.begin_hi < lo:
                lo, hi = lo + length_lo, hi + length_hi
            elif stop.begin_lo < hi:
                raise Ambiguous(f"the lvds reset at {stop.start:.0f} ns may stop lvds_sclk before or after a count "
                                f"that ends within [{lo:.0f}, {hi:.0f}] ns")
        return lo, hi

    def _trim_written(self, lo, hi, pair, data):
        if data & 0xFF >= CODE_RANGE:
            return
        code = TRIM_CODE.extract(data)
        self.code_changes[pair].append((lo, hi, code, MARGIN_NS))
        arrive_lo, arrive_hi = lo, hi + CROSS_NS
        what = f"TRIM[{pair}] write at {lo:.0f} ns"
        for move in self.moves:
            if move.pair == pair and move.end_hi + STATUS_NS > arrive_lo:
                raise Ambiguous(f"{what} reaches pair {pair} while it may still be moving")
        mode = self.mode_at(arrive_lo, what)
        if self.mode_at(arrive_hi, what) != mode:
            raise Ambiguous(f"{what} meets a change of the applied mode")
        later = [segment for segment in self.segments if segment.framer_lo > arrive_hi]
        if mode != NORMAL:
            if later and later[0].mode == NORMAL:
                raise Ambiguous(f"{what} comes after a return to normal was written")
            self._start_move(pair, code, arrive_lo, arrive_hi)
            return

        # Held until the framer next leaves normal mode
        leaving = [segment for segment in later if segment.mode != NORMAL]
        if leaving:
            self._start_move(pair, code, leaving[0].lo, leaving[0].framer_hi)
        else:
            self.held[pair] = code

    def _core_reset(self, start, end):
        # Held codes are dropped, and each register takes the code that its pair holds or moves to.
        # Accesses wait until the registers have it, so it is exact from the release.
        for pair in range(PAIRS):
            self.code_changes[pair].append((start, end, self.target[pair], 0.0))
        self.held = {}
        if self.request != NORMAL:
            self._mode_arrives(end, end + CORE_LOAD_NS + CROSS_NS, NORMAL,
                               f"the return to normal after the core reset at {start:.0f} ns")

    def _lvds_reset(self, start, end):
        """The framer sends idle with the trims closed from the request, and applies the requested mode
        after the release. No pair starts a move meanwhile, and a moving pair counts no tap while
        lvds_sclk is stopped."""
        what = f"lvds reset at {start:.0f} ns"
        stop = next(stop for stop in self.stops if stop.start == start)

        # Drop the mode changes that the reset comes ahead of, with the moves that they started
        while self.segments and self.segments[-1].framer_hi + 2 * SCLK_NS >= stop.start - RESET_SPREAD_NS:
            segment = self.segments[-1]
            if segment.framer_lo - 2 * SCLK_NS <= stop.start + RESET_SPREAD_NS:
                raise Ambiguous(f"{what} meets the change to {MODE_NAMES[segment.mode]} output")
            for pair, old in segment.started or []:
                move = next(move for move in reversed(self.moves) if move.pair == pair)
                self.moves.remove(move)
                self.held[pair] = self.target[pair]
                self.target[pair] = old
            self.segments.pop()

        # Moves already count the stop in their ends, but none may start around the reset
        for move in self.moves:
            if _overlap(move.start_lo, move.start_hi, stop.start - RESET_SPREAD_NS - 2 * SCLK_NS, stop.release_hi):
                raise Ambiguous(f"{what} meets the start of a move of pair {move.pair}")

        # Idle with the trims closed, then the requested mode
        applied = self.segments[-1].mode if self.segments else NORMAL
        if applied == NORMAL and self.request == NORMAL:
            return
        low = stop.start - RESET_SPREAD_NS
        self.segments.append(Segment(IDLE, low, stop.release_hi + PIN_NS, low, stop.release_hi, reset=True,
                                     opens=stop.release_lo))
        self._mode_arrives(stop.release_lo, stop.release_hi, self.request,
                           f"the mode after the {what}")

    # registers

    def _shown_by(self, t, lag):
        """Time by which the registers surely show a change made on the lvds side at t.

        The handshakes run on lvds_sclk, so a stop of the clock holds what
        they carry until it runs again."""
        by = t + lag
        for stop in self.stops:
            if stop.begin_lo <= by and stop.restart_hi >= t:
                by = max(by, stop.restart_hi + lag)
        return by

    def _code_register(self, pair, lo, hi, what):
        value = BASE_CODE
        for change_lo, change_hi, code, margin in self.code_changes[pair][1:]:
            # A core reset's load is done before the first access that it lets through
            if not margin:
                if change_lo <= lo:
                    value = code
                continue
            if _overlap(change_lo - margin, change_hi + margin, lo, hi):
                raise Ambiguous(f"{what} meets a change of TRIM[{pair}]")
            if change_hi < lo:
                value = code
        return value

    def _reached(self, pair, lo, hi):
        """(code, known) that pair reports to the registers over [lo, hi]."""
        code = BASE_CODE
        for move in self.moves:
            if move.pair != pair:
                continue
            shown = self._shown_by(move.end_hi, STATUS_NS)
            if _overlap(move.start_lo, shown, lo - STATUS_NS, hi):
                return None
            if shown < lo:
                code = move.new
        return code

    def _moving(self, pair, t):
        for move in self.moves:
            if move.pair == pair and move.start_lo <= t <= move.end_hi:
                return True
        return False

    def lane_status(self, lo, hi):
        """(value, known mask) of LANE_STATUS read within [lo, hi]."""
        value = 0
        known = 0xFFFFFFFF & ~(LANE_MODE.mask | LANE_SETTLED.mask | LANE_MOVED.mask)
        window_lo = lo - STATUS_NS - CROSS_NS
        changes = [(s.framer_lo, self._shown_by(s.framer_hi + PIN_NS, 0.0)) for s in self.segments]

        # An lvds reset shows idle for a while even where normal mode stays applied
        changes += [(stop.start - RESET_SPREAD_NS, stop.release_hi + APPLY_NS + PIN_NS) for stop in self.stops]
        if not any(_overlap(change_lo, change_hi, window_lo, hi) for change_lo, change_hi in changes):
            known |= LANE_MODE.mask
            value |= self.mode_at(lo, "LANE_STATUS read") << LANE_MODE.low
        if self.moves:
            first_lo = min(move.start_lo for move in self.moves)
            first_hi = min(move.start_hi for move in self.moves)
        else:
            first_lo = first_hi = float("inf")
        first_shown = self._shown_by(first_hi, STATUS_NS) if first_hi < float("inf") else first_hi
        if first_shown < lo:
            value |= LANE_MOVED.mask
        if not _overlap(first_lo, first_shown, lo, hi):
            known |= LANE_MOVED.mask

        # every pair settled at the code of its register
        edges = []
        for pair in range(PAIRS):
            edges += [(change_lo, self._shown_by(change_hi, CROSS_NS + STATUS_NS))
                      for change_lo, change_hi, _, _ in self.code_changes[pair][1:]]
            edges += [(move.start_lo, self._shown_by(move.start_hi, STATUS_NS)) for move in self.moves if move.pair == pair]
            edges += [(move.end_lo, self._shown_by(move.end_hi, STATUS_NS)) for move in self.moves if move.pair == pair]
        if not any(_overlap(edge_lo, edge_shown, window_lo, hi) for edge_lo, edge_shown in edges):
            known |= LANE_SETTLED.mask
            settled = all(self._code_register(pair, lo, lo, "LANE_STATUS read") == self.target_at(pair, lo)
                          and not self._moving(pair, lo) for pair in range(PAIRS))
            value |= LANE_SETTLED.mask if settled else 0
        return value, known

    def target_at(self, pair, t):
        code = BASE_CODE
        for move in self.moves:
            if move.pair == pair and move.start_hi < t:
                code = move.new
        return code

    def register(self, address, lo, hi):
        """(value, known mask) of OUTPUT_MODE, LANE_STATUS or TRIM[i] read within [lo, hi]."""
        what = f"register read at {lo:.0f} ns"
        if address == OUTPUT_MODE:
            self.registers.check_stable(OUTPUT_MODE, lo, hi, what, MODE.mask)
            return MODE.extract(self.registers.value(OUTPUT_MODE, lo)), 0xFFFFFFFF
        if address == LANE_STATUS:
            return self.lane_status(lo, hi)
        pair = trim_pair(address)
        code = self._code_register(pair, lo, hi, what)
        reached = self._reached(pair, lo, hi)
        if reached is None:
            return code, 0xFFFFFFFF & ~TRIM_REACHED.mask
        return TRIM_REACHED.insert(code, reached), 0xFFFFFFFF

    def poll_done(self, address, expected, mask, first_lo, first_hi, end):
        """Time from which a poll whose first read lands within [first_lo, first_hi] surely sees its
        value until end, or raise if that is open. The poll may see the value sooner."""
        if address != LANE_STATUS:
            raise Ambiguous("only LANE_STATUS is polled")

        settle = 2 * (STATUS_NS + CROSS_NS) + 1.0
        points = sorted({first_lo} | {edge + settle for edge in self._edge_times() if first_lo < edge + settle < end})
        for t in points:
            value, known = self.lane_status(t, end)
            if not mask & ~known and value & mask == expected & mask:
                return t
        raise Ambiguous(f"LANE_STATUS poll at {first_lo:.0f} ns may not see 0x{expected:02X} under mask "
                        f"0x{mask:02X} by {end:.0f} ns")

    def _edge_times(self):
        times = [s.framer_hi + PIN_NS for s in self.segments]
        times += [move.start_hi for move in self.moves] + [move.end_hi for move in self.moves]
        for changes in self.code_changes:
            times += [change_hi for _, change_hi, _, _ in changes[1:]]
        return times

    # lines for the testbench

    def mode_lines(self):
        return [f"MODE {s.mode} {s.lo:.3f} {s.hi:.3f}" for s in self.segments if not s.reset]

    def move_lines(self):
        """One MOVES line per start of moves, with the mask of the pairs that may move from then."""
        starts = {}
        for move in self.moves:
            starts[move.start_lo] = starts.get(move.start_lo, 0) | 1 << move.pair
        return [(t, f"MOVES {t:.3f} 0x{mask:04X}") for t, mask in sorted(starts.items())]
