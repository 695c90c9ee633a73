# Random regression

`scripts/regress.py` draws each seed of `tests/regress/seeds.tsv` with the
random case generator, expands it with `model/gen_cases.py` and runs every
case in one call of `tests/tb/run_cases.py` at 136 blocks (see the
verification document, section Random regression). Every run below was made on
this machine at 2 jobs while other builds and place-and-route runs shared it,
so the wall times are those of a loaded machine. The full list, now 603
lines over three generator versions, has not been run. It is left for a run at up to 10 jobs once the machine is
free, and no figure here comes from it.

## Runs

| Run | Commit | Command | Cases | Result | Wall time |
|---|---|---|---|---|---|
| 1 | b1d6572 | `run_cases.py --blocks 136 smoke bank_hammer`, then `rate_short_sections` | 3 directed | 3 passed | 74 s, 160 s |
| 2 | 1021fde | `regress.py --model <stand-in> --plant B01` on copies of `bank_hammer` and `stalls` | 2 | probe met, `stalls` failed | 73 s |
| 3 | a97ed30 | `regress.py --build build/regress --jobs 2 --seed 1 ... --seed 8` | seeds 1 to 8 of version 1 | 7 passed, seed 6 failed | 228 s |
| 4 | 41bb0b9 | `make regress-ci JOBS=2` | seeds 1, 2, 4 of version 1 and `random_v1_s6` | 3 passed, `random_v1_s6` failed | 230 s |
| 5 | 41bb0b9 | `regress.py --jobs 2 --no-committed` on seeds 1 to 5 and 7 to 11 of version 1 | 10 | 10 passed | 279 s |
| 6 | 41bb0b9 | the same with `--plant F01` | 10 | 10 failed, F01 caught | 362 s |
| 7 | 41bb0b9 | the same with `--plant F02` | 10 | 10 failed, F02 caught | 298 s |
| 8 | b4f05ab | `regress.py --jobs 2 --no-committed --seed 1 ... --seed 12` | seeds 1 to 12 of version 2 | 11 passed, seed 10 failed | 222 s |
| 9 | b4f05ab | the same with `--plant F01` | 12 | 12 failed, F01 caught | 221 s |
| 10 | b4f05ab | the same with `--plant F02` | 12 | 12 failed, F02 caught | 228 s |
| 11 | 097d4f7 | the same with `--plant B01` | 12 | 11 failed, `bypasses_taken` 0 as expected | 292 s |
| 12 | 097d4f7 | `regress.py --build build/regress-long --jobs 2 --no-committed --seed 1001` | the long seed of version 2, 280 symbols | failed | 631 s |
| 13 | 80da73d | `make regress-ci JOBS=2` | seeds 2, 5, 11 of version 2 and three committed recipes | 3 seeds passed, the three recipes failed | 449 s |
| 14 | 2529147 | `make regress-ci JOBS=2` | seeds 2, 3, 4 of version 3 and three committed recipes | 4 passed, `random_v1_s6` and `random_v2_s1001` failed | 433 s |
| 15 | 2bc4aa7 | `run_cases.py --blocks 136` on the three committed recipes | `random_v1_s6`, `random_v2_s10`, `random_v2_s1001` | 3 passed | about 8 min |
| 16 | c50803a, ae8ac12 | `run_cases.py --blocks 136 --jobs 8` on seeds 1 to 8 of version 4, drawn and expanded by hand | 8 | 8 passed | 24 s after the build |
| 17 | af27b9c | `make regress-ci JOBS=3` | seeds 3, 14 and 15 of version 4 and the two committed recipes of 31 symbols | 5 passed | 161 s |
| 18 | 904611e | `regress.py --jobs 3 --ci --plant F01` | seeds 1, 3 and 15 of version 4 | 3 failed, F01 caught | about 4 min |
| 19 | 904611e | the same with `--plant F02` | seeds 1, 3 and 15 of version 4 | 3 failed, F02 caught | about 4 min |

Run 2 used a stand-in generator in the build folder, never committed, that
wrote copies of directed recipes, because the generator had not landed yet.
Run 3 used the seed list of 41bb0b9 before it was committed. In runs 8 to 11
the 12 lines of version 1 with the same seed numbers were listed as not run.
Runs 11 and 12 ran at 097d4f7 while the changes of 9d9c1c5 were made to
`scripts/regress.py`, which take no effect with `--no-committed`.

## Release run of release 1.6, commit 3025a0a

