# Planted faults

`scripts/draw_faults.py --seed 20261221` drew the rows of
`tests/faults/faults.tsv` before any of them was run: two design faults from
the statements of `rtl/core` and one fault in the constraint file, each with
an operator from the fixed list in `scripts/faults_common.py`. The first draw
took declarations and the upper bound of part-selects as candidates, where a
widened declaration or a slice truncated by its assignment is an equivalent
change. That draw was discarded unrun, the two kinds were taken out of the
candidates, and the table was drawn again and committed (cd6a84b).

`make faults` plants each row in a copy of the tracked files and runs the
row's check there. Run on commit cd6a84b, again by `.ci/run` in clean
clones of 7568dcc and 6129382, and again on fe9ed4c, where the framer and the
parser had changed around both lines and the short cases now go through the
USB pins (F01 caught in 269 s, F02 in 153 s):

| row | file | operator | planted change | check | result |
|---|---|---|---|---|---|
| F01 | rtl/core/framer_lvds.sv | eq-ne | `gear != 2'd3` becomes `gear == 2'd3` | short cases | caught, every case fails (idle word after 3 data words) |
| F02 | rtl/core/section_parser.sv | plus-minus | buffer `seen_buffer + distance` becomes `seen_buffer - distance` | short cases | caught, every case fails (missing REs, STORE_OVERRUN) |
| F03 | constraints/dlrx.lpf | iotype-swap | `lvds_data[5]` IO_TYPE LVDS becomes LVCMOS25 | pin check | caught (LPF differs from the plan, LVDS group) |

From 688e488 the cases are generated once for every row, an RTL row builds
only the model of `smoke` and `overlaps`, runs those two first and then the
rest of the short set until a case fails, and the cases still running are
killed. A row counts as caught only when a case ran to its end and failed, or
when a rule of the pin checker failed, so a copy that does not build, a
refused case or a time-out is reported as a miss. In the clean-clone run of
688e488 (`runs/ci_time.md`) `smoke` caught F01 in 44 s (idle word after 3 of
2,048 data words) and F02 in 51 s (RE 252 of layer 1 zero, 2,105
mismatches), and the rule `lpf-current` caught F03. The step took 103 s and
293 s of processor time, against 229 s and 1,522 s at bbdce03.

A row leaves the table only if it does not build or its line is deleted. If
its line is renamed, moved or rewritten, the anchor in the table is updated so
the same fault follows it; `plant_faults.py` fails when an anchor is not found
exactly once.

## F04, a targeted fault in the lane trim

F04 was not drawn. It is the broken copy that the review of the lane trim
asked for (design review, L5): the and-or operator turns the move condition
of `lane_trim` into `moves_open || settled[pair] && pending[pair]`, so a pair
takes a code as soon as it arrives from the register write, whatever mode the
framer has applied. `make test` of 261ae2a, on this machine before the
release run:

| row | file | operator | planted change | check | result |
|---|---|---|---|---|---|
| F04 | rtl/core/lane_trim.sv | and-or | held trims released at the register write | short cases | caught in 52 s, `mode_then_trim_mid_symbol` fails (the assertion that no code changes in normal mode stops the simulation) |

The faults step took 158 s and 482 s of processor time, 4 of 4 caught.

## Release run of release 1.5, commit 6c48708

`make faults` in `make test` of the release run of 6c48708 (`runs/release.md`)
caught 4 of 4 in 210 s and 649 s of processor time: F01 by `smoke` in 54 s
(idle word after 3 of 2,176 data words), F02 by `smoke` in 72 s (2,006
mismatches), F03 by the pin check rule `lpf-current`, and F04 by
`lane_trim_one_interval` in 72 s, which stops with exit code 1 on the
assertion that no code changes in normal mode. Each anchor still matched its
line exactly once.

## Release run of release 1.4, commit 904611e

`make faults` in `make test` of the release run of 904611e
(`runs/release.md`): 4 caught, 0 missed, F04 by `lane_trim_one_interval`. The
random regression ran F01 and F02 on its three CI seeds as well, and every
seed caught both (`runs/regression.md`, runs 18 and 19).

## Release run of release 1.3, commit bc39837

`make test` of the release run (`runs/release.md`). F04's line now reads
`moves_allowed || settled[pair] && pending[pair]`, since lane_trim takes the
moves gate through the flop `moves_allowed`. The faults step took 138 s and
438 s of processor time, 4 of 4 caught.

| row | check | result |
|---|---|---|
| F01 | short cases | caught in 42 s, `smoke` fails with 12 mismatches |
| F02 | short cases | caught in 44 s, `smoke` fails with 2,006 mismatches |
| F03 | pin check | caught at once, one problem in the planted LPF |
| F04 | short cases | caught in 45 s, `lane_trim_one_interval` stops with exit code 1 (an assertion that no code changes in normal mode) |

The gating proof also fails on a copy with F04's change (`doc/verification.rst`,
Lane trim gating), but the faults step runs the short cases only.
