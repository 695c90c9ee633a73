#!/usr/bin/env python3
# Random regression runner

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path
from typing import Optional

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from plant_faults import copy_tree, plant  # noqa: E402

SEED_LIST = ROOT / "tests" / "regress" / "seeds.tsv"
PROBES = ROOT / "tests" / "regress" / "probes.tsv"
FAULTS = ROOT / "tests" / "faults" / "faults.tsv"
RECIPES = ROOT / "tests" / "cases"
SEED_COLUMNS = ["seed", "version", "symbols", "ci", "note"]
CI_SYMBOLS = 31
RANDOM_NAME = re.compile(r"^random_v(\d+)_s(\d+)$")
RESULT_LINE = re.compile(r"^(PASS|FAIL|STOP) (\S+)\s+BLOCKS=\S+\s+(?:([\d.]+) s\s+[\d.]+ s cpu)?\s*(.*)$")
BIN_LINE = re.compile(r"^tb: bin (\w+) (\d+)$")

# Every bin that the testbench prints, in its order
TESTBENCH_BINS = ([f"store_writes_{n}" for n in range(5)] + [f"queue_full_cycles_p{p}" for p in range(4)]
                  + [f"queue_full_stalls_p{p}" for p in range(4)] + ["bypasses_taken", "bypasses_deciding"])


@dataclass
class Entry:
    """One case of the run: a listed seed or a committed random recipe."""

    name: str
    seed: Optional[int] = None
    version: Optional[int] = None
    symbols: Optional[int] = None
    ci: bool = False
    note: str = ""
    committed: bool = False
    state: str = "pending"
    detail: str = ""
    seconds: Optional[float] = None
    report: Optional[dict] = None
    bins: Optional[dict] = None
    ran: bool = False

    def label(self):
        if self.seed is None:
            return f"{self.name} (committed)"
        return f"seed {self.seed} v{self.version} {self.symbols} symbols" + (" (committed)" if self.committed else "")

    def fail(self, detail):
        self.state = "failed"
        self.detail = detail

    def skip(self, detail):
        self.state = "not run"
        self.detail = detail