`make regress PYTHON=/usr/bin/python3 BUILD=build` after `make full` in the
fresh clone of the release run (`runs/release.md`), 12 jobs, with the machine
otherwise quiet. It took 714 s: 262 s to draw the 201 seeds of version 4, 41 s
to expand 204 cases, 65 s to build the `-O2` model and the rest to run the
cases. It ended `204 passed, 0 failed, 600 not run (another generator
version)` with exit 0. Every figure of the table of release 1.5 below but the
run times is the same in this run: 200 of 200 seeds of version 4 passed, 120
at line rate on four ports, the long seed 1000 passed with the symbol number
wrapping (256 s), the three committed recipes passed (`random_v2_s1001` in
249 s), the margins, the frames and link events
moved and dropped, and every generator and testbench bin with the same
counts. The reset mends of this release change no case that the generator
draws, since a random case has no domain reset.

## Release run of release 1.5, commit 6c48708

`make regress PYTHON=/usr/bin/python3 BUILD=build` after `make full` in the
fresh clone of the release run (`runs/release.md`), 12 jobs, while the last
simulations of the release run ran beside it. It took 808 s: 288 s to draw the
201 seeds of version 4, 40 s to expand 204 cases, 66 s to build the `-O2`
model and the rest to run the cases. It ended `204 passed, 0 failed, 600 not
run (another generator version)` with exit 0.

The model's nominal strobe take moved two sclk cycles in this release, and
the generator keeps frames clear of the cutoffs and window openings that it
derives from it, so a seed can draw a slightly different case than in release
1.4: one seed fewer is at line rate on four ports, and 91 more frames moved.

| Part | Result |
|---|---|
| Seeds of version 4, 31 symbols | 200 of 200 passed, 120 at line rate on four ports, 18 heavy and 22 medium and 13 light on four, 27 on three ports |
| The long seed 1000 of version 4, 280 symbols at line rate on four ports | Passed in 292 s, the symbol number wrapping |
| Committed recipes | `random_v1_s6`, `random_v2_s10` and `random_v2_s1001` (280 symbols, 306 s) passed |
| Lines of versions 1 to 3 | 600 not run, since this checkout cannot draw them again |
| Margins, every seed | cutoff and window opening 12, link and rejoin 92, stop after a frame 22, hot-bank burst 100 after a cutoff and 400 before a take, register write 150 core cycles |
| Frames moved and dropped | 10,097 and 3,243 of 87,051 drawn (11.6% and 3.7%), at most 19.3% and 12.9% in one seed |
| Link events moved and dropped | 253 and 21 of 2,203 drawn (11.5% and 1.0%), at most 37.5% and 22.2% in one seed |
| Generator bins | every bin reached; `priority_tie:4_ports` in 166 of 201 seeds, `mac_drop:disabled` in 27 |
| Testbench bins | every bin reached: four writes to one bank in one cycle 26,843 times in 173 of 204 cases, queue-full stalls 25,371 to 25,558 a port in 167 to 169 cases, 12,815 bypasses taken in 204 cases |

## Release run of release 1.4, commit 904611e

`make regress PYTHON=/usr/bin/python3 BUILD=build` after `make full` in the
fresh clone of the release run (`runs/release.md`), 12 jobs on a machine that
ran nothing else. It took 805 s: 307 s to draw the 201 seeds of version 4, 48
s to expand 204 cases, 69 s to build the `-O2` model and the rest to run the
cases. It ended `204 passed, 0 failed, 600 not run (another generator
version)` with exit 0.

| Part | Result |
|---|---|
| Seeds of version 4, 31 symbols | 200 of 200 passed, 121 at line rate on four ports, 18 heavy and 22 medium and 13 light on four, 27 on three ports |
| The long seed 1000 of version 4, 280 symbols at line rate on four ports | Passed in 272 s, the symbol number wrapping |
| Committed recipes | `random_v1_s6`, `random_v2_s10` and `random_v2_s1001` (280 symbols) passed, which closes the misses of seed 6 of version 1 and seed 1001 of version 2 |
| Lines of versions 1 to 3 | 600 not run, since this checkout cannot draw them again |
| Margins, every seed | cutoff and window opening 12, link and rejoin 92, stop after a frame 22, hot-bank burst 100 after a cutoff and 400 before a take, register write 150 core cycles |
| Sections checked within 55 core cycles of an edge (`edge_band_55`) | 7,751 late ones after a cutoff and 4,990 accepted ones after a take over 201 seeds, at least 2 and 1 in every seed |
| Frames moved and dropped | 10,006 and 3,203 of 87,046 drawn (11.5% and 3.7%), at most 19.5% and 12.9% in one seed |
| Link events moved and dropped | 251 and 21 of 2,203 drawn (11.4% and 1.0%), at most 37.5% and 22.2% in one seed |
| Generator bins | every bin reached; `priority_tie:4_ports` in 166 of 201 seeds, `mac_drop:disabled` in 27 |
| Testbench bins | every bin reached: four writes to one bank in one cycle 28,082 times in 173 of 204 cases, queue-full stalls 25,594 to 25,815 a port in 167 to 169 cases, 13,204 bypasses taken in 203 cases |

