#!/usr/bin/env python3
"""Host command time by exhaustive search over bridge stretches"""

import argparse
import functools
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

USB_NS = 1000.0 / 60.0

# stretch limits of the bridge model
STALL_MAX = 6
RXF_SHORTEST = 1
TXE_SHORTEST = 2
STALL_GAP = 2

# Edges from the request toggle to the first edge that samples the
# acknowledge: 11 core_clk cycles (220 ns) for a counter read, and up to one
# usb_clk cycle more.
CROSSING_EDGES = 14

OPEN, READ, EXECUTE, WAIT, WRITE = range(5)


@dataclass(frozen=True)
class Device:
    """Registers of the host bridge's usb_clk side between two edges."""
    state: int = READ
    oe_active: bool = True
    read_active: bool = True
    read_seen: bool = True
    write_active: bool = False
    write_seen: bool = False
    active_index: int = 0
    seen_index: int = 0
    byte_count: int = 0
    fill: int = 0
    base: int = 0
    next: int = 0
    total: int = 0
    stream: bool = False
    popped: bool = False
    issue: bool = False
    issue_seen: bool = False
    waiting: int = -1
    acknowledged: bool = False
    rxf_sampled_n: bool = True
    txe_sampled_n: bool = True
    zero_sampled: bool = False


# registers as the usb reset leaves them
RESET = Device(state=OPEN, oe_active=False, read_active=False, read_seen=False, zero_sampled=True)


@dataclass(frozen=True)
class Bus:
    """Device, the bridge's two stretch machines, and the bytes still queued."""
    device: Device
    rxf: tuple = (0, 0)
    txe: tuple = (0, 0)
    queued: int = 0
    zeros: int = 0
    moved: int = 0
    total: int = 8
    stream: bool = False


def device_step(d, rxf_n, txe_n, zero, crossing, command):
    """The device's registers after one edge, given the flags and data at that edge.

    command is the length of the response and whether it streams, which the
    device takes when it decodes the command.
    """
    byte_taken = d.read_seen and not d.rxf_sampled_n
    byte_accepted = byte_taken and not (d.byte_count == 0 and d.zero_sampled)
    byte_moved = d.write_seen and not d.txe_sampled_n
    byte_refused = d.write_seen and d.txe_sampled_n
    in_order = d.seen_index == d.base
    if byte_moved and not in_order:
        raise RuntimeError("a byte moved out of order")
    step_base = byte_moved and in_order
    go_back = byte_refused and in_order
    byte_count_next = d.byte_count + int(byte_accepted)

    # bus state
    state_next = d.state
    total, stream = d.total, d.stream
    oe_next = read_next = issue_next = header_load = False
    if d.state == OPEN:
        oe_next = True
        state_next = READ
    elif d.state == READ:
        if byte_count_next == 8:
            state_next = EXECUTE
            total, stream = command
        else:
            oe_next = True
            read_next = byte_count_next + int(d.read_active) < 8
    elif d.state == EXECUTE:
        if d.stream:
            header_load = True
            state_next = WRITE
        elif not (d.issue or d.issue_seen or d.waiting >= 0 or d.acknowledged):
            issue_next = True
            state_next = WAIT
    elif d.state == WAIT:
        if d.acknowledged:
            header_load = True
            state_next = WRITE
    elif d.state == WRITE:
        if d.base == d.fill == d.total:
            state_next = OPEN

    # byte for the edge after next
    sending = d.state == WRITE
    present_index = d.next
    present = False
    if go_back:
        present_index = d.base
        present = True
    elif not (d.write_active and d.txe_sampled_n):
        present = sending and d.next != d.fill

    # Fill the send buffer: the header, then a word whenever it fits and the
    # stream FIFO offers one, which is at most every second edge
    fill, base, next_index, popped = d.fill, d.base, d.next, False
    if header_load:
        fill, base, next_index = 8, 0, 0
    else:
        if sending and d.stream and fill - base <= 12 and fill < d.total:
            if fill == d.total - 4 or not d.popped:
                fill += 4
                popped = fill < d.total
        base += int(step_base)
        if present:
            next_index = present_index + 1

    # request to core_clk and the acknowledge back
    waiting, acknowledged = d.waiting, d.acknowledged
    if d.issue_seen:
        waiting = crossing
    elif waiting > 0:
        waiting -= 1
    elif waiting == 0:
        waiting, acknowledged = -1, True
    if header_load:
        acknowledged = False

    return replace(
        d, state=state_next, oe_active=oe_next, read_active=read_next, read_seen=d.read_active,
        write_active=present, write_seen=d.write_active, active_index=present_index,
        seen_index=d.active_index, byte_count=byte_count_next if d.state == READ else 0,
        total=total, stream=stream, fill=fill, base=base, next=next_index, popped=popped, issue=issue_next, issue_seen=d.issue,
        waiting=waiting, acknowledged=acknowledged, rxf_sampled_n=rxf_n, txe_sampled_n=txe_n,
        zero_sampled=zero)


