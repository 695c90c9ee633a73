#!/usr/bin/env python3
# Reset crossing check of the synthesized netlist

import argparse
import re
import sys
from collections import defaultdict

from crossings import Problem, top_module

PASSED = "PASS: every reset crossing is listed with its reason"

# Cells that only pass a clock or a pad on, with the pins that carry no data.
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA", "DCSC"}
# Synthesis names a net that it makes after the cell pins on its way.
MAPPED_NAME = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")
COMB_CELLS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYF", "DELAYG"}


def say(message):
    print(f"reset crossings: {message}", flush=True)


class Element:
    """A clocked cell: what it samples, how it is reset and what it drives."""

    def __init__(self, cell, kind):
        self.cell = cell
        self.kind = kind
        self.sampled = []
        self.reset = None
        self.release_only = False
        self.outputs = []


class Netlist:
    def __init__(self, path):
        top = top_module(path)
        self.cells = top["cells"]
        self.names = {}
        for name, net in top["netnames"].items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                rank = (1 if hidden else 0, 1 if MAPPED_NAME.search(name) else 0, len(name))
                old = self.names.get(bit)
                if old is None or rank < old[0]:
                    self.names[bit] = (rank, label)

        # drivers
        self.driver = {}
        for name, port in top.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("$pin", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise Problem(f"cell {name} ({cell['type']}) has no direction for pin {port}")
                if directions[port] == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

        self.elements = {}
        self.element_of = {}
        self.comb_inputs = {}
        for name, cell in self.cells.items():
            self.classify(name, cell)

    def bits(self, cell, port):
        return [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]

    def label(self, bit):
        entry = self.names.get(bit)
        return entry[1] if entry else f"net {bit}"

    def inputs(self, cell, skip=()):
        directions = self.cells[cell]["port_directions"]
        return [bit for port, direction in directions.items() if direction != "output" and port not in skip
                for bit in self.bits(cell, port)]

    def outputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        return [bit for port, direction in directions.items() if direction == "output" for bit in self.bits(cell, port)]

    # Sort every cell into logic, clocked elements and clock cells, and fail on any other.
    def classify(self, name, cell):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind in COMB_CELLS:
            for bit in self.outputs(name):
                self.comb_inputs[bit] = self.inputs(name)
        elif kind == "TRELLIS_FF":
            element = Element(name, kind)
            mode = parameters.get("SRMODE")
            lsr = self.bits(name, "LSR")
            element.sampled = self.bits(name, "DI") + self.bits(name, "M") + self.bits(name, "CE")
            if mode == "ASYNC" and lsr:
                element.reset = lsr[0]
            elif lsr:
                element.sampled += lsr
            element.set_value = 1 if parameters.get("REGSET") == "SET" else 0
            element.outputs = self.bits(name, "Q")
            self.add(element)
        elif kind == "TRELLIS_DPR16X4":
            # The stored word is written on WCK, and the read port is logic from RAD.
            element = Element(name, kind)
            element.sampled = self.inputs(name, skip=("WCK", "RAD"))
            element.outputs = []
            self.add(element)
            for bit in self.bits(name, "DO"):
                self.comb_inputs[bit] = self.bits(name, "RAD") + [("stored", name)]
        elif kind == "DP16KD":
            element = Element(name, kind)
            element.sampled = self.inputs(name, skip=("CLKA", "CLKB", "RSTA", "RSTB"))
            element.outputs = self.outputs(name)
            for port in ("RSTA", "RSTB"):
                bits = self.bits(name, port)
                if bits and self.driver.get(bits[0]) is not None:
                    if parameters.get("RESETMODE", "SYNC") == "ASYNC":
                        raise Problem(f"block RAM {name} has an asynchronous reset, which this check does not model")
                    element.sampled += bits
            self.add(element)
        elif kind == "MULT18X18D":
            registered = [key for key, value in parameters.items() if key.startswith("REG_") and key.endswith("_CLK")
                          and str(value).strip() not in ("NONE", "")]
            if registered:
                raise Problem(f"multiplier {name} has registers ({', '.join(registered)}), which this check does not model")
            for bit in self.outputs(name):
                self.comb_inputs[bit] = self.inputs(name)
        elif kind in ("IDDRX1F", "ODDRX1F", "ODDRX2F"):
            element = Element(name, kind)
            clocks = ("SCLK", "ECLK")
            element.sampled = self.inputs(name, skip=clocks + ("RST",))
            reset = self.bits(name, "RST")
            if reset:
                element.reset = reset[0]
            element.set_value = 0
            element.outputs = self.outputs(name)
            self.add(element)
        elif kind == "TRELLIS_IO":
            for bit in self.bits(name, "O"):
                self.driver[bit] = ("$pin", name)
        elif kind in CLOCK_CELLS:
            for bit in self.outputs(name):
                self.driver[bit] = ("$clock", name)
        else:
            raise Problem(f"cell {name} has type {kind}, which this check does not know")

    def add(self, element):
        self.elements[element.cell] = element
        for bit in element.outputs:
            self.element_of[bit] = element

    # A reset synchronizer flop loads its non-reset value, or another such flop
    # whose resets it shares, through at most a buffer or an inverter. It
    # therefore changes at a clock edge only to release.
    def find_release_only(self, sources):
        changed = True
        while changed:
            changed = False
            for element in self.elements.values():
                if element.release_only or element.kind != "TRELLIS_FF" or element.reset is None:
                    continue
                data = self.cells[element.cell]["connections"].get("DI", [])
                if self.bits(element.cell, "CE") or self.bits(element.cell, "M") or len(data) != 1:
                    continue
                if data[0] in ("0", "1"):
                    ok = int(data[0]) != element.set_value
                else:
                    source, function = self.follow(data[0])
                    ok = (source is not None and source.release_only
                          and function(source.set_value) == element.set_value
                          and function(1 - source.set_value) != element.set_value
                          and sources.of(source.reset) <= sources.of(element.reset))
                if ok:
                    element.release_only = True
                    sources.memo.clear()
                    changed = True

    # Follow a net back through LUTs with one varying input to the flop that drives it.
    def follow(self, bit):
        steps = []
        for _ in range(8):
            element = self.element_of.get(bit)
            if element is not None:
                def function(value, steps=tuple(steps)):
                    for step in reversed(steps):
                        value = step(value)
                    return value
                return element, function
            driver = self.driver.get(bit)
            if driver is None or driver[0].startswith("$") or self.cells[driver[0]]["type"] != "LUT4":
                return None, None
            cell = self.cells[driver[0]]
            pins = [pin for pin in "ABCD" if cell["connections"][pin][0] not in ("0", "1")]
            if len(pins) != 1:
                return None, None
            init = int(str(cell["parameters"]["INIT"]), 2)

            def step(value, cell=cell, pin=pins[0], init=init):
                index = 0
                for position, name in enumerate("ABCD"):
                    level = cell["connections"][name][0]
                    level = value if name == pin else int(level)
                    index |= level << position
                return (init >> index) & 1
            steps.append(step)
            bit = cell["connections"][pins[0]][0]
        return None, None

    # Name a clocked element by its output net, or by its RTL line where synthesis renamed the net.
    def name(self, element, bit=False):
        if element.outputs:
            rank, label = self.names.get(element.outputs[0], ((1, 1, 0), None))
            if label is not None and rank[:2] == (0, 0):
                return label if bit else signal(label)
        return element_source(self.cells[element.cell])

    def describe(self, atom):
        element = self.elements.get(atom)
        return self.name(element, bit=True) if element is not None else atom


def element_source(cell):
    for part in str(cell.get("attributes", {}).get("src", "")).split("|"):
        if part.startswith("rtl/"):
            return re.sub(r"\.\d+(-\d+\.\d+)?$", "", part)
    return "no RTL line"


def trace_back(netlist, bit, at_element, at_stored, at_pin=None):
    """Walk back from a net through logic, and let the callbacks collect what lies behind it."""
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        element = netlist.element_of.get(net)
        if element is not None:
            stack.extend(at_element(element, net, found))
            continue
        if net in netlist.comb_inputs:
            for source in netlist.comb_inputs[net]:
                if isinstance(source, tuple):
                    at_stored(source[1], found)
                else:
                    stack.append(source)
            continue
        driver = netlist.driver.get(net)
        if driver is not None and at_pin is not None:
            at_pin(driver, found)
    return found


class Sources:
    """What can assert each reset net between two clock edges."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()

        def at_element(element, net, found):
            if not element.release_only:
                found.add(element.cell)
            if element.reset is not None:
                found |= self.of(element.reset)
            return []

        result = trace_back(self.netlist, bit, at_element, lambda cell, found: found.add(cell),
                            lambda driver, found: found.add(f"{driver[0]}:{driver[1]}"))
        self.memo[bit] = frozenset(result)
        return self.memo[bit]


def signal(text):
    return re.sub(r"\[\d+\]$", "", text)


def main():
    parser = argparse.ArgumentParser(description="Reset crossing check of a synthesized netlist")
    parser.add_argument("netlist", help="JSON netlist that synth_ecp5 writes")
    parser.add_argument("--accepted", required=True, help="table of accepted crossings with their reasons")
    parser.add_argument("--table", help="write the crossings found as a Markdown table")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        sources = Sources(netlist)
        netlist.find_release_only(sources)
        accepted = read_accepted(args.accepted)
        say(f"{len(netlist.elements)} clocked elements, "
            f"{sum(1 for element in netlist.elements.values() if element.reset is not None)} with an asynchronous reset, "
            f"{sum(1 for element in netlist.elements.values() if element.release_only)} in reset synchronizers")
        crossings, widths, loads = find(netlist, sources)
    except (Problem, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1

    failed, opened = report(crossings, widths, loads, accepted, args.table)
    if failed:
        say(f"FAIL: {failed} unlisted crossing(s) or stale row(s)")
        return 1
    say(PASSED if not opened else f"{PASSED}, {opened} of them open")
    return 0


def read_accepted(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 4 or not all(part.strip() for part in parts) or parts[2] not in ("accepted", "open"):
                raise Problem(f"{path}:{number}: expected source, destination, accepted or open, and the reason, "
                              f"separated by tabs")
            rows.append({"source": re.compile(parts[0]), "destination": re.compile(parts[1]), "status": parts[2],
                         "reason": parts[3], "text": f"{parts[0]} -> {parts[1]}", "used": 0})
    return rows


# Trace each sampled input back through logic and through flops without a
# reset, which hold data but no state of their own, to the reset flops behind it.
def find(netlist, sources):
    crossings = defaultdict(set)
    memo = {}
    stored = {}

    def at_element(element, net, found):
        if element.reset is not None:
            found.add((element.cell, net))
            return []
        return element.sampled

    def at_stored(cell, found):
        if cell not in stored:
            stored[cell] = set()
            behind_cell = set()
            for bit in netlist.elements[cell].sampled:
                behind_cell |= behind(bit)
            stored[cell] = behind_cell
        found |= stored[cell]

    def behind(bit):
        if bit not in memo:
            memo[bit] = set()
            memo[bit] = trace_back(netlist, bit, at_element, at_stored)
        return memo[bit]

    widths = defaultdict(int)
    fanout = defaultdict(lambda: defaultdict(set))
    for element in netlist.elements.values():
        if element.reset is None:
            continue
        own = sources.of(element.reset)
        offending = defaultdict(set)
        for bit in element.sampled:
            for cell, net in behind(bit):
                source = netlist.elements[cell]
                missing = sources.of(source.reset) - own
                if missing:
                    key = (netlist.name(source), netlist.name(element))
                    crossings[key] |= {netlist.describe(atom) for atom in missing}
                    offending[frozenset(missing)].add(net)
                    fanout[key][net].add(element.cell)
        # count the source bits behind one destination that a single reset clears
        for missing, nets in offending.items():
            for cell, net in ((netlist.element_of[net].cell, net) for net in nets):
                key = (netlist.name(netlist.elements[cell]), netlist.name(element))
                widths[key] = max(widths[key], len(nets))
    loads = {key: max(len(cells) for cells in nets.values()) for key, nets in fanout.items()}
    return crossings, widths, loads


def report(crossings, widths, loads, accepted, table_path):
    failed = 0
    opened = 0
    lines = ["| Source | Destination | Source bits | Loads | Status | Reason |", "|---|---|---|---|---|---|"]
    for (source, destination), missing in sorted(crossings.items()):
        bits = widths[(source, destination)]
        load = loads[(source, destination)]
        match = next((row for row in accepted if row["source"].fullmatch(source)
                      and row["destination"].fullmatch(destination)), None)
        if match is None:
            failed += 1
            say(f"UNLISTED {source} -> {destination}, {bits} source bit(s), {load} load(s), cleared by {len(missing)} reset "
                f"source(s) that do not clear the destination: {', '.join(sorted(missing)[:4])}")
            lines.append(f"| {source} | {destination} | {bits} | {load} | unlisted | |")
            continue
        match["used"] += 1
        if match["status"] == "open":
            opened += 1
            say(f"OPEN {source} -> {destination}, {bits} source bit(s), {load} load(s): {match['reason']}")
        else:
            say(f"accepted {source} -> {destination}, {bits} source bit(s), {load} load(s): {match['reason']}")
        lines.append(f"| {source} | {destination} | {bits} | {load} | {match['status']} | {match['reason']} |")
    stale = 0
    for row in accepted:
        if not row["used"]:
            stale += 1
            say(f"STALE row matches no crossing: {row['text']}")
    say(f"{len(crossings)} reset crossing(s): {len(crossings) - failed - opened} accepted, {opened} open, "
        f"{failed} unlisted, {stale} stale row(s)")
    if table_path:
        with open(table_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return failed + stale, opened


if __name__ == "__main__":
    sys.exit(main())
