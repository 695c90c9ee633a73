# Release runs

## Release 1.6, commit 3025a0a, 136 blocks

`make full PYTHON=/usr/bin/python3 BUILD=build` and then `make regress
PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit 3025a0a at
`/tmp/release10`, with `build/` a link to an empty folder, an empty HOME and
only the tool folders on PATH, `BLOCKS` at its default of 136. `make full`
started at 06:56:18 and ended at 08:08:35, 4,337 s (72 min 17 s) later, with
`test: 7 passed, 0 failed` and exit 0. `make pnr-b128` ran beside the other
stages from the start, and two reset skew parts ran on the same machine for a
while.

| part | result | wall time |
|---|---|---|
| `make test` | 14 of 14 steps; 51 of 51 short cases, 49 at 136 blocks and two at 128; the reset crossing check with 100 paths, all accepted; the order case; 5 of 5 random cases of CI; 4 of 4 planted faults caught; 28 of 28 unit test jobs, the reset skew test in its nine parts among them; 5 of 5 bench folders (`runs/ci_time.md`, `runs/reset_crossings.md`, `runs/faults.md`) | 850 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | 101 s |
| `make ooc` | 52 of 52 runs met, 76 of 76 clock figures, the output path's lvds_sclk at 217.7 to 233.5 MHz against 200 (`runs/ooc.md`) | 354 s |
| `make pnr` | every seed meets every clock and check and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, run 31, `runs/pin_timing.md`) | 1,818 s with its synthesis |
| `make pnr-b128` | every seed at 128 blocks meets every clock and check and packs a bitstream, release rule met (run 30) | 3,006 s with its synthesis, beside the stages above |
| `make bench-full` | the output check passes on the lane captures of `rate_bfp9` and `rate_short_sections` at 136 blocks | 24 s |
| `make release-sims` | 5 of 5 line-rate cases (`runs/rate_runs.md`); the crossing check's own test; coverage 98.5% of rtl/core over the 51 short cases; the four-state run and the netlist run (`runs/simulation.md`) | 1,190 s |

`make regress` followed `make full` in the same clone at 08:08:35 and ended at
08:20:29, 714 s later, with `204 passed, 0 failed, 600 not run (another
generator version)` and exit 0 (`runs/regression.md`).

After the run, commit 7f02143 widened the status part of the reset skew test
to 160 ns after the strobe and the register part to 120 ns after the capture,
so that each sees both outcomes on the mended RTL. Both parts passed by hand
on it (status 131 points, register 641 points, every delay 0 and seeds 1 to 8,
and the register part's early copy failing six of the eight seeds). The other
commits after 3025a0a change documents and run records.

## Release 1.5, commit 6c48708, 136 blocks

`make full PYTHON=/usr/bin/python3 BUILD=build` and then `make regress
PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit 6c48708 at
`/tmp/release9`, with `build/` a link to an empty folder, an empty HOME and
only the tool folders on PATH, `BLOCKS` at its default of 136. `make full`
started at 00:52:53 and ended at 02:00:33, 4,060 s (67 min 40 s) later, with
`test: 5 passed, 2 failed (ooc release-sims)` and exit 2. `make pnr-b128` ran
beside the other stages from the start, and two reset skew runs of the lane
trim ran on the same machine for a while.

