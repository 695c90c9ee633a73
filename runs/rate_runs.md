# Line-rate runs

Four ports at line rate for 31 honoured strobes at the nominal interval of
35.714 us, in Verilator, with `python3 tests/tb/run_cases.py --set rate
--generate` (`make full`). Each case sends full frames with a 12-byte gap on
all four ports, each port on its own drifting clock, except where the DUs put
a frame off (see the section on 136 blocks below). The
testbench compares every RE of every symbol, the latency of every symbol and
every counter with the reference model. First run on commit cd6a84b, again on
3baae03 and again on fe9ed4c with the same figures, every register access now
through the USB pins and every status frame checked, summarized by
`flow/rate_summary.py`.

| case | symbols | REs offered per symbol | REs out per symbol | sections accepted | late, early, refused, malformed, dropped frames | latency (sclk) | result |
|---|---|---|---|---|---|---|---|
| rate_bfp9 | 31 | 7,329 | 6,144 | 516 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_bfp6 | 31 | 10,792 | 6,144 | 483 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_mulaw8 | 31 | 8,199 | 6,144 | 510 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_short_sections | 31 | 3,430 | 6,144 | 24,864 | 0, 0, 0, 0, 0 | 760 | pass |

REs offered is the RES_WRITTEN count of all four ports over the symbols that
carry traffic. REs out is the full grid, four layers of 1,536, which leaves on
the lanes for every honoured strobe, empty REs as zero. The first two symbols
after reset are empty by rule, since no section is accepted before the first
strobe. `rate_short_sections` sends two-block sections with two adjacent
positions, the pattern that loads one bank hardest (0.1 writes per byte, about
93% of that bank in this case). STORE_OVERRUN read zero in every case.

Each case ran in 12 to 15 s of wall time at 3baae03 and in about 40 s at
fe9ed4c, five cases side by side on a machine that was also routing. The 8-bit mu-law case covers design
review item R2 and the 6-bit case R3; neither dropped an in-spec section.

The runs in this section and in the two release sections below are at 128
blocks per layer.

## Release run of release 1.6, commit 3025a0a, 136 blocks

The same run as part of the release run of 3025a0a (`runs/release.md`), with
the reset mends of this release in the design. All five cases passed in 17
to 19 s each, and the summary of `flow/rate_summary.py` equals release 1.5's
row for row (compared as text with the log of that release run): 6,528 REs
out on every one of 31 symbols, latency 760, `STORE_OVERRUN` 0, no drop, the
same sections accepted, RX_DV occupancy and frames put off. The trace read of
`trace_rate_one_block` moved 4,004 bytes after the header in 80.400 us,
49.80 MB/s, against 80.233 us, with no record dropped. `make bench-full` then
passed the output check on the lane captures of `rate_bfp9` and
`rate_short_sections`.

## Release run of release 1.5, commit 6c48708, 136 blocks

The same run as part of the release run of 6c48708 (`runs/release.md`), with
this release's reset mends and the model's strobe take two sclk cycles later.
All five cases passed in 18 to 25 s each. The four cases without a trace give
every figure of release 1.4 row for row: 6,528 REs out on every one of 31
symbols, latency 760, `STORE_OVERRUN` 0, no drop, the same sections accepted
and the same RX_DV occupancy. `trace_rate_one_block` moved, because the model
puts off the frames whose header checks fall within a strobe's timing spread,
and that spread now sits two sclk cycles later:

| case | symbols | REs offered per symbol | REs out per symbol | sections accepted | late, early, refused, malformed, dropped frames | latency (sclk) | STORE_OVERRUN | RX_DV occupancy per port (%) | frames put off per port | result |
|---|---|---|---|---|---|---|---|---|---|---|
| trace_rate_one_block | 31 | 5,982 | 6,528 | 7,701 | 0, 0, 0, 0, 0 | 760 | 0 | 99.02, 98.75, 98.56, 98.76 | 0, 16, 23, 15 | pass |

