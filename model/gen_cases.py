#!/usr/bin/env python3
# Testbench case generator

import argparse
import json
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dlrx_model.expected_output import write_expected  # noqa: E402
from dlrx_model.grid import NUM_LAYERS  # noqa: E402
from dlrx_model.host import HOST_COMMAND_NS, STREAM_NS_PER_WORD, STREAM_SETUP_NS  # noqa: E402
from dlrx_model.receiver import TRACE_WORDS, counter_name  # noqa: E402
from dlrx_model.recipe import grid_size, pinned_size, read_recipe  # noqa: E402
from dlrx_model.scenario import CaseError, Scenario  # noqa: E402
from dlrx_model.status import frame_lines  # noqa: E402
from dlrx_model.timing import Ambiguous, LATENCY_SCLK  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

CONVENTIONS = [
    "Times are in ns from the release of the board reset.",
    "lvds_sclk cycle c starts at c * 20/3 ns and core_clk has a period of 20 ns.",
    "RXC of a port is a free-running clock whose period is 8 ns * (1 + ppm(t) / 1e6), with ppm(t) "
    "linear from the first to the second PPM figure over duration_ns. It is held low from STOP to "
    "START. Every F and E line starts on a rising edge of RXC.",
    "The link status bit (RXD[0] between frames) is 1 unless a LINK line says otherwise.",
    "A WINDOW line gives the span of a port's line-rate traffic, over which the testbench counts the RXC "
    "cycles with RX_DV high. Without one it counts from the start of the first frame to the end of the last.",
    f"Host commands are served one at a time in time order, each at its own time. No command comes while "
    f"the one before it, of the case or of the testbench, can still hold the bus (up to "
    f"{HOST_COMMAND_NS / 1000:.2f} us a register command, and for a trace read {STREAM_NS_PER_WORD:.0f} ns a "
    f"word plus {STREAM_SETUP_NS / 1000:.0f} us). A register write lands in the core within 2 us of its time.",
    "A READ line passes when the register value ANDed with the mask equals the expected value.",
    "A COMMAND line gives the bytes that the host sends, zero padding bytes first, and the RESPONSE line "
    "the eight bytes that must come back.",
    "expected_tx.txt lists the status frames of each port in send order, from the destination address to "
    "the FCS as sent. A FRAMERANGE line gives the frame with its five counts (accepted, late, early, refused, "
    "malformed) at their lower bounds, then the lower and upper bound of each count; the other fields must "
    "match and the FCS must be that of the frame received. TXCUT allows one short frame or none.",
    "expected_trace.txt has one STATUS line per TRACE_READ, in order, then one line per SDRAM word from "
    "word 0. A read with stream status 1 returns the listed words up to some word and zero words after it.",
    "STALL_WRITES holds every SDRAM write burst for its length. expected_trace.txt then has a DROPS_ALLOWED "
    "line and lists every record that the capture would hold without the stall. The trace read asks for "
    "the words that the TRACE_WORDS read before it returned, and they must be whole records that the list "
    "holds, in its order. TRACE_RECORDS must equal the records read, TRACE_RECORDS plus TRACE_DROPPED the "
    "two COUNTER values together, and TRACE_DROPPED must be at least 1.",
    "The design is built with INIT_CYCLES = sdram_init_cycles and, where meta.json gives one, "
    "TRACE_CAPACITY = trace_capacity.",
    "The store clear after a core reset ends between 2 us and 20 us after the reset is released.",
    "The byte index of an E line counts from the first preamble byte of that line.",
    "A reset is released through two flip-flops of its own clock. An access placed just after a "
    "reset comes no sooner than the third edge of that clock after the RESET line ends.",
    "Resets are numbered in the order of the recipe. DOMAIN_RESET n t bits lo hi is a write of DOMAIN_RESET "
    "sent at t on an idle bus, whose reset request must rise between lo and hi and last 64 core cycles. "
    "USB_STOP n t length holds usb_clkout low for length from t, which resets the usb domain.",
    "A time t@n+d, an FR n d t line and an S line with n d place an access d ns after the release of reset n "
    "(the fall of its request, or the rise of usb_rst_n), which the model expects near t. An FR frame starts "
    "on the first rising edge of RXC at or after that time, and a strobe on the first falling edge of "
    "lvds_sclk.",
    "Counters are read after duration_ns. A counter that is not listed is not compared.",
    "A MODE line says that the applied output mode becomes that mode at a word boundary within the two times, "
    "as the pins show it. A DISCARD slot is honoured while the applied mode is not normal, so no symbol leaves "
    "for it.",
    "A MOVES line says that the pairs of its mask may move from its time until the next LANE_STATUS poll "
    "that sees bit 4 set. A POLL line reads the register until its value under the mask equals the expected "
    "one, within the limit in us.",
    "An lvds reset gives the framer idle mode, for which no MODE line is written. Where the mode was not "
    "normal, the next MODE line gives the mode that the framer applies again after the release. A move counts "
    "its settle time on lvds_sclk, which the reset stops.",
]


