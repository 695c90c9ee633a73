# Clocks, latencies and margins

import math

from .grid import NUM_BANKS
from .register_map import DOMAIN_RESET_BITS  # noqa: F401
from .section import HEADER_BYTES, MalformedSection

CORE_NS = 20.0
SCLK_NS = 20.0 / 3.0
RGMII_NS = 8.0

# symbol timer
MIN_INTERVAL_SCLK = 5200
NOMINAL_INTERVAL_SCLK = 150e6 / 28000
MIN_INTERVAL_CORE = 1731
LATENCY_SCLK = 760
MIN_STROBE_WIDTH = 2
STROBE_SYNC_SCLK = 2

# The core takes a strobe about three core cycles after the crossing flag
# changes, which is two sclk cycles after the sclk detection.
TAKE_NOMINAL_NS = 3 * CORE_NS + 2 * SCLK_NS
TAKE_SPREAD_NS = (1 * CORE_NS, 8 * CORE_NS)

T_GUARD_RESET = 1000
T_GUARD_MIN = 1000
T_GUARD_MAX = 1700

# parser latency model
PARSE_LO_NS = 300.0
PARSE_SLACK_NS = 2000.0
MARGIN_NS = 150 * CORE_NS

# A counter read can miss the events of the last 256 core cycles.
COUNTER_LAG_NS = 256 * CORE_NS

# Register writes travel through the host bridge, so they land up to 2 us late.
WRITE_SPREAD_NS = (0.0, 2000.0)

# link loss and rejoin
TOGGLE_TIMEOUT_CORE = 64
LOSS_SPREAD_NS = (1200.0, 1500.0)
# In-band link down for 64 core cycles is a loss. The status crosses through two
# flip-flops, so a dip of 55 cycles or less is never a loss and one of 80 or more always is.
INBAND_IGNORED_NS = 55 * 20.0
INBAND_LOSS_NS = 80 * 20.0
UP_FOR_CORE = 1786
READY_SPREAD_NS = (UP_FOR_CORE * CORE_NS, UP_FOR_CORE * CORE_NS + 1000.0)

# Clearing 384 or 432 words per memory takes at least 192 cycles with both ports.
CLEAR_MIN_NS = 2000.0
CLEAR_MAX_NS = 20000.0

# resets are released through two flip-flops of their own clock
RESET_SYNC_EDGES = 2

# A DOMAIN_RESET write sent on an idle bus raises its reset request within
# this window after the command is sent, and the request lasts 64 core cycles.
DOMAIN_RESET_DELAY_NS = (560.0, 700.0)
DOMAIN_RESET_NS = 64 * CORE_NS


# The usb domain goes into reset within USB_DETECT_NS of the last usb_clkout
# edge and leaves it within USB_RELEASE_NS after the clock starts again.
USB_DETECT_NS = 180.0
USB_RELEASE_NS = 200.0

BRIDGE_BYTES = 16384
MAX_FRAME_WIRE = 1526


class Ambiguous(Exception):
    """The expectation would depend on timing that the specification leaves open."""


class CaseError(Exception):
    """A case recipe that cannot be turned into a well-defined test."""


class RxClock:
    """Free-running receive clock whose offset drifts linearly from ppm_start to ppm_end."""

    def __init__(self, ppm_start=0.0, ppm_end=0.0, duration_ns=1e6):
        self.ppm_start = ppm_start
        self.ppm_end = ppm_end
        self.duration_ns = duration_ns
        self.offset = ppm_start * 1e-6
        self.slope = (ppm_end - ppm_start) * 1e-6 / duration_ns

    def period(self, t):
        return RGMII_NS * (1 + self.offset + self.slope * t)

    def cycles(self, t):
        if self.slope == 0:
            return t / (RGMII_NS * (1 + self.offset))
        return math.log1p(self.slope * t / (1 + self.offset)) / (RGMII_NS * self.slope)

    def edge(self, n):
        if self.slope == 0:
            return RGMII_NS * (1 + self.offset) * n
        return (1 + self.offset) * math.expm1(RGMII_NS * self.slope * n) / self.slope

    def next_edge(self, t):
        return self.edge(math.ceil(self.cycles(t) - 1e-6))

    def after_bytes(self, start, count):
        return self.edge(round(self.cycles(start)) + count)


def section_cost_cycles(section):
    """Upper bound of the core cycles the parser and expander spend on one section."""
    payload = section.payload_bytes()
    read = 3 + payload / 4
    carried = section.carried()
    issue = section.count * carried / 2 + section.count
    per_bank = [0] * NUM_BANKS
    positions = section.positions()
    for block in range(section.start, section.start + section.count):
        for k in positions:
            per_bank[(block + k + 4 * section.layer) % NUM_BANKS] += 1
    return max(read, issue, 4 * max(per_bank))


def skip_cost_cycles(byte_count):
    return 3 + byte_count / 4


def frame_costs(items, section_bytes_length):
    """Parser costs and byte offsets of the decoded items of one frame."""
    costs = []
    offsets = []
    offset = 0
    for item in items:
        if isinstance(item, MalformedSection):
            costs.append(skip_cost_cycles(section_bytes_length - item.offset))
            offsets.append(item.offset)
        else:
            costs.append(section_cost_cycles(item))
            offsets.append(offset)
            offset += HEADER_BYTES + item.payload_bytes()
    return costs, offsets


class ParseClock:
    """Bounds of the time at which one port's parser reads each section header."""

    def __init__(self):
        self.done = 0.0
        self.pending = []

    def reset(self, t):
        self.done = t
        self.pending = []

    def occupancy(self, t):
        return sum(length for end, done, length in self.pending if end <= t + MAX_FRAME_WIRE * RGMII_NS
                   and done > t)

    def preview(self, end_ns, costs, offsets=None):
        """Return (lo, hi) per section for a frame committed at end_ns, and the new done time.

        The parser reads at most one 32-bit word a cycle, so a section that starts
        offset bytes into the section bytes is never parsed sooner than offset / 4 cycles
        after the first one.
        """
        lo = end_ns + PARSE_LO_NS
        elapsed = max(lo, self.done) + 2 * CORE_NS
        bounds = []
        for number, cost in enumerate(costs):
            ahead = offsets[number] / 4 * CORE_NS if offsets else 0.0
            bounds.append((lo + ahead, elapsed + PARSE_SLACK_NS))
            elapsed += cost * CORE_NS
        return bounds, elapsed

    def spread_preview(self, end_ns, costs, offsets=None, spread=0.0):
        """As preview, for a frame that ends within spread of end_ns."""
        if not spread:
            return self.preview(end_ns, costs, offsets)
        early, _ = self.preview(end_ns - spread, costs, offsets)
        late, elapsed = self.preview(end_ns + spread, costs, offsets)
        return [(lo, hi) for (lo, _), (_, hi) in zip(early, late)], elapsed

    def frame(self, end_ns, costs, length, offsets=None, spread=0.0):
        bounds, elapsed = self.spread_preview(end_ns, costs, offsets, spread)
        self.done = elapsed
        self.pending = [entry for entry in self.pending if entry[1] > end_ns - 1e5]
        self.pending.append((end_ns + spread, elapsed + PARSE_SLACK_NS, length))
        return bounds
