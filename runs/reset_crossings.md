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
that `synth_ecp5` writes (`doc/interface.rst`, Reset crossings in the
synthesized design). These are its runs at 136 blocks, each on the netlist of
`make synth`, with an empty list of accepted paths unless the row says
otherwise.

| Run | RTL | Crossings | Note |
|---|---|---|---|
| 1 | 43a70ce | 146 | First run. Among them 26 from the MAC into the bridge and the port's event flags, for example `u_core.g_port[0].u_rx_port.payload_length -> u_core.g_port[0].u_rx_port.u_bridge.commit_length`, cleared by the `DOMAIN_RESET` bit of the port and the link-loss hold |
| 2 | MAC cleared on `rx_clk` edges, trim loads staged | 122 | No path from any MAC left. The held trim bus now reaches the stage flip-flops, `control_held -> staged_codes` |
| 3 | strobe toggle and count from one flip-flop | 117 | `strobe_sync -> strobe_toggle` (15 source bits into 9 flip-flops) became `strobe_honoured -> honoured_held` (1 bit into 1) |
| 4 | event counts from one flip-flop each | 113 | The four event flags of the `lvds` domain reach one flip-flop each instead of the 8 bits of each count |
| 5 | same, with `flow/reset_crossings.tsv` | 113 | 52 accepted, 61 open, 0 unlisted, 0 stale; PASS |
| 6 | same, the script now also following block RAM | 129 | 16 more through the block RAMs of the trace FIFOs and the stream FIFO, all in the open trace paths; 52 accepted, 77 open; PASS |
| 7 | trim stage of eight cycles, the register port's answer listed as open | 129 | 50 accepted, 79 open; PASS |
| 8 | each side of the output FIFO cleared on its own edges by the other domain's reset, with the framer's landing and head registers | 127 | 60 accepted, 67 open; PASS. The 12 open framer paths and the overflow event's falls-only path are gone. New are the two clear synchronizers (one flip-flop), the two Gray pointers into their synchronizers and seven sources through the block RAM into the landing register (clear on edges) |
| 9 | each side of the capture FIFO on its own domain's reset, the trace status on the board reset, the capture total and the popped words staged | 103 | No open path left in the trace capture or store; 69 accepted, 34 open; PASS |
| 10 | 3686cbb, each side of the stream FIFO on its own domain's reset, trace read range staged | 126 | The 13 open paths of the stream FIFO and the read request became 11 accepted ones, and the bridge's pop into the read side (clock stopped) is gone; 60 accepted, 66 open; PASS |
| 11 | 87d1b9a, on the RTL of run 7: status snapshot staged for eight `tx_clk` cycles, register port answering five core cycles after the capture | 129 | The 7 snapshot paths and the 2 paths of the register answer are staged and dropped, and the core state into the status transmitter's stage is new (one flip-flop); 60 accepted, 69 open; PASS |
| 12 | 01c9d33, run 11 merged with runs 8 to 10 | 100 | No open path left; 100 accepted, 0 open; PASS |

Lines from run 1:

```
reset crossings: 27394 clocked elements, 14575 with an asynchronous reset, 128 in reset synchronizers
reset crossings: UNACCEPTED u_core.g_port[0].u_rx_port.payload_length -> u_core.g_port[0].u_rx_port.u_bridge.commit_length, reset by 2 source(s) that do not reset the destination, such as rtl/core/rx_link.sv:113
reset crossings: FAIL: 146 problem(s)
```

Lines from run 6:

```
reset crossings: 27512 clocked elements, 14693 with an asynchronous reset, 112 in reset synchronizers
reset crossings: 129 reset crossing(s): 52 accepted, 77 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 77 of them open
```

Before run 1, a first version counted a local reset stage as a source of its
own reset and listed 43,799 paths. A flip-flop that loads another reset
flip-flop through a buffer or an inverter, with no reset source of its own
beyond that one's, only releases on a clock edge, and the script now passes
over it, which gave the 146 of run 1. Runs 1 to 4 printed the names of the first version of the script, so
their names differ in form from those of run 5.

The 79 open paths of run 7 are in the trace capture, the trace store and the stream
FIFO (an `sdram` reset or a core reset alone), in the framer behind the output
FIFO, the status frame snapshot and the register port's answer (a core
reset), and in the trace read engine (a loss of `usb_clkout`). They were found by this check and not mended
here. The README lists them as a known issue. Run 8 mends the framer's paths,
and the 67 that remain open are the others.

Run 9 mends the capture side of the trace (specification, section Capture
and resets). Of the 45 open paths there, 37 went with the combined resets of
the capture FIFO and the status synchronizers, as did the accepted path of the
old live flag of the FIFO's core side, and the other 8, the total
and full flag into the store and the FIFO words into `wr_data`, are staged
and dropped. The 12 new paths are the Gray pointers and the word count into
their synchronizers, staged and dropped, and single bits into two-flop
synchronizers. Lines from run 9:

```
reset crossings: 27639 clocked elements, 14820 with an asynchronous reset, 113 in reset synchronizers
reset crossings: accepted u_core.capture_total -> rtl/core/trace_store.sv:137, 24 source bit(s), 25 load(s): Staged and dropped. ...
reset crossings: 103 reset crossing(s): 69 accepted, 34 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 34 of them open
```

