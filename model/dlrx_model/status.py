# Status frames on the transmit pins

from dataclasses import dataclass, field

from .frame import fcs
from .grid import NUM_PORTS
from .register_map import UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW
from .timing import Ambiguous, CORE_NS, RGMII_NS

# outcome order of the count fields
OUTCOMES = ("accepted", "late", "early", "not_accepting", "malformed")

STATUS_ETHERTYPE = 0x88B5
VERSION_TYPE = 0x21
FRAME_BYTES = 64
PADDING_BYTES = 28

# A header check is kept this far from a strobe before its window counts as known.
TAKE_MARGIN_NS = 10 * CORE_NS

# The snapshot reaches tx_clk and the preamble starts within this time of the strobe.
SNAPSHOT_NS = (1 * RGMII_NS, 40 * RGMII_NS)
FRAME_WIRE_NS = (8 + FRAME_BYTES) * RGMII_NS

# The status sequence counts the strobes taken since the core reset, so a tx
# reset does not restart it and a frame lost in a tx reset leaves a gap.
SEQUENCE_RESTARTS_ON_TX_RESET = False


@dataclass
class Window:
    """Counts of one port between two taken strobes, as ranges per outcome."""
    low: list = field(default_factory=lambda: [0] * len(OUTCOMES))
    high: list = field(default_factory=lambda: [0] * len(OUTCOMES))

    def exact(self):
        return self.low == self.high


@dataclass
class StatusFrame:
    slot: int
    port: int
    kind: str
    data: bytes = b""
    window: Window = None


def saturate16(value):
    return min(value, 0xFFFF)


def frame_bytes(source, sequence, port, symbol, strobe_count, counts):
    body = bytes([0xFF] * 6) + bytes(source) + STATUS_ETHERTYPE.to_bytes(2, "big")
    body += bytes([VERSION_TYPE, sequence & 0xFF]) + port.to_bytes(2, "big") + symbol.to_bytes(2, "big")
    body += bytes([strobe_count & 0xFF, 0])
    for count in counts:
        body += saturate16(count).to_bytes(2, "big")
    body += bytes(PADDING_BYTES)
    return body + fcs(body).to_bytes(4, "little")


def epoch_takes(timeline):
    """Taken slots grouped by epoch, each group with the epoch's start time."""
    releases = [0.0] + [end for _, end in timeline.core_resets]
    groups = {}
    for slot in timeline.taken:
        groups.setdefault(slot.epoch, []).append(slot)
    return releases, groups


def window_range(timeline, lo, hi, margin=TAKE_MARGIN_NS):
    """Epoch and the first and last index of the window a header check in [lo, hi] falls in.

    Window k of an epoch ends at its k-th taken strobe; the index equal to the number of
    taken strobes of the epoch is the time after the last one.
    """
    epoch = timeline.epoch_of(lo)
    if timeline.epoch_of(hi) != epoch:
        raise Ambiguous(f"header check in [{lo:.0f}, {hi:.0f}] ns meets a core reset")
    takes = [slot for slot in timeline.taken if slot.epoch == epoch]
    first = sum(1 for slot in takes if slot.take_hi < lo - margin)
    last = sum(1 for slot in takes if slot.take_lo <= hi + margin)
    return epoch, first, last


def count_windows(timeline, sections, margin=TAKE_MARGIN_NS):
    """Window[slot index][port] for every taken slot, from the section records."""
    _, groups = epoch_takes(timeline)
    windows = {slot.index: [Window() for _ in range(NUM_PORTS)] for slot in timeline.taken}
    for record in sections:
        hi = record.parse_hi
        if record.outcome == "discarded":
            # a section cleared by a core reset is checked before the reset, if at all
            hi = min([hi] + [start for start, _ in timeline.core_resets if start > record.parse_lo])
        epoch, first, last = window_range(timeline, record.parse_lo, hi, margin)
        takes = groups.get(epoch, [])
        reported = [k for k in range(first, last + 1) if k < len(takes)]
        if record.outcome == "discarded":
            if reported:
                raise Ambiguous(f"port {record.port} section {record.section_id} may be counted before "
                                "a core reset clears it")
            continue
        outcome = OUTCOMES.index(record.outcome)
        for k in reported:
            window = windows[takes[k].index][record.port]
            window.high[outcome] += 1
            if first == last:
                window.low[outcome] += 1
    return windows


