# Reset crossings

The crossing check of the routed design follows clock arcs only, so a path on
which a reset asserts into logic that a flip-flop outside that reset samples
was never listed. An `rx[p]` reset cleared the MAC's result flip-flops
(`frame_done`, `frame_ok`, `payload_length`) between two `rx_clk` edges while
the speed bridge, which only a core reset clears, sampled them on the next
edge. With reset routes nanoseconds apart, the bridge could commit a frame
with a partly cleared length, and the core side then read every later frame
of the port from the wrong word until a core reset. Zero-delay simulation
clears every bit at once, so no case showed it.

`flow/reset_crossings.py` was written to find every such path in the netlist
that `synth_ecp5` writes (interface document, section Reset crossings in the
synthesized design). Every path that it found has since been mended or
accepted in one of the forms of the specification (section Reset crossings),
and the mends were swept on netlists with skewed resets by the parts of the
reset skew test (section Reset skew tests below).

## Runs of the check

Every run is at 136 blocks on the netlist of `make synth`. Runs 1 to 4 had no
list of accepted paths, so every path failed the check. Runs 8 to 11 were
made side by side, each on 15baeaa with one mend, and run 12 is their merge.

| Run | RTL | Crossings | Accepted | Open | Note |
|---|---|---|---|---|---|
| 1 | 43a70ce | 146 | None | None | First run. Among them 26 from the MAC into the bridge and the port's event flags, for example `u_core.g_port[0].u_rx_port.payload_length -> u_core.g_port[0].u_rx_port.u_bridge.commit_length`, cleared by the `DOMAIN_RESET` bit of the port and the link-loss hold |
| 2 | 66a5eed with a first trim stage, not committed | 122 | None | None | MAC cleared on `rx_clk` edges. No path from any MAC left, and the held trim bus now reaches the stage flip-flops, `control_held -> staged_codes` |
| 3 | Run 2 with the strobe toggle and count from one flip-flop, not committed | 117 | None | None | `strobe_sync -> strobe_toggle` (15 source bits into 9 flip-flops) became `strobe_honoured -> honoured_held` (1 bit into 1) |
| 4 | 9dbceae | 113 | None | None | Event counts from one flip-flop each. The four event flags of the `lvds` domain reach one flip-flop each instead of the 8 bits of each count |
| 5 | 9dbceae with `flow/reset_crossings.tsv` | 113 | 52 | 61 | 0 unlisted, 0 stale; PASS |
| 6 | bd35c38, the script now also following block RAM | 129 | 52 | 77 | 16 more through the block RAMs of the trace FIFOs and the stream FIFO, all in the open trace paths; PASS |
| 7 | 6c48708, release 1.5 | 129 | 50 | 79 | Trim stage of eight cycles, and the register port's answer listed as open; PASS |
| 8 | 4322ff8, the output FIFO cleared on the edges of each domain | 127 | 60 | 67 | The 12 open framer paths and the overflow event's falls-only path are gone. New are the two clear synchronizers (one flip-flop), the two Gray pointers into their synchronizers and seven sources through the block RAM into the landing register (clear on edges); PASS |
| 9 | 5aaafbc, the capture FIFO cleared on the edges of each domain | 103 | 69 | 34 | No open path left in the trace capture or store; PASS |
| 10 | 3686cbb, the stream FIFO cleared on the edges of each domain, trace read range staged | 126 | 60 | 66 | The 13 open paths of the stream FIFO and the read request became 11 accepted ones, and the bridge's pop into the read side (clock stopped) is gone; PASS |
| 11 | 87d1b9a, status snapshot and register answer staged | 129 | 60 | 69 | The 7 snapshot paths and the 2 paths of the register answer are staged and dropped, and the core state into the status transmitter's stage is new (one flip-flop); PASS |
| 12 | 01c9d33, runs 8 to 11 merged | 100 | 100 | 0 | No open path left; PASS |
| 13 | 3025a0a, release run | 100 | 100 | 0 | The same netlist counts as run 12, since only the benches changed; PASS. The 128-block netlist of the same run gives 100 crossings, all accepted |

Lines from run 1:

```
reset crossings: 27394 clocked elements, 14575 with an asynchronous reset, 128 in reset synchronizers
reset crossings: UNACCEPTED u_core.g_port[0].u_rx_port.payload_length -> u_core.g_port[0].u_rx_port.u_bridge.commit_length, reset by 2 source(s) that do not reset the destination, such as rtl/core/rx_link.sv:113
reset crossings: FAIL: 146 problem(s)
```

