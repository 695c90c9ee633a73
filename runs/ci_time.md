# Continuous integration time

`make test` was timed in clean clones with an empty build folder on the
15-core machine, which other work shared throughout (simulations, synthesis
and nextpnr seeds of other checkouts). Each figure below gives wall time and
processor time (user and system, the step and everything it waited for),
because the wall time depends on that other work. The load is the one-minute
load average.

## Before, commit bbdce03

Each target of `make test` was made in turn under `/usr/bin/time`, as
`scripts/run_targets.sh` made them. The load rose from 0.1 at the start to
between 18 and 35 once the other checkouts started their own runs (median 18).

| step | wall, s | processor, s | load at start |
|---|---|---|---|
| lint | 15 | 14 | 0.1 |
| unit | 293 | 1,513 | 0.5 |
| model-test | 22 | 22 | 8.7 |
| pins | 2 | 2 | 8.9 |
| sim | 151 | 981 | 8.9 |
| synth | 384 | 404 | 12.9 |
| pack | 15 | 15 | 20.6 |
| faults | 229 | 1,522 | 19.7 |
| flow-checks | 14 | 9 | 17.9 |
| `make test` | 1,124 (18 min 44 s) | 4,482 | |

    build: BLOCKS=128_t2048_i2000 done in 87 s
    build: BLOCKS=128_i2000 done in 88 s
    build: BLOCKS=136_i2000 done in 89 s
    run: logs in .../sim/logs, wall time 140 s
    faults:   caught by 'sim' (120 s)
    faults:   caught by 'sim' (109 s)

## Causes

The steps ran one after another, so synthesis, six minutes on one core, began
only after the unit tests and the short cases and held the other 14 cores
idle. The three short-set models were already built side by side, four
compiler jobs each, but at `-O2`, which costs about 206 s of processor time a
model against 113 s at `-O1` (`OPT_FAST=-O1 OPT_SLOW=-O0`). In the same
experiment on bbdce03 the smoke case ran in 5.6 s at `-O2` and 5.7 s at `-O1`,
and `trace_fifo_overflow` in 27.5 s and 29.6 s, which is within the noise of
the shared machine.

Each RTL fault generated the 36 cases again, built all three models in its
copy and started twelve cases at once. The first failure stopped only the
cases not yet started, so a dozen more ran to their end. The two RTL faults
cost about 1,500 s of processor time to learn what `smoke` shows in 8 s. The
unit tests started twelve scripts at once, and the parser test ran both
simulators for both grid sizes in one script, 217 s alone at a load near 10.

## Fix

`make test` makes two lanes side by side (`scripts/run_targets.sh`): lint,
model tests, pins, flow checks, synthesis and pack on one core, and unit, sim
and faults with `JOBS` - 1 jobs, `JOBS` being 8 unless set. A lane never makes
a target twice, even one that failed, so a failed synthesis is not run again
by pack.

The short-set models are compiled at `-O1`, and the runner starts the longest
cases first. The planted faults share one generation of the cases, build only
the model that `smoke` and `overlaps` need, run those two first and then the
rest of the short set until a case fails, and kill the cases still running.
A fault counts as caught only when a case ran to its end and failed, or when a
rule of the pin checker failed. The unit tests run at most `JOBS` at a time,
and the parser and testbench-model tests run Verilator and Icarus as separate
jobs.

No check, case or fault was dropped: 14 unit jobs (12 tests), 36 short cases
and 3 of 3 faults run as before.

## After, commit 688e488

`.ci/run` as root in a clean clone with an empty HOME, at a load of 17 to 55
(median 32), heavier than the run before. It passed, 9 of 9 steps, in
714 s (11 min 54 s), 2,599 s of processor time.