| part | result | wall time |
|---|---|---|
| `make test` | 14 of 14 steps; 51 of 51 short cases, 49 at 136 blocks and two at 128; the reset crossing check with 129 paths listed, 50 accepted and 79 open; the order case; 5 of 5 random cases of CI; 4 of 4 planted faults caught; 22 of 22 unit test jobs, the reset skew test in its three parts among them; 5 of 5 bench folders, 311 tests (`runs/ci_time.md`, `runs/reset_crossings.md`, `runs/faults.md`) | 781 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | 129 s |
| `make ooc` | FAILED: 50 of 52 runs met, the output path's lvds_sclk at 188.1 and 193.2 MHz against 200 on seeds 2 and 4 (`runs/ooc.md`) | 358 s |
| `make pnr` | every seed meets every clock and check and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, run 29, `runs/pin_timing.md`) | 2,489 s with its synthesis |
| `make pnr-b128` | every seed at 128 blocks meets every clock and check and packs a bitstream, release rule met (run 28) | 2,434 s with its synthesis, beside the stages above |
| `make bench-full` | the output check passes on the lane captures of `rate_bfp9` and `rate_short_sections` at 136 blocks | 35 s |
| `make release-sims` | FAILED: 5 of 5 line-rate cases passed (`runs/rate_runs.md`), then the crossing check's own test failed, because two of its broken copies of lane_trim no longer applied to the staged load, and the recipe stopped before coverage, the four-state run and the netlist run | 267 s |

Commit 121d4d3 changed only `tests/crossings/run.sh`, so that both broken
copies apply to the staged load again. The clone was moved to 121d4d3, which
has the same RTL as 6c48708, and the four remaining commands of `make
release-sims` ran by hand, in the clone with the same environment, beside
`make regress`: the crossing check's own test passed (every check, both broken
copies with 200 unsynchronized endpoints), coverage of the 51 cases gave 98.5%
of rtl/core, and the four-state run and the netlist run passed
(`runs/simulation.md`).

`make regress` followed `make full` in the same clone at 02:00:33 and ended at
02:14:01, 808 s later, with `204 passed, 0 failed, 600 not run (another
generator version)` and exit 0 (`runs/regression.md`).

An earlier release run of d0dbdc9 was stopped during its place and route,
when the trim part of the reset skew test showed that the trim stage of four
cycles was too short (`runs/reset_crossings.md`, `runs/pnr_whole_design.md`).

## Release 1.4, commit 904611e, 136 blocks

`make full PYTHON=/usr/bin/python3 BUILD=build` and then `make regress
PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit 904611e at
`/tmp/release7`, with `build/` a link to an empty folder, an empty HOME and
only the tool folders on PATH, `BLOCKS` at its default of 136. `make full`
started at 08:46:52 and ended at 10:02:03, 4,511 s (75 min 11 s) later, with
`test: 7 passed, 0 failed` and exit 0. `make pnr-b128` ran beside the other
stages from the start. The machine ran nothing else.

| part | result | wall time |
|---|---|---|
| `make test` | 13 of 13 steps; 51 of 51 short cases, 49 at 136 blocks and two at 128; the order case with six orders equal and both plants caught; 5 of 5 random cases of CI; 4 of 4 planted faults caught; 19 of 19 unit tests with both Gray and gating proofs; 5 of 5 bench folders, 311 tests (`runs/ci_time.md`, `runs/simulation.md`, `runs/faults.md`, `runs/regression.md`) | 751 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | 115 s |
| `make ooc` | 52 of 52 runs met, 76 of 76 clock figures, the output path's lvds_sclk at 213.9 to 228.9 MHz against 200 (`runs/ooc.md`) | 375 s |
| `make pnr` | every seed meets every clock and check and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, run 27, `runs/pin_timing.md`) | 1,885 s with its synthesis |
| `make pnr-b128` | every seed at 128 blocks meets every clock and check and packs a bitstream, release rule met (run 26) | 2,325 s with its synthesis, beside the stages above |
| `make bench-full` | the output check passes on the lane captures of `rate_bfp9` and `rate_short_sections` at 136 blocks | 26 s |
| `make release-sims` | 5 of 5 line-rate cases (`runs/rate_runs.md`); the crossing check's own test with every check passed; coverage of 51 cases, 98.4% of rtl/core; the four-state run of `smoke` and `lane_trim_one_interval` with its four planted unknowns; the netlist run of both cases (`runs/simulation.md`) | 1,359 s |

`make regress` followed in the same clone at 10:02:03 and ended at 10:15:28,
805 s later, with `204 passed, 0 failed, 600 not run (another generator
version)` and exit 0: the 200 seeds of 31 symbols and the long seed of
generator version 4 and the three committed recipes (`runs/regression.md`).

## Release 1.3, commit bc39837, 136 blocks

`make full PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit
bc39837 at `/tmp/release6`, with `build/` a link to an empty folder, an empty
HOME and only the tool folders on PATH, `BLOCKS` at its default of 136. It
started at 03:27 and ended at 04:51:55, 5,072 s (84 min 32 s) later, with
`test: 5 passed, 1 failed (ooc)` and exit 2. `make full` now runs every stage
even after one before it failed, so the stages after `make ooc` ran and
report their own results. The machine ran nothing else.