def counter_pattern_matches(pattern, name):
    if pattern.endswith("[*]"):
        return name.startswith(pattern[:-3] + "[")
    return pattern == name


def trace_summary(result):
    """Words and records of each capture, and the capture rate while it ran."""
    summary = []
    for content in result.trace.contents:
        words = len(content.words)
        entry = {"port": content.capture.port, "opened_ns": round(content.opened_lo, 1), "words": words,
                 "full": content.full}
        if content.drops_allowed:
            entry["drops_allowed"] = True
        if content.arrivals:
            span = content.arrivals[-1][0] - content.arrivals[0][0]
            if span > 0:
                entry["words_per_core_cycle"] = round(words / (span / 20.0), 3)
                entry["gbps"] = round(words * 32 / span, 3)
        summary.append(entry)
    return summary


def check_drop_reads(events, content):
    """A capture that may drop records is read once, whole, after TRACE_WORDS is read."""
    words_read = None
    reads = []
    for line in events:
        fields = line.split()
        if fields[0] == "READ" and int(fields[2], 16) == TRACE_WORDS:
            words_read = float(fields[1])
        elif fields[0] == "TRACE_READ":
            reads.append((float(fields[1]), int(fields[2]), int(fields[3]), words_read))
    if len(reads) != 1:
        raise CaseError("a capture behind a write stall must be read by exactly one trace read")
    t, first, count, words_read = reads[0]
    if first != 0 or count != len(content.words):
        raise CaseError("the trace read behind a write stall must ask for every word from word 0")
    if words_read is None or words_read < content.settled_ns:
        raise CaseError("TRACE_WORDS must be read after the capture has settled and before the trace read")


def write_case(name, case, out):
    scenario = Scenario(name, case)
    result = scenario.build()
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    # check every slot left open against the recipe
    allowed = {int(slot) for slot in case.get("dontcare", {})}
    dontcare = {slot.index for slot in result.slots if slot.dontcare}
    if dontcare != allowed:
        raise CaseError(f"don't-care slots {sorted(dontcare)} differ from the recipe's {sorted(allowed)}")
    omitted = {}
    for address, reason in result.ambiguous_counters.items():
        label = counter_name(address)
        if not any(counter_pattern_matches(p, label) for p in case.get("omit_counters", {})):
            raise CaseError(f"counter {label} is not well defined ({reason}) and the recipe does "
                            "not omit it")
        recipe = [why for p, why in case.get("omit_counters", {}).items() if counter_pattern_matches(p, label)]
        omitted[label] = recipe[0]

    # port stimulus
    for plan in scenario.plans:
        lines = [f"PPM {plan.ppm[0]} {plan.ppm[1]}", "LINK 0.000 1"]
        if plan.port in scenario.line_windows:
            lines.append("WINDOW {:.3f} {:.3f}".format(*scenario.line_windows[plan.port]))
        lines += [text for _, text in sorted(plan.lines, key=lambda entry: entry[0])]
        (folder / f"port{plan.port}.txt").write_text("\n".join(lines) + "\n")

    # strobes and events
    strobes = []
    for number, (cycle, width) in enumerate(scenario.strobes):
        key = scenario.strobe_keys.get(number)
        strobes.append(f"S {cycle} {width}" + ("" if key is None else f" {key[0]} {key[1]:.3f}"))
    (folder / "strobes.txt").write_text("\n".join(strobes) + "\n")
    events, reads = scenario.event_lines()
    (folder / "events.txt").write_text("".join(line + "\n" for line in events))

    # status frames on the transmit pins
    (folder / "expected_tx.txt").write_text("".join(line + "\n" for line in frame_lines(result.status_frames)))

    # SDRAM words that the trace reads see
    contents = {id(content): content for content, _ in reads if content is not None}
    if len(contents) > 1:
        raise CaseError("the trace reads of a case must all see one capture")
    trace_lines = [f"STATUS {status}" for _, status in reads]
    for content in contents.values():
        if content.drops_allowed:
            check_drop_reads(events, content)
            trace_lines.append("DROPS_ALLOWED")
        for value, lo, hi in content.words:
            trace_lines.append(f"W {value:08X}" if lo is None else f"D {value:08X} {lo} {hi}")
    (folder / "expected_trace.txt").write_text("".join(line + "\n" for line in trace_lines))

    # expected symbols and counters
    lines = []
    lines += scenario.timeline.lanes.mode_lines()
    for slot in result.slots:
        if slot.dontcare:
            lines.append(f"DONTCARE {slot.index}")
        elif slot.discarded:
            lines.append(f"DISCARD {slot.index} {slot.mode}")
        elif not slot.taken:
            lines.append(f"MISS {slot.index}")
        else:
            lines.append(f"SYMBOL {slot.index} {slot.symbol} {slot.sequence}")
            grid = slot.grid
            for n in range(len(grid[0])):
                for layer in range(NUM_LAYERS):
                    i, q = grid[layer][n]
                    if i or q:
                        lines.append(f"RE {n} {layer} {i} {q}")
            lines.append("END")
    for address in sorted(result.counters):
        label = counter_name(address)
        if label in omitted:
            continue
        lines.append(f"COUNTER 0x{address:03X} {result.counters[address]}")
    lines.append(f"LATENCY {LATENCY_SCLK}")
    (folder / "expected.txt").write_text("\n".join(lines) + "\n")
    write_expected(result, folder / "expected_output.txt", case.get("title", ""))

    # meta data
    outcomes = {}
    for record in result.sections:
        outcomes[record.outcome] = outcomes.get(record.outcome, 0) + 1
    frames = {}
    for record in result.frames:
        frames[record.verdict] = frames.get(record.verdict, 0) + 1
    slots = []
    for slot in result.slots:
        filled = sum(1 for layer in slot.grid for value in layer if value != (0, 0)) if slot.grid else 0
        slots.append({"slot": slot.index, "kind": slot.kind, "symbol": slot.symbol,
                      "sequence": slot.sequence, "strobe_sclk": slot.cycle,
                      "strobe_ns": round(slot.edge_ns, 3),
                      "header_missed": slot.missed, "res": filled, "mode": slot.mode})
    meta = {
        "name": name,
        "title": case.get("title", ""),
        "duration_ns": result.duration_ns,
        "blocks": result.blocks,
        "symbols": len(result.slots),
        "compared_slots": [s.index for s in result.slots if not s.dontcare],
        "dontcare": case.get("dontcare", {}),
        "counters_omitted": omitted,
        "slots": slots,
        "sections": outcomes,
        "frames": frames,
        "frames_put_off": [plan.declined for plan in scenario.plans],
        "sdram_init_cycles": scenario.sdram_init_cycles,
        "trace": trace_summary(result),
        "conventions": CONVENTIONS,
        "notes": case.get("notes", []),
    }
    if "trace_capacity" in case:
        meta["trace_capacity"] = scenario.trace_capacity
    if case.get("cell_maps"):
        meta["cell_maps"] = sorted(case["cell_maps"])
    (folder / "meta.json").write_text(json.dumps(meta, indent=1) + "\n")
    declined = sum(plan.declined for plan in scenario.plans)
    return result, outcomes, frames, declined