| lane | step | wall, s | processor, s |
|---|---|---|---|
| 1 | lint | 42 | 11 |
| 1 | model-test | 72 | 22 |
| 1 | pins | 8 | 3 |
| 1 | flow-checks | 45 | 9 |
| 1 | synth | 526 | 365 |
| 1 | pack | 15 | 15 |
| 2 | unit | 458 | 1,286 |
| 2 | sim | 120 | 590 |
| 2 | faults | 103 | 293 |
| | `make test` | 709 | 2,594 |

    unit: parser in icarus passed in 433 s, 148 s of processor time
    unit: merge passed in 457 s, 229 s of processor time
    build: BLOCKS=128_i2000 done in 69 s, 121 s of processor time on 3 jobs
    build: BLOCKS=136_i2000 done in 72 s, 109 s of processor time on 2 jobs
    run: logs in .../sim/logs, wall time 113 s, 72 s of it building, 243 s of processor time in the cases
    faults:   caught by 'sim' in 44 s, case smoke failed: FAIL 11 mismatches; first: ERROR at 37.141 us: slot 0: idle word at 37.129 us after 3 of 2048 data words
    faults:   caught by 'sim' in 51 s, case smoke failed: FAIL 2105 mismatches; first: ERROR at 77.294 us: slot 1: RE 252 layer 1 is (0, 0), expected (32, 1472)
    faults:   caught by 'pins' in 0 s, pin check lpf-current: 1 problem(s)

The lanes took 708 s and 681 s. Synthesis sets the first. In the second the
unit tests take longest, because the merge store, parser and cell tests each
run their builds and simulations in turn inside their own scripts.

## Again, commit 2f7cfd8

The same `.ci/run` on a clean clone of 2f7cfd8, whose scripts equal those of
688e488, at a load of 16 to 39 (median 26). It passed, 9 of 9 steps, in 609 s
(10 min 9 s), 2,881 s of processor time.

| lane | step | wall, s | processor, s |
|---|---|---|---|
| 1 | lint | 37 | 14 |
| 1 | model-test | 33 | 21 |
| 1 | pins | 4 | 3 |
| 1 | flow-checks | 33 | 10 |
| 1 | synth | 481 | 418 |
| 1 | pack | 17 | 17 |
| 2 | unit | 325 | 1,384 |
| 2 | sim | 152 | 694 |
| 2 | faults | 104 | 316 |
| | `make test` | 605 | 2,877 |

    unit: cells passed in 202 s, 95 s of processor time
    unit: parser in icarus passed in 284 s, 168 s of processor time
    unit: merge passed in 324 s, 261 s of processor time
    build: BLOCKS=128_i2000 done in 60 s, 109 s of processor time on 3 jobs
    build: BLOCKS=128_t2048_i2000 done in 81 s, 113 s of processor time on 2 jobs
    run: logs in .../sim/logs, wall time 143 s, 81 s of it building, 350 s of processor time in the cases
    faults:   caught by 'sim' in 46 s, case smoke failed: FAIL 11 mismatches; ...
    faults:   caught by 'sim' in 47 s, case smoke failed: FAIL 2105 mismatches; ...
    faults:   caught by 'pins' in 0 s, pin check lpf-current: 1 problem(s)

## On a machine that runs nothing else

This was not measured, because the machine was never free. A single-threaded
step takes about its processor time there, which gives about 425 s for the
first lane, 330 to 365 s of it synthesis. The second lane used 2,169 s of
processor time, about 310 s on seven busy jobs, but its unit step cannot end
before the merge store test (185 s at a load near 10), so about 380 s is
expected. `make test` should therefore take about 7 minutes, set by
synthesis.

## Failures shown

A failing case still fails the run. With one RE of `smoke`'s expected grid
changed (`RE 252 1 32 1472` to `33`), the runner gave
`FAIL smoke ... slot 1: RE 252 layer 1 is (32, 1472), expected (33, 1472)`,
`35 passed, 1 failed` and exit code 1. With the F02 change typed into
`rtl/core/section_parser.sv` of a clean clone of 688e488, the sim lane of
`run_targets.sh` ended `2 passed, 34 failed`, `test: sim FAILED` and
`test: 0 passed, 1 failed (sim)`, exit code 1. The flow checks run
`run_targets.sh` on a small Makefile with two targets that each wait for the
other. In a copy whose `run_targets.sh` made the lanes one after another, the
check `targets_lanes_side_by_side` failed (`meet_a ran alone`) and the other
50 flow checks passed.