## Bins

The testbench bins of runs 1, 5, 8 and 12, totals over the run:

| Bin | `smoke` | `bank_hammer` | `rate_short_sections` | run 5 (10 seeds of version 1) | run 8 (12 seeds of version 2) | run 12 (seed 1001, 280 symbols) |
|---|---|---|---|---|---|---|
| `store_writes_3` | 0 | 7 | 3,501 | 2,039 | 2,097 | 2,728 |
| `store_writes_4` | 0 | 546 | 1,761 | 17 (7 seeds) | 19 (8 seeds) | 26 |
| `queue_full_cycles_p0` to `p3` | 0 | 813 to 843 | 16,024 to 16,294 | 0 | 0 | 3 on port 0, 0 on the others |
| `queue_full_stalls_p0` to `p3` | 0 | 332 to 353 | 7,171 to 7,281 | 0 | 0 | 3 on port 0, 0 on the others |
| `bypasses_taken` | 0 | 1,169 | 84 | 590 | 488 | 832 |
| `bypasses_deciding` | 0 | 1,169 | 42 | 326 | 185 (11 seeds) | 287 |

The bins that no seed reached in runs 5 and 8 are the eight queue-full bins.
In run 12 port 0 stalled three times for one cycle each, and ports 1 to 3
never. Every generator bin was reached in runs 5 and 8. Version 2 sends its
hot-bank bursts at line rate on every port that takes part so that the
expanders stall, but its first 12 seeds stalled no expander for a single
cycle, while `bank_hammer` and `rate_short_sections` stall every port. The
generator's `hot_bank:sections` bin counts what was drawn, and the testbench
shows that it does not reach the queue depth.

To show that the counts come from the design, the probe `B01` of
`tests/regress/probes.tsv` turns `bypass_next` of every bank pipeline into
`1'b0`. Run 2 then counted `bypasses_taken` 0 where the clean run counted
1,175 and the stand-in of `stalls` failed on data (RE 892 of layer 2 is (16,
-80), expected (22000, 32767)). A probe row whose replacement equals its
anchor was then planted the same way and ended `counted 1175: NOT as expected`
with exit status 1. The stand-in of `bank_hammer` passed with the bypass off
although it takes 1,169 deciding bypasses in the clean run. Its sections
repeat the same REs from all four ports many times, so a later write restores
the maximum that a missed bypass lost. This is an inference from the recipe,
not a checked trace.

## Margins and moved frames

Every drawn seed of both versions reports the same margins, in core cycles:
cutoff 12, window opening 12, link 92, rejoin 92, stop after a frame 22,
hot-bank burst 100 after a cutoff and 400 before a take, register write 150.

| Run | Frames moved | Frames dropped | Events moved | Events dropped |
|---|---|---|---|---|
| 5, version 1 | 452 of 4,229 (10.7%, at most 15.2% in a seed) | 240 (5.7%, at most 10.7%) | 11 of 116 (9.5%) | 0 |
| 8, version 2 | 541 of 5,164 (10.5%, at most 14.7%) | 94 (1.8%, at most 4.7%) | 9 of 119 (7.6%, at most 33.3%) | 2 (1.7%, at most 20.0%) |

## Faults caught

| Fault | Planted change | Seeds of version 1 (runs 6 and 7) | Seeds of version 2 (runs 9 to 11) |
|---|---|---|---|
| F01 | `gear != 2'd3` becomes `gear == 2'd3` in `framer_lvds` | 10 of 10, each with an idle word after 3 of 2,176 data words | 12 of 12 |
| F02 | `seen_buffer + distance` becomes `seen_buffer - distance` in `section_parser` | 10 of 10, missing REs or `STORE_OVERRUN` | 12 of 12 |
| B01 (probe) | `bypass_next` tied to 0 in `merge_bank` | not run | 10 of the 11 seeds that pass clean (seed 1 passes), data mismatches of 1 to 29 REs |

Both faults were caught by the seeds marked for continuous integration and by
every other seed run. Seed 10 of version 2 fails on the clean design too, so
it adds nothing to runs 9 to 11. No fault escaped. With the bypass off the
random seeds fail on data where the stand-in of `bank_hammer` did not.

