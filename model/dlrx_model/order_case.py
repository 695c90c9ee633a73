# Arrival-order case

import itertools
import json
import random
from dataclasses import dataclass, field, replace

from . import frame as eth
from .arith import METHODS, MAX_WIDTH, MIN_WIDTH
from .export import Export, Refused
from .grid import NUM_BANKS, NUM_LAYERS, NUM_PORTS, POSITIONS, bank_address
from .receiver import ACCEPTED, counter_name
from .section import HEADER_BYTES, Section
from .timing import Ambiguous, CaseError, RGMII_NS
from .traffic import fill_section

PREFIX = "order_"
TARGET_SLOT = 2
STROBES = {"first_sclk": 4800, "count": 3, "width": 4}

# Every frame must start at least this far inside the window that the bench
# export gives it, so that no order leans on a frame near an edge where a
# shift of its parse time would change its outcome.
WINDOW_MARGIN_NS = 2000.0

# A frame counts as placed where the recipe asks when it starts on the first
# receive clock edge at or after that time.
PLACE_SLACK_NS = RGMII_NS

SHARED_SHAPES = 5
HOT_GROUPS = 2
HOT_SECTIONS = 6
REGION_BLOCKS = 24
STRIPES = [0xFFF, 0x555, 0xAAA, 0x0F0, 0xF0F, 0x3C3, 0xE07]


class OrderRefused(Exception):
    """An order would need a frame moved or dropped, or the model gives it no exact outcome."""


@dataclass
class Layout:
    """Where the orders put their frames, in ns after the take of strobe 0."""
    start_ns: float = 9000.0
    gap_ns: float = 200.0
    frames: int = 3
    margin_ns: float = WINDOW_MARGIN_NS


@dataclass
class Part:
    """One section of the set as one port sends it."""
    key: str
    port: int
    unit: str
    section: Section

    def res(self):
        return [(self.section.layer, n) for n, _, _, _ in self.section.res()]


@dataclass
class Frame:
    port: int
    offset_ns: float
    keys: list


@dataclass
class Order:
    name: str
    what: str
    frames: list = field(default_factory=list)

    @property
    def case_name(self):
        return PREFIX + self.name

    def of_port(self, port):
        return sorted((f for f in self.frames if f.port == port), key=lambda f: f.offset_ns)


@dataclass
class Checked:
    order: Order
    recipe: dict
    grid: list
    margin_ns: float
    overlaps_open: bool


# section set

def _shape(rng, blocks, region, layers):
    count = rng.randint(2, 8)
    mask = rng.choice(STRIPES) if rng.random() < 0.6 else rng.randrange(1, 1 << POSITIONS)
    return dict(layer=rng.choice(layers), method=rng.choice(METHODS), width=rng.randint(MIN_WIDTH, MAX_WIDTH),
                start=rng.randint(region, min(region + REGION_BLOCKS, blocks) - count), count=count, mask=mask)


def _priorities(rng):
    """Priorities of the four ports for one shape, mostly with two ports or more tied at the top."""
    top = rng.randint(1, 3)
    tied = rng.sample(range(NUM_PORTS), rng.choice([1, 2, 2, 3, 4]))
    return [top if port in tied else rng.randrange(top) for port in range(NUM_PORTS)]


def _section(seed, key, priority, shape):
    section = Section(section_id=0, symbol=0, priority=priority, **shape)
    return fill_section(random.Random(f"order:{seed}:{key}"), section)