Its trace read moved 4,004 bytes after the header in 80.233 us, 49.90 MB/s,
with no record dropped. `make bench-full` then passed the output check on the
lane captures of `rate_bfp9` and `rate_short_sections`.

## Release run of release 1.4, commit 904611e, 136 blocks

The same run as part of the release run of 904611e (`runs/release.md`), with
the registered mode decision, the acceptance flag fix and the length queue
fix in the design. All five cases passed in 18 to 20 s each, and every figure
of the summary equals release 1.3's row for row: 6,528 REs out on every one
of 31 symbols, latency 760, `STORE_OVERRUN` 0, no drop, the same sections
accepted and the same RX_DV occupancy (98.02% to 99.13%). The trace read of
`trace_rate_one_block` moved 4,004 bytes after the header in 80.017 us,
50.04 MB/s, with no record dropped. `make bench-full` then passed the output
check on the lane captures of `rate_bfp9` and `rate_short_sections`.

## Release run of release 1.3, commit bc39837, 136 blocks

The same run as part of the release run of bc39837 (`runs/release.md`), with
the framer's mode control in its own module and the return to normal that
waits for every code, the output mode left at normal. All five cases passed,
and every figure of the summary equals release 1.2's row for row: 6,528 REs
out on every one of 31 symbols, latency 760, `STORE_OVERRUN` 0, no drop, the
same sections accepted and the same RX_DV occupancy (98.02% to 99.13%). The
trace read of `trace_rate_one_block` moved 4,004 bytes after the header in
80.017 us, 50.04 MB/s, with no record dropped. `make bench-full` then passed
the output check on the lane captures of `rate_bfp9` and
`rate_short_sections`, 31 symbols each with no difference.

## Release run of release 1.2, commit 261ae2a, 136 blocks

The same run as part of the release run of 261ae2a (`runs/release.md`), with
the output modes, the lane trim and the delay cells in the design and the
output mode left at normal. All five cases passed, and every figure of the
summary equals release 1.1's row for row: 6,528 REs out on every one of 31
symbols, latency 760, `STORE_OVERRUN` 0, no drop, the same sections accepted
and the same RX_DV occupancy (98.02% to 99.13%). The trace read of
`trace_rate_one_block` moved 4,004 bytes after the header in 80.017 us,
50.04 MB/s, with no record dropped.

## Release run of release 1.1, commit 52cdfe0, 136 blocks

`python3 tests/tb/run_cases.py --blocks 136 --set rate --generate` and
`flow/rate_summary.py` as part of the release run of 52cdfe0
(`runs/release.md`). Every case was generated and built at 136 blocks and all
five passed; the summary checked every symbol for 6,528 REs decoded from the
lanes, latency 760, `STORE_OVERRUN` 0 and no drop.

| case | blocks | symbols | REs offered per symbol | REs out per symbol | sections accepted | late, early, refused, malformed, dropped frames | latency (sclk) | STORE_OVERRUN | RX_DV occupancy per port (%) | frames put off per port | result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_bfp6 | 136 | 31 | 10,795 | 6,528 | 497 | 0, 0, 0, 0, 0 | 760 | 0 | 99.13, 98.78, 99.02, 99.00 | 0, 4, 2, 1 | pass |
| rate_bfp9 | 136 | 31 | 7,315 | 6,528 | 494 | 0, 0, 0, 0, 0 | 760 | 0 | 99.03, 98.98, 98.64, 99.13 | 1, 2, 6, 0 | pass |
| rate_mulaw8 | 136 | 31 | 8,197 | 6,528 | 514 | 0, 0, 0, 0, 0 | 760 | 0 | 99.13, 98.86, 99.11, 98.86 | 0, 3, 0, 3 | pass |
| rate_short_sections | 136 | 31 | 3,430 | 6,528 | 24,864 | 0, 0, 0, 0, 0 | 760 | 0 | 98.02, 98.02, 98.02, 98.02 | 13, 13, 13, 13 | pass |
| trace_rate_one_block | 136 | 31 | 5,982 | 6,528 | 7,701 | 0, 0, 0, 0, 0 | 760 | 0 | 99.02, 98.75, 98.56, 98.76 | 0, 16, 23, 15 | pass |