Before run 1, a first version counted a local reset stage as a source of its
own reset and listed 43,799 paths. A flip-flop that loads another reset
flip-flop through a buffer or an inverter, with no reset source of its own
beyond that one's, only releases on a clock edge, and the script now passes
over it, which gave the 146 of run 1. Runs 1 to 4 printed the names of the
first version of the script, so their names differ in form from those of run
5.

Lines from run 6:

```
reset crossings: 27512 clocked elements, 14693 with an asynchronous reset, 112 in reset synchronizers
reset crossings: 129 reset crossing(s): 52 accepted, 77 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 77 of them open
```

The 79 open paths of run 7 were in the trace capture, the trace store and the
stream FIFO (an `sdram` reset or a core reset alone), in the framer behind the
output FIFO, the status frame snapshot and the register port's answer (a core
reset), and in the trace read engine (a loss of `usb_clkout`). Runs 8 to 11
mend them in four groups.

Run 8 gives each side of the output FIFO its own domain's reset, with the
other domain's reset through two flip-flops of its clock, and the framer
clears its landing and head registers on the same edges.

Run 9 does the same for the capture FIFO (specification, section Capture and
resets). Of the 45 open paths there, 37 went with the combined resets of the
capture FIFO and the status synchronizers, as did the accepted path of the
old live flag of the FIFO's core side. The other 8, the total and full flag
into the store and the FIFO words into `wr_data`, were staged and dropped. The
12 new paths were the Gray pointers and the word count into their
synchronizers, then listed as staged and dropped, and single bits into
two-flop synchronizers.

```
reset crossings: 27639 clocked elements, 14820 with an asynchronous reset, 113 in reset synchronizers
reset crossings: accepted u_core.capture_total -> rtl/core/trace_store.sv:137, 24 source bit(s), 25 load(s): Staged and dropped. ...
reset crossings: 103 reset crossing(s): 69 accepted, 34 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 34 of them open
```

Run 10 mends the stream FIFO and the trace read request. Before it, the read
side of the stream FIFO was cleared at once by the `sdram` reset while the
host bridge, on the `usb` reset, sampled its words and flags, and the read
engine loaded the first word and count that a loss of `usb_clkout` was
clearing. Each side of the FIFO now takes its own domain's reset at once and
the other's through two flip-flops, and the read engine waits four
`sdram_clk` cycles before its first burst and drops the range on the `usb`
clear (specification, section Trace reads). Of the 11 paths that remained,
the stream FIFO's pointers, write flags and landing word were listed as staged
and dropped, the range as staged and dropped, and the two clear synchronizers
as one flip-flop. The registered read of the stream FIFO took a second block
RAM (103 in the synthesis report, 102 before).

```
reset crossings: 27616 clocked elements, 14796 with an asynchronous reset, 118 in reset synchronizers
reset crossings: accepted u_core.trace_first -> rtl/core/trace_reader.sv:73, 46 source bit(s), 46 load(s): Staged and dropped. The read engine starts no burst until four sdram_clk cycles after it takes the range, and drops the range if the write side of the stream FIFO, which the usb reset clears through two flip-flops, has been cleared meanwhile.
reset crossings: 126 reset crossing(s): 60 accepted, 66 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 66 of them open
```

Run 11 keeps each status snapshot in a stage for eight `tx_clk` cycles and
drops it if the core reset state falls meanwhile, and the register port
answers five core cycles after it captures the read data instead of three
(specification, sections Status frames and Reset of one domain alone).

Between runs 10 and 12, 74b2b41 made every FIFO write its RAM from a stage
whose enable the write side's reset clears, so a reset writes a word whole at
its own address or not at all. With it, the trace store's hold of popped words
and the stream FIFO's registered read were taken out again (6c0824d, a4ff444,
102 block RAMs in the synthesis report of run 13). The Gray pointers and words
of all three FIFOs and the trace word count were then all listed as clear on
edges. Lines from run 12:

