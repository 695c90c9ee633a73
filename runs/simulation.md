# Simulation runs

Runs of the top-level testbench with `tests/tb/run_cases.py`, Verilator 5.046,
on a 15-core machine shared with place and route runs.

## Release run of release 1.6, commit 3025a0a, 136 blocks

`make release-sims` of the release run of 3025a0a (`runs/release.md`). The
short set of `make test` passed 51 of 51 cases, the longest register command
1.067 us (64 `usb_clk` cycles against the command time of 120) in
`trace_full`. Coverage of the 51 cases gave 98.5% of rtl/core (2,836 of 2,879
lines), with `dlrx_async_fifo`, `status_transmit`, `trace_store`,
`trace_reader`, `framer_lvds` and `lane_trim` at 100% and
`host_register_port` at 97.9%. The four-state run passed `smoke` (360,665 pin
changes, none with an unknown pin) and `lane_trim_one_interval` (341,035, and
2,192 with an unknown on the moving pair inside its two windows), and its
four planted unknowns gave the required outcomes. The netlist run passed both
cases with the same bits excused as in release 1.5 (768 and 192), 102
counters and 52 configuration registers read through the USB pins.

## Four-state and netlist runs with a mode and a trim, commits 3aa6c04 and ba99ad1, 136 blocks

Design review B5 found that a four-state run with a trim fails by
construction: the chip model of the delay cell drives an unknown on a moving
lane, and the check allowed no unknown on any LVDS pin. The check now allows
an unknown on a pair only inside its move window, from its `MOVES` line to the
`LANE_STATUS` poll that sees every pair settled, and both runs take
`lane_trim_one_interval` beside `smoke`. The four-state run covers each case
to its end instead of the first 70 us. The runs were made on 3aa6c04 and again
on ba99ad1, after the merge that brought the DELAYF model that breaks its lane
while it steps. Both ran with `--jobs 2` on a 15-core machine shared with
other runs.

| run | 3aa6c04 | ba99ad1 |
|---|---|---|
| Four-state run of `smoke`, whole | Pass, 325.9 us, 354,356 pin changes, none with an unknown pin; 5 slots of 6,528 REs at latency 760; 192 host commands, register commands at most 0.950 us; 101 s | The same counts, 71 s |
| Four-state run of `lane_trim_one_interval`, whole | Pass, 298.3 us, 334,149 pin changes, none with an unknown pin outside a window, 2,191 with an unknown on `lvds_data[3]` or `lvds_frame` inside their windows (from 102.080 and 104.000 us to the poll at 110.000 us); PRBS7 from 102.098 us and normal from 131.498 us, each at a word boundary; 3 slots of 6,528 REs at latency 760; 235 host commands; 123 s | The same counts, 67 s |
| Planted unknowns | 4 of 4 as required: `lvds_data[3]` at 100.080 us (before its window) and at 112.000 us (after the poll) and `lvds_data[0]` at 106.040 us (inside the window of another pair) each failed on that one unknown alone, and `lvds_data[3]` at 106.040 us passed | The same |
| Whole `--icarus` | 6 min 13 s | 3 min 49 s |
| Netlist run of `smoke` | Pass in 20 s: every slot 6,528 REs at latency 760, STORE_OVERRUN 0, 102 counters and 52 configuration registers read through the USB pins | The same |
| Netlist run of `lane_trim_one_interval` | Pass in 19 s: both mode changes at a word boundary, no pattern error, no lane broken by the DELAYF model of that commit | Pass in 20 s: 768 bits of `lvds_data[3]` and 192 of `lvds_frame` inverted by the DELAYF model and excused inside their windows, none outside |
| Whole `--netlist` | 13 min 8 s (`synth_ecp5` 243 s, Verilator build 524 s) | 10 min 36 s (`synth_ecp5` 166 s, Verilator build 450 s) |
| `flow/synth.sh` at 136 blocks | Pass in 3 min 42 s: 41,663 LUT4, 26,306 TRELLIS_FF, 102 DP16KD, 64 MULT18X18D | Pass in 2 min 42 s: 41,746 LUT4, 26,306 TRELLIS_FF, 102 DP16KD, 64 MULT18X18D |
| Verilator, ordinary build | 47 of 47 short cases in 338 s, `lane_trim_one_interval` in 5.5 s with 772 bits of `lvds_data[3]` and 196 of `lvds_frame` excused | `smoke`, `lane_trim_one_interval`, `mode_then_trim_mid_symbol` and `lane_trims_each_mode` pass |

