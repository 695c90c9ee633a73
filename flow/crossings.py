#!/usr/bin/env python3
# Clock crossing check of a routed design

import argparse
import json
import re
import sys
import threading
from collections import defaultdict

SYNC_FILE = "dlrx_sync.sv"
RESET_SYNC_FILE = "dlrx_reset_sync.sv"
RESET_LOCAL_FILE = "dlrx_reset_local.sv"
RAM_MAP_FILES = {"dlrx_ram_2clk_reg.sv"}

# Mapped memories lose their RTL source attribute, so a RAM is known by the
# name that synthesis gives it: the instance of the RAM cell, then its array.
RAM_NAME = re.compile(r"(.+)\.mem\.\d+\.\d+")

# Cells that pass a clock on unchanged, as (input, output). The bridge is
# used with SEL tied low, so CLK0 is the clock it passes.
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "DCSC": ("CLK0", "DCSOUT"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "ECLKBRIDGECS": ("CLK0", "ECSOUT"),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
    "TRELLIS_IO": ("B", "O"),
}

CLOCK_PIN_NAMES = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}
SOURCE_CAP = 16
PASSED = "PASS: every crossing is synchronized and within its bound"


class Problem(Exception):
    pass


def say(message):
    print(f"crossings: {message}", flush=True)


# SDF names escape every special character with a backslash
def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return sdf_unescape(text[:index]), sdf_unescape(text[index + 1:])
    return None, sdf_unescape(text)


# An empty triple carries no value, so the delay is unknown rather than zero.
def worst(triples, scale):
    values = []
    for triple in triples:
        values += [float(part) for part in triple.split(":") if part]
    return max(values) * scale if values else None


def least(triples, scale):
    values = []
    for triple in triples:
        values += [float(part) for part in triple.split(":") if part]
    return min(values) * scale if values else None


def top_module(path):
    with open(path) as handle:
        netlist = json.load(handle)
    for module in netlist.get("modules", {}).values():
        if str(module.get("attributes", {}).get("top", "0")).strip("0") != "":
            return module
    raise Problem(f"{path} has no top module")


class Timing:
    """Arcs, checks and interconnect delays of an SDF file, in ps."""

    TRIPLE = r"\(([-\d.:]*)\)"

    def __init__(self, path):
        self.arcs = defaultdict(list)
        self.checks = defaultdict(list)
        self.holds = defaultdict(list)
        self.wires = {}
        scale = 1.0
        instance = None
        interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
        iopath = re.compile(r"\(IOPATH\s+(\(\w+\s+\S+\)|\S+)\s+(\S+)\s+(.*)\)\s*$")
        check = re.compile(r"\((SETUPHOLD|SETUP|RECOVERY|RECREM)\s+(\(\w+\s+\S+\)|\S+)\s+(\(\w+\s+\S+\)|\S+)\s+(.*)\)\s*$")
        with open(path) as sdf:
            for number, line in enumerate(sdf, 1):
                text = line.strip()
                if text.startswith("(TIMESCALE"):
                    unit = text.split()[1].rstrip(")")
                    number = re.match(r"([\d.]+)\s*(\w+)", unit)
                    factor = {"ps": 1.0, "ns": 1000.0, "us": 1e6}[number.group(2)]
                    scale = float(number.group(1)) * factor
                elif text.startswith("(INSTANCE"):
                    instance = sdf_unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                elif text.startswith("(INTERCONNECT"):
                    match = interconnect.match(text)
                    if match is None:
                        raise Problem(f"{path}:{number}: cannot read {text[:80]}")
                    driver = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    delay = worst(re.findall(self.TRIPLE, match.group(3)), scale)
                    self.wires[sink] = (driver, delay)
                elif text.startswith("(IOPATH"):
                    match = iopath.match(text)
                    if match is None:
                        raise Problem(f"{path}:{number}: cannot read {text[:80]}")
                    source = match.group(1).strip("()").split()[-1]
                    delay = worst(re.findall(self.TRIPLE, match.group(3)), scale)
                    self.arcs[instance].append((sdf_unescape(source), sdf_unescape(match.group(2)), delay))
                elif text.startswith(("(SETUPHOLD", "(SETUP", "(RECOVERY", "(RECREM")):
                    match = check.match(text)
                    if match is None:
                        raise Problem(f"{path}:{number}: cannot read {text[:80]}")
                    data = match.group(2).strip("()").split()[-1]
                    clock = match.group(3).strip("()").split()[-1]
                    triples = re.findall(self.TRIPLE, match.group(4))
                    setup = worst(triples[:1], scale)
                    self.checks[instance].append((sdf_unescape(data), sdf_unescape(clock), setup))
                    if len(triples) > 1:
                        self.holds[instance].append((sdf_unescape(data), sdf_unescape(clock), least(triples[1:2], scale)))