Run 10 mends the stream FIFO and the trace read request. Before it, the read
side of the stream FIFO was cleared at once by the `sdram` reset while the host
bridge, on the `usb` reset, sampled its words and flags, and the read engine
loaded the first word and count that a loss of `usb_clkout` was clearing.
Now each side of the FIFO takes its own domain's reset at once and the other's
through two flip-flops, a word that the `sdram` reset writes at a partly
cleared address reaches the read side's output one edge after the read side
has seen the reset, and the read engine waits four `sdram_clk` cycles before
its first burst and drops the range on the `usb` clear (specification, section
Trace reads). The 11 paths that remain are all accepted:

| Paths | Form |
|---|---|
| The write side's pointer, write flags and landing word through the block RAM into the bridge's send buffer (5) | Staged and dropped |
| The Gray pointers into the other side's synchronizer (2) | Staged and dropped |
| The bridge's request, first word and count into the read engine (2) | Staged and dropped |
| Each domain's reset into the other side's clear synchronizer (2) | One flip-flop |

```
reset crossings: 27616 clocked elements, 14796 with an asynchronous reset, 118 in reset synchronizers
reset crossings: accepted u_core.trace_first -> rtl/core/trace_reader.sv:73, 46 source bit(s), 46 load(s): Staged and dropped. The read engine starts no burst until four sdram_clk cycles after it takes the range, and drops the range if the write side of the stream FIFO, which the usb reset clears through two flip-flops, has been cleared meanwhile.
reset crossings: 126 reset crossing(s): 60 accepted, 66 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason, 66 of them open
```

The registered read of the stream FIFO takes a second block RAM (103 in the
synthesis report, 102 before). No reset skew test sweeps these paths yet, so
the one edge of margin and the four-cycle stage rest on the RTL's structure.

Run 11 mends the status frame snapshot and the register port's answer, and
run 12, on that RTL merged with runs 8 to 10, finds no open path. The transmit
side of the status frames keeps each snapshot in a stage for eight `tx_clk`
cycles and drops it if the core reset state falls meanwhile, and the register
port answers five core cycles after it captures the read data instead of three
(specification, sections Status frames and Reset of one domain alone). The
status and register parts of the reset skew test pass on this RTL
(`doc/verification.rst`, Status frame reset skew and Register port reset
skew). Lines from run 12:

```
reset crossings: 27990 clocked elements, 14889 with an asynchronous reset, 100 in reset synchronizers
reset crossings: accepted u_core.reg_read_data -> rtl/core/host_register_port.sv:65, 2 source bit(s), 1 load(s): Staged and dropped. ...
reset crossings: accepted u_core.u_status_transmit.core_up -> rtl/core/status_transmit.sv:148, 2 source bit(s), 5 load(s): One flip-flop. ...
reset crossings: 100 reset crossing(s): 100 accepted, 0 open, 0 unlisted, 0 stale row(s)
reset crossings: PASS: every reset crossing is listed with its reason
```

Not run: the check on the 128-block netlist outside the release run, and any
delay figure, since the check sees structure only.

## Reset skew tests

### Receive

`tests/unit/reset_skew` sweeps `rx_arst_n` across the end of a frame on a
netlist of `rx_port` whose asynchronous controls each arrive through a delay
of their own (`doc/verification.rst`, Receive reset skew). 145 points a run,
-24 to +48 ns in steps of 0.5 ns.

| RTL | Every delay 0 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 43a70ce, the MAC cleared at once | 0 failed | 6 failed, 23.5 to 26.0 ns | 0 failed | 1 failed, 20.5 ns | 4 failed, 20.0 to 21.5 ns |
| 172261c, the MAC cleared on `rx_clk` edges | 0 failed | 0 failed | 0 failed | 0 failed | 0 failed |

At the first failed point of 43a70ce, seed 1 read the target frame with 52
bytes in place of 53 and then frames from the wrong word, seed 3 read it with
1 byte in place of 65, and seed 4 committed a length of 0 and read 512 words
without `frm_last`. Seeds 1, 3 and 4 gave the same points on three and four
repeated runs. The run on 172261c took 2 min 30 s, and `make test` of the release run of 6c48708 gave 0 failed points on every run again.

### Lane trim and strobe decision

The same method on `lane_trim` (a core reset swept after a trim write) and on
`strobe_decision` (an lvds reset swept -8 to +48 ns around a strobe at the
minimum interval, 225 points), each with every delay 0 and with seeds of its
own (`doc/verification.rst`, Lane trim reset skew and Strobe reset skew).
Points failed:

| RTL | trim sweep | trim, delay 0 | trim, seeds 1 to 8 | strobe, delay 0 | strobe, seeds 1 to 4 |
|---|---|---|---|---|---|
| 43a70ce | 0 to 240 ns, 481 points | 0 | 86, 64, 129, 50, 89, 130, 75, 48 | 0 | 1, 0, 20, 0 |
| 7a13525, trim stage of four cycles | 0 to 160 ns, 321 points | 0 | 0, 0, 0, 0, 15, 0, 0, 2 | 0 | 0, 0, 0, 0 |
| 6c48708, trim stage of eight cycles | 0 to 240 ns, 481 points | 0 | 0 each | 0 | 0 each |

On 7a13525 seeds 5 and 8 saw the core reset reach `core_running` 16.2 and
14.2 ns after bits of the held bus had cleared, and the four-cycle stage
applied a load taken with those bits. The same copy failed the same 15 and 2
points over the wider sweep of 481 points. This decided the stage of eight
cycles and stopped the release run of d0dbdc9 (`runs/release.md`). The
strobe decision did not change between 7a13525 and 6c48708; its 6c48708 row
is from `make test` of the release run.