Before the merge, the window rule was tried with a copy of the DELAYF model,
kept outside the repository, that broke its lane from each rise of MOVE until
the step had settled, as the merged model now does. On the netlist,
`lane_trim_delayf_map` passed with bits of the pairs 0, 5, 11 and 12 excused
inside their windows and 12 short clock pulses excused while the clock pair
moved. In Icarus, on the RTL converted with the DELAYF map of the delay cell
and that copy, `lane_trim_one_interval` passed in 2 min 27 s with 2,143 pin
changes unknown inside the windows and none outside.

What failed on the way, with the fix that followed:

| run | failure | cause and fix |
|---|---|---|
| Four-state run of `mode_then_trim_mid_symbol` | vvp stopped on a segmentation fault at 102.02 us with no verdict, also with the testbench before this change | The first mode window reached `pattern_holds`, and vvp crashes on a return from inside its nested loops. The loops end on a flag. |
| First plant runs | `unknown output pins: lvds_data[3]=x lvds_data[4]=0 ... sdram_clk,cke,ras_n,cas_n,we_n=01111` | Icarus takes every `$isunknown` of a function result after the first unknown one as unknown, and gets `$isunknown` of an expression such as `{...} & mask` wrong. The pins are copied to a vector and checked bit by bit. |
| `mode_then_trim_mid_symbol` in Icarus and on the netlist | `no change from PRBS7 to normal output at a word boundary between 137.507 and 137.720 us`, 43 errors on the netlist | A pins-only build cannot see when a strobe is sampled, and slot 2, honoured in PRBS7 mode 5,357 sclk cycles after slot 1, restarted the word phase half a word away from the one that the testbench held. `lane_trim_delayf_map`, whose return to normal follows two such strobes 10,714 cycles after the last symbol, passed on the netlist. `lane_trim_one_interval` returns to normal before the next strobe. |
| `smoke` whole in Icarus | `expected_tx.txt is given, but this build has no RGMII transmit monitor` | The monitor stays out because vvp crashes at time 0 with it. The run takes copies of the case folders without `expected_tx.txt`, so status frames are not compared there. |
| Four-state run after the merge | Both cases stopped at time 0 on a segmentation fault, also with the merged testbench left as it came | vvp crashes while it sets up the size of the queue that the automatic task `keep_stimulus` of the host pipe declared. The queue is now a module variable. |

Not run for this change: `make test` as a whole, `make full`, line coverage,
the rate set and place and route. No case moves the clock pair in Icarus.

## Lane trim at lvds resets, commit 182757c, 136 blocks

`make sim JOBS=2` on 182757c: 50 of 50 short cases passed in 314 s (129 s of
it building the two models), 48 at 136 blocks and `smoke_b128` and
`cutoff_edges_b128` at 128, the longest register command 1.083 us. The four
new cases each took 6.5 to 8.3 s. The MOVES window check that follows in
`make sim` passed: both cases pass as generated and fail with every window
2 us late.

| case | what the log shows |
|---|---|
| `lane_trim_lvds_reset_prbs` | `lvds_clk stopped at 120.580 us for 1425.0 ns`; `lvds reset in PRBS7 mode: idle words from 122.105 us, 79 bits before them not checked`; PRBS7 again from 122.119 us; LANE_STATUS 0x33 in the first access; slot 3 missed in PRBS7 mode, FRAMER_MISS 1, STROBE_IGNORED 1, slot 5 header missed count 1 |
| `lane_trim_lvds_reset_mid_move` | stop 1,425.0 ns from 176.037 us, 2.8 us into the moves; idle words from 177.562 us; normal from 181.442 us, after both moves; 6,037 bits excused on each of `lvds_data[5]` and `lvds_data[9]`, none counted |
| `lane_trim_lvds_reset_held` | stop 1,425.0 ns; slots 3 and 4 exact with no lane disturbed; pairs 2 and 12 move only once idle mode is applied at 208.962 us (window from 208.940 us), 1,092 and 1,064 bits excused |
| `lane_trim_delayf_lvds_reset` | DELAYF taps at the end 127 on pairs 5 and 9, 6,061 bits excused on each of their lanes, no DELAYF spacing error across the stop |

Bad inputs, each run once by hand and not kept in the tree:

| change | result |
|---|---|
| The model counts moves in wall time (the stop not added) | `lane_trim_lvds_reset_mid_move` fails: `no change from idle to normal output at a word boundary between 179.967 and 180.367 us`, then idle words with `lvds_data[5]` and `[9]` broken |
| `framer_lvds` applies normal after an lvds reset without waiting for `pairs_settled` | `lane_trim_lvds_reset_mid_move` and `lane_trim_delayf_lvds_reset` stop at 178.621 us on `lane trim: a pair is moving while the applied mode is normal` |
| `framer_lvds` leaves reset in PRBS7 mode, so no idle word follows an lvds reset | `lane_trim_lvds_reset_prbs` fails: `no change from idle to PRBS7 output at a word boundary between 121.960 and 122.383 us`, with idle mode errors on every lane from 122.109 us |