```
reset crossings: 27990 clocked elements, 14889 with an asynchronous reset, 100 in reset synchronizers
reset crossings: accepted u_core.reg_read_data -> rtl/core/host_register_port.sv:65, 2 source bit(s), 1 load(s): Staged and dropped. ...
reset crossings: accepted u_core.u_status_transmit.core_up -> rtl/core/status_transmit.sv:148, 2 source bit(s), 5 load(s): One flip-flop. ...
reset crossings: 100 reset crossing(s): 100 accepted, 0 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason
```

Lines from run 13, `make resets` in `make test` of the release run:

```
reset crossings: 27990 clocked elements, 14889 with an asynchronous reset, 100 in reset synchronizers
reset crossings: 100 reset crossing(s): 100 accepted, 0 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason
```

The check sees structure only, so no run gives a delay figure. Runs 8 to 11
were not repeated between their merges, so the states of main between them
have no run of their own.

## Reset skew tests

`tests/unit/reset_skew` sweeps a reset across an event on a netlist whose
asynchronous controls each arrive through a delay of their own (verification
document, section Receive reset skew and the sections after it). These are the
runs that show each part failing on the RTL before its mend, or on a copy, and
passing after it. Points failed, every delay 0 first and then each seed:

| Part | RTL or copy | Points a run | Delay 0 | Seeds |
|---|---|---|---|---|
| receive | 43a70ce, MAC cleared at once | 145 | 0 | 6, 0, 1, 4 |
| receive | 3025a0a | 145 | 0 | 0 each of 4 |
| trim | 43a70ce | 481 | 0 | 86, 64, 129, 50, 89, 130, 75, 48 |
| trim | 7a13525, stage of four cycles, sweep of 0 to 160 ns | 321 | 0 | 0, 0, 0, 0, 15, 0, 0, 2 |
| trim | 3025a0a, stage of eight cycles | 481 | 0 | 0 each of 8 |
| strobe | 43a70ce | 225 | 0 | 1, 0, 20, 0 |
| strobe | 3025a0a | 225 | 0 | 0 each of 4 |
| status | 15baeaa, snapshot without a stage | 97 | 0 | 3, 19, 13, 11, 6, 2, 2, 1 |
| status | 01c9d33, `status_transmit` of release 1.5 through `SKEW_RTL` | 97 | 0 | 3, 19, 13, 11, 6, 2, 2, 1 |
| status | 3025a0a | 97 | 0 | 0 each of 8 |
| register | 15baeaa, answer three cycles after the capture | 401 | 0 | 0 each of 8 |
| register | 15baeaa, copy answering a cycle after the capture | 401 | Not run | 3, 26, 12, 61, 22, 9, 20, 38 |
| register | 3025a0a, answer five cycles after the capture | 401 | 0 | 0 each of 8 |
| register | 3025a0a, copy answering a cycle after the capture | 401 | Not run | 65, 0, 54, 0, 49, 61, 53, 49 |
| framer | 8ee6507, wiring of release 1.5 (`SKEW_PEER_CLEAR=0`) | 601 | 0 | 95, 113, 99, 65, 34, 90, 53, 96 |
| framer | 8ee6507 with the peer clear and a `framer_lvds` that clears on `fifo_cleared` | 601 | 0 | 0 each of 8 |
| framer | Sources of 3025a0a, wiring of release 1.5 (`SKEW_PEER_CLEAR=0`) | 601 | 0 | 0, 53, 51, 87 |
| framer | 3025a0a | 601 | 0 | 0 each of 4 |
| capture, core reset | 8ee6507, core reset of 2 core cycles | 81 | 0 | 9, 0, 0, 1 |
| capture, sdram reset | 8ee6507 | 81 | 0 | 23, 31, 39, 23 |
| capture, each reset | 3025a0a, core reset of 8 core cycles | 81 | 0 | 0 each of 4 |
| stream | 8ee6507 | 281 | 0 | 16, 18, 12, 10 |
| stream | 3025a0a | 281 | 0 | 0 each of 4 |
| readrequest | 8ee6507 | 225 | 0 | 0 each of 4 |
| readrequest | 8ee6507, copy taking the range 15 cycles late | 225 | 0 | 0, 4, 37, 18 |
| readrequest | 3025a0a | 225 | 0 | 0 each of 4 |

The rows of 3025a0a are from `make test` of its release run, in which every
part passed (28 of 28 unit test jobs). The framer row with
`SKEW_PEER_CLEAR=0` on the sources of 3025a0a was run on a tree whose framer
sources and benches equal those of 3025a0a.

### Receive