| part | result | wall time |
|---|---|---|
| `make test` | 10 of 10 steps; 51 of 51 short cases, 49 at 136 blocks and two at 128; 4 of 4 planted faults caught; 19 of 19 unit tests with the lane trim gating proof; 5 of 5 bench folders, 308 tests (`runs/ci_time.md`, `runs/simulation.md`, `runs/faults.md`) | 857 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | 103 s |
| `make ooc` | 51 of 52 runs met; the output path's lvds_sclk missed on seed 3 at 193.8 MHz against 200 (`runs/ooc.md`) | 331 s |
| `make pnr` | every seed meets every clock and check, the output delays included, and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, run 22, `runs/pin_timing.md`) | 2,214 s with its synthesis |
| `make bench-full` | the output check passes on the lane captures of `rate_bfp9` and `rate_short_sections` at 136 blocks | 197 s |
| `make release-sims` | 5 of 5 line-rate cases (`runs/rate_runs.md`); the crossing check's own test with every check passed; coverage of 51 cases, 98.4% of rtl/core; the four-state run of `smoke` and `lane_trim_one_interval` with its four planted unknowns; the netlist run of both cases (`runs/simulation.md`) | 1,370 s |

## Release 1.2, commit 261ae2a, 136 blocks

`make full PYTHON=/usr/bin/python3` in a fresh clone of commit 261ae2a at
`/tmp/release5`, with `build/` a link to an empty folder and an empty HOME,
`BLOCKS` at its default of 136. It started at 22:42:53 and ended with
`full: done` and exit 0 at 23:41:31, 3,518 s (58 min 38 s) after it started.
The machine ran nothing else.

| part | result | wall time, from the modification times of the build folder |
|---|---|---|
| `make test` | 9 of 9 steps; 46 of 46 short cases, 44 at 136 blocks and two at 128; 4 of 4 planted faults caught (`runs/ci_time.md`, `runs/simulation.md`, `runs/faults.md`) | 490 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | about 1.5 min |
| `make ooc` | 52 runs of 13 units on four seeds at 136 blocks, every one met with no hold violation (`runs/ooc.md`) | about 5 min |
| `make pnr` | every seed meets every clock and check, the output delays included, and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, `runs/pin_timing.md`) | about 35 min with its synthesis |
| line-rate cases | 5 of 5 pass at 136 blocks, 31 symbols each, 6,528 REs out per symbol, latency 760, `STORE_OVERRUN` 0 (`runs/rate_runs.md`) | about 2 min |
| crossing check's own test | every check passed, the lane trim's handshakes and their four broken copies among them | about 3 min |
| coverage | 46 of 46 cases, 98.4% of rtl/core (`runs/simulation.md`) | about 2.5 min |
| four-state run | pass at 136 blocks, no unknown pin in 70 us, 31 host commands (`runs/simulation.md`) | under 1 min |
| netlist run | smoke passes on the synthesized netlist at 136 blocks (`runs/simulation.md`) | about 10.5 min with synthesis |

An earlier try of the release run at commit d1df9a4 (22:28) was stopped in
its `make test`, whose unit step failed: the output path's unit test still
listed its sources without `lane_trim.sv` (`Cannot find file containing
module: 'lane_trim'`), and the register block's testbench lacked the new
ports. The unit tests had not been run on the branch before the release
try. Both tests were brought to the new ports, the output path's word checks
to the pattern stage's timing (261ae2a), `make test` passed 9 of 9 in 410 s
on the working copy, and the release run was started again from an empty
build folder.