With `--stop-on-fail` and one RE of `re85_re1536_b136` changed, the runner ran
`smoke` and `overlaps`, then the other 32 cases of the 128-block build, then
built the 136-block model, stopped at that case's failure and left
`trace_full` unbuilt and not run (`34 passed, 2 failed`, exit code 1).

## Release run, commit 30f3823

The first step of the release run (`runs/release.md`) is `make test` in a
fresh clone with an empty build folder, on a machine that ran nothing else.
It passed 9 of 9 steps in 585 s (9 min 45 s). `.ci/run` adds the package
installation to this, which it skips when the packages are there.

| step | wall, s | processor, s |
|---|---|---|
| lint | 15 | 13 |
| model-test | 27 | 25 |
| pins | 6 | 5 |
| flow-checks | 34 | 22 |
| unit | 234 | 1,656 |
| sim (36 cases, three models) | 235 | 1,050 |
| synth | 435 | 465 |
| pack | 15 | 15 |
| faults (3 caught) | 116 | 379 |
| `make test` | 585 | |

Synthesis on its one core sets the length of the first lane (532 s with lint,
the model tests, pins, flow checks and pack); the second lane took 585 s.

## Release run of release 1.2, commit 261ae2a

The first step of the release run of 261ae2a (`runs/release.md`), at 136
blocks per layer, in a fresh clone with an empty build folder and an empty
HOME. It passed 9 of 9 steps in 490 s (8 min 10 s). The machine ran nothing
else. The short set has 46 cases, eight of
them new for the output modes and the lane trim, and two at 128 blocks in a
build of their own. The unit step gained the speed bridge proof and the lane
delay test, and the faults step F04.

| step | wall, s | processor, s |
|---|---|---|
| lint (core at 128 and 136, top level at 136) | 10 | 9 |
| model-test | 10 | 11 |
| pins | 3 | 2 |
| flow-checks | 28 | 18 |
| unit (18 jobs) | 142 | 1,102 |
| sim (46 cases, builds at 136 and 128, one with the DELAYF map) | 195 | 934 |
| synth | 255 | 286 |
| pack | 10 | 11 |
| faults (4 caught) | 153 | 446 |
| `make test` | 490 | |

`.ci/run` then passed on commit 451f5fa, which changes documents only, in a
clean clone with an empty HOME: `make test` 9 of 9 steps in 454 s.

## Release run of release 1.1, commit 52cdfe0

The first step of the release run of 52cdfe0 (`runs/release.md`), at 136
blocks per layer, in a fresh clone with an empty build folder, on a machine
that ran nothing else. It passed 9 of 9 steps in 434 s (7 min 14 s). The
short set has 38 cases, two of them at 128 blocks in a build of their own.

| step | wall, s | processor, s |
|---|---|---|
| lint (core at 128 and 136, top level at 136) | 18 | 16 |
| model-test | 22 | 22 |
| pins | 3 | 3 |
| flow-checks | 25 | 17 |
| unit | 175 | 1,265 |
| sim (38 cases, builds at 136 and 128) | 145 | 690 |
| synth | 347 | 392 |
| pack | 18 | 18 |
| faults (3 caught) | 84 | 285 |
| `make test` | 434 | |

## Release run, commit 3be62e2

The first step of the release run of 3be62e2 (`runs/release.md`), in a fresh
clone with an empty build folder. Three nextpnr runs of other checkouts were
routing on the machine at the same time. It passed 9 of 9 steps in 501 s
(8 min 21 s). The unit step now includes the formal check of the SDRAM
controller's ready flags and its three broken copies.

| step | wall, s | processor, s |
|---|---|---|
| lint | 17 | 13 |
| model-test | 26 | 25 |
| pins | 5 | 5 |
| flow-checks | 29 | 19 |
| unit | 221 | 1,504 |
| sim (36 cases, three models) | 187 | 879 |
| synth | 366 | 388 |
| pack | 15 | 14 |
| faults (3 caught) | 93 | 318 |
| `make test` | 501 | |