At the first failed point of 43a70ce, seed 1 read the target frame with 52
bytes in place of 53 and then frames from the wrong word, seed 3 read it with
1 byte in place of 65, and seed 4 committed a length of 0 and read 512 words
without `frm_last`. The failed points lie at 23.5 to 26.0 ns (seed 1), 20.5
ns (seed 3) and 20.0 to 21.5 ns (seed 4). Seeds 1, 3 and 4 gave the same
points on three and four repeated runs.

### Lane trim and strobe decision

On 7a13525 seeds 5 and 8 saw the core reset reach `core_running` 16.2 and
14.2 ns after bits of the held bus had cleared, and the four-cycle stage
applied a load taken with those bits. The same copy failed the same 15 and 2
points over the wider sweep of 481 points. This decided the stage of eight
cycles and stopped the release run of d0dbdc9 (run record Release runs). The
strobe decision of 43a70ce fails seed 1 at 13.75 ns and seed 3 at 13.5 to
17.0, 20.0, 20.25, 26.75, 27.0 and 33.5 ns. Of seeds 1 to 8, seeds 1, 3, 6
and 7 fail on it.

### Status frames

The snapshot without a stage fails only in the core cycle after the edge E
that takes the second strobe, at these offsets from E.

| Seed | Points failed | Offsets |
|---|---|---|
| 1 | 3 | 19.25 to 19.75 ns |
| 2 | 19 | 11.75 to 19.0 ns |
| 3 | 13 | 15.0 to 19.75 ns |
| 4 | 11 | 17.0 to 19.5 ns |
| 5 | 6 | 18.5 to 19.75 ns |
| 6 | 2 | 18.25 and 19.5 ns |
| 7 | 2 | 19.5 and 19.75 ns |
| 8 | 1 | 18.25 ns |

All four ports then send a frame with a good FCS whose fields are partly
cleared, such as the source A1:F2:C3:D0:E5:F6 (bit 6 of the second byte and
bit 2 of the fourth taken from the reset value), strobe count `0xA4` or
`0x80`, symbol 154 or 90, status sequence 0, or 4 or 36 accepted sections in
place of 37. With every delay 0 that copy sends the second frame at 5 points.
A list of sources with one unused module more gave 3 to 29 failed points a
seed, since the seeds draw the delays in the order of the flip-flops.

### Register port

The three-cycle answer passed every seed with 176 to 227 of 401 reads served.
Its copy fails other points than the copy of the five-cycle port, since the
seeds draw other delays in each netlist.

### Framer

The wiring of release 1.5 failed in windows 0.5 to 4 ns wide spread over the
whole symbol, with data words that had bits cleared and, in seeds 2 to 8, a
few headers whose symbol number had bits cleared. The FIFO then was that of
15baeaa. With the FIFO of 3025a0a, whose RAM write is staged and whose fetch
decision starts from flip-flops (74b2b41, a32fc3b), seed 1 passes and the
failures of seeds 2 to 4 are of the same kinds.

### Trace capture, stream and read request

On 8ee6507 a core reset could clear the read side of a capture FIFO bank
while the store popped it, and the store then wrote a word of the other bank
at the next address. An sdram reset cleared the synchronizer and the register
of the word count one bit at a time, and `core_clk` took counts such as 17
after 24. In the stream part the reset cleared the head position of the
stream FIFO's read side before its word count, and the host got the word of
the next address or the one after it, with every stream cut at word 27 to 30.
The read request part passed there, since the engine took the range two or
three `sdram_clk` cycles after the request rose. 422538c connected the new
reset ports of the wrappers, held the capture part's core reset for 8 core
cycles, above the 4 that the FIFO clear needs, and allowed the status four
core cycles to fall after an sdram reset. On 3025a0a the stream is cut at
word 28 to 31.

Not run:

- the capture and stream parts on 8ee6507 with the benches of 3025a0a, whose
  wrappers need the new reset ports
- a copy of the current `trace_reader` without its four-cycle stage
- `SKEW_PEER_CLEAR=0` on seeds 5 to 8 with the FIFO of 3025a0a
- the early register copy with every delay 0.

No part sweeps the link-loss hold or the core reset of the receive port, an
`lvds` reset into the output FIFO, the falls-only, refreshed snapshot, cut
output, not sampled and clock stopped paths, or the event counts of the
`lvds` domain, whose split the skew of the asynchronous controls alone cannot
show.
