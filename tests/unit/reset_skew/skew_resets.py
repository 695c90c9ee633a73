#!/usr/bin/env python3
"""Give every asynchronous reset of a Yosys netlist its own route delay.

The input is a flat module written by Yosys write_verilog -noattr after the
flip-flops have been mapped to single-bit cells. Every flip-flop with an
asynchronous reset, set or load takes each of those controls through its own
copy of the control net, delayed by a continuous assignment. The delay is
drawn per flip-flop and control from a seeded generator, uniformly between 0
and the spread times the period of the flip-flop's clock, as reset routes of
different length would give on the device. A spread of 0 gives every copy the
same zero delay.

Every line of the netlist must be one of the forms that Yosys writes for such
a module. Anything else stops the script with its line number, so a flip-flop
is never left without its delay because its form was not recognized.
"""

import argparse
import random
import re
import sys

IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
SIGNAL = IDENTIFIER + r"(?:\s*\[\d+\])?"
EDGE = r"(posedge|negedge)\s+(" + SIGNAL + r")\s*"
ALWAYS = re.compile(r"^\s*always\s*@\((.*)\)\s*(begin)?\s*$")
ASSIGNMENT = re.compile(r"^(" + SIGNAL + r")\s*<=\s*(.+);$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(" +
                         IDENTIFIER + r")\s*(\[\d+:\d+\])?\s*(=[^;]*)?;\s*$")
SKEW_NAME = "reset_skew_"


class NetlistError(Exception):
    pass


def fail(number, message, line=None):
    text = f"line {number}: {message}"
    if line is not None:
        text += f"\n  {line.rstrip()}"
    raise NetlistError(text)


def squeeze(signal):
    """Compare signals without the spaces that Yosys puts after escaped names."""
    return re.sub(r"\s+", "", signal)


def split_select(signal):
    """Return the name of a signal and whether a bit select follows it.

    An escaped name runs to the first space and may itself end in brackets,
    as in the cells that Yosys splits off a register.
    """
    text = signal.strip()
    if text.startswith("\\"):
        name, _, select = text.partition(" ")
    else:
        name, select = re.match(r"([^\s\[]+)\s*(.*)$", text).groups()
    return squeeze(name), select.strip() != ""


def split_edges(sensitivity, number, line):
    edges = []
    for item in sensitivity.split(","):
        match = re.fullmatch(r"\s*" + EDGE, item)
        if not match:
            fail(number, "sensitivity list that is not a list of clock and control edges", line)
        edges.append((match.group(1), match.group(2)))
    return edges


def parse_branch(number, line):
    """Return (keyword, condition, target, value) of one line of an if-else chain."""
    text = line.strip()
    keyword = None
    condition = None
    for word in ("else if", "if", "else"):
        if re.match(word.replace(" ", r"\s+") + r"\b", text):
            keyword = word
            text = re.sub(r"^" + word.replace(" ", r"\s+"), "", text).strip()
            break
    if keyword in ("if", "else if"):
        if not text.startswith("("):
            fail(number, "if without a condition", line)
        depth = 0
        for position, character in enumerate(text):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0:
                break
        if depth != 0:
            fail(number, "condition without its closing parenthesis", line)
        condition = text[1:position]
        text = text[position + 1:].strip()
    assignment = ASSIGNMENT.match(text)
    if not assignment:
        fail(number, "flip-flop statement other than one non-blocking assignment", line)
    return keyword, condition, assignment.group(1), assignment.group(2)


def read_chain(lines, index):
    """Read one flip-flop's statement, a lone assignment or an if-else chain, from line index on."""
    chain = []
    while index < len(lines):
        keyword, condition, target, value = parse_branch(index + 1, lines[index])
        if (keyword in ("if", None)) != (not chain):
            fail(index + 1, "if-else chain out of order", lines[index])
        chain.append((keyword, condition, target, value, index))
        index += 1
        if keyword in ("else", None) or index == len(lines) or not lines[index].strip().startswith("else"):
            break
    if not chain:
        fail(index, "always block without a statement")
    return chain, index