## Release run of release 1.5, commit 6c48708, 136 blocks

The short set ran in `make test` of the release run on 6c48708
(`runs/release.md`): 51 of 51 passed in 157 s on the shared testbench models,
49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128. The check of
the move windows passed. The longest register command took 1.083 us (65.0
`usb_clk` cycles) against 1.95 us (117 cycles). Coverage, the four-state run
and the netlist run ran by hand at 121d4d3, which has the RTL of 6c48708,
each at 136 blocks in the clone of the release run, since `make
release-sims` had stopped before them at the crossing check's own test.

| run | result |
|---|---|
| Line coverage of rtl/core | 2,772 of 2,815 lines, 98.5% (target 90%), over all 51 cases; `lane_trim`, `strobe_decision` and `strobe_event_sync` 100%, `rx_mac` 117 of 122 |
| Four-state run in Icarus, `smoke` and `lane_trim_one_interval` whole | Pass in 83 and 90 s; 354,591 and 334,172 pin changes with no unknown outside a move window; 2,193 pin changes with an unknown on a moving pair inside its two windows |
| Planted unknowns | 4 of 4 as required |
| Netlist run, `smoke` and `lane_trim_one_interval` | Both pass on the netlist of `synth_ecp5` (207 s), in 20 and 19 s: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error, 768 bits of `lvds_data[3]` and 192 of `lvds_frame` excused inside their move windows, STORE_OVERRUN 0, 102 counters and 52 configuration registers read through the USB pins |

## Release run of release 1.4, commit 904611e, 136 blocks

The short set ran in `make test` of the release run on 904611e
(`runs/release.md`): 51 of 51 passed in 121 s on the shared testbench models,
49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128. The check of
the move windows passed. The longest register command took 1.083 us (65.0
`usb_clk` cycles) against 1.95 us (117 cycles). Coverage, the four-state run
and the netlist run followed in the same `make full`, each at 136 blocks,
with the counts of release 1.3 unless the table says otherwise.

| run | result |
|---|---|
| Line coverage of rtl/core | 2,720 of 2,763 lines, 98.4% (target 90%), over all 51 cases |
| Four-state run in Icarus, `smoke` and `lane_trim_one_interval` whole | Pass in 107 and 118 s; 354,356 and 334,149 pin changes with no unknown outside a move window; 2,191 pin changes with an unknown on a moving pair inside its two windows |
| Planted unknowns | 4 of 4 as required, as in release 1.3 |
| Netlist run, `smoke` and `lane_trim_one_interval` | Both pass on the netlist of `synth_ecp5` (251 s), in 21 and 20 s: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error, 768 bits of `lvds_data[3]` and 192 of `lvds_frame` excused inside their move windows, STORE_OVERRUN 0, 102 counters and 52 configuration registers read through the USB pins |

## Release run of release 1.3, commit bc39837, 136 blocks

The short set ran in `make test` of the release run on bc39837
(`runs/release.md`): 51 of 51 passed in 318 s, 49 at 136 blocks and
`smoke_b128` and `cutoff_edges_b128` at 128, among them the 13 cases of the
output modes and the lane trim, two of them in a build with the DELAYF map.
The check of the move windows, which runs `lane_trim_delayf_map` and
`lane_trims_each_mode` with every window opened 2 us late and wants both to
fail, passed. The longest register command took 1.083 us (65.0 `usb_clk`
cycles) against 1.95 us (117 cycles). Coverage, the four-state run and the
netlist run followed in the same `make full`, each at 136 blocks.

| run | result |
|---|---|
| Line coverage of rtl/core | 2,705 of 2,748 lines, 98.4% (target 90%), over all 51 cases; `framer_lvds.sv` 154 of 154, `framer_mode.sv` 21 of 21, `lane_trim.sv` 74 of 74, `cells/dlrx_lane_delay.sv` 16 of 16 |
| Four-state run in Icarus, `smoke` and `lane_trim_one_interval` whole | `icarus: four-state run at BLOCKS=136 of smoke, lane_trim_one_interval`; 69 output and 41 bidirectional pins checked from the reset release to the end of each case (326 and 298 us); 354,356 and 334,149 pin changes with no unknown outside a move window; 2,191 pin changes with an unknown on a moving pair inside its two windows; PRBS7 and the return to normal seen, every symbol 6,528 REs at latency 760; status frames not compared, the transmit monitor left out |
| Planted unknowns | on `lvds_data[3]` before its window and after it, and on `lvds_data[0]`, which does not move, inside the window: each failed with its one error; on `lvds_data[3]` inside its window: passed |
| Netlist run, `smoke` and `lane_trim_one_interval` | `netlist: smoke, lane_trim_one_interval on the netlist at BLOCKS=136`; both pass on the netlist of `synth_ecp5` (233 s), with the DELAYF map of each pair and the DELAYF model, 58 pads mapped back to the buffer models: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error, 768 bits of `lvds_data[3]` and 192 of `lvds_frame` excused inside their move windows, STORE_OVERRUN 0, 102 counters and 52 configuration registers read through the USB pins |