def flag_step(flag, choice):
    """One edge of a stretch machine (stall, gap) as the bridge model steps it."""
    stall, gap = flag
    if stall > 0:
        stall -= 1
        return (stall, STALL_GAP - 1 if stall == 0 else 0)
    if gap > 0:
        return (0, gap - 1)
    return (choice, 0)


def choices(flag, shortest):
    """Stretches that the machine may start at this edge."""
    if flag != (0, 0):
        return (0,)
    return (0,) + tuple(range(shortest, STALL_MAX + 1))


def flag_states():
    """Every state in which a stretch machine can be found."""
    return [(0, 0), (0, 1)] + [(stall, 0) for stall in range(1, STALL_MAX + 1)]


def edge(bus, rxf_choice, txe_choice, crossing):
    """Move bytes at one edge, then step the device and both stretch machines."""
    d = bus.device
    rxf_n = not (bus.queued > 0 and bus.rxf[0] == 0)
    txe_n = bus.txe[0] > 0
    queued, zeros, moved = bus.queued, bus.zeros, bus.moved
    zero = False
    if d.read_active and d.oe_active and not rxf_n:
        zero = zeros > 0
        queued -= 1
        zeros -= int(zero)
    if d.write_active and not txe_n:
        moved += 1
    device = device_step(d, rxf_n, txe_n, zero, crossing, (bus.total, bus.stream))
    return Bus(device, flag_step(bus.rxf, rxf_choice), flag_step(bus.txe, txe_choice), queued, zeros, moved,
               bus.total, bus.stream)


def successors(bus, crossing):
    for rxf_choice in choices(bus.rxf, RXF_SHORTEST):
        for txe_choice in choices(bus.txe, TXE_SHORTEST):
            yield (rxf_choice, txe_choice), edge(bus, rxf_choice, txe_choice, crossing)


@functools.lru_cache(maxsize=None)
def longest(bus, crossing):
    """Most edges until the device's last byte has moved, and the first choice on that path."""
    if bus.moved == bus.total:
        return 0, None
    best, best_choice = -1, None
    for choice, after in successors(bus, crossing):
        edges, _ = longest(after, crossing)
        if edges + 1 > best:
            best, best_choice = edges + 1, choice
    return best, best_choice


def longest_path(bus, crossing):
    """(choice, bus before, bus after) for every edge of the longest path."""
    rows = []
    while bus.moved < bus.total:
        _, choice = longest(bus, crossing)
        after = edge(bus, *choice, crossing)
        rows.append((choice, bus, after))
        bus = after
    return rows


def idle_starts(words=None, zeros=0):
    """An idle device that sees a command queued, with each stretch machine in every state.

    The command is a register command, or a trace read of the given number of words.
    """
    total = 8 if words is None else 12 + 4 * words
    return [Bus(Device(), rxf, txe, 8 + zeros, zeros, 0, total, words is not None)
            for rxf in flag_states() for txe in flag_states()]


def step_all(frontier, parents, crossing):
    """States one edge after the frontier that are new, each with its parent recorded."""
    following = []
    for bus in frontier:
        for choice, after in successors(bus, crossing):
            if after not in parents:
                parents[after] = (bus, choice)
                following.append(after)
    return following