def long_recipe(folder, name):
    try:
        return bool(read_recipe(folder, name).get("long"))
    except (CaseError, ValueError, OSError):
        return False


def main():
    parser = argparse.ArgumentParser(description="Write testbench case files from tests/cases/*.json.")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--blocks", required=True, type=int,
                        help="blocks per layer of the build, for every recipe that pins no size")
    parser.add_argument("--all", action="store_true", help="include the long rate cases")
    parser.add_argument("--cases", type=Path, default=CASES, help="folder of case recipes")
    parser.add_argument("names", nargs="*", help="case names (default: every short case)")
    args = parser.parse_args()

    recipes = {path.stem: path for path in sorted(args.cases.glob("*.json"))}
    names = args.names
    if not names:
        names = [n for n in recipes if args.all or not long_recipe(args.cases, n)]
    unknown = [n for n in names if n not in recipes]
    if unknown:
        parser.error(f"no recipe for {', '.join(unknown)}")

    failures = 0
    begin = time.monotonic()
    print(f"cases: {args.blocks} blocks per layer, the build's size, for every recipe that pins none", flush=True)
    for name in names:
        started = time.monotonic()
        try:
            case = read_recipe(args.cases, name)
            blocks = grid_size(name, case, args.blocks)
            print(f"case {name}: generating at {blocks} blocks"
                  + (" (pinned by name)" if pinned_size(name) else ""), flush=True)
            result, outcomes, frames, declined = write_case(name, dict(case, blocks=blocks), args.out)
        except (CaseError, Ambiguous, ValueError, OSError) as error:
            failures += 1
            print(f"case {name}: REFUSED: {error}", flush=True)

            # Remove what an earlier run wrote, so that no stale folder runs in its place.
            shutil.rmtree(args.out / name, ignore_errors=True)
            continue
        kinds = [s.kind for s in result.slots]
        summary = ", ".join(f"{k} {v}" for k, v in sorted(outcomes.items()))
        print(f"case {name}: {len(kinds)} slots ({kinds.count('symbol')} compared, "
              f"{kinds.count('miss')} missed, {kinds.count('discard')} discarded, {kinds.count('dontcare')} open), "
              f"frames {sum(frames.values())} ({', '.join(f'{k} {v}' for k, v in sorted(frames.items()))}), "
              f"sections: {summary}, {declined} frames put off for want of a clear window, "
              f"{time.monotonic() - started:.1f} s", flush=True)
    print(f"{len(names) - failures} of {len(names)} cases written to {args.out} "
          f"in {time.monotonic() - begin:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