def skew_module(lines, periods, spread, seed):
    generator = random.Random(seed)
    widths = {}
    output = []
    added = []
    delays = []
    flops = 0
    index = 0
    in_module = False
    module_ended = False
    header_end = 0

    def check_single_bit(signal, number, line):
        name, has_index = split_select(signal)
        if name not in widths:
            fail(number, f"flip-flop output {signal.strip()} is not declared", line)
        if widths[name] != 1 and not has_index:
            fail(number, f"flip-flop of {widths[name]} bits, where single-bit cells were expected", line)

    while index < len(lines):
        line = lines[index]
        number = index + 1
        stripped = line.strip()

        # comments and blank lines
        if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")):
            output.append(line)
            index += 1
            continue

        # module header, which may wrap
        if stripped.startswith("module "):
            if in_module or module_ended:
                fail(number, "second module in the netlist", line)
            in_module = True
            while not lines[index].rstrip().endswith(");"):
                output.append(lines[index])
                index += 1
                if index == len(lines):
                    fail(number, "module header without its end")
            output.append(lines[index])
            header_end = len(output)
            index += 1
            continue

        if not in_module:
            fail(number, "statement outside a module", line)

        if stripped == "endmodule":
            output[header_end:header_end] = [f"  wire {SKEW_NAME}{count};" for count in range(len(delays))]
            output.extend(added)
            output.append(line)
            in_module = False
            module_ended = True
            index += 1
            continue

        # declarations
        match = DECLARATION.match(line)
        if match:
            kind, high, low, name, array, value = match.groups()
            if value is not None and (kind != "wire" or array is not None or "#" in value):
                fail(number, "declaration with a value other than an undelayed wire", line)
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            if kind in ("wire", "reg"):
                widths[squeeze(name)] = width if array is None else None
            if squeeze(name).startswith(SKEW_NAME):
                fail(number, f"name {name.strip()} is taken by the netlist", line)
            output.append(line)
            index += 1
            continue

        # continuous assignments on one line
        if stripped.startswith("assign "):
            if not stripped.endswith(";") or "#" in stripped:
                fail(number, "continuous assignment that is not one undelayed statement", line)
            output.append(line)
            index += 1
            continue

        # functions that Yosys writes for multiplexers, copied whole
        if stripped.startswith("function "):
            while lines[index].strip() != "endfunction":
                if re.search(r"\b(always|initial|posedge|negedge)\b", lines[index]):
                    fail(index + 1, "timing control inside a function", lines[index])
                output.append(lines[index])
                index += 1
                if index == len(lines):
                    fail(number, "function without endfunction")
            output.append(lines[index])
            index += 1
            continue

        match = ALWAYS.match(line)
        if not match:
            fail(number, "netlist construct not understood", line)
        sensitivity, begin = match.groups()
        edges = split_edges(sensitivity, number, line)

        # Blocks with one clock edge only (memory ports, synchronous flops) need no delay.
        if len(edges) == 1:
            output.append(line)
            index += 1
            if begin:
                depth = 1
                while depth > 0:
                    if index == len(lines):
                        fail(number, "always block without its end")
                    body = lines[index]
                    if re.search(r"\b(posedge|negedge|always|initial|assign)\b|#", body):
                        fail(index + 1, "timing control inside a clocked block", body)
                    depth += len(re.findall(r"\bbegin\b", body)) - len(re.findall(r"\bend\b", body))
                    output.append(body)
                    index += 1
            else:
                chain, index = read_chain(lines, index)
                output.extend(lines[position] for _, _, _, _, position in chain)
            continue

        # asynchronous controls
        if begin:
            fail(number, "asynchronous flip-flop written as a block", line)
        clock_edge, clock = edges[0]
        clock = squeeze(clock)
        if clock not in periods:
            fail(number, f"flip-flop on clock {clock}, which has no period given", line)
        controls = {squeeze(signal): (edge, signal) for edge, signal in edges[1:]}
        if len(controls) != len(edges) - 1 or clock in controls:
            fail(number, "the same signal twice in a sensitivity list", line)

        # read the if-else chain of one flip-flop
        chain, index = read_chain(lines, index + 1)
        targets = {squeeze(target) for _, _, target, _, _ in chain}
        if len(targets) != 1:
            fail(number, "flip-flop chain that assigns more than one signal", line)
        check_single_bit(chain[0][2], number, line)

        # The first conditions test the controls, each at its own polarity.
        if len(chain) < len(controls) + 1:
            fail(number, "flip-flop chain shorter than its list of controls", line)
        tested = set()
        rewritten = {}
        for keyword, condition, target, value, position in chain[:len(controls)]:
            if condition is None:
                fail(position + 1, "control of an asynchronous flip-flop is not tested", lines[position])
            negated = condition.strip().startswith("!")
            signal = squeeze(condition.strip().lstrip("!"))
            if signal not in controls or signal in tested:
                fail(position + 1, "condition that is not one of the flip-flop's controls", lines[position])
            if negated != (controls[signal][0] == "negedge"):
                fail(position + 1, "control tested at the polarity opposite to its edge", lines[position])
            tested.add(signal)
        for keyword, condition, target, value, position in chain[len(controls):]:
            if condition is not None and squeeze(condition.strip().lstrip("!")) in controls:
                fail(position + 1, "control tested twice", lines[position])

        # one delayed copy of each control
        period = periods[clock]
        for signal, (edge, original) in controls.items():
            name = f"{SKEW_NAME}{len(delays)}"
            delay = spread * period * generator.random()
            delays.append(delay)
            added.append(f"  assign #({delay:.3f}) {name} = {original.strip()} ;")
            rewritten[signal] = name

        header = f"  always @({clock_edge} {edges[0][1].strip()} "
        for edge, signal in edges[1:]:
            header += f", {edge} {rewritten[squeeze(signal)]}"
        output.append(header + ")")
        for keyword, condition, target, value, position in chain:
            if position - chain[0][4] < len(controls):
                negated = condition.strip().startswith("!")
                test = ("!" if negated else "") + rewritten[squeeze(condition.strip().lstrip("!"))]
                output.append(f"    {keyword} ({test}) {target.strip()} <= {value} ;")
            else:
                output.append(lines[position])
        flops += 1

    if in_module or not module_ended:
        fail(len(lines), "netlist ends without endmodule")
    return output, flops, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Yosys netlist, one flat module")
    parser.add_argument("output", help="netlist with delayed controls")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=NS",
                        help="period of a clock of the module in ns, once for each clock")
    parser.add_argument("--spread", type=float, required=True,
                        help="largest delay as a fraction of the flip-flop's clock period")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", type=int,
                        help="number of asynchronous flip-flops that synthesis reported")
    arguments = parser.parse_args()

    periods = {}
    for item in arguments.clock:
        name, _, value = item.partition("=")
        try:
            periods[name] = float(value)
        except ValueError:
            parser.error(f"bad clock period {item}")
    if not 0.0 <= arguments.spread < 1.0:
        parser.error("the spread must lie in [0, 1), so that every release meets the next edge")

    with open(arguments.netlist) as handle:
        lines = handle.read().splitlines()
    try:
        output, flops, delays = skew_module(lines, periods, arguments.spread, arguments.seed)
    except NetlistError as error:
        print(f"skew_resets: {arguments.netlist}: {error}", file=sys.stderr)
        return 1
    if flops == 0:
        print(f"skew_resets: {arguments.netlist}: no asynchronous flip-flop found", file=sys.stderr)
        return 1
    if arguments.expect is not None and flops != arguments.expect:
        print(f"skew_resets: {flops} asynchronous flip-flops found, synthesis reported {arguments.expect}",
              file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(output) + "\n")
    print(f"skew_resets: delayed the controls of {flops} flip-flops ({len(delays)} copies), "
          f"seed {arguments.seed}, spread {arguments.spread}, delays {min(delays):.3f} to {max(delays):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