def draw_set(seed, blocks):
    """The parts of the target symbol and the units that every port sends alike, in their base order."""
    rng = random.Random(f"order:{seed}")
    region = rng.randrange(blocks - REGION_BLOCKS + 1)
    layers = rng.sample(range(NUM_LAYERS), 2)
    parts = []
    units = []

    # shapes that every port sends on the same REs, each port with its own priority and values
    for number in range(SHARED_SHAPES):
        unit = f"shape{number}"
        shape = _shape(rng, blocks, region, layers)
        for port, priority in enumerate(_priorities(rng)):
            key = f"{unit}.p{port}"
            parts.append(Part(key, port, unit, _section(seed, key, priority, shape)))
        units.append(unit)

    # single REs that all fall into one bank, alike on every port
    for number in range(HOT_GROUPS):
        unit = f"hot{number}"
        bank = rng.randrange(NUM_BANKS)
        for index in range(HOT_SECTIONS):
            layer = rng.randrange(NUM_LAYERS)
            position = rng.randrange(POSITIONS)
            first = (bank - position - 4 * layer) % NUM_BANKS
            shape = dict(layer=layer, method=rng.choice(METHODS), width=rng.randint(MIN_WIDTH, MAX_WIDTH),
                         start=rng.choice(range(first, blocks, NUM_BANKS)), count=1, mask=1 << position)
            for port, priority in enumerate(_priorities(rng)):
                key = f"{unit}.{index}.p{port}"
                parts.append(Part(key, port, unit, _section(seed, key, priority, shape)))
        units.append(unit)

    # Each port adds a shape moved over a shared one at that shape's top priority,
    # and a repeat of one of its own shapes at the same priority, which the store
    # resolves by value.
    shared = [p for p in parts if p.unit.startswith("shape")]
    for port in range(NUM_PORTS):
        unit = f"own{port}"
        under = rng.choice(units[:SHARED_SHAPES])
        base = next(p.section for p in shared if p.unit == under)
        top = max(p.section.priority for p in shared if p.unit == under)
        count = rng.randint(2, 8)
        shape = dict(layer=base.layer, method=rng.choice(METHODS), width=rng.randint(MIN_WIDTH, MAX_WIDTH),
                     start=max(0, min(blocks - count, base.start + rng.randint(-3, 3))), count=count,
                     mask=rng.choice(STRIPES))
        parts.append(Part(f"{unit}.moved", port, unit, _section(seed, f"{unit}.moved", top, shape)))
        repeated = rng.choice([p for p in shared if p.port == port]).section
        shape = dict(layer=repeated.layer, method=repeated.method, width=repeated.width, start=repeated.start,
                     count=repeated.count, mask=repeated.mask)
        parts.append(Part(f"{unit}.repeat", port, unit, _section(seed, f"{unit}.repeat", repeated.priority, shape)))
    return parts, units


def set_figures(parts, blocks):
    """What the set makes the merge do: REs, REs named by several ports, REs won by the tie order, REs
    repeated within a port at one priority, and the writes into each hot bank."""
    writers = {}
    for part in parts:
        for re_key in part.res():
            writers.setdefault(re_key, []).append((part.section.priority, part.port))
    figures = {"sections": len(parts), "res": len(writers), "shared": 0, "ties": 0, "repeats": 0, "hot": {}}
    for entries in writers.values():
        top = max(priority for priority, _ in entries)
        figures["shared"] += len({port for _, port in entries}) > 1
        figures["ties"] += len({port for priority, port in entries if priority == top}) > 1
        figures["repeats"] += len(entries) != len(set(entries))
    for part in parts:
        if part.unit.startswith("hot"):
            layer, n = part.res()[0]
            bank, _ = bank_address(n, layer, blocks)
            writes = figures["hot"].get(part.unit, (bank, 0))[1]
            figures["hot"][part.unit] = (bank, writes + 1)
    return figures


# frames and orders

def wire_ns(parts):
    """Time of a frame on the line, from the first preamble byte to the last FCS byte."""
    body = sum(HEADER_BYTES + part.section.payload_bytes() for part in parts)
    length = len(eth.PREAMBLE) + max(eth.MIN_FRAME - 4, 14 + eth.TRANSPORT_BYTES + body) + 4
    return length * RGMII_NS


def _split(parts, frames):
    """Cut a list of parts into frames of about equal bytes, keeping their order."""
    sizes = [HEADER_BYTES + part.section.payload_bytes() for part in parts]
    total = sum(sizes)
    groups = [[] for _ in range(frames)]
    filled = 0
    for part, size in zip(parts, sizes):
        groups[min(frames - 1, int((filled + size / 2) * frames / total))].append(part)
        filled += size
    if any(not group for group in groups):
        raise OrderRefused(f"{len(parts)} sections do not fill {frames} frames")
    return groups


def base_frames(parts, units, frames):
    """Each port's frames in the base order: the units cut alike on every port, so that the ports send the
    same REs in the same cycles, and each port's own sections at the end of its last frame."""
    def size(chosen):
        return sum(HEADER_BYTES + p.section.payload_bytes() for p in chosen)

    sizes = [size(p for p in parts if p.unit == unit and p.port == 0) for unit in units]
    sizes.append(max(size(p for p in parts if p.unit == f"own{port}") for port in range(NUM_PORTS)))
    total = sum(sizes)
    cut = [[] for _ in range(frames)]
    filled = 0
    for unit, unit_size in zip(units + ["own"], sizes):
        cut[min(frames - 1, int((filled + unit_size / 2) * frames / total))].append(unit)
        filled += unit_size
    if any(not group for group in cut) or cut[-1][-1] != "own":
        raise OrderRefused(f"{len(units)} units and the ports' own sections do not fill {frames} frames")
    result = {}
    for port in range(NUM_PORTS):
        mine = [p for p in parts if p.port == port]
        result[port] = [[p for unit in group for p in mine if p.unit == (f"own{port}" if unit == "own" else unit)]
                        for group in cut]
    return result