## Release run of release 1.2, commit 261ae2a, 136 blocks

The short set ran in `make test` of the release run on 261ae2a
(`runs/release.md`): 46 of 46 passed in 189 s, 44 at 136 blocks, among them
the eight cases of the output modes and the lane trim (`lane_trim_delayf_map`
in a build of its own with the DELAYF map), and `smoke_b128` and
`cutoff_edges_b128` at 128. The longest register command took 1.083 us (65.0
`usb_clk` cycles) against 1.95 us (117 cycles). Coverage, the four-state run
and the netlist run followed in the same `make full`, each at 136 blocks.

| run | result |
|---|---|
| Line coverage of rtl/core | 2,693 of 2,736 lines, 98.4% (target 90%), over all 46 cases; `framer_lvds.sv` 169 of 169, `lane_trim.sv` 68 of 68, `cells/dlrx_lane_delay.sv` 16 of 16, `reg_block.sv` 179 of 186 |
| Four-state run of smoke in Icarus, 70 us after reset | `icarus: four-state run at BLOCKS=136`; 73,740 pin changes, none with an unknown pin, 41,894 `lvds_clk` edges; slot 0 with 6,528 REs decoded at latency 760; 31 host commands through the USB pins, register commands at most 0.833 us; the delay cells' chip models at their base code |
| Netlist run of smoke | `netlist: smoke run on the netlist at BLOCKS=136`; pass on the netlist of `synth_ecp5` (234 s), with the DELAYF map of each pair and the DELAYF model, 58 pads mapped back to the buffer models: every symbol 6,528 REs decoded at latency 760, STORE_OVERRUN 0, 102 counters and 52 configuration registers read through the USB pins |

## Release run of release 1.1, commit 52cdfe0, 136 blocks

The short set ran in `make test` of the release run on 52cdfe0
(`runs/release.md`): 38 of 38 passed in 145 s, 36 at 136 blocks and
`smoke_b128` and `cutoff_edges_b128` in a 128-block build of their own, the
longest register command 1.050 us (63.0 `usb_clk` cycles) against 1.95 us
(117 cycles). Each result line names the size of its build. Coverage, the
four-state run and the netlist run followed in the same `make full`, each at
the build's size, which it printed.

| run | result |
|---|---|
| Line coverage of rtl/core | 2,538 of 2,576 lines, 98.5% (target 90%), over all 38 cases as `make full` merges them; the same 2,538 of 2,576 over the 36 cases at 136 blocks alone, merged afterwards from the same data with the runner's own `report_coverage` |
| Four-state run of smoke in Icarus, 70 us after reset | `icarus: four-state run at BLOCKS=136`; 59,810 pin changes, none with an unknown pin; slot 0 with 6,528 REs decoded at latency 760; 31 host commands through the USB pins, register commands at most 0.833 us |
| Netlist run of smoke | `netlist: smoke run on the netlist at BLOCKS=136`; pass on the netlist of `synth_ecp5` (408 s) with 58 pads mapped back to the buffer models: every symbol 6,528 REs decoded at latency 760, STORE_OVERRUN 0, 101 counters and 51 configuration registers read through the USB pins |

## Release run, commit 3be62e2

The short set ran in `make test` of the release run on 3be62e2: 36 of 36
passed in 187 s, the longest register command 1.000 us (60.0 `usb_clk`
cycles) against 1.95 us (117 cycles). Coverage, the four-state run and the
netlist run followed in the same `make full`.

| run | result |
|---|---|
| Line coverage of rtl/core over the short set | 2,522 of 2,560 lines, 98.5% (target 90%); SDRAM controller 238 of 244 lines, 97.5% (185 of 191 before the ready flags); host bridge 97.7%; 36 of 36 cases pass with coverage |
| Four-state run of smoke in Icarus, 70 us after reset | 59,810 pin changes, none with an unknown pin; 31 host commands through the USB pins, register commands at most 0.833 us; the same counts as on 30f3823 |
| Netlist run of smoke | Pass on the netlist of `synth_ecp5` with the pads mapped back to the buffer models: every RE, latency 760 sclk, 101 counters and 51 configuration registers read through the USB pins |

