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

## F05 and F06, two one-line faults that passed make test

On 06bcc94 each of these single-line changes passed every step of `make
test`. Each changes what the USB pins return: a register read for F05 and the
trace words for F06.

| row | file | operator | planted change | why nothing saw it |
|---|---|---|---|---|
| F05 | rtl/core/mdio_master.sv, line 68 | statement-drop | the reset leaves `read_valid` as it was | No case read `MDIO_STATUS` after a core reset. From power-up the flag starts at 0 in Verilator. The unit test's resets came during a frame, which had cleared the flag, or with the flag set but unchecked until the next command cleared it. |
| F06 | rtl/core/trace_capture.sv, line 179 | then-const-inc | after a section whose 3-byte payload ends with the word that holds its last header byte, the next header counts from byte 1 instead of 0 | The branch needs a payload of exactly 3 bytes (one block, one position at 6 bits) whose header starts at byte 1 of a word on the traced port. No case recipe asks for such a section, and the random widths and masks of the trace unit test make one rare. |

Added with the rows (30eaa7f):

- `mdio_core_reset` reads `MDIO_STATUS` and `MDIO_COMMAND` before and after a
  core reset written to `DOMAIN_RESET`, then reads a PHY again. The model now
  clears both registers on a core reset.
- `trace_short_payloads` traces 15-byte sections with headers at each byte of
  a word, the one that ends with its word followed by a section, by 6 bytes
  of code 3 and by the end of the frame, and compares every word that the
  trace read returns.
- The MDIO unit test resets the master after a read frame and requires valid
  and data to clear at once. The trace unit test's mixed traffic has frames
  of 15-byte sections in both leads and all three follows, three on the
  traced port.

`make faults` on the working tree of 30eaa7f, on this machine:

| row | check | result |
|---|---|---|
| F01 | short cases | caught in 37 s, `smoke` fails with 12 mismatches |
| F02 | short cases | caught in 36 s, `smoke` fails with 2,006 mismatches |
| F03 | pin check | caught at once, rule `lpf-current` |
| F04 | short cases | caught in 37 s, `lane_trim_one_interval` stops with exit code 1 |
| F05 | short cases | caught in 41 s, `mdio_core_reset` reads `MDIO_STATUS` 0x40000000 after the reset, against 0 |
| F06 | short cases | caught in 43 s, `trace_short_payloads` reads `TRACE_WORDS` 0x6F against 0x7D, 108 mismatches in all |

The step took 200 s and 619 s of processor time, 6 of 6 caught. Run by hand
with each fault copied in, the MDIO unit test fails with 2 errors (valid not
cleared in the reset and after the release) and the trace unit test with 4 on
each build of the clock gate (record 30 of the mixed capture differs and one
record fewer is counted, and the sdram reset scenario misses a record and
counts 258 records and 12 drops for 272).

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