## `.ci/run` on commit 36ad2ce

`.ci/run` on a clean clone of 36ad2ce, the README of the release, with an
empty HOME, while two syntheses and then six nextpnr runs of another checkout
shared the machine. It found every tool, sby and yices-smt2 among them, and
`make test` passed 9 of 9 steps in 517 s. The whole script, with the package
check, ended 520 s after it started.

## Release run of release 1.3, commit bc39837

The first step of the release run of bc39837 (`runs/release.md`), in a fresh
clone with an empty build folder and an empty HOME, on a machine that ran
nothing else. It passed 10 of 10 steps in 857 s (14 min 17 s), against 490 s
for release 1.2. The second lane sets the time: the unit step now holds the
lane trim gating proof with its broken copies (324 s of the 401 s), and the
short set has 51 cases. The new third lane, the bench tests, builds five
testbench models of its own and ends well before the second.

| step | lane | wall, s | processor, s |
|---|---|---|---|
| lint | 1 | 8 | 8 |
| model-test | 1 | 13 | 10 |
| pins | 1 | 2 | 2 |
| flow-checks | 1 | 16 | 5 |
| synth | 1 | 209 | 235 |
| pack | 1 | 8 | 8 |
| unit (19 tests) | 2 | 401 | 1,440 |
| sim (51 cases) | 2 | 318 | 937 |
| faults (4 caught) | 2 | 138 | 438 |
| bench (5 folders, 308 tests) | 3 | 514 | 933 |
| `make test` | | 857 | 4,017 |

## `.ci/run` on commit 7b85818

`.ci/run` in a clean clone of 7b85818, the README of release 1.3, with an
empty HOME, `CI=true`, only the tool folders on PATH and no standard input,
on a machine that ran nothing else. It installed its packages, libftdi1-2
among them, found every tool, and `make test` passed 10 of 10 steps in
1,144 s (19 min 4 s); the whole script took 19 min 8 s. This is 287 s more
than the same steps in the release run, mostly in the unit step (579 s
against 401 s, 2,135 s of processor time against 1,440 s) and in the bench
lane (711 s against 514 s), whose testbench builds run beside those of the
unit tests. The time is close to the twenty minutes that CI aims at. The
five separate testbench builds of the bench folders are the first place to
save time.

| step | lane | wall, s | processor, s |
|---|---|---|---|
| lint, model-test, pins, flow-checks | 1 | 46 | 33 |
| synth, pack | 1 | 302 | 335 |
| unit | 2 | 579 | 2,135 |
| sim | 2 | 410 | 1,291 |
| faults | 2 | 155 | 525 |
| bench | 3 | 711 | 1,267 |
| `make test` | | 1,144 | |

## Shared testbench models, commits ea7703a and 15bd51b (2026-12-23)

The bench lane built the testbench five times on top of the four builds of
the case runner: the host folder at 136 blocks, the trace folder at 136 and
with the 2,048-word trace capacity, the output check at 136 and the replay
of the bench exports. The case runner and the bench tests now take their
models from one folder, `build/tb`, in which each variant is built once and
reused while its sources keep their content, under a lock per model
(verification document, Running). The third lane builds the four models of
the short set first (the new `testbench` step) while the unit tests run, so
`sim` builds nothing. Only the replay keeps a model of its own, because it
leaves out the transmit monitor. `make test` builds 5 models where it built 9.

Both runs are `.ci/run` in a fresh clone with an empty build folder and an
empty HOME (`env -i HOME=<empty> PATH=/usr/local/bin:/usr/bin:/bin CI=true
bash .ci/run`), while other checkouts ran nextpnr seeds, syntheses and
regression simulations on the same 15 cores (load average 7 to 16). Each
passed 11 of 11 steps. 15bd51b differs from ea7703a only in its documents and
in running `faults` after `bench` in the third lane instead of after `sim`
in the second.