The first four rows are those of fb6bebd above. `trace_rate_one_block` now
runs 31 symbols with the capture stopped after strobe 29, and its trace read
moved 4,004 bytes after the header in 80.017 us, 50.04 MB/s, with no record
dropped.

## 136 blocks per layer, commit fb6bebd

`python3 tests/tb/run_cases.py --blocks 136 --set rate --generate --jobs 5`
on commit fb6bebd, then `flow/rate_summary.py`. Every case was generated and
built at 136 blocks (the log of each begins `tb: case ..., BLOCKS=136, 1632
REs per layer, 2176 data words a symbol`), and all five passed, each in 31 to
45 s of wall time after a 59 s build, five side by side.

| case | symbols | REs offered per symbol | REs out per symbol | sections accepted | late, early, refused, malformed, dropped frames | latency (sclk) | STORE_OVERRUN | RX_DV occupancy per port (%) | frames put off per port | result |
|---|---|---|---|---|---|---|---|---|---|---|
| rate_bfp9 | 31 | 7,315 | 6,528 | 494 | 0, 0, 0, 0, 0 | 760 | 0 | 99.03, 98.98, 98.64, 99.13 | 1, 2, 6, 0 | pass |
| rate_bfp6 | 31 | 10,795 | 6,528 | 497 | 0, 0, 0, 0, 0 | 760 | 0 | 99.13, 98.78, 99.02, 99.00 | 0, 4, 2, 1 | pass |
| rate_mulaw8 | 31 | 8,197 | 6,528 | 514 | 0, 0, 0, 0, 0 | 760 | 0 | 99.13, 98.86, 99.11, 98.86 | 0, 3, 0, 3 | pass |
| rate_short_sections | 31 | 3,430 | 6,528 | 24,864 | 0, 0, 0, 0, 0 | 760 | 0 | 98.02, 98.02, 98.02, 98.02 | 13, 13, 13, 13 | pass |
| trace_rate_one_block | 22 | 5,978 | 6,528 | 5,305 | 0, 0, 0, 0, 0 | 760 | 0 | 99.01, 98.86, 98.48, 98.80 | 0, 8, 18, 9 | pass |

REs out is now counted by the testbench from the lanes, per symbol, and the
summary fails a symbol with other than 4 x 12 x 136 = 6,528. Every symbol of
every case had 6,528, its header carried 1,632 REs per layer, and its first
header bit left 760 sclk cycles after the sampling edge. `trace_rate_one_block`
had 22 symbols in this run, as its recipe had had since it was written;
from commit 52cdfe0 it runs 31 (release run below).

The occupancy is the share of RXC cycles with RX_DV high that the testbench
counted on each port from the start of the line-rate traffic (3.5 us after
the first strobe is taken) to its end (3 us after the 30th), 129,400 cycles.
Back-to-back frames of this size with a 12-byte gap give 99.2%
(`rate_short_sections`: 1,510 bytes with RX_DV high a frame, 1,510 / 1,522).

The DUs do not send every frame back to back. The line-rate stream of the
reference model (`model/dlrx_model/scenario.py`) targets each section at the
symbol two ahead of the one under readout, or one ahead, and sends a frame only
if every section of it has a known outcome in a symbol that the case reads out.
Otherwise it puts the frame off and tries again 1 us later. At the end of the
stream this fails: a frame whose headers are checked after the 30th strobe (of
31) has no symbol two ahead in the case, and for one ahead its header checks
come within the model's 3 us margin of that strobe's cutoff, where the
outcome (accepted or late) is open. Every frame put off in the four rate cases
falls in the last 12.5 us before the stream ends, and all 52 of
`rate_short_sections` (the same 52 as at 128 blocks) lie from 9.5 us before
the 30th strobe to 3 us after it, so each port falls silent for its last
12.5 us. The other three cases lose at most 5.2 us at the end, because a
smaller frame drawn after a retry can still fit. Within the stream every gap between
frames was 96 ns (12 bytes), but for one gap of 1.1 us on port 1 of
`rate_bfp9` and port 3 of `rate_bfp6`, also at the end.