In runs 18 and 19 F01 left an idle word among the data words of every seed
(seed 1: 89,931 mismatches), and F02 gave missing REs on seeds 1 and 3 and
`STORE_OVERRUN` on seed 15.

## Version 4: hot-bank bursts that stall the expanders

The bins of runs 5, 8 and 14 show that the hot-bank bursts of versions 1 to
3 filled no queue. A burst of those versions lasted 1.5 to 9 us on two to four
ports, about one frame a port, with sections of 6 to 8 bits, and its frames
started wherever each port's stream happened to be. Version 4 sends every
burst on every enabled port from 2 to 3 us after a cutoff until 8.5 us
before the next take, as two-block sections of two adjacent positions at 6
bits, the pattern of `rate_short_sections`. Each port waits for the burst's
start, so that the frames start together and the four parsers meet at the
bank, and a burst frame ends inside its burst. In run 16 every seed with four
ports enabled stalled every port's expander, and no seed with three did:

| Seed of version 4 | Load, ports | 4 writes to one bank in a cycle | Queue-full stalls, ports 0 to 3 |
|---|---|---|---|
| 1 | line rate, 4 | 267 | 261, 259, 260, 258 |
| 5 | line rate, 4 | 149 | 118, 114, 113, 114 |
| 6 | line rate, 4 | 360 | 180, 180, 150, 185 |
| 8 | line rate, 4 | 122 | 289, 331, 339, 313 |
| 2, 3, 4, 7 | heavy, light, medium, medium; 3 | 0 | 0 |

With three ports the bank serves each queue faster than its port fills it.
Run 16 used a copy of the testbench with the bins and the RTL of 172bd69,
before the speed bridge fix.

## Seed 6 of version 1: acceptance flags one cycle behind the symbol

Seed 6 failed with 145 mismatches: 142 REs of slot 11 (symbol 96) layer 0 are
not zero where the model expects zero, and port 2 counts one section accepted
more and one refused less than the model, with 182 REs written more.

    tb: ERROR at 433.389 us: slot 11: RE 193 layer 0 is (6820, -354), expected (0, 0)
    tb: ERROR at 1181.690 us: counter 0x310 is 810, expected 809
    tb: ERROR at 1183.673 us: counter 0x31c is 22, expected 23
    tb: ERROR at 1185.673 us: counter 0x32c is 32622, expected 32440

Port 2 loses its clock from 319.7 to 327.0 us and rejoins at the take of slot
10 (symbol 95, 389.2 us). The window of symbol 96 opened at the take of slot
9, before the rejoin, so every section of port 2 for symbol 96 must be
refused, and the model refuses all of them on both sides of the take. One such
section (182 REs, layer 0, blocks 16 to 41) has its header check between 389.1
and 391.2 us. A monitor in a copy of the testbench, not committed, showed the
check in the cycle of `strobe_taken`:

    dbg: 389232.0 ns strobe_taken ctx_symbol 95 near 1 far 0
    dbg: 389232.0 ns port 2 CHECK1 symbol 96 ctx_symbol 95 near 1 far 0

`symbol_sequencer` steps `ctx_symbol` on the edge after `take`, but `rx_link`
moves `accept_near` and `accept_far` on `strobe_taken`, which is `take`
through one more flop. In that one cycle the parser computes the distance from
the new symbol and takes the flags of the old windows, so a section for the
new distance 1 gets the flag of the previous distance-1 symbol. Here that flag
was 1, because symbol 95's window opened before the loss. By the same reading,
a distance-2 section checked in that cycle at the first take after a loss is
accepted, which no run has shown. The recipe is committed as
`tests/cases/random_v1_s6.json`.

The fix (09986f4) gives `accept_near` and `accept_far` their next values in
the cycle of `strobe_taken`, so the flags move with `ctx_symbol`. The same
committed case then passed at 136 blocks, with the ten link, late and reset
cases and the rx_port unit test in both simulators, which closes the miss.

## Seed 10 of version 2: overlaps after the last strobe

Seed 10 failed on one counter, with every RE of every symbol equal to the
model.

    tb: ERROR at 1155.573 us: counter 0x224 is 478, expected 414