def _tx_fate(timeline, slot):
    """'sent', 'lost' or 'cut' for the status frames of a taken strobe."""
    arrive_lo = slot.take_lo + SNAPSHOT_NS[0]
    arrive_hi = slot.take_hi + SNAPSHOT_NS[1]
    end_lo = arrive_lo + FRAME_WIRE_NS
    end_hi = arrive_hi + FRAME_WIRE_NS
    fate = "sent"
    for start, end in timeline.tx_resets:
        if (slot.cycle, end) in timeline.receiver.placed_snapshots:
            continue
        if end < arrive_lo - 100.0 or start > end_hi + 100.0:
            continue
        if start < arrive_lo - 100.0 and end > arrive_hi + 100.0:
            fate = "lost"
        elif start < end_lo - 100.0 and end > arrive_hi + 100.0:
            # The reset may come before the first byte, so the testbench takes a short frame or none.
            fate = "cut"
        else:
            raise Ambiguous(f"tx reset at {start:.0f} ns meets the status frames of slot {slot.index} "
                            "at no well-defined point")
    for start, end in timeline.core_resets:
        if slot.take_lo - 100.0 < start < end_hi + 100.0:
            raise Ambiguous(f"core reset at {start:.0f} ns meets the status frames of slot {slot.index}")
    return fate


def status_frames(timeline, windows):
    """Per slot and port: the status frame the transmit pins must show."""
    registers = timeline.registers
    frames = []
    sequence = 0
    epoch = 0
    last_tx_end = None
    for slot in timeline.taken:
        if slot.epoch != epoch:
            epoch = slot.epoch
            sequence = 0
        for start, end in timeline.tx_resets:
            if SEQUENCE_RESTARTS_ON_TX_RESET and end < slot.take_lo and (last_tx_end is None or end > last_tx_end):
                last_tx_end = end
                sequence = 0
        fate = _tx_fate(timeline, slot)
        if fate == "lost":
            sequence = (sequence + 1) & 0xFF
            continue
        for address in (UNIT_ADDRESS_HIGH, UNIT_ADDRESS_LOW):
            registers.check_stable(address, slot.take_lo, slot.take_hi + 2000.0,
                                   f"status frames of slot {slot.index}")
        source = (registers.value(UNIT_ADDRESS_HIGH, slot.take_ns) & 0xFFFF).to_bytes(2, "big") \
            + registers.value(UNIT_ADDRESS_LOW, slot.take_ns).to_bytes(4, "big")
        for port in range(NUM_PORTS):
            window = windows[slot.index][port]
            if fate == "cut":
                frames.append(StatusFrame(slot.index, port, "cut"))
                continue
            data = frame_bytes(source, sequence, port, slot.symbol, slot.sequence, window.low)
            frames.append(StatusFrame(slot.index, port, "frame", data, window))
        sequence = (sequence + 1) & 0xFF
    return frames


def frame_lines(frames):
    """Lines of expected_tx.txt in send order."""
    lines = []
    for frame in frames:
        if frame.kind == "cut":
            lines.append(f"TXCUT {frame.port}")
        elif frame.window.exact():
            lines.append(f"FRAME {frame.port} {frame.data.hex().upper()}")
        else:
            ranges = " ".join(f"{saturate16(lo)} {saturate16(hi)}"
                              for lo, hi in zip(frame.window.low, frame.window.high))
            lines.append(f"FRAMERANGE {frame.port} {frame.data.hex().upper()} {ranges}")
    return lines