| step | 7b85818 lane | wall, s | processor, s | ea7703a lane | wall, s | processor, s | 15bd51b lane | wall, s | processor, s |
|---|---|---|---|---|---|---|---|---|---|
| lint, model-test, pins, flow-checks | 1 | 46 | 33 | 1 | 44 | 29 | 1 | 75 | 32 |
| synth, pack | 1 | 302 | 335 | 1 | 250 | 242 | 1 | 317 | 274 |
| unit | 2 | 579 | 2,135 | 2 | 463 | 1,526 | 2 | 697 | 1,885 |
| testbench (4 models) | | | | 3 | 180 | 541 | 3 | 274 | 639 |
| sim | 2 | 410 | 1,291 | 2 | 137 | 451 | 2 | 124 | 474 |
| bench | 3 | 711 | 1,267 | 3 | 283 | 493 | 3 | 360 | 638 |
| faults | 2 | 155 | 525 | 2 | 170 | 562 | 3 | 187 | 531 |
| `make test` | | 1,144 | | | 770 | 3,844 | | 821 | 4,473 |
| `.ci/run` | | 1,148 (19 min 8 s) | | | 774 (12 min 54 s) | | | 824 (13 min 44 s) | |

    build: BLOCKS=136_i2000 done in 165 s, 133 s of processor time on 1 jobs
    build: 4 of 4 models built in .../build/tb, wall time 175 s
    run: logs in .../build/sim/logs, wall time 62 s, 0 s of it building, 412 s of processor time in the cases
    build: BLOCKS=136_t2048_i2000 is up to date in .../build/tb/obj_b136_t2048_i2000

Against the 19 min 8 s of `.ci/run` on 7b85818, the runs took 12 min 54 s
and 13 min 44 s, and `make test` 770 s and 821 s against the 857 s of the
release run of release 1.3. On ea7703a the second lane set the time (unit,
sim and faults to 770 s) and the third ended at 463 s, which is why 15bd51b
moves `faults` behind `bench`. On 15bd51b the unit step took 697 s, the lane
trim gating proof alone 529 s against 361 s in the first run, at a heavier
load, and the two lanes ended together at 821 s. Two runs on a shared machine
cannot rank the two orders of the lanes. 15bd51b keeps the one that leaves
the second lane, to which the regression seeds and the order case go, with
only `sim` after `unit`. At these loads `.ci/run` has 76 to 126 s left under
15 minutes, and the second lane is set by the unit step.

A tree with a syntax error added to `rtl/core/dlrx_pkg.sv` showed that a
failed build fails every step that needs it: `run_targets.sh` with the lanes
`testbench bench` (host folder only) and `sim` ended
`test: 0 passed, 3 failed (testbench bench sim) in 15 s`, each short case
`FAIL ... the model did not build` and the host tests with errors at setup.

No run was made on a machine that runs nothing else.

## .ci/run with the random seeds and the order case, commit af27b9c

`env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin bash .ci/run`
in a fresh clone of af27b9c at `/tmp/ci7`, on a machine that ran nothing else
until its last three minutes, when two planted-fault runs of the regression
started. It passed in 650 s (10 min 50 s), with `test: 13 passed, 0 failed in
648 s`, against the aim of 15 minutes.

| Lane | Steps and wall times (s) | Lane ends at (s) |
|---|---|---|
| 1 | lint 9, model-test 72, pins 3, flow-checks 16, synth 231, pack 9, order 17, regress-ci 228 | about 585 |
| 2 | unit 534, sim 114 | 648 |
| 3 | testbench 161, bench 295, faults 155 | about 611 |

`order` took 17 s on the model that `testbench` had built. `regress-ci` ran
seeds 3, 14 and 15 of generator version 4 and the committed `random_v1_s6`
and `random_v2_s10`, and left out the committed 280-symbol `random_v2_s1001`
with a line that says so. 103 s of its 228 s was the build of the `-O2`
model that the line-rate recipe asks for. The CI seeds were changed to 1, 3
and 15 after this run (seed 1 at line rate in place of seed 14), which the
`-O2` build already covers.