## Release 1.1, commit 52cdfe0, 136 blocks

`make full PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit
52cdfe0 at `/tmp/release4`, with `build/` a link to an empty folder and an
empty HOME, `BLOCKS` at its default of 136. It started at 16:01 and ended
with `full: done` and exit 0 at 17:53, 6,710 s (1 h 52 min) after it started. The machine ran nothing else.

| part | result | wall time, from the modification times of the build folder |
|---|---|---|
| `make test` | 9 of 9 steps; 38 of 38 short cases, 36 at 136 blocks and two at 128 (`runs/ci_time.md`, `runs/simulation.md`) | 434 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | about 2.5 min |
| `make ooc` | 52 runs of 13 units on four seeds at 136 blocks, every one met with no hold violation (`runs/ooc.md`) | about 9 min |
| `make pnr` | every seed meets every clock and check and packs a bitstream, release rule met (`runs/pnr_whole_design.md`) | about 60 min with its synthesis (7 min) |
| line-rate cases | 5 of 5 pass at 136 blocks, 31 symbols each, 6,528 REs out per symbol, latency 760, `STORE_OVERRUN` 0 (`runs/rate_runs.md`) | about 3 min |
| crossing check's own test | every check passed | about 7 min with coverage |
| coverage | 38 of 38 cases, 98.5% of rtl/core (`runs/simulation.md`) | see above |
| four-state run | pass at 136 blocks, no unknown pin in 70 us, 31 host commands (`runs/simulation.md`) | about 3 min |
| netlist run | smoke passes on the synthesized netlist at 136 blocks (`runs/simulation.md`) | about 20 min with synthesis |

Two earlier tries of the same commit in the same clone failed on the
machine, not on the design, and each was started again with the build folder
emptied. The first (14:36) failed `make test` at its model-test step,
`No module named pytest`, since the machine lacked the Debian package
`python3-pytest` that `.ci/run` installs; the other eight steps passed. The
second (15:33) passed `make test` and failed `make model`, `rumur: command
not found`, since the machine lacked the Debian package `rumur`. Both
packages were installed with apt before the third try. Both checks failed as
they should on a missing tool.

# Release 1.0

### Commit 3be62e2, the release run

`make full PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit
3be62e2 at `/tmp/release3`, with `build/` a link to an empty folder. It
started at 01:28 and ended with `full: done` and exit 0 after 6,475 s
(1 h 48 min). While `make test`, `make model` and `make ooc` ran, the machine
also ran the last parts of the run of 0e29ea9 below and routed the two seeds
of the widened grid (run 15). From the first minutes of place and route on,
it ran nothing else.

| part | result | wall time |
|---|---|---|
| `make test` | 9 of 9 steps, the formal check of the SDRAM ready flags among the unit tests (`runs/ci_time.md`) | 501 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | 140 s |
| `make ooc` | 52 runs of 13 units on four seeds, every one met with no hold violation (`runs/ooc.md`) | about 9 min |
| `make pnr` | every seed meets every clock and check and packs a bitstream, release rule met (`runs/pnr_whole_design.md`, run 16) | about 62 min with its synthesis |
| line-rate cases | 5 of 5 pass (`runs/rate_runs.md`) | about 2 min |
| crossing check's own test | every check passed | about 4 min |
| coverage | 36 of 36 cases, 98.5% of rtl/core (`runs/simulation.md`) | about 3 min |
| four-state run | pass, no unknown pin in 70 us, 31 host commands (`runs/simulation.md`) | about 2 min |
| netlist run | smoke passes on the synthesized netlist (`runs/simulation.md`) | about 16 min with synthesis |

3be62e2 differs from 0e29ea9 in the SDRAM controller, whose command decision
now starts from registered ready flags (run 14), in the formal check of
those flags, and in the testbench, whose PHY management model now leaves
reset with the MDIO master's own local reset.