`trace_rate_one_block` is the exception. Its recipe asks for exact status
frames, so the DUs also put off a frame whose header checks fall within the
timing spread of a strobe, and ports 1 to 3 show gaps of 0.35 to 1.1 us
throughout the case (35 frames put off in 22 symbols at fb6bebd; 54 in 31
symbols in the release run below, whose gaps were not measured one by one). Port 0 shortens such a frame instead.

So the line-rate figures stand for a stream that is back to back in steady
state, at 98.5% to 99.1% occupancy over the whole traffic window, and 98.0%
for `rate_short_sections`. No case keeps its ports full up to the last
compared symbol, since that would need strobes beyond it.

## Release run, commit 3be62e2

`python3 tests/tb/run_cases.py --set rate --generate` as part of the release
run of 3be62e2 (`runs/release.md`), each case in 26 to 38 s, five side by
side. For this run and for the release run of 0e29ea9,
`flow/rate_summary.py` gives the table of 30f3823 below, line for line.
`trace_rate_one_block` passed again with 4,004 bytes after the header in
80.017 us, 50.04 MB/s, since the SDRAM controller sends the same commands in
the same cycles.

## Release run, commit 30f3823

`python3 tests/tb/run_cases.py --set rate --generate` as part of the release
run (`runs/release.md`): the same figures as at fe9ed4c, each case in 27 to
37 s, five side by side on a machine that ran nothing else.

| case | symbols | REs offered per symbol | REs out per symbol | sections accepted | late, early, refused, malformed, dropped frames | latency (sclk) | result |
|---|---|---|---|---|---|---|---|
| rate_bfp9 | 31 | 7,329 | 6,144 | 516 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_bfp6 | 31 | 10,792 | 6,144 | 483 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_mulaw8 | 31 | 8,199 | 6,144 | 510 | 0, 0, 0, 0, 0 | 760 | pass |
| rate_short_sections | 31 | 3,430 | 6,144 | 24,864 | 0, 0, 0, 0, 0 | 760 | pass |

`trace_rate_one_block` passed: the trace read of 1,000 words moved 4,004
bytes after its header in 80.017 us, 50.04 MB/s with the bridge model's
random stretches, one byte on every edge at which the bridge took one, every
word as the model gives it and no record dropped.

## Trace at line rate, design review R5

`trace_rate_one_block` traces port 0 while it carries one-block sections of 17
bytes (two positions at 8 bits), 88 to a frame, the worst case of the
specification's section Capture rate, and ports 1 to 3 carry 9-bit sections
at line rate. The capture runs for 20 symbols. From 10 us after strobe 3 a
trace read of the first 3,000 words streams through the USB pins while the
capture goes on, so capture writes and trace reads share the SDRAM for about
0.4 ms. Commit fe9ed4c with the recipe and model of 8cd9153 (the model's
record order was fixed there; the RTL is the same).

| figure | value |
|---|---|
| Words captured | 35,469 in 0.72 ms |
| Capture rate | 0.984 words a core cycle, 1.575 Gb/s (specification: 1.607 Gb/s at the worst case, the DUs here hold a frame back near a strobe) |
| Records dropped (TRACE_DROPPED) | 0 |
| Trace read | 3,000 words, stream status 0, every word as the model gives it |
| SDRAM | 4,434 write bursts, 375 read bursts, 138 refreshes, longest refresh gap 7.17 us, no timing violation |
| Grid | 22 symbols, every RE as the model gives it, latency 760 sclk cycles |

The first run of this case failed: the model listed the section records of
two frames interleaved, because their header check windows overlap, while the
design wrote them in stream order. The model now keeps stream order
(8cd9153). Before that, the recipe asked for every captured word, which the
bridge's rate of one byte per two `usb_clk` cycles could not stream inside the
case, so it reads 3,000 words.