def back_to_back_starts(crossing, delays=6):
    """A command queued up to delays edges after the edge that takes the previous response's last byte.

    The bridge model sees a command one edge after the host queues it, so a
    command queued on the edge that takes the last byte is seen at the next
    one. Each start is the state after the edge that sees the command, with
    the command queued. Returns the starts and the parent of every state on
    the way to them from an idle start.
    """
    parents = {bus: None for bus in idle_starts()}
    frontier = list(parents)
    layer = []
    while frontier:
        following = step_all(frontier, parents, crossing)
        layer += [bus for bus in following if bus.moved == bus.total]
        frontier = [bus for bus in following if bus.moved < bus.total]

    # Follow each end for up to delays edges, with the next command queued after
    # each. No response is due on the way, which a total of -1 marks.
    starts = []
    layer = [replace(bus, total=-1, moved=0) for bus in layer]
    for end in layer:
        parents.setdefault(end, parents[replace(end, total=8, moved=8)])
    for _ in range(delays):
        layer = step_all(layer, parents, crossing)
        for bus in layer:
            start = replace(bus, queued=8, zeros=0, moved=0, total=8)
            parents.setdefault(start, parents[bus])
            starts.append(start)
    return starts, parents


def legs(rows):
    """Edge of each step along one path, counted from the start state."""
    marks = {}
    for number, (_, before, after) in enumerate(rows, 1):
        d, a = before.device, after.device
        if after.queued < before.queued and before.zeros == 0 and "first command byte" not in marks:
            marks["first command byte"] = number
        if before.queued == 1 and after.queued == 0:
            marks["last command byte"] = number
        if a.waiting >= 0 > d.waiting:
            marks["request toggle"] = number
        if a.waiting == 0 and d.waiting == 1 or a.waiting == 0 and d.issue_seen:
            marks["acknowledge sampled"] = number
        if d.write_active and "first attempt" not in marks:
            marks["first attempt"] = number
        if after.moved == 1 and before.moved == 0:
            marks["first response byte"] = number
    marks["last response byte"] = len(rows)
    return marks


def show(rows):
    print("  edge  rxf_n txe_n rd_n wr_n  moved")
    for number, (_, before, after) in enumerate(rows, 1):
        d = before.device
        rxf_n = int(not (before.queued > 0 and before.rxf[0] == 0))
        txe_n = int(before.txe[0] > 0)
        taken = "in " if after.queued < before.queued else ""
        sent = "out" if after.moved > before.moved else ""
        print(f"  {number:4d}  {rxf_n:5d} {txe_n:5d} {int(not d.read_active):4d} "
              f"{int(not d.write_active):4d}  {taken}{sent}")


# Replay scripts for the RTL hold one action a line: an edge, an operation and
# a value. At that edge, after the bytes have moved, a stretch machine takes its
# choice (rxf, txe), or the host queues zero bytes (zeros) and a command (read,
# or trace with a number of words). phase gives the core_clk phase in ps from
# that edge on, and end the last edge. The file holds each operation as its
# number in CODES.

CODES = ["phase", "rxf", "txe", "zeros", "read", "trace", "end"]
SETUP_EDGES = 40


def setup_flag(flag, edge_number, name, shortest):
    """Choices before edge_number that leave a stretch machine in the given state after it."""
    stall, gap = flag
    if stall > 0:
        length = max(stall, shortest)
        return [(edge_number - (length - stall), name, length)]
    if gap > 0:
        return [(edge_number - shortest, name, shortest)]
    return []


def replay(lines, crossings):
    """Step the model through a script. Returns the moves as (edge, "in" or "out").

    The host queues a command at its edge, or at the first edge after the one
    that took the last response byte of the command before it.
    """
    actions = {}
    last = 0
    for number, operation, value in lines:
        if operation == "end":
            last = number
        elif operation != "phase":
            actions.setdefault(number, []).append((operation, value))
    crossings = list(crossings)
    bus = Bus(RESET, total=0)
    moves = []
    pending = []
    zeros = 0
    finished = True
    for number in range(1, last + 1):
        chosen = dict(actions.get(number, []))
        crossing = crossings[0] if crossings else CROSSING_EDGES
        if bus.device.issue_seen and crossings:
            crossings.pop(0)
        after = edge(bus, chosen.get("rxf", 0) if bus.rxf == (0, 0) else 0,
                     chosen.get("txe", 0) if bus.txe == (0, 0) else 0, crossing)
        if after.queued < bus.queued:
            moves.append((number, "in"))
        if after.moved > bus.moved:
            moves.append((number, "out"))
        bus = after
        for operation, value in actions.get(number, []):
            if operation == "zeros":
                zeros += value
            elif operation in ("read", "trace"):
                pending.append((operation, value, zeros))
                zeros = 0
        if pending and finished:
            kind, value, padding = pending.pop(0)
            total = 8 if kind == "read" else 12 + 4 * value
            bus = replace(bus, queued=8 + padding, zeros=padding, moved=0, total=total, stream=kind == "trace")
        finished = bus.moved == bus.total
    return moves