## Release run, commits 30f3823 and 5461369

The short set ran in `make test` of the release run on 30f3823: 36 of 36
passed in 223 s, the longest register command 1.000 us (60.0 `usb_clk`
cycles) against the command time of 1.95 us (117 cycles). Coverage, the
four-state run and the netlist run ran in the same clone after 5461369
(`runs/release.md`), which changes no RTL.

| run | result |
|---|---|
| Line coverage of rtl/core over the short set | 2,469 of 2,507 lines, 98.5% (target 90%); host bridge 97.7%, decompressor 98.0%, every cell 100%; 36 of 36 cases pass with coverage |
| Four-state run of smoke in Icarus, 70 us after reset | 59,810 pin changes, none with an unknown pin; 31 host commands through the USB pins, register commands at most 0.833 us |
| Netlist run of smoke | Pass on the netlist of `synth_ecp5` with the pads mapped back to the buffer models: every RE, latency 760 sclk, 101 counters and 51 configuration registers read through the USB pins |

## Short set, commit 8cd9153

`make sim` on a copy of the working tree equal to 8cd9153 in `rtl/`, `model/`,
`tests/tb/` and `tests/cases/`: 36 passed, 0 failed, with every register
access, counter read, MDIO command and trace read through the USB pins, the
RGMII transmit pins checked by their monitor, the SDRAM by its model and the
PHY management bus by its model. Three builds (128 blocks, 136 blocks, and
128 blocks with a trace capacity of 2,048 words), each with the SDRAM's
`INIT_CYCLES` at 2,000.

| case | wall time, s | case | wall time, s |
|---|---|---|---|
| bank_hammer | 9.4 | rejoin | 11.6 |
| core_reset_mid_traffic | 13.2 | rejoin_then_loss | 14.2 |
| cutoff_edges | 14.0 | rx_reset_mid_traffic | 13.8 |
| gain_mid_section | 11.4 | same_re_next_two | 10.4 |
| gain_phase_saturation | 15.8 | sdram_reset_mid_capture | 11.7 |
| gains_phase | 12.7 | sdram_reset_mid_read | 10.2 |
| host_commands | 5.6 | short_sections | 12.3 |
| inband_link_down | 15.1 | smoke | 8.2 |
| late_early | 15.0 | stalls | 12.2 |
| link_loss_committed | 11.4 | strobe_interval_edges | 12.2 |
| loss_before_first_strobe | 15.7 | strobe_min_width | 9.8 |
| lvds_reset_mid_symbol | 13.9 | symbol_next_running | 11.8 |
| lvds_reset_mid_traffic | 11.3 | trace_fifo_overflow | 39.3 |
| malformed | 14.7 | trace_full | 9.3 |
| mdio_access | 12.2 | trace_outcomes | 13.6 |
| methods_widths | 14.2 | trace_overflow | 10.4 |
| overlaps | 11.8 | tx_reset_mid_frame | 11.2 |
| re85_re1536_b136 | 12.7 | wrap_symbol | 10.5 |

`trace_fifo_overflow` held the SDRAM writes for 130 us while the traced port
ran at line rate: TRACE_WORDS read 4,119, and those words held 589 whole
records of the 758 that the model lists, in order, with TRACE_RECORDS 589 and
TRACE_DROPPED 169.

What failed on the way, with the fix that followed:

| run | failure | cause and fix |
|---|---|---|
| 35 cases, the testbench of fe9ed4c before its SDRAM board delay | 5 trace cases: too few records, trace words unreadable | The Verilator race of the clock gate's chip model (20 of 33 records lost in `trace_outcomes`), and read data sampled at a zero round trip. Verilator builds take the gate's map, and the testbench adds the assumed 4.5 ns round trip. |
| Same, after those fixes | 5 of 6 trace cases | Reads of never-written words in the last burst of a trace read, and the model's stream rate of 60 MB/s against the bridge's 30 MB/s. The controller masks words outside the range (DQM), and the model and four recipes take the real rate. |
| Icarus four-state run with the overflow case's checks | Icarus rejected part-selects of queue elements, then crashed at time 0 | The dropped-record checks copy each element first and stay out of pins-only builds. |

## Line coverage, commit 8cd9153

`run_cases.py --coverage` over the 36 short cases in a clean clone of 8cd9153:
36 passed, and rtl/core has 2,452 of 2,503 lines covered, 98.0%, against a
target of 90%. Every file is at 90% or more. The host bridge, now driven
through the USB pins, is at 93.0% (`host_bridge.sv`) and 97.7%
(`host_register_port.sv`), the SDRAM controller at 96.9%, the trace capture at
98.5%, and the trace store, the trace reader, the status transmitter and the
MDIO master at 100%. The lowest is `phase_rotator.sv` at 90.6%. Verilator
builds take the FPGA map of the clock gate, so the chip model
`dlrx_clock_gate.sv` is not in the figure.