class Design:
    """Cells, nets and timing arcs of the routed netlist."""

    def __init__(self, json_path, timing):
        with open(json_path) as handle:
            netlist = json.load(handle)
        modules = netlist.get("modules", {})
        if len(modules) != 1:
            raise Problem(f"{json_path}: expected the flattened netlist that nextpnr writes, found {len(modules)} modules")
        top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.timing = timing
        self.aliases = {}

        # nets
        self.net_name = {}
        routed_bits = set()
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name.setdefault(bit, name)
                    if net.get("attributes", {}).get("ROUTING", "").strip():
                        routed_bits.add(bit)
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, port in top.get("ports", {}).items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("$port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        if not routed_bits:
            raise Problem(f"{json_path} carries no routing; pass the JSON that nextpnr writes with --write")

        # clock pins, clocked outputs, comb arcs and clocked inputs
        self.clock_pins = defaultdict(set)
        for name, checks in timing.checks.items():
            for _, clock, _ in checks:
                self.clock_pins[name].add(clock)
        for name, cell in self.cells.items():
            for port in cell["connections"]:
                if port in CLOCK_PIN_NAMES and cell["connections"][port]:
                    self.clock_pins[name].add(port)
        self.clocked_output = {}
        self.comb_arcs = defaultdict(list)
        for name, arcs in timing.arcs.items():
            for source, target, delay in arcs:
                if source in self.clock_pins[name]:
                    self.clocked_output[(name, target)] = (source, delay)
                else:
                    self.comb_arcs[(name, target)].append((source, delay))
        self.clocked_input = {}
        for name, checks in timing.checks.items():
            for data, clock, setup in checks:
                key = (name, data)
                old = self.clocked_input.get(key)
                if old is None or (setup is not None and (old[1] is None or setup > old[1])):
                    self.clocked_input[key] = (clock, setup)

    def pin_bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def source_file(self, cell):
        source = self.cells[cell].get("attributes", {}).get("src", "")
        first = source.split("|")[0]
        return first.split(":")[0].split("/")[-1]

    # Take the plainest alias of a flop's output from the synthesized netlist,
    # because the routed netlist keeps one, often generated, name per net.
    def read_aliases(self, path):
        top = top_module(path)
        names = defaultdict(list)
        for name, net in top["netnames"].items():
            generated = "$" in name or "_TRELLIS_" in name or "_LUT4_" in name
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    full = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"
                    names[bit].append((net.get("hide_name", 0), generated, len(full), full))
        self.aliases = {}
        for cell_name, cell in top["cells"].items():
            for port in ("Q", "F"):
                bits = cell.get("connections", {}).get(port, [])
                if bits and isinstance(bits[0], int) and names.get(bits[0]):
                    self.aliases[cell_name] = min(names[bits[0]])[3]
                    break

    def label(self, cell):
        if cell in self.aliases:
            return self.aliases[cell]
        for port in ("Q", "F"):
            bit = self.pin_bit(cell, port)
            if bit is not None and bit in self.net_name:
                return self.net_name[bit]
        return cell

    def rtl_line(self, cell):
        source = self.cells[cell].get("attributes", {}).get("src", "").split("|")[0]
        if not source or "/share/yosys/" in source:
            return ""
        name, _, position = source.split("/")[-1].partition(":")
        return f"{name}:{position.split('.')[0]}"

    def is_ram_cell(self, cell):
        info = self.cells[cell]
        return info["type"] == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM"

    def ram_instance(self, cell):
        match = RAM_NAME.match(cell)
        if match:
            return match.group(1)
        # the block RAM map of a RAM cell, one DP16KD per slice
        if self.cells[cell]["type"] == "DP16KD" and self.source_file(cell) in RAM_MAP_FILES:
            return cell.rsplit(".g_slice[", 1)[0]
        return None


class Domains:
    """Clock roots and periods."""

    def __init__(self, design, periods):
        self.design = design
        self.periods = periods
        self.cache = {}
        self.root_bit = {}

    def chain(self, cell, pin):
        design = self.design
        bit = design.pin_bit(cell, pin)
        links = []
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = design.driver.get(bit)
            links.append((design.net_name.get(bit, f"net{bit}"), bit, driver is not None and driver[0] == "$port"))
            if driver is None or driver[0] == "$port":
                break
            buffer = CLOCK_BUFFERS.get(design.cells[driver[0]]["type"])
            if buffer is None or driver[1] != buffer[1]:
                break
            bit = design.pin_bit(driver[0], buffer[0])
        return links

    # Name a clock after its root net, or after the net behind the pad when
    # the root is a package pin, and give it the period found along the way.
    def of(self, cell, pin):
        key = (cell, pin)
        if key not in self.cache:
            links = self.chain(cell, pin)
            inside = [link for link in links if not link[2]] or links
            name = inside[-1][0] if inside else None
            self.cache[key] = name
            if name is not None:
                self.root_bit[name] = inside[-1][1]
                for link in links:
                    if link[0] in self.periods and name not in self.periods:
                        self.periods[name] = self.periods[link[0]]
        return self.cache[key]

    # edge clock gates (ECLKSYNCB) on the way from a clock pin to its root
    def gates(self, cell, pin):
        design = self.design
        found = []
        bit = design.pin_bit(cell, pin)
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = design.driver.get(bit)
            if driver is None or driver[0] == "$port":
                break
            kind = design.cells[driver[0]]["type"]
            if kind == "ECLKSYNCB":
                found.append(driver[0])
            buffer = CLOCK_BUFFERS.get(kind)
            if buffer is None or driver[1] != buffer[1]:
                break
            bit = design.pin_bit(driver[0], buffer[0])
        return found

    # the clock that a CLKDIVF divides down to this one
    def parent(self, domain):
        design = self.design
        driver = design.driver.get(self.root_bit.get(domain))
        if driver is None or driver[0] == "$port":
            return None
        if design.cells[driver[0]]["type"] == "CLKDIVF" and driver[1] == "CDIVX":
            return self.of(driver[0], "CLKI")
        return None


class Arrival:
    """Latest arrival per source domain at one pin."""

    __slots__ = ("delay", "worst", "sources", "levels", "rams")

    # rams holds the LUT RAM instances among the sources, or None when any
    # source is not a LUT RAM
    def __init__(self, delay, worst_source, sources, levels, rams):
        self.delay = delay
        self.worst = worst_source
        self.sources = sources
        self.levels = levels
        self.rams = rams

    def shifted(self, delay, level):
        return Arrival(self.delay + delay, self.worst, self.sources, self.levels + level, self.rams)


def merge(into, domain, arrival):
    old = into.get(domain)
    if old is None:
        into[domain] = arrival
        return
    sources = old.sources | arrival.sources
    if len(sources) > SOURCE_CAP:
        sources = frozenset(sorted(sources)[:SOURCE_CAP])
    rams = None if old.rams is None or arrival.rams is None else old.rams | arrival.rams
    keep = arrival if arrival.delay > old.delay else old
    into[domain] = Arrival(keep.delay, keep.worst, sources, max(old.levels, arrival.levels), rams)


class Tracer:
    def __init__(self, design, domains):
        self.design = design
        self.domains = domains
        self.output_memo = {}
        self.active = set()
        self.missing = []

    def at_input(self, cell, pin):
        design = self.design
        bit = design.pin_bit(cell, pin)
        if bit is None:
            return {}
        driver = design.driver.get(bit)
        if driver is None or driver[0] == "$port":
            return {}
        wire = design.timing.wires.get((cell, pin))
        if wire is None:
            if design.cells[driver[0]]["type"] == "TRELLIS_COMB" and not design.comb_arcs.get(driver):
                return {}
            self.missing.append(f"{driver[0]}/{driver[1]} -> {cell}/{pin}")
            return {}
        (driver_cell, driver_pin), delay = wire
        if delay is None:
            self.missing.append(f"{driver[0]}/{driver[1]} -> {cell}/{pin}, interconnect without a value")
            return {}
        result = {}
        for domain, arrival in self.at_output(driver_cell, driver_pin).items():
            result[domain] = arrival.shifted(delay, 0)
        return result

    def at_output(self, cell, pin):
        key = (cell, pin)
        if key in self.output_memo:
            return self.output_memo[key]
        if key in self.active:
            return {}
        self.active.add(key)
        design = self.design
        result = {}
        clocked = design.clocked_output.get(key)
        if clocked is not None:
            clock_pin, delay = clocked
            domain = self.domains.of(cell, clock_pin)
            if delay is None:
                self.missing.append(f"{cell}/{clock_pin} -> {cell}/{pin}, clock-to-out without a value")
            else:
                result[domain] = Arrival(delay, key, frozenset([key]), 0, None)
        else:
            # The stored word of a LUT RAM belongs to its write clock.
            if design.is_ram_cell(cell) and pin == "F":
                domain = self.domains.of(cell, "WCK")
                merge(result, domain, Arrival(0.0, key, frozenset([key]), 0, frozenset([design.ram_instance(cell)])))
            for source, delay in design.comb_arcs.get(key, []):
                arrivals = self.at_input(cell, source)
                if delay is None and arrivals:
                    self.missing.append(f"{cell}/{source} -> {cell}/{pin}, cell arc without a value")
                    continue
                for domain, arrival in arrivals.items():
                    merge(result, domain, arrival.shifted(delay, 1))
        self.active.discard(key)
        self.output_memo[key] = result
        return result


def read_periods(args):
    periods = {}
    for path in args.log or []:
        with open(path) as log:
            for line in log:
                match = re.search(r"constraining clock net '(.+)' to ([\d.]+) MHz", line)
                if match:
                    periods[match.group(1)] = 1000.0 / float(match.group(2))
                match = re.search(r"[Dd]erived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
                if match:
                    periods[match.group(2)] = 1000.0 / float(match.group(1))
    for path in args.lpf or []:
        with open(path) as lpf:
            for line in lpf:
                match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHz', line)
                if match:
                    periods[match.group(1)] = 1000.0 / float(match.group(2))
    for item in args.clock or []:
        name, _, value = item.partition("=")
        if not value:
            raise Problem(f"--clock {item}: expected NAME=MHZ")
        periods[name] = 1000.0 / float(value)
    return periods


def pin_role(design, cell, pin):
    info = design.cells[cell]
    if info["type"] != "TRELLIS_FF":
        return "data"
    if pin == "LSR":
        return "reset" if info.get("parameters", {}).get("SRMODE") == "ASYNC" else "data"
    if pin == "CE":
        return "enable"
    return "data"


def sync_group(design, cell):
    name = design.label(cell)
    match = re.match(r"(.*)\.meta(\[\d+\])?$", name)
    return match.group(1) if match else name


class Checker:
    def __init__(self, design, domains, tracer):
        self.design = design
        self.domains = domains
        self.tracer = tracer
        self.endpoints = []
        self.rams = []
        self.flags = set()

    def dst_domain(self, cell, pin):
        clock = self.design.clocked_input[(cell, pin)][0]
        return self.domains.of(cell, clock)

    # find every clocked input fed from another domain
    def collect(self):
        design = self.design
        for (cell, pin), (clock, setup) in sorted(design.clocked_input.items()):
            if design.pin_bit(cell, pin) is None:
                continue
            domain = self.domains.of(cell, clock)
            arrivals = self.tracer.at_input(cell, pin)
            for source_domain, arrival in sorted(arrivals.items(), key=lambda item: str(item[0])):
                if source_domain is None or source_domain == domain:
                    continue
                if setup is None:
                    self.tracer.missing.append(f"{cell}/{pin}, setup check without a value")
                    continue
                self.endpoints.append({
                    "cell": cell,
                    "pin": pin,
                    "role": pin_role(design, cell, pin),
                    "source_domain": source_domain,
                    "domain": domain,
                    "delay": (arrival.delay + setup) / 1000.0,
                    "arrival": arrival,
                })

        # blocks with clocks in more than one domain
        for cell, pins in design.clock_pins.items():
            if cell not in design.cells:
                continue
            clocks = {pin: self.domains.of(cell, pin) for pin in pins if design.pin_bit(cell, pin) is not None}
            if len(set(clocks.values()) - {None}) > 1:
                self.rams.append((cell, clocks))

    def is_first_stage(self, cell):
        design = self.design
        if design.cells[cell]["type"] != "TRELLIS_FF" or design.source_file(cell) != SYNC_FILE:
            return False, "not a synchronizer flop"
        bit = design.pin_bit(cell, "Q")
        sinks = design.sinks.get(bit, [])
        if len(sinks) != 1:
            return False, f"first stage drives {len(sinks)} loads"
        sink, sink_pin = sinks[0]
        if design.cells[sink]["type"] != "TRELLIS_FF" or design.source_file(sink) != SYNC_FILE:
            return False, "no second stage"
        if sink_pin not in ("DI", "M"):
            return False, f"second stage taken on {sink_pin}"
        if self.domains.of(sink, "CLK") != self.domains.of(cell, "CLK"):
            return False, "second stage in another domain"
        return True, ""

    def first_stage_domain(self, cell):
        design = self.design
        for pin in ("DI", "M"):
            if (cell, pin) in design.clocked_input and design.pin_bit(cell, pin) is not None:
                for domain, arrival in self.tracer.at_input(cell, pin).items():
                    if arrival.levels == 0 and domain != self.dst_domain(cell, pin):
                        return domain, arrival
        return None, None

    # a second synchronizer stage whose first stage comes from the given domain
    def is_flag_from(self, cell, source_domain):
        design = self.design
        if design.cells[cell]["type"] != "TRELLIS_FF" or design.source_file(cell) != SYNC_FILE:
            return False
        for pin in ("DI", "M"):
            if (cell, pin) not in design.clocked_input:
                continue
            for domain, arrival in self.tracer.at_input(cell, pin).items():
                if arrival.levels != 0:
                    continue
                first = arrival.worst[0]
                if design.source_file(first) != SYNC_FILE:
                    continue
                if self.first_stage_domain(first)[0] == source_domain:
                    return True
        return False

    def qualifying_flag(self, cell, source_domain, domain):
        design = self.design
        pins = [pin for pin in ("CE", "DI", "M", "LSR") if design.pin_bit(cell, pin) is not None]
        frontier = [(cell, pin) for pin in pins]
        seen = set()
        while frontier:
            sink = frontier.pop()
            if sink in seen:
                continue
            seen.add(sink)
            wire = design.timing.wires.get(sink)
            if wire is None:
                continue
            driver = wire[0]
            if driver in design.clocked_output:
                driver_domain = self.domains.of(driver[0], design.clocked_output[driver][0])
                if driver_domain == domain and self.is_flag_from(driver[0], source_domain):
                    return driver[0]
                continue
            for source, _ in design.comb_arcs.get(driver, []):
                frontier.append((driver[0], source))
        return None

    def classify(self, periods):
        design = self.design
        sync_bits = defaultdict(list)
        for endpoint in self.endpoints:
            cell = endpoint["cell"]
            pin = endpoint["pin"]
            arrival = endpoint["arrival"]
            endpoint["path"] = "wire" if arrival.levels == 0 else f"logic, {arrival.levels} level" + ("s" if arrival.levels > 1 else "")
            endpoint["source"] = design.label(arrival.worst[0])
            if "_TRELLIS_" in endpoint["source"] or "_LUT4_" in endpoint["source"]:
                line = design.rtl_line(arrival.worst[0])
                endpoint["source"] = f"{design.cells[arrival.worst[0]]['type']} at {line}" if line else endpoint["source"]
            endpoint["sources"] = len(arrival.sources)
            endpoint["note"] = ""
            source_file = design.source_file(cell)
            role = endpoint["role"]

            if role == "reset":
                if source_file == RESET_SYNC_FILE:
                    endpoint["kind"] = "reset synchronizer"
                elif source_file == RESET_LOCAL_FILE:
                    endpoint["kind"] = "local reset stage"
                else:
                    endpoint["kind"] = "unsynchronized reset"
                continue

            if source_file == SYNC_FILE and role == "data":
                first, reason = self.is_first_stage(cell)
                if not first:
                    endpoint["kind"] = "broken synchronizer"
                    endpoint["note"] = reason
                elif arrival.levels > 0 and len(arrival.sources) > 1:
                    endpoint["kind"] = "logic before synchronizer"
                    endpoint["note"] = f"{len(arrival.sources)} source bits"
                else:
                    endpoint["kind"] = "synchronizer"
                    sync_bits[(sync_group(design, cell), endpoint["source_domain"])].append(endpoint)
                continue

            if arrival.rams is not None and len(arrival.rams) == 1 and None not in arrival.rams:
                endpoint["kind"] = "RAM read port"
                endpoint["note"] = f"LUT RAM {next(iter(arrival.rams))}"
                continue

            # An I/O gearing cell may take a reset from the clock that stops its
            # edge clock, because the reset then changes only while it is stopped.
            if pin in ("LSR", "RST") and design.pin_bit(cell, "ECLK") is not None:
                stoppers = set()
                for gate in self.domains.gates(cell, "ECLK"):
                    stoppers |= set(self.tracer.at_input(gate, "STOP"))
                if endpoint["source_domain"] in stoppers:
                    endpoint["kind"] = "stopped-clock reset"
                    endpoint["note"] = "edge clock stopped from the same clock"
                    continue

            flag = None
            if design.cells[cell]["type"] == "TRELLIS_FF":
                flag = self.qualifying_flag(cell, endpoint["source_domain"], endpoint["domain"])
            if flag is not None:
                endpoint["kind"] = "qualified bus"
                endpoint["note"] = f"loaded on {design.label(flag)}"
                self.flags.add(flag)
            else:
                endpoint["kind"] = "unsynchronized"

        # A flag that qualifies a bus is bound like the bus, because the bus is
        # read as soon as the flag is seen.
        for bits in sync_bits.values():
            for bit in bits:
                second = design.sinks[design.pin_bit(bit["cell"], "Q")][0][0]
                if second in self.flags:
                    bit["kind"] = "bus flag synchronizer"

        # buses through one synchronizer carry a Gray or event count
        for bits in sync_bits.values():
            if len(bits) > 1:
                delays = [bit["delay"] for bit in bits]
                for bit in bits:
                    bit["kind"] = "Gray synchronizer"
                    bit["note"] = f"{len(bits)} bits, skew {max(delays) - min(delays):.3f} ns"

        # bounds
        for endpoint in self.endpoints:
            source_period = periods.get(endpoint["source_domain"])
            period = periods.get(endpoint["domain"])
            kind = endpoint["kind"]
            endpoint["bound"] = None
            if kind in ("synchronizer", "reset synchronizer"):
                endpoint["bound"] = period
            elif kind == "local reset stage" and period is not None:
                # The stage's D input is the synchronized reset, which rises two
                # destination cycles after the raw request releases.
                endpoint["bound"] = 2 * period
            elif kind == "stopped-clock reset":
                endpoint["bound"] = source_period
            elif kind in ("Gray synchronizer", "qualified bus", "bus flag synchronizer"):
                if period is not None and source_period is not None:
                    endpoint["bound"] = min(period, source_period)
            if kind in ("unsynchronized", "unsynchronized reset", "broken synchronizer", "logic before synchronizer"):
                endpoint["result"] = "FAIL"
            elif kind == "RAM read port":
                endpoint["result"] = "ok"
            elif endpoint["bound"] is None:
                endpoint["result"] = "FAIL"
                endpoint["note"] = (endpoint["note"] + "; " if endpoint["note"] else "") + "no clock period"
            elif endpoint["delay"] > endpoint["bound"]:
                endpoint["result"] = "FAIL"
                endpoint["note"] = (endpoint["note"] + "; " if endpoint["note"] else "") + "over bound"
            else:
                endpoint["result"] = "ok"

        # Cells with clocks of two domains must be a RAM cell's array, or an
        # I/O gearing cell on an edge clock and its own divided clock.
        self.ram_rows = []
        for cell, clocks in self.rams:
            domains = set(clocks.values()) - {None}
            gearing = len(domains) == 2 and any(self.domains.parent(domain) in domains for domain in domains)
            if design.ram_instance(cell) is not None:
                kind = "dual-clock RAM"
            elif gearing:
                kind = "I/O gearing"
            else:
                kind = "unknown"
            pins = ", ".join(f"{pin} {domain}" for pin, domain in sorted(clocks.items()))
            self.ram_rows.append((cell, design.cells[cell]["type"], pins, kind, "FAIL" if kind == "unknown" else "ok"))


def fmt(value):
    return "-" if value is None else f"{value:.3f}"


def write_table(path, checker, periods, inputs):
    endpoints = checker.endpoints
    groups = defaultdict(list)
    for endpoint in endpoints:
        groups[(endpoint["source_domain"], endpoint["domain"])].append(endpoint)
    lines = ["# Clock crossings", "", f"Routed design: {inputs}", ""]

    lines += ["## Clocks", "", "| Clock | Period ns |", "|---|---|"]
    for name in sorted({e["domain"] for e in endpoints} | {e["source_domain"] for e in endpoints}):
        lines.append(f"| {name} | {fmt(periods.get(name))} |")

    lines += ["", "## Crossings", "",
              "| Source | Destination | Endpoints | Kinds | Worst delay ns | Tightest bound ns | Result |",
              "|---|---|---|---|---|---|---|"]
    for (source, destination), members in sorted(groups.items()):
        kinds = ", ".join(sorted({member["kind"] for member in members}))
        bounds = [member["bound"] for member in members if member["bound"] is not None]
        result = "FAIL" if any(member["result"] == "FAIL" for member in members) else "ok"
        lines.append(f"| {source} | {destination} | {len(members)} | {kinds} | "
                     f"{fmt(max(member['delay'] for member in members))} | "
                     f"{fmt(min(bounds) if bounds else None)} | {result} |")

    lines += ["", "## Endpoints", "",
              "| Source | Destination | Flop | RTL | Pin | Kind | Path | From | Delay ns | Bound ns | Result | Note |",
              "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for endpoint in sorted(endpoints, key=lambda e: (e["source_domain"], e["domain"], e["kind"], checker.design.label(e["cell"]))):
        lines.append(f"| {endpoint['source_domain']} | {endpoint['domain']} | {checker.design.label(endpoint['cell'])} | "
                     f"{checker.design.rtl_line(endpoint['cell'])} | {endpoint['pin']} | {endpoint['kind']} | {endpoint['path']} | {endpoint['source']} | "
                     f"{fmt(endpoint['delay'])} | {fmt(endpoint['bound'])} | {endpoint['result']} | {endpoint['note']} |")

    lines += ["", "## Cells with two clocks", ""]
    if checker.ram_rows:
        lines += ["| Cell | Type | Clocks | Kind | Result |", "|---|---|---|---|---|"]
        lines += [f"| {cell} | {cell_type} | {pins} | {kind} | {result} |"
                  for cell, cell_type, pins, kind, result in sorted(checker.ram_rows)]
    else:
        lines.append("None.")
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def run(args):
    say(f"reading {args.sdf}")
    timing = Timing(args.sdf)
    say(f"  {sum(len(a) for a in timing.arcs.values())} cell arcs, {len(timing.wires)} routed connections")
    if not timing.wires:
        raise Problem(f"{args.sdf} holds no interconnect delays")

    say(f"reading {args.routed}")
    design = Design(args.routed, timing)
    say(f"  {len(design.cells)} cells, {len(design.clocked_input)} clocked inputs")
    if args.netlist:
        say(f"reading names from {args.netlist}")
        design.read_aliases(args.netlist)
    unknown = [name for name in timing.arcs if name not in design.cells and name != ""]
    if unknown:
        raise Problem(f"{len(unknown)} SDF instances are not in the netlist (first: {unknown[0]}); are the files from one run?")

    periods = read_periods(args)
    domains = Domains(design, periods)
    tracer = Tracer(design, domains)
    checker = Checker(design, domains, tracer)

    say("tracing every clocked input back to its source flops")
    checker.collect()
    if tracer.missing:
        for item in tracer.missing[:10]:
            say(f"  no routed delay for {item}")
        raise Problem(f"{len(tracer.missing)} connections have no routed delay in {args.sdf}")

    clocks = defaultdict(int)
    for (cell, pin), (clock, _) in design.clocked_input.items():
        clocks[domains.of(cell, clock)] += 1
    for name, count in sorted(clocks.items(), key=lambda item: str(item[0])):
        say(f"  clock {name}: {count} clocked inputs, period {fmt(periods.get(name))} ns")

    checker.classify(periods)
    groups = defaultdict(list)
    for endpoint in checker.endpoints:
        groups[(endpoint["source_domain"], endpoint["domain"])].append(endpoint)
    say(f"{len(checker.endpoints)} crossing endpoints in {len(groups)} crossings")
    for (source, destination), members in sorted(groups.items()):
        failed = [member for member in members if member["result"] == "FAIL"]
        kinds = defaultdict(int)
        for member in members:
            kinds[member["kind"]] += 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        say(f"  {source} -> {destination}: {summary}, worst {fmt(max(m['delay'] for m in members))} ns"
            + (f", {len(failed)} FAIL" if failed else ""))
        for member in failed:
            say(f"    FAIL {design.label(member['cell'])} ({member['pin']}): {member['kind']}, "
                f"{member['path']} from {member['source']}, {fmt(member['delay'])} ns"
                + (f", bound {fmt(member['bound'])} ns" if member["bound"] is not None else "")
                + (f", {member['note']}" if member["note"] else ""))
    kinds = defaultdict(list)
    for cell, cell_type, pins, kind, result in checker.ram_rows:
        kinds[(kind, cell_type)].append(result)
        if result == "FAIL":
            say(f"    FAIL {cell_type} {cell} has clocks in two domains: {pins}")
    for (kind, cell_type), results in sorted(kinds.items()):
        say(f"  {len(results)} {cell_type} cells with two clocks, {kind}"
            + (f", {results.count('FAIL')} FAIL" if "FAIL" in results else ""))

    if args.table:
        write_table(args.table, checker, periods, f"{args.routed}, {args.sdf}")
        say(f"table written to {args.table}")

    failures = [e for e in checker.endpoints if e["result"] == "FAIL"]
    failures += [row for row in checker.ram_rows if row[4] == "FAIL"]
    if failures:
        say(f"FAIL: {len(failures)} crossing endpoints or two-clock cells failed")
        return 1
    if not checker.endpoints and not args.allow_none:
        say("FAIL: no crossing found; a single-clock design needs --allow-none")
        return 1
    say(PASSED)
    return 0


def main():
    parser = argparse.ArgumentParser(description="List and check the clock crossings of a routed nextpnr-ecp5 design.")
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("sdf", help="routed delays written by nextpnr-ecp5 --sdf in the same run")
    parser.add_argument("--netlist", help="synthesized netlist, for readable flop names")
    parser.add_argument("--log", action="append", help="nextpnr log, for the clock constraints it applied")
    parser.add_argument("--lpf", action="append", help="LPF with FREQUENCY constraints")
    parser.add_argument("--clock", action="append", help="clock period as NAME=MHZ, overriding the log and LPF")
    parser.add_argument("--table", help="write the crossing table (Markdown) here")
    parser.add_argument("--allow-none", action="store_true", help="pass a design without crossings")
    args = parser.parse_args()

    status = [2]

    def body():
        try:
            status[0] = run(args)
        except (Problem, OSError, json.JSONDecodeError) as error:
            say(f"ERROR: {error}")
            status[0] = 2

    # Deep logic cones recurse far, so run on a thread with a large stack.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=body)
    worker.start()
    worker.join()
    sys.exit(status[0])


if __name__ == "__main__":
    main()