## .ci/run on commit 3211cda

The same command in a fresh clone of 3211cda, the landing commit of release
1.4, on a machine that ran nothing else: 13 of 13 steps passed and `.ci/run`
ended with exit 0 after 496 s (8 min 16 s). The first lane took about 462 s
(`regress-ci` 193 s, `order` 14 s), the second 477 s (unit 386 s, sim 91 s)
and the third 494 s (testbench 126 s, bench 239 s, faults 129 s).

## Release run of release 1.4, commit 904611e

`make test` in `make full` of the release run (`runs/release.md`) passed 13
of 13 steps in 751 s (12 min 31 s), with the 128-block place and route
running beside it from the start. The second lane ended last, with unit 630
s and sim 121 s. The first lane took about 659 s, `regress-ci` 242 s and
`order` 19 s of it, and the third about 705 s (testbench 186 s, bench 362 s
and faults 157 s).

## Release run of release 1.5, commit 6c48708

`make test` in `make full` of the release run (`runs/release.md`) passed 14
of 14 steps in 781 s (13 min 1 s), with the 128-block place and route running
beside it from the start. The first lane ended last, at 781 s, with the new
step `resets` taking 30 s of it, `regress-ci` 324 s and `order` 21 s. The
second lane took 773 s (unit 616 s, sim 157 s). Inside `unit` the three parts
of the reset skew test ran as jobs of their own, receive 163 s, trim 222 s and
strobe 109 s, beside the gating proof's 459 s. The third lane took 763 s
(testbench 198 s, bench 355 s and faults 210 s).

## .ci/run on commit ca9a956

`.ci/run` in a fresh clone of ca9a956, the commit that states release 1.5,
with an empty HOME and only the tool folders on PATH, on a machine that ran
nothing else: 14 of 14 steps passed and it ended with exit 0 after 617 s
(10 min 17 s). The three lanes ended within 7 s of each other: the first at
611 s (synth 215 s, resets 22 s, `regress-ci` 226 s), the second at 605 s
(unit 486 s, sim 119 s) and the third at 612 s (testbench 174 s, bench 282 s,
faults 156 s).

## .ci/run on commit 5ffd728

`.ci/run` in a fresh clone of 5ffd728, which states release 1.6 and carries
the wider status and register sweeps of the reset skew test, with an empty
HOME and only the tool folders on PATH, on a machine that ran nothing else:
14 of 14 steps passed and it ended with exit 0 after 622 s (10 min 22 s),
`make test` itself 620 s. The unit step took 527 s with its 28 jobs, the
framer part of the reset skew test the longest among them, and the other
lanes ended with `regress-ci` (211 s after synthesis, 203 s) and the planted
faults (132 s after the bench tests, 250 s). In the release run of 3025a0a
`make test` took 850 s beside the 128-block place and route.

## .ci/run on commit 30eaa7f

`.ci/run` in a fresh clone of 30eaa7f, which adds the short cases
`mdio_core_reset` and `trace_short_payloads` and the planted faults F05 and
F06, with an empty HOME, on a machine that ran nothing else: 14 of 14 steps
passed and it ended with exit 0 after 572 s (9 min 32 s), `make test` itself
570 s. The unit step took 486 s (mdio 5 s, trace 10 s), the short cases 84 s
with 53 of 53 passing, and the planted faults 205 s with 6 of 6 caught, F05
in 42 s and F06 in 43 s. The first lane ended with `regress-ci` (189 s after
synthesis, 182 s).

## Not covered

The unit tests' own Verilator builds use `-j 0` or `-j 4` and so are not held
to `JOBS`. They last a few seconds to a minute each. The merge store, parser
and cell tests could be split further only inside their own scripts.

The `testbench` step builds its four models side by side on
`TESTBENCH_JOBS` (4) compiler jobs beside the unit tests, and the replay's
model is built with six jobs inside `bench`, so the third lane is not held to
`JOBS` either.