| file | lines | file | lines |
|---|---|---|---|
| decompressor.sv | 97 of 99 | rx_mac.sv | 90 of 95 |
| host_bridge.sv | 185 of 199 | sdram_controller.sv | 185 of 191 |
| host_register_port.sv | 43 of 44 | section_parser.sv | 271 of 276 |
| phase_rotator.sv | 29 of 32 | trace_capture.sv | 461 of 468 |
| reg_block.sv | 149 of 154 | every other file | all lines |
| rx_link.sv | 59 of 62 | | |

## Four-state run, commit 8cd9153

`run_cases.py --icarus` in a clean clone of 8cd9153: the smoke case in Icarus
Verilog 13 on the plain Verilog that Yosys writes from the RTL, with the chip
model of the clock gate, four-state, for 70 us after the reset release. It
passed: 69 output pins and 41 bidirectional pins checked, 60,040 pin changes
with no unknown value, 28 host commands through the USB pins. The RGMII
transmit monitor is left out of this run, because it crashes Icarus when it is
built with the design (it runs alone).

## Netlist run

`run_cases.py --netlist` on a clean clone of 8cd9153: the smoke case on the
netlist that `synth_ecp5` makes of the whole design (752 s of synthesis), with
the project's models of the ECP5 cells, in Verilator, pins only. It passed.
Through the USB pins it wrote GAIN[0][1] = 0x2D41_2D41 (45 degrees) and
PHASE[2] = 0x0000_4000 (90 degrees), read seven registers and counters during
the case and 101 counters and 51 configuration registers at its end, and every
RE of the five symbols matched the model with the latency of 760 sclk cycles.

## Command time, commit 77e57ce

The register command time of the specification (section Command time) is now
117 `usb_clk` cycles, 1.95 us, and the model holds 533.3 ns for each word of a
trace read. The figure of 114 cycles was derived for the host bridge that sent
one response byte every two edges. The bridge on I/O registers streams a byte
on every edge that the bridge chip takes, and its legs had to be counted again.

`scripts/command_time.py` steps the bridge's `usb_clk` side edge by edge, as
the RTL has it, against the bridge model's stretch machines, and tries every
stretch within the limits (`usb_rxf_n` 1 to 6 cycles, `usb_txe_n` 2 to 6, at
least 2 low after each):

    idle device: 113 edges after the edge that sees the command
    queued as the previous response ends: 116 edges, worst of 472 start states
    1 zero bytes ahead: 123 edges
    2 zero bytes ahead: 124 edges
    command time: 117 usb_clk cycles (1950.0 ns) with the hand-over
    trace stream: 32.00 usb_clk cycles a word (533.3 ns) at the longest