def _line_up(port, groups, start_ns, gaps_ns):
    """Frames of one port from a start, each the given gap after the end of the one before."""
    frames = []
    t = start_ns
    for number, group in enumerate(groups):
        if number:
            t += wire_ns(groups[number - 1]) + gaps_ns[number - 1]
        frames.append(Frame(port, round(t, 3), [p.key for p in group]))
    return frames


def _gaps(layout, groups):
    return [layout.gap_ns] * (len(groups) - 1)


def longest_ns(groups):
    return max(wire_ns(group) for group in groups)


def _regroup(rng, mine, frames, base, tries=20):
    """Shuffle one port's sections into frames, none of which holds the sections of a base frame."""
    taken = [{p.key for p in group} for group in base]
    for _ in range(tries):
        shuffled = list(mine)
        rng.shuffle(shuffled)
        groups = _split(shuffled, frames)
        if not any({p.key for p in group} in taken for group in groups):
            return groups
    raise OrderRefused(f"port {mine[0].port}: no regrouping in {tries} shuffles differs from the base frames")


def _permutations(rng, frames):
    """A frame order per port, none of them the base order."""
    moved = [order for order in itertools.permutations(range(frames)) if list(order) != list(range(frames))]
    if not moved:
        raise OrderRefused("one frame a port has no other order")
    picks = rng.sample(moved, NUM_PORTS) if len(moved) >= NUM_PORTS else [rng.choice(moved) for _ in range(NUM_PORTS)]
    return [list(order) for order in picks]


def _port_order(rng):
    """An order of the ports other than by port number, in which their frames come."""
    while True:
        order = rng.sample(range(NUM_PORTS), NUM_PORTS)
        if order != list(range(NUM_PORTS)):
            return order


def make_orders(seed, parts, units, layout):
    base = base_frames(parts, units, layout.frames)
    rng = random.Random(f"order:{seed}:orders")
    orders = []

    # base: every port starts at once and sends its frames back to back
    aligned = Order("aligned", "every port starts at once with the same frames back to back, so the ports' "
                    "writes to the same REs meet in the same banks in the same cycles")
    for port in range(NUM_PORTS):
        aligned.frames += _line_up(port, base[port], layout.start_ns, _gaps(layout, base[port]))
    orders.append(aligned)

    # frames reordered within each port
    permutations = _permutations(rng, layout.frames)
    reordered = Order("reordered", "frames reordered within each port ("
                      + ", ".join(f"port {p}: {' '.join(map(str, permutations[p]))}" for p in range(NUM_PORTS)) + ")")
    for port in range(NUM_PORTS):
        groups = [base[port][n] for n in permutations[port]]
        reordered.frames += _line_up(port, groups, layout.start_ns, _gaps(layout, groups))
    orders.append(reordered)

    # ports interleaved: each port a quarter of the shortest frame behind the one before it
    ranks = _port_order(rng)
    step = min(wire_ns(group) for groups in base.values() for group in groups) / NUM_PORTS
    interleaved = Order("interleaved", f"ports interleaved in the order {' '.join(map(str, ranks))}, each "
                        f"{step / 1000:.2f} us behind the one before")
    for position, port in enumerate(ranks):
        interleaved.frames += _line_up(port, base[port], layout.start_ns + position * step,
                                       _gaps(layout, base[port]))
    orders.append(interleaved)

    # sections regrouped into one frame more, in a shuffled order
    regrouped = Order("regrouped", f"sections shuffled and regrouped into {layout.frames + 1} frames a port")
    for port in range(NUM_PORTS):
        mine = [p for p in parts if p.port == port]
        groups = _regroup(rng, mine, layout.frames + 1, base[port])
        regrouped.frames += _line_up(port, groups, layout.start_ns, _gaps(layout, groups))
    orders.append(regrouped)

    # Start delays and gaps each move by more than the port's longest frame, even
    # ports starting earlier and odd ports later.
    spread = Order("spread", "even ports start earlier and odd ports later, each by more than its longest frame, "
                   "with gaps longer than that frame")
    for port in range(NUM_PORTS):
        longest = longest_ns(base[port])
        shift = longest + 500.0
        start = layout.start_ns - shift if port % 2 == 0 else layout.start_ns + shift
        gaps = [layout.gap_ns + longest + 500.0 + 250.0 * port] * (layout.frames - 1)
        spread.frames += _line_up(port, base[port], start, gaps)
    orders.append(spread)

    # all four at once
    mixed = Order("mixed", "regrouped into shuffled frames, in another port order, with the start delays and "
                  "gaps of the spread order the other way round")
    ranks = _port_order(rng)
    for port in range(NUM_PORTS):
        mine = [p for p in parts if p.port == port]
        groups = _regroup(rng, mine, layout.frames, base[port])
        longest = max(longest_ns(groups), longest_ns(base[port]))
        shift = longest + 500.0
        start = (layout.start_ns + shift if port % 2 == 0 else layout.start_ns - shift) \
            + ranks.index(port) * step
        gaps = [layout.gap_ns + longest + 500.0 + 250.0 * (NUM_PORTS - 1 - port)] * (len(groups) - 1)
        mixed.frames += _line_up(port, groups, start, gaps)
    orders.append(mixed)
    return orders