A monitor of the merge stage in a copy of the testbench listed each write that
met a stored word of its own rank. The 64 counts of port 0 that the model
lacks are 32 REs of layer 3 (REs 578 to 950 in steps of 12), each met twice by
the same word at about 1,073.6 us, in buffer 2 while symbol 247 is under
readout. That is the buffer of symbol 249, and the last strobe of the case
takes symbol 248. The model counts overlaps only over the slots that are
taken, so sections accepted for a symbol after the last strobe add to
`SECTIONS_ACCEPTED` and `RES_WRITTEN` but not to `OVERLAPS`. The RTL count is
the one that the specification's rule gives. The recipe is committed as
`tests/cases/random_v2_s10.json`, and the seed's ci mark moved to seed 5.
The model was then corrected to count those overlaps (674a76c, on the
generator's branch), and in run 14 the same committed case passed, which
closes the miss.

## The long seed: the 1,024th frame of a port stays in its bridge

Seed 1001 of version 2 runs 280 symbols at line rate on four ports. Every RE
of every symbol matched, and two counters of port 3 did not:

    tb: ERROR at 10087.374 us: counter 0x390 is 6959, expected 6966
    tb: ERROR at 10091.474 us: counter 0x3ac is 362582, expected 363026

The seven sections (444 REs) are those of port 3's last frame, which starts at
9,986.3 us and carries sections for symbol 87, after the last strobe. A
monitor of port 3's parser in a copy of the testbench, not committed, showed
the last header check at 9,991.3 us, so that frame was never parsed in the 96
us before the counters were read. Every other counter of the port matched,
`FRAMES_GOOD[3]` among them at 1,024. Port 3 is the only port with 1,024 good
frames (the others have 1,001 to 1,014), and in the passing seeds of 31
symbols the last frame of every port carries accepted sections, so a last
frame is parsed in general.

The length queue of `rx_bridge` has 512 entries and 10-bit pointers, but each
next Gray code is computed at the 13 bits of the data queue and then
truncated:

    length_write_gray <= (LW+1)'(to_gray((AW+1)'(length_write_pointer + 1'b1)));

The sum is evaluated at 13 bits, so at the wrap from 1,023 it is 1,024, whose
Gray code truncates to 512, the code of 1,023. A four-line Verilator check of
the same expression printed `pointer 1023, next gray truncated 512`. The core
side therefore sees no new length for the 1,024th commit, and by the code it
will see it only when the next frame commits, about one frame time later at
line rate, which can turn accepted sections late. The read pointer's Gray code
is built the same way, so after each 1,024th read the write side sees one
entry more in the queue until the next read. No directed case reaches 1,024
frames on a port, and no random seed of 31 symbols does either. The recipe is
committed as `tests/cases/random_v2_s1001.json`.

The fix (2bc4aa7) takes both Gray codes from next pointers that wrap at 10
bits. The Gray proof of the speed bridge gained three properties on the codes
that each side sends, and a copy with the old increment fails their induction
step, since its wrap lies 1,024 commits past the base case. The same
committed case then passed at 136 blocks in 7 min of simulation, which closes
the miss.

## Continuous integration

`make regress-ci JOBS=2` on 2529147 (run 14) ran seeds 2, 3 and 4 of version
3 and the three committed recipes in 433 s. The seeds and `random_v2_s10`
passed, and `random_v1_s6` and `random_v2_s1001` failed on the two RTL faults
above, so the target fails until they are fixed. Drawing took 21 s, expansion
19 s and the testbench build 137 s on 2 jobs, and the long recipe alone ran
for 255 s. Run 13 on 80da73d split its 449 s as follows.

| Part of the 449 s | Seconds |
|---|---|
| Draw of three seeds | 13 |
| Expansion of six cases | 23 |
| Testbench build at `-O2`, 2 jobs | 150 |
| `random_v2_s1001`, 280 symbols | 263 |
| The other five cases, two at a time | about 20 each |

The build is at `-O2` because the committed recipes carry `"long"`, which
makes the case runner build every case of the call at `-O2`. The build folder
is `build/regress-ci`, so it is not shared with `make sim`. `regress-ci` now
leaves a committed recipe of more than 31 symbols to `make regress`, runs on
the shared testbench model, and took 228 s in `.ci/run` on af27b9c and 242 s
in the release run (`runs/ci_time.md`).

## Not run or not shown

- The seeds of versions 1 to 3 beyond those in the runs above, which this
  checkout cannot draw again, and the long seed 1003 of version 1, whose draw
  was stopped when version 2 landed.
- Of version 3 only the three ci seeds ran here, and not its long seed 1002.
- Whether the frame behind the Gray fault arrives with the next commit was
  read from the code and not shown in a run.
- A miss that escapes every seed: none was seen, but only 10, 12 and 3 seeds
  of versions 1, 2 and 4 ran with a fault planted, and the whole list never.
- Up to version 3 only the long seed reached a queue-full stall, three
  single cycles on one port. Version 4 stalls every port in every seed with
  four ports enabled, and none with three.