An idle bus still gives 114 cycles. A command handed over on the edge that
takes the last byte of the response before it waits 3 edges more, while the
device sees that byte move and turns the bus round, and the old derivation
left that out. The response leg is 62 cycles as before, but for another
reason: the device presents a byte right behind another only when
`usb_txe_n` was low at the edge before, so a stretch of 6 cycles and its 2
low cycles move one byte. The same makes a trace word 32 cycles long in the
worst case, so streaming a byte on every edge gains nothing there. One zero
byte of padding adds 7 cycles (124 against the model's 117 + 7), two add 8.

`tests/unit/command_time` replayed 23 scripts on the RTL of the host bridge
(the longest idle command, the longest command behind another, the longest
stream of 8 words and 20 random scripts): every byte moved at the edge that
the script's model gives. The longest path took exactly 117 cycles on the RTL.
The check failed as it should on a copy of `host_bridge.sv` that presents a
byte behind a refused one every other edge, and on the old figure:

    compare: idle.txt: FAIL, move 9 is (98, 'out') in the RTL and (105, 'out') in the model
    tb: ERROR: byte taken out of order at edge 115
    compare: back_to_back.txt: FAIL, a register command took 117 cycles, more than 114

`make cases sim` on 77e57ce passed 36 of 36 short cases in 136 s after the
builds, with 7,281 host commands. The longest register command was a counter
read in `sdram_reset_mid_read`, 58.0 cycles (0.967 us), and no response
started more than 19 cycles after the last command byte, as the legs give.
Trace reads ran at 47.8 to 51.3 MB/s.

`run_cases.py --plusarg usb_worst_stalls` with the same builds passed 36 of 36
as well (6,985 host commands). Every case had its longest command between 111
and 112.4 cycles, the longest a counter read of `bank_hammer` at 1.873 us.
That pattern, every stretch 6 cycles and 2 low cycles between, does not meet
the turnaround at its worst, which only the replay shows. Every trace read ran
at 7.50 MB/s, one byte in 8 cycles, which is the 533.3 ns a word of the model.
`sdram_reset_mid_read`, which failed with these stretches at bb629ef, now
passes: its 150 words take 80.5 us of the 85 us that the model allows, and the
trace read after the sdram reset gets status 1.

| | Before (bb629ef and c3bf44c) | After (77e57ce) |
|---|---|---|
| Command time in the model | 600 ns, no derivation | 1,900 ns (114 cycles), leg by leg |
| Recipes whose commands meet | Queued silently by the model | Refused, both events named; 13 recipes moved apart |
| Check in the testbench | Longest time printed only | Error beyond 114 cycles, per command |
| Bridge model stretches | 1 to 6 cycles, 1 low cycle between | 1 to 6 cycles, at least 2 low cycles between |
| Longest command in the short set | 1.04 us from the host's turn, zero bytes included (README before this change) | 1.167 us (70 cycles); 113.4 cycles with `+usb_worst_stalls` |

## Domain resets through their bits, commits b4f3c49 and 5d943a6

`make lint unit model-test pins cases sim synth pack` on b4f3c49, with
`PYTHON=/usr/bin/python3` because the default `python3` of this machine has no
pytest: every target passed, in 16 min 28 s. The short set passed 36 of 36,
with every domain reset that a `DOMAIN_RESET` bit can make written through the
USB pins and the `usb` domain reset by a stop of `usb_clkout`. 5d943a6 puts
back the forced core reset of `host_commands`, and its two changed cases pass
again.

Over the ten pulses of the short set the reset request rose 608.7 to 635.3 ns
after the write was sent, inside the model's window of 560 to 700 ns, and
every pulse lasted 64 core cycles. A sweep of the write time of
`rx_reset_mid_traffic` over 40 ns in twelve steps gave 607.0 to 624.5 ns.

| Reset | Case | First access after the release, as the testbench measured it |
|---|---|---|
| `core` | `core_reset_mid_traffic` | `T_GUARD` read offered from the first `usb_clk` edge: status 0 with 1,000, both resets |
| `lvds` | `lvds_reset_mid_traffic` | Strobe sampled by the strobe decision in `lvds_sclk` cycle 1, low at the release |
| `rx3` | `rx_reset_mid_traffic` | `RX_DV` at the MAC in receive cycle 1 |
| `tx` | `tx_reset_mid_frame` | Status snapshot of strobe 2 taken in `tx_clk` cycle 1 |
| `sdram` | `sdram_reset_mid_capture` | Trace read sent 58 ns after the release: status 1 |
| `usb` | `host_commands` | Command offered at the release, first byte read in `usb_clk` cycle 3: status 0 |

In `host_commands` the `usb` domain went into reset 154.3 ns after the last
edge of `usb_clkout` and left it 158.3 ns after the clock restarted (limits
180 and 200 ns). The unit test of the monitor measured at most 160.0 ns and
144.7 ns over 300 stops in Verilator and Icarus.

The four-state run of the smoke case (`run_cases.py --icarus`, b4f3c49)
passed with the monitor in the design: 60,028 pin changes, none unknown, 28
host commands.

What failed on the way, with the fix that followed:

| run | failure | cause and fix |
|---|---|---|
| `tx_reset_mid_frame`, strobe at the release | Snapshot taken in tx cycle 11 | The strobe needs about 80 ns to reach the transmit side. Offsets of -80 to -100 ns gave cycle 1, -105 ns and earlier lost the snapshot (8 mismatches), so the case uses -90 ns. |
| `lvds_reset_mid_traffic`, strobe 256.7 ns after the request | Sampled in sclk cycle 3 | 243.3 ns gives cycle 1. 236.7 ns has the strobe high at the release, 250 ns gives cycle 2, and the testbench fails both. |
| `rx_reset_mid_traffic`, frame 26 ns after the request | The MAC saw `RX_DV` in cycle 5 | The two input registers ahead of the MAC have no reset. The frame now starts on the last RXC edge before the request falls. |
| First testbench build | Every keyed command refused as a bad line | Verilator's `$sscanf` does not match a literal `+`. The time is split by hand. |
| First `tx_reset_mid_frame` | A pulse watched under the wrong line | A forked task took the loop variable after it had moved on. Each fork takes its own copy. |
| `host_commands` on b4f3c49 | Passed, but the read meant to be in flight at the written core reset went out during it | The write holds the bus until its pulse has started. The case keeps its forced reset (5d943a6). |

`make test` on 5d943a6 (with the same `PYTHON`) passed 9 of 9 steps in
18 min 32 s, the planted faults 3 of 3 caught.

Not run for this change: line coverage, the netlist run, the rate set and
place and route.

## Domain resets under the command time, merge of 53d4125 into b5facc0

The `DOMAIN_RESET` writes, the stops of `usb_clkout` and the testbench's reads
around them now take part in the model's command-time schedule. A write is a
register command of the case, refused like any other when it meets the command
ahead of it. A command placed after a written release or a clock stop is taken
as due from the earliest release and as holding the bus until a command time
after the latest, and commands placed after one release keep their own
distance. The read after a stop is offered at the restart and held until a
command time after the latest release.

Two rules had to be brought together. The testbench sent its read during a
written `core` reset once the write ahead of it had ended, while the model
left that read out, so with `+usb_worst_stalls` the read after the release of
`core_reset_mid_traffic` waited 1.084 us and 1.398 us for it. The testbench
now leaves out a read before or during a reset that a command kept from its
time, and the model counts such a read as holding the bus from its time,
because the command ahead can end early. The bridge model also keeps
`usb_txe_n` high for two edges after a restart of `usb_clkout`, since the
refusal-length check of its pins failed `host_commands` on the first edge back:

    ERROR at 15.531 us: usb bridge pins: usb_txe_n was high for 1 edge, fewer
    than the 2 that the device relies on

Three recipes moved: the placed command of `host_commands` from 1 us to 2.5 us
after the release of its clock stop, the trace read of
`sdram_reset_mid_capture` from 50 ns to 60 ns after its written release (the
least that the model accepts, README known issue 18), and the command after
the forced `core` reset of `host_commands` back to 2 us. The model tests add
the refusals of a command against a written reset, against the read after a
written `core` reset and against the read after a clock stop.

| | Before the merge | After |
|---|---|---|
| `DOMAIN_RESET` write in the schedule | Checked only for waiting behind a command, at 600 ns a command | A register command of the case, refused with both events named |
| Commands placed after a release | Scheduled at their nominal time | Due from the earliest release, held from the latest |
| Read after a clock stop | Not counted | Held from the restart to a command time after the latest release |
| Read during a written `core` reset, worst stalls | Sent late, and the read after the release waited up to 1.398 us | Left out, the read after the release on time |

With `+usb_worst_stalls` the eight reset cases (`host_commands`,
`core_reset_mid_traffic`, `sdram_reset_mid_capture`, `lvds_reset_mid_traffic`,
`lvds_reset_mid_symbol`, `rx_reset_mid_traffic`, `tx_reset_mid_frame`,
`trace_overflow`) passed, with the longest register command at 113.0 cycles.
In the ordinary runs the pulses rose 608.7 to 635.3 ns after their writes, the
trace read of `sdram_reset_mid_capture` went out 68 ns after the release with
status 1, and the `usb` domain went into reset 154.3 ns after the last edge
and left it 158.3 ns after the restart.

`make test PYTHON=/usr/bin/python3` on the merged tree passed 9 of 9 steps in
7 min 24 s: the 36 short cases, the model tests (385), the unit tests and the
planted faults (3 of 3 caught). Not run for the merge: line coverage, the
four-state run, the netlist run, the rate set and place and route.

| Command time | 114 cycles, legs of the bridge that sent a byte every two edges | 117 cycles, legs of the bridge on I/O registers, found by exhaustive search |
| Check of the figure | By hand | Search, and replay on the RTL in the unit tests |
| Model's time for a trace word | 100 ns, below the worst case | 533.3 ns, the worst case of the stretch limits |
| STATUS in register reads | Bits 0 to 3 and 8 compared | Bit 9 compared too, predicted 0 |
| Longest command, short set | 1.167 us (70.0 cycles), bb629ef | 0.967 us (58.0 cycles) |
| Longest command, worst stretches | 113.4 cycles, `sdram_reset_mid_read` failed | 112.4 cycles, 36 of 36 passed |
| `trace_fifo_overflow` | 1.36 ms simulated, 39 s | 3.12 ms simulated, 101 s |

The new figures refused seven recipes, which were lengthened or had their
events moved apart: `mdio_access`, `sdram_reset_mid_capture`,
`sdram_reset_mid_read`, `trace_fifo_overflow`, `trace_full`, `trace_outcomes`
and `trace_overflow`. `trace_rate_one_block` reads 1,000 words instead of
3,000. The rate set,
the coverage run, the four-state run and the netlist run were not run on this
commit.