def witness_script(rows, phase_ps, second_at=None):
    """Script that sets up the first start state of rows from reset and then follows rows.

    A second register command is queued at edge second_at of rows, if given.
    """
    start = rows[0][1]
    lines = [(0, "phase", phase_ps)]
    lines += setup_flag(start.rxf, SETUP_EDGES, "rxf", RXF_SHORTEST)
    lines += setup_flag(start.txe, SETUP_EDGES, "txe", TXE_SHORTEST)
    if start.zeros:
        lines.append((SETUP_EDGES, "zeros", start.zeros))
    lines.append((SETUP_EDGES, "trace", (start.total - 12) // 4) if start.stream else (SETUP_EDGES, "read", 0))
    for number, (choice, _, _) in enumerate(rows, SETUP_EDGES + 1):
        lines += [(number, "rxf", choice[0]), (number, "txe", choice[1])]
    if second_at is not None:
        lines.append((SETUP_EDGES + second_at, "read", 0))
    lines.append((SETUP_EDGES + len(rows) + 4, "end", 0))
    return [line for line in lines if line[1] not in ("rxf", "txe") or line[2] > 0]


def random_script(rng, commands):
    """Commands at random spacing, some padded, under stretches that start with a chance of 10% to 100%."""
    lines = [(0, "phase", rng.randrange(20000))]
    chance = rng.choice([0.1, 0.3, 0.6, 1.0])
    number = SETUP_EDGES
    for _ in range(commands):
        if rng.random() < 0.3:
            lines.append((number, "zeros", rng.randint(1, 2)))
        if rng.random() < 0.3:
            lines.append((number, "trace", rng.choice([0, 1, 2, 5, 9])))
        else:
            lines.append((number, "read", 0))
        number += rng.choice([1, 2, 5, 30, 80])
    end = number + 600 * commands
    for n in range(1, end):
        for name, shortest in (("rxf", RXF_SHORTEST), ("txe", TXE_SHORTEST)):
            if rng.random() < chance:
                lines.append((n, name, rng.randint(shortest, STALL_MAX)))
    lines.append((end, "end", 0))
    return sorted(lines, key=lambda line: line[0])


def write_script(path, lines):
    with open(path, "w") as out:
        for number, operation, value in sorted(lines, key=lambda line: (line[0], CODES.index(line[1]))):
            out.write(f"{number} {CODES.index(operation)} {value}\n")


def read_script(path):
    lines = []
    for text in Path(path).read_text().split("\n"):
        if text.strip():
            number, code, value = (int(field) for field in text.split())
            lines.append((number, CODES[code], value))
    return lines


def edge_ps(number):
    """Time of a usb_clk edge in the replay testbench."""
    return 8333 + (number - 1) * 16667


def core_phase(toggle_edges):
    """A core_clk phase that makes every request toggle at these edges take the longest crossing.

    The first core edge after the toggle must come more than 16.67 ns after it,
    so that the acknowledge (200 ns after that core edge) misses the 13th usb_clk edge.
    """
    for phase in range(0, 20000, 250):
        if all(17000 <= (phase - edge_ps(number) - 1) % 20000 + 1 <= 19500 for number in toggle_edges):
            return phase
    raise RuntimeError(f"no core phase gives the longest crossing at edges {toggle_edges}")


LEGS = [
    ("hand-over", None, "first edge seen"),
    ("turnaround", "first edge seen", "first command byte"),
    ("command bytes", "first command byte", "last command byte"),
    ("decode and request", "last command byte", "request toggle"),
    ("crossing", "request toggle", "acknowledge sampled"),
    ("response start", "acknowledge sampled", "first attempt"),
    ("response bytes", "first attempt", "last response byte"),
]


def leg_edges(rows):
    """Edges of each leg of the command time along one path."""
    marks = legs(rows)
    marks["first edge seen"] = 0
    marks["first command byte"] -= 1
    return {name: 1 if first is None else marks[last] - marks[first] for name, first, last in LEGS}


def analyse(args):
    crossing = args.crossing
    print(f"command time: searching every stretch pattern, crossing of {crossing} edges")
    idle = idle_starts()
    worst_idle = max(idle, key=lambda bus: longest(bus, crossing)[0])
    idle_rows = longest_path(worst_idle, crossing)
    print(f"  idle device: {len(idle_rows)} edges after the edge that sees the command")

    starts, parents = back_to_back_starts(crossing)
    worst_next = max(starts, key=lambda bus: longest(bus, crossing)[0])
    next_rows = longest_path(worst_next, crossing)
    print(f"  queued as the previous response ends: {len(next_rows)} edges, worst of {len(starts)} start states")

    for zeros in (1, 2):
        padded = [replace(bus, queued=8 + zeros, zeros=zeros) for bus in idle + starts]
        worst = max(longest(bus, crossing)[0] for bus in padded)
        print(f"  {zeros} zero bytes ahead: {worst} edges")

        # The testbench times a padded command from the edge that takes its last zero byte
        taken = []
        seen = dict.fromkeys(padded)
        frontier = padded
        while frontier:
            following = step_all(frontier, seen, crossing)
            taken += [bus for bus in following if bus.zeros == 0]
            frontier = [bus for bus in following if bus.zeros > 0]
        worst = max(longest(bus, crossing)[0] for bus in taken)
        print(f"  {zeros} zero bytes ahead, from the edge that takes the last one: {worst} edges")

    total = max(len(idle_rows), len(next_rows)) + 1
    print("command time: legs of the longest command, in usb_clk cycles")
    for name, edges in leg_edges(next_rows).items():
        print(f"  {name:20s} {edges:4d}")
    print(f"command time: {total} usb_clk cycles ({total * USB_NS:.1f} ns) with the hand-over")
    if args.show:
        show(next_rows)

    print("trace stream: most edges from the edge that sees the command")
    stream_edges = {}
    for words in range(args.words + 1):
        stream_edges[words] = max(longest(bus, crossing)[0] for bus in idle_starts(words))
        if words in (0, 1, 2, 4, 8, 16, 32, 64, args.words):
            print(f"  {words:4d} words: {stream_edges[words]} edges")
    half = args.words // 2
    step = (stream_edges[args.words] - stream_edges[half]) / (args.words - half)
    print(f"trace stream: {step:.2f} usb_clk cycles a word ({step * USB_NS:.1f} ns) at the longest")
    return total, worst_idle, idle_rows, worst_next, next_rows, parents


def path_to(bus, parents):
    """Rows that lead from an idle start to bus."""
    rows = []
    while parents.get(bus):
        before, choice = parents[bus]
        rows.append((choice, before, bus))
        bus = before
    return list(reversed(rows))


def write_scripts(args, found):
    """Replay scripts of the longest paths and of random stretches, with the edge of each last byte."""
    total, worst_idle, idle_rows, worst_next, next_rows, parents = found
    folder = Path(args.scripts)
    folder.mkdir(parents=True, exist_ok=True)
    expected = []

    toggle = SETUP_EDGES + legs(idle_rows)["request toggle"]
    write_script(folder / "idle.txt", witness_script(idle_rows, core_phase([toggle])))
    expected.append(("idle.txt", SETUP_EDGES + len(idle_rows), len(idle_rows) + 1))

    # No single core phase may give both request toggles the longest crossing,
    # so the second command takes its own phase from the edge that queues it.
    before = path_to(worst_next, parents)
    rows = before + next_rows
    toggles = [number for number, (_, b, a) in enumerate(rows, SETUP_EDGES + 1)
               if a.device.waiting >= 0 > b.device.waiting]
    lines = witness_script(rows, core_phase(toggles[:1]), len(before))
    lines.append((SETUP_EDGES + len(before), "phase", core_phase(toggles[1:])))
    write_script(folder / "back_to_back.txt", lines)
    expected.append(("back_to_back.txt", SETUP_EDGES + len(rows), total))

    stream_start = max(idle_starts(args.witness_words), key=lambda bus: longest(bus, args.crossing)[0])
    stream_rows = longest_path(stream_start, args.crossing)
    write_script(folder / "stream.txt", witness_script(stream_rows, 0))
    expected.append(("stream.txt", SETUP_EDGES + len(stream_rows), 0))

    rng = random.Random(args.seed)
    for number in range(args.random):
        write_script(folder / f"random{number}.txt", random_script(rng, 6))
    with open(folder / "expected.txt", "w") as out:
        for name, last, longest_time in expected:
            out.write(f"{name} {last} {longest_time}\n")
    print(f"command time: wrote {len(expected) + args.random} replay scripts to {folder}")


def command_times(moves, queued):
    """Cycles from the hand-over to the last response byte of each unpadded register command.

    A command queued at edge q was handed over after edge q - 1 at the earliest.
    """
    outs = [number for number, kind in moves if kind == "out"]
    times = []
    for edge_queued, due, zeros in queued:
        last, outs = outs[due - 1], outs[due:]
        if due == 8 and zeros == 0:
            times.append(last - edge_queued + 1)
    return times


def compare(args):
    """Compare the moves that the RTL made on a script with the model's."""
    name = Path(args.script).name
    lines = read_script(args.script)
    rtl_moves, crossings, queued = [], [], []
    for text in Path(args.moves).read_text().split("\n"):
        fields = text.split()
        if len(fields) == 2 and fields[0] in ("in", "out"):
            rtl_moves.append((int(fields[1]), fields[0]))
        elif len(fields) == 3 and fields[0] == "crossing":
            crossings.append(int(fields[2]))
        elif len(fields) == 4 and fields[0] == "queued":
            queued.append(tuple(int(field) for field in fields[1:]))
    if not rtl_moves or not queued:
        print(f"compare: {name}: FAIL, no byte moved in the RTL")
        return 1
    if max(crossings, default=0) > CROSSING_EDGES:
        print(f"compare: {name}: FAIL, a crossing took {max(crossings)} edges, more than {CROSSING_EDGES}")
        return 1

    # every byte at the same edge as the model moves it
    model_moves = replay(lines, crossings)
    if rtl_moves != model_moves:
        for index, (rtl, model) in enumerate(zip(rtl_moves + [None] * len(model_moves),
                                                 model_moves + [None] * len(rtl_moves))):
            if rtl != model:
                print(f"compare: {name}: FAIL, move {index} is {rtl} in the RTL and {model} in the model")
                break
        return 1

    # register commands within the figure, and the longest paths as long as the search found them
    times = command_times(rtl_moves, queued)
    last = rtl_moves[-1][0]
    longest_time = max(times, default=0)
    print(f"compare: {name}: {len(rtl_moves)} moves agree, crossings {crossings}, last move at edge {last}, "
          f"longest register command {longest_time} cycles")
    if longest_time > args.figure:
        print(f"compare: {name}: FAIL, a register command took {longest_time} cycles, more than {args.figure}")
        return 1
    if args.expected:
        for text in Path(args.expected).read_text().split("\n"):
            fields = text.split()
            if fields and fields[0] == name and (int(fields[1]) != last or int(fields[2]) != longest_time):
                print(f"compare: {name}: FAIL, the search gives the last move at edge {fields[1]} and a "
                      f"longest register command of {fields[2]} cycles")
                return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--crossing", type=int, default=CROSSING_EDGES,
                        help="edges from the request toggle to the first edge that samples the acknowledge")
    parser.add_argument("--words", type=int, default=16, help="longest trace stream to search")
    parser.add_argument("--show", action="store_true", help="print the flags of the longest command")
    parser.add_argument("--scripts", help="write replay scripts for the RTL into this folder")
    parser.add_argument("--random", type=int, default=20, help="number of random replay scripts")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--witness-words", type=int, default=8, help="words of the longest trace stream replayed")
    parser.add_argument("--compare", nargs=2, metavar=("SCRIPT", "MOVES"),
                        help="compare the moves that the RTL made on a script with the model's")
    parser.add_argument("--figure", type=int, default=0, help="command time that no register command may exceed")
    parser.add_argument("--expected", help="last edge and longest command of each replay of a longest path")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.compare:
        args.script, args.moves = args.compare
        return compare(args)
    found = analyse(args)
    if args.scripts:
        write_scripts(args, found)
    return 0


if __name__ == "__main__":
    sys.exit(main())