# recipes

def section_spec(section):
    return {"target": {"slot": TARGET_SLOT}, "expect": ACCEPTED, "layer": section.layer,
            "priority": section.priority, "method": section.method, "width": section.width,
            "start": section.start, "count": section.count, "mask": f"0x{section.mask:03X}",
            "params": list(section.params), "codes": [list(pair) for pair in section.codes]}


def recipe(order, parts, seed, overlaps_open=False):
    by_key = {part.key: part for part in parts}
    traffic = []
    for frame in sorted(order.frames, key=lambda f: (f.offset_ns, f.port)):
        traffic.append({"kind": "frame", "port": frame.port, "time": {"take": 0, "ns": frame.offset_ns},
                        "sections": [section_spec(by_key[key].section) for key in frame.keys]})
    case = {
        "title": f"Arrival order {order.name} of seed {seed}: {order.what}",
        "seed": seed,
        "strobes": dict(STROBES),
        "ports": [{"ppm": [0, 0]} for _ in range(NUM_PORTS)],
        "traffic": traffic,
        "notes": [f"Every order of seed {seed} sends the same {len(parts)} sections for slot {TARGET_SLOT}, "
                  "so slot 2 must leave bit for bit alike in each."],
    }
    if overlaps_open:
        case["omit_counters"] = {"OVERLAPS[*]": "a repeat within a port counts as an overlap only when no higher "
                                                "rank is stored first, which the arrival order decides"}
    return case


# checks

def check_order(order, parts, seed, blocks, layout):
    """Run the model and the bench export on an order, and refuse it where a frame would have to be moved
    or dropped, or where a frame starts less than the margin inside its window."""
    name = order.case_name
    case = dict(recipe(order, parts, seed), blocks=blocks)
    try:
        export = Export(name, case)
    except Refused as error:
        raise OrderRefused(f"{name}: the bench export refuses it: {error}") from None
    except (CaseError, Ambiguous, ValueError) as error:
        raise OrderRefused(f"{name}: a frame would have to be moved or dropped: {error}") from None
    scenario = export.scenario
    result = export.result

    # each frame where the order puts it
    for port in range(NUM_PORTS):
        wanted = [scenario.time({"take": 0, "ns": frame.offset_ns}) for frame in order.of_port(port)]
        placed = sorted(start for start, _, _ in scenario.plans[port].frames)
        if len(placed) != len(wanted):
            raise OrderRefused(f"{name}: port {port} sends {len(placed)} of its {len(wanted)} frames")
        for number, (want, start) in enumerate(zip(wanted, placed)):
            if not -1e-3 <= start - want < PLACE_SLACK_NS:
                raise OrderRefused(f"{name}: port {port} frame {number} would be moved from {want:.0f} ns to "
                                   f"{start:.0f} ns")

    # every section accepted for the target slot
    if len(result.sections) != len(parts):
        raise OrderRefused(f"{name}: the model sees {len(result.sections)} of {len(parts)} sections")
    for record in result.sections:
        if record.outcome != ACCEPTED or record.target_slot != TARGET_SLOT:
            raise OrderRefused(f"{name}: port {record.port} frame {record.frame} section {record.index} would be "
                               f"{record.outcome} for slot {record.target_slot}, not accepted for slot {TARGET_SLOT}")

    # each frame well inside its window
    narrowest = float("inf")
    for frame in export.frames:
        if frame.verdict != eth.GOOD:
            raise OrderRefused(f"{name}: {frame.event} has MAC verdict {frame.verdict}")
        early = frame.start - frame.earliest
        late = frame.latest - frame.start
        if min(early, late) < layout.margin_ns:
            limit = frame.early_limit if early < late else frame.late_limit
            raise OrderRefused(f"{name}: {frame.event} starts {early / 1000:.2f} us after the earliest and "
                               f"{late / 1000:.2f} us before the latest start of its window, less than "
                               f"{layout.margin_ns / 1000:.2f} us ({limit})")
        narrowest = min(narrowest, early, late)

    # only the overlap count may hang on the order
    open_counters = sorted(counter_name(address) for address in result.ambiguous_counters)
    others = [label for label in open_counters if not label.startswith("OVERLAPS[")]
    if others:
        raise OrderRefused(f"{name}: counters {', '.join(others)} are not well defined")
    slot = result.slots[TARGET_SLOT]
    if slot.kind != "symbol":
        raise OrderRefused(f"{name}: slot {TARGET_SLOT} is {slot.kind}, not a symbol")
    return Checked(order, recipe(order, parts, seed, bool(open_counters)), slot.grid, narrowest,
                   bool(open_counters))