def read_seed_list(path):
    """Entries of the seed list, or exit on a line that does not parse."""
    entries = []
    seen = set()
    if not path.is_file():
        sys.exit(f"regress: no seed list {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != SEED_COLUMNS:
        sys.exit(f"regress: {path} must start with the header {' '.join(SEED_COLUMNS)}")
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(SEED_COLUMNS) or not all(re.fullmatch(r"\d+", field) for field in row[:3]) \
                or row[3] not in ("ci", "-"):
            sys.exit(f"regress: {path} line {number} does not parse: {row}")
        seed, version, symbols = (int(field) for field in row[:3])
        if (seed, version) in seen:
            sys.exit(f"regress: {path} line {number} lists seed {seed} of version {version} twice")
        seen.add((seed, version))
        entries.append(Entry(f"random_v{version}_s{seed}", seed, version, symbols, row[3] == "ci", row[4]))
    return entries


def current_version(model):
    """The generator's GENERATOR_VERSION, or None with the reason."""
    command = [sys.executable, "-c", "import dlrx_model.random_case as g; print(g.GENERATOR_VERSION)"]
    found = subprocess.run(command, env=dict(os.environ, PYTHONPATH=str(model)), capture_output=True, text=True)
    if found.returncode != 0 or not found.stdout.strip().isdigit():
        return None, (found.stderr.strip().splitlines() or ["no output"])[-1]
    return int(found.stdout.strip()), None


def draw(entry, model, blocks, folder):
    """Draw one seed into folder. Exit code 2 of the generator means another version."""
    log = folder / f"{entry.name}.draw.log"
    command = [sys.executable, str(model / "random_case.py"), "--seed", str(entry.seed), "--symbols",
               str(entry.symbols), "--blocks", str(blocks), "--version", str(entry.version), "--out", str(folder)]
    with open(log, "w") as handle:
        code = subprocess.run(command, env=dict(os.environ, PYTHONPATH=str(model)), stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    recipe = folder / f"{entry.name}.json"
    report = folder / f"{entry.name}.report.json"
    if code == 2:
        entry.fail(f"the generator refused version {entry.version}, which its module gives as current")
    elif code != 0:
        entry.fail(f"the generator ended with code {code}, see {log}")
    elif not recipe.is_file() or not report.is_file():
        entry.fail(f"the generator wrote no {recipe.name} or no {report.name}")
    else:
        try:
            entry.report = json.loads(report.read_text())
        except ValueError as error:
            entry.fail(f"{report.name} does not parse: {error}")
            return
        problem = report_problem(entry)
        if problem:
            entry.fail(problem)


def report_problem(entry):
    """Why a drawn report does not describe its seed, or None."""
    report = entry.report
    for key in ("seed", "version", "symbols", "blocks", "profile", "margins", "frames", "events", "bins"):
        if key not in report:
            return f"the report has no {key}"
    if (report["seed"], report["version"], report["symbols"]) != (entry.seed, entry.version, entry.symbols):
        return (f"the report is of seed {report['seed']} v{report['version']} with {report['symbols']} symbols, "
                "not the one asked for")
    for key in ("frames", "events"):
        if not all(isinstance(report[key].get(part), int) for part in ("drawn", "moved", "dropped")):
            return f"the report's {key} lack drawn, moved or dropped"
    if not isinstance(report["bins"], dict) or not all(isinstance(v, int) for v in report["bins"].values()):
        return "the report's bins are not counts"
    return None


def expand(names, recipes, model, blocks, out, log):
    """Write the case folders of names from the recipes folder. Return the refused names with their reason."""
    command = [sys.executable, str(model / "gen_cases.py"), "--cases", str(recipes), "--out", str(out),
               "--blocks", str(blocks)] + names
    with open(log, "w") as handle:
        code = subprocess.run(command, env=dict(os.environ, PYTHONPATH=str(model)), stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    refused = dict(re.findall(r"^case (\S+): REFUSED: (.*)$", text, re.M))
    for name in names:
        if name not in refused and not (out / name / "meta.json").is_file():
            refused[name] = f"gen_cases.py ended with code {code} and wrote no case folder, see {log}"
    return refused


def read_bins(log):
    """Testbench bins of one case log, or None with the reason."""
    if not log.is_file():
        return None, f"no log {log}"
    bins = {}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("tb: bin "):
            match = BIN_LINE.match(line)
            if not match:
                return None, f"bin line does not parse: {line}"
            bins[match.group(1)] = int(match.group(2))
    missing = [name for name in TESTBENCH_BINS if name not in bins]
    if missing:
        return None, f"the log has no bin {', '.join(missing)}"
    return bins, None


def read_probes():
    """Probe plants: a whole anchor line replaced, and the bin that must then total a value."""
    rows = {}
    if PROBES.is_file():
        for row in csv.DictReader(open(PROBES, newline=""), delimiter="\t"):
            rows[row["id"]] = row
    return rows


def plant_copy(plant_id, build):
    """Copy the tracked tree and plant one fault or probe in it. Return the copy, the row and the lines."""
    faults = {row["id"]: row for row in csv.DictReader(open(FAULTS, newline=""), delimiter="\t")}
    probes = read_probes()
    if plant_id not in faults and plant_id not in probes:
        sys.exit(f"regress: {plant_id} is in neither {FAULTS.relative_to(ROOT)} nor {PROBES.relative_to(ROOT)}")
    copy = build / "tree"
    here = Path.cwd()
    os.chdir(ROOT)
    try:
        copy_tree(copy)
    finally:
        os.chdir(here)
    if plant_id in faults:
        row = faults[plant_id]
        if row["check"] != "sim":
            sys.exit(f"regress: {plant_id} is checked by '{row['check']}', not by simulation")
        before, after = plant(row, copy)
        return copy, row, before, after
    row = probes[plant_id]
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        sys.exit(f"regress: {plant_id}: anchor found {len(hits)} times in {row['file']}: {row['anchor']}")
    before = lines[hits[0]]
    indent = before[:len(before) - len(before.lstrip())]
    lines[hits[0]] = indent + row["replacement"] + "\n"
    path.write_text("".join(lines))
    return copy, row, before.strip(), row["replacement"]


def profile_label(report):
    """Load and enabled ports of a report's profile, such as 'line rate, 4 ports'."""
    profile = report["profile"]
    if not isinstance(profile, dict):
        return str(profile)
    ports = sum(1 for enabled in profile.get("enabled", []) if enabled)
    return f"{str(profile.get('load')).replace('_', ' ')}, {ports} ports"


def survey(args, model):
    """Draw a range of seeds and print each one's profile, as seed list lines."""
    version, problem = current_version(model)
    if version is None:
        print(f"regress: the generator has no version: {problem}")
        return 1
    folder = args.build.resolve() / "survey"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    entries = [Entry(f"random_v{version}_s{seed}", seed, version, args.symbols)
               for seed in range(args.survey[0], args.survey[1] + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda entry: draw(entry, model, args.blocks, folder), entries))
    for entry in entries:
        if entry.report is None:
            print(f"# seed {entry.seed}: {entry.detail}")
        else:
            print(f"{entry.seed}\t{version}\t{entry.symbols}\t-\t{profile_label(entry.report)}")
    return 0 if all(entry.report is not None for entry in entries) else 1


def share(entries, key, part):
    drawn = sum(entry.report[key]["drawn"] for entry in entries)
    counted = sum(entry.report[key][part] for entry in entries)
    most = max((entry.report[key][part] / max(1, entry.report[key]["drawn"]) for entry in entries), default=0.0)
    return counted, drawn, 100.0 * counted / max(1, drawn), 100.0 * most


def print_bins(title, totals, reached, runs):
    print(f"regress: {title}, total over the run and seeds that reached each")
    for name, total in totals.items():
        print(f"regress:   {name:32s} {total:12d}  {reached[name]:4d} of {runs}")
    unreached = [name for name, total in totals.items() if total == 0]
    print(f"regress: {title} that no seed reached: {', '.join(unreached) if unreached else 'none'}")
    return unreached


def summarize(entries, began, args, version, summary_path, plant_row):
    passed = [entry for entry in entries if entry.state == "passed"]
    failed = [entry for entry in entries if entry.state == "failed"]
    skipped = [entry for entry in entries if entry.state == "not run"]
    print(f"regress: {len(passed)} passed, {len(failed)} failed, {len(skipped)} not run (another generator "
          f"version), wall time {time.monotonic() - began:.0f} s")
    for entry in failed:
        print(f"regress:   failed {entry.label()}: {entry.detail}")
    for entry in skipped:
        print(f"regress:   not run {entry.label()}: {entry.detail}")

    # margins and the shares moved or dropped, from the seeds drawn
    drawn = [entry for entry in entries if entry.report is not None]
    margins = {}
    for entry in drawn:
        for key, value in entry.report["margins"].items():
            margins.setdefault(key, []).append(value)
    for key, values in margins.items():
        numbers = [value for value in values if isinstance(value, (int, float))]
        if len(numbers) == len(values):
            print(f"regress: margin {key}: {min(numbers)} to {max(numbers)} over {len(values)} seeds")
        else:
            print(f"regress: margin {key}: {sorted(set(map(str, values)))}")
    shares = {}
    for key in ("frames", "events"):
        for part in ("moved", "dropped"):
            counted, total, percent, most = share(drawn, key, part)
            shares[f"{key}_{part}"] = [counted, total]
            print(f"regress: {key} {part}: {counted} of {total} drawn ({percent:.2f}%), at most {most:.2f}% "
                  "in one seed")
    profiles = {}
    for entry in drawn:
        label = profile_label(entry.report)
        profiles[label] = profiles.get(label, 0) + 1
    print("regress: profiles: " + ", ".join(f"{name} {count}" for name, count in sorted(profiles.items())))

    # generator bins and testbench bins
    generator_totals, generator_reached = {}, {}
    for entry in drawn:
        for name, count in entry.report["bins"].items():
            generator_totals[name] = generator_totals.get(name, 0) + count
            generator_reached[name] = generator_reached.get(name, 0) + (count > 0)
    generator_unreached = print_bins("generator bins", dict(sorted(generator_totals.items())), generator_reached,
                                     len(drawn))
    counted = [entry for entry in entries if entry.bins is not None]
    testbench_totals = {name: sum(entry.bins[name] for entry in counted) for name in TESTBENCH_BINS}
    testbench_reached = {name: sum(entry.bins[name] > 0 for entry in counted) for name in TESTBENCH_BINS}
    testbench_unreached = print_bins("testbench bins", testbench_totals, testbench_reached, len(counted))

    summary = {"generator_version": version, "blocks": args.blocks, "plant": plant_row,
               "wall_seconds": round(time.monotonic() - began, 1),
               "passed": len(passed), "failed": len(failed), "not_run": len(skipped), "margins": margins,
               "shares": shares, "profiles": profiles, "generator_bins": generator_totals,
               "generator_unreached": generator_unreached, "testbench_bins": testbench_totals,
               "testbench_unreached": testbench_unreached,
               "entries": [{"name": entry.name, "seed": entry.seed, "version": entry.version,
                            "symbols": entry.symbols, "ci": entry.ci, "note": entry.note, "state": entry.state,
                            "detail": entry.detail, "seconds": entry.seconds, "bins": entry.bins,
                            "profile": profile_label(entry.report) if entry.report else None}
                           for entry in entries]}
    summary_path.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"regress: summary in {summary_path}")
    return passed, failed, skipped, testbench_totals


def main():
    parser = argparse.ArgumentParser(description="Draw the listed seeds, expand them and run them in Verilator.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "regress", help="build folder")
    parser.add_argument("--blocks", type=int, default=136, help="blocks per layer of the build")
    parser.add_argument("--jobs", type=int, default=12, help="cases run and compilers started at once")
    parser.add_argument("--seeds", type=Path, default=SEED_LIST, help="seed list")
    parser.add_argument("--ci", action="store_true", help="only the seeds marked ci")
    parser.add_argument("--seed", type=int, action="append", default=[], help="only this listed seed")
    parser.add_argument("--case", action="append", default=[], help="also run this recipe of tests/cases")
    parser.add_argument("--no-committed", action="store_true", help="leave out the committed random recipes")
    parser.add_argument("--plant", help="plant this fault or probe id in a copy of the tree and run there")
    parser.add_argument("--model", type=Path, default=ROOT / "model",
                        help="model folder with random_case.py and gen_cases.py")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per case")
    parser.add_argument("--survey", type=int, nargs=2, metavar=("FIRST", "LAST"),
                        help="draw seeds FIRST to LAST and print their profiles, then stop")
    parser.add_argument("--symbols", type=int, default=31, help="symbols of a survey")
    args = parser.parse_args()
    model = args.model.resolve()
    if args.survey:
        return survey(args, model)

    began = time.monotonic()
    build = args.build.resolve()
    if args.plant:
        build = build / f"plant_{args.plant}"
    build.mkdir(parents=True, exist_ok=True)

    # seeds and committed recipes
    entries = read_seed_list(args.seeds)
    if args.ci:
        entries = [entry for entry in entries if entry.ci]
    if args.seed:
        unknown = sorted(set(args.seed) - {entry.seed for entry in entries})
        if unknown:
            sys.exit(f"regress: seeds {unknown} are not in the chosen part of {args.seeds}")
        entries = [entry for entry in entries if entry.seed in args.seed]
    if not entries:
        sys.exit(f"regress: no seed of {args.seeds} is chosen")
    committed = [] if args.no_committed else sorted(path.stem for path in RECIPES.glob("random_*.json"))

    # leave the long committed recipes to make regress, to keep CI within its time
    if args.ci:
        for name in list(committed):
            symbols = json.loads((RECIPES / f"{name}.json").read_text())["strobes"]["count"]
            if symbols > CI_SYMBOLS:
                print(f"regress: CI leaves out {name} ({symbols} symbols), which make regress runs", flush=True)
                committed.remove(name)

    # A committed recipe is a known miss, so a planted fault run leaves it and
    # its seed out, or a case that fails on the clean design would count as a catch.
    if args.plant and committed:
        print(f"regress: with a plant, the known misses {', '.join(committed)} are left out", flush=True)
        entries = [entry for entry in entries if entry.name not in committed]
        committed = []
    for name in committed + args.case:
        if not (RECIPES / f"{name}.json").is_file():
            sys.exit(f"regress: no recipe {name} in tests/cases")
        listed = next((entry for entry in entries if entry.name == name), None)
        if listed:
            listed.committed = True
        else:
            match = RANDOM_NAME.match(name)
            entries.append(Entry(name, committed=True, version=int(match.group(1)) if match else None))
    version, problem = current_version(model)
    print(f"regress: {sum(entry.seed is not None for entry in entries)} listed seeds and "
          f"{sum(entry.seed is None for entry in entries)} committed recipes at BLOCKS={args.blocks}, "
          f"{args.jobs} jobs, generator version {version if version is not None else 'unknown'}", flush=True)

    # plant in a copy, whose case runner then builds from the copy's RTL
    tree = ROOT
    plant_row = None
    if args.plant:
        tree, row, before, after = plant_copy(args.plant, build)
        plant_row = dict(row)
        print(f"regress: {args.plant} planted in {row['file']} of {tree}", flush=True)
        print(f"regress:   - {before}", flush=True)
        print(f"regress:   + {after}", flush=True)

    # draw the listed seeds at their version
    drawn_dir = build / "drawn"
    cases_dir = build / "cases"
    for folder in (drawn_dir, cases_dir):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
    listed = [entry for entry in entries if entry.seed is not None]
    for entry in listed:
        if version is None:
            entry.fail(f"the generator cannot be imported: {problem}")
        elif entry.version != version and not entry.committed:
            entry.skip(f"drawn by generator version {entry.version}, the current one is {version}, so it cannot "
                       "be drawn again")

    # a seed of an older version with a committed recipe runs that recipe undrawn
    to_draw = [entry for entry in listed if entry.state == "pending" and entry.version == version]
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(lambda entry: draw(entry, model, args.blocks, drawn_dir), to_draw))
    print(f"regress: {sum(entry.report is not None for entry in to_draw)} of {len(to_draw)} seeds drawn in "
          f"{time.monotonic() - started:.0f} s", flush=True)

    # A committed recipe of a listed seed must be what the seed draws now. Its
    # "set" key only keeps it out of the case runner's short and rate sets, and
    # its "notes" give the cause of the miss.
    for entry in listed:
        if entry.committed and entry.report is not None:
            fresh = json.loads((drawn_dir / f"{entry.name}.json").read_text())
            kept = json.loads((RECIPES / f"{entry.name}.json").read_text())
            if kept.get("set") == "random":
                del kept["set"]
            if "notes" not in fresh:
                kept.pop("notes", None)
            if fresh != kept:
                entry.fail("the seed now draws another case than the one committed in tests/cases")

    # expand every case, drawn ones from the draw folder and committed ones from tests/cases
    started = time.monotonic()
    work = [(entry, drawn_dir if not entry.committed else RECIPES) for entry in entries if entry.state == "pending"]
    chunks = [work[index::max(1, args.jobs)] for index in range(max(1, args.jobs))]
    chunks = [chunk for chunk in chunks if chunk]

    def expand_chunk(number, chunk):
        refused = {}
        for recipes in {folder for _, folder in chunk}:
            names = [entry.name for entry, folder in chunk if folder == recipes]
            refused.update(expand(names, recipes, model, args.blocks, cases_dir,
                                  build / f"expand_{number}_{'tests' if recipes == RECIPES else 'drawn'}.log"))
        return refused

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(chunks))) as pool:
        for refused in pool.map(expand_chunk, range(len(chunks)), chunks):
            for entry, _ in work:
                if entry.name in refused:
                    entry.fail(f"gen_cases.py refused it: {refused[entry.name]}")
    ready = [entry for entry in entries if entry.state == "pending"]
    print(f"regress: {len(ready)} cases expanded in {time.monotonic() - started:.0f} s", flush=True)

    # run them in one case runner call, so that they share one testbench build
    sim = build / "sim"
    results = build / "results.json"
    results.unlink(missing_ok=True)
    by_name = {entry.name: entry for entry in ready}
    if ready:
        command = [sys.executable, str(tree / "tests" / "tb" / "run_cases.py"), "--build", str(sim),
                   "--cases", str(cases_dir), "--blocks", str(args.blocks), "--jobs", str(args.jobs),
                   "--timeout", str(args.timeout), "--results", str(results)] + [entry.name for entry in ready]
        log = build / "run_cases.log"
        print(f"regress: running {len(ready)} cases with {tree / 'tests' / 'tb' / 'run_cases.py'}, log {log}",
              flush=True)
        # a planted copy builds its own model, never the shared one of the clean tree
        environment = dict(os.environ)
        if args.plant:
            environment.pop("DLRX_MODELS", None)
        with open(log, "w") as handle:
            child = subprocess.Popen(command, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                     env=environment)
            for line in child.stdout:
                handle.write(line)
                handle.flush()
                match = RESULT_LINE.match(line.rstrip("\n"))
                if line.startswith(("build:", "run: BLOCKS")):
                    print(f"regress: {line.rstrip()}", flush=True)
                if match and match.group(2) in by_name:
                    entry = by_name[match.group(2)]
                    entry.seconds = float(match.group(3)) if match.group(3) else None
                    more = f" ({entry.note})" if entry.note else ""
                    print(f"{match.group(1)} {entry.label()}{more}"
                          + (f" in {entry.seconds:.0f} s" if entry.seconds is not None else "")
                          + (f": {match.group(4)}" if match.group(1) != "PASS" and match.group(4) else ""),
                          flush=True)
            code = child.wait()
        print(f"regress: the case runner ended with code {code}", flush=True)

    # verdicts from the runner's results, bins from the logs
    outcomes = {}
    if ready and results.is_file():
        outcomes = {outcome["case"]: outcome for outcome in json.loads(results.read_text())}
    for entry in ready:
        outcome = outcomes.get(entry.name)
        if outcome is None:
            entry.fail("the case runner gave no result for it")
            continue
        entry.ran = outcome["ran"]
        problem = None
        if entry.ran:
            entry.bins, problem = read_bins(sim / "logs" / f"{entry.name}.log")
        if outcome["passed"] and entry.bins is None:
            entry.fail(f"passed, but its bins cannot be read: {problem}")
        elif outcome["passed"]:
            entry.state = "passed"
        else:
            entry.fail(outcome["detail"])

    passed, failed, skipped, totals = summarize(entries, began, args, version, build / "summary.json", plant_row)

    # a planted fault is caught when a case ran and failed; a probe when its bin totals its value
    if args.plant:
        caught = [entry for entry in failed if entry.ran]
        print(f"regress: {args.plant} failed {len(failed)} of {len(entries)} cases: "
              + (", ".join(entry.label() for entry in failed) or "none"))
        expected = plant_row.get("expect")
        if expected:
            name, value = expected.split("=")
            total = totals.get(name)
            ok = total is not None and total == int(value) and bool(passed or failed)
            print(f"regress: {args.plant} expects {name} = {value} over the run, counted {total}: "
                  f"{'as expected' if ok else 'NOT as expected'}")
            return 0 if ok else 1
        return 0 if caught else 1
    # A line of another generator version can never run again, and the list
    # only grows, so such lines are listed but do not fail the run. Its
    # committed recipe, if it failed, still runs by name. A run in which no
    # case ran at all fails.
    if not passed and not failed:
        print("regress: FAIL, no case ran")
        return 1
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