### Commit 0e29ea9

`make full` in the same way in a fresh clone of 0e29ea9 at `/tmp/release2`,
which has the RTL, constraints and flow scripts of 30f3823 below and the fix
to the crossing check's own test. It started at 00:13 and ended with `full:
done` and exit 0 after 6,029 s, the first `make full` to pass whole on one
commit. From 00:25 the machine also ran the four seeds of run 14 and, from
00:45, the two seeds of run 15, so its route times are not those of a quiet
machine.

| part | result | wall time |
|---|---|---|
| `make test` | 9 of 9 steps | 521 s |
| `make model` | both models pass, nine planted faults caught | 133 s |
| `make ooc` | 52 runs all met, every figure that of 30f3823 | about 9 min |
| `make pnr` | the four seeds of run 13 again, with the same figures: seeds 1, 3 and 4 meet every check and pack a bitstream, seed 2 misses sdram_clk_pll at 86.4 MHz; release rule met | about 56 min with its synthesis |
| line-rate cases | 5 of 5 pass, trace read 50.04 MB/s | about 3 min |
| crossing check's own test | every check passed | about 4 min |
| coverage | 36 of 36 cases, 98.5% of rtl/core | about 3 min |
| four-state run | pass, no unknown pin | about 1 min |
| netlist run | smoke passes on the synthesized netlist | about 15 min with synthesis |

### Commit 30f3823

`make full PYTHON=/usr/bin/python3 BUILD=build` in a fresh clone of commit
30f3823 at `/tmp/release`, with `build/` a link to an empty folder, on a
machine that ran nothing else. It started at 21:49 and stopped after 5,732 s
with exit 2 at the crossing check's own test. Every part before it passed.

| part | result | wall time |
|---|---|---|
| `make test` | 9 of 9 steps (`runs/ci_time.md`) | 585 s |
| `make model` | both models pass, nine planted faults caught (`runs/protocol_models.md`) | about 2.5 min |
| `make ooc` | 52 runs of 13 units on four seeds, every one met with no hold violation (`runs/ooc.md`) | about 17 min |
| `make pnr` | release rule met: seeds 1, 3 and 4 meet every check and pack a bitstream, seed 2 misses sdram_clk_pll at 86.4 MHz (`runs/pnr_whole_design.md`, run 13) | about 63 min |
| line-rate cases | 5 of 5 pass (`runs/rate_runs.md`) | 4 min |
| crossing check's own test | failed: it looked for the output path's row `taken_sequence[5]`, which synthesis now names `taken_count[5]`; the crossing check itself passed on the output path and the receive port | |

The failure was in the test's expectation, not in a crossing: the output
path's table lists all eight bits of `taken_count` as qualified buses, each
within its bound. 5461369 changes that one name and nothing else outside the
documents. In the same clone, pulled to 5461369, the rest of the recipe ran
with the parts already made marked as old. It ended with `full: done` and
exit 0 after 1,602 s:

    make full -o test -o model -o ooc -o pnr PYTHON=/usr/bin/python3 BUILD=build

| part | result | wall time |
|---|---|---|
| line-rate cases, again | 5 of 5 pass, the same figures | 4 min |
| crossing check's own test | every check passed | about 4 min |
| coverage | 36 of 36 cases, 98.5% of rtl/core (`runs/simulation.md`) | about 3 min |
| four-state run | pass, no unknown pin (`runs/simulation.md`) | 57 s |
| netlist run | smoke passes on the synthesized netlist (`runs/simulation.md`) | about 8 min with synthesis |

So `make full` has not passed whole on a single commit: `make test`, `make
model`, `make ooc`, `make pnr` and the line-rate cases passed on 30f3823, and
the line-rate cases again and the four parts after them on 5461369, which
differs from 30f3823 only in the test's row name and in documents. The RTL,
constraints and flow scripts are the same in both.