def planted_part(parts, tries, check):
    """A part whose priority raised by one makes it win an RE that it loses on the tie order, with the
    grid that the model then gives; check runs the model on a changed set."""
    stored = {}
    for part in parts:
        for re_key in part.res():
            stored.setdefault(re_key, []).append(part)
    candidates = []
    for part in parts:
        if part.section.priority == 3:
            continue
        for re_key in part.res():
            top = max(p.section.priority for p in stored[re_key])
            if part.section.priority == top and any(p.port < part.port and p.section.priority == top
                                                    for p in stored[re_key]):
                candidates.append(part)
                break
    for part in candidates[:tries]:
        changed = replace(part, section=replace(part.section, priority=part.section.priority + 1))
        grid = check([changed if p is part else p for p in parts])
        if grid is not None:
            return part, changed, grid
    raise OrderRefused(f"none of {min(tries, len(candidates))} sections that lose a tie changes the grid when "
                       "its priority is raised")


def build(seed, blocks, layout=None, plant=False):
    """Draw the set, make the orders and check each. Return the parts, the checked orders and the planted
    order or None."""
    layout = layout or Layout()
    parts, units = draw_set(seed, blocks)
    orders = make_orders(seed, parts, units, layout)
    checked = [check_order(order, parts, seed, blocks, layout) for order in orders]
    for other in checked[1:]:
        if other.grid != checked[0].grid:
            raise OrderRefused(f"the model gives slot {TARGET_SLOT} of {other.order.case_name} another grid than "
                               f"{checked[0].order.case_name}")
    planted = None
    if plant:
        aligned = orders[0]

        def try_set(changed):
            result = check_order(Order("planted", aligned.what, aligned.frames), changed, seed, blocks, layout)
            return result if result.grid != checked[0].grid else None

        part, changed, result = planted_part(parts, 10, try_set)
        result.order.what = (f"the aligned order with section {part.key} at priority {changed.section.priority} "
                             f"instead of {part.section.priority}")
        planted = result
    return parts, checked, planted


def write_orders(out, seed, blocks, layout=None, plant=False):
    """Write one recipe per order and the manifest that the order check reads. Return the lines to print."""
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob(PREFIX + "*.json"):
        old.unlink()
    manifest = out / "orders.json"
    if manifest.exists():
        manifest.unlink()
    parts, checked, planted = build(seed, blocks, layout, plant)
    figures = set_figures(parts, blocks)
    hot = ", ".join(f"{writes} into bank {bank}" for bank, writes in figures["hot"].values())
    lines = [f"order case: seed {seed}, {blocks} blocks, {figures['sections']} sections for slot {TARGET_SLOT} on "
             f"{figures['res']} REs, {figures['shared']} named by several ports, {figures['ties']} won on the tie "
             f"order by port, {figures['repeats']} repeated within a port at one priority, hot banks {hot}"]
    for item in checked + ([planted] if planted else []):
        order = item.order
        (out / f"{order.case_name}.json").write_text(json.dumps(item.recipe, indent=1) + "\n")
        starts = [frame.offset_ns for frame in order.frames]
        per_port = " ".join(str(len(order.of_port(port))) for port in range(NUM_PORTS))
        lines.append(f"{order.case_name}: {order.what}; {len(order.frames)} frames ({per_port} a port) from "
                     f"{min(starts) / 1000:.2f} to {max(starts) / 1000:.2f} us after the take of strobe 0, "
                     f"every frame at least {item.margin_ns / 1000:.2f} us inside its window"
                     + (", overlap counts not compared" if item.overlaps_open else ""))
    manifest.write_text(json.dumps({
        "seed": seed, "blocks": blocks, "slot": TARGET_SLOT,
        "orders": [item.order.case_name for item in checked],
        "planted": planted.order.case_name if planted else None,
        "planted_change": planted.order.what if planted else None,
    }, indent=1) + "\n")
    return lines
