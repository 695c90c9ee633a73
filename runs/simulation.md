# Simulation runs

Runs of the top-level testbench with `tests/tb/run_cases.py`, Verilator 5.046,
on a 15-core machine shared with place and route runs.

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

## Command time, commit bb629ef

The register command time of the specification (section Command time) is 114
`usb_clk` cycles, 1.90 us. These runs use the Verilator builds that `make cases
sim` made from a working tree equal to bb629ef.

`make cases sim` passed 36 of 36 short cases with the check of every register
command against the figure. The longest command was a counter read in
`stalls`, 70.0 cycles (1.167 us), and no response started more than 19 cycles
after the last command byte, as the legs of the figure give.

The same builds then ran every short case by hand with `+usb_worst_stalls`,
which holds each flag high for 6 cycles whenever the 2 low cycles allow. The
longest command was a counter read of `smoke` at 113.4 cycles, the hand-over
accounting for the fraction, and every case reached 111 to 113 cycles. 35
passed. `sdram_reset_mid_read` failed, because its trace read of 150 words
then outlasts the 40 us that the recipe allows it, so the next command is
answered after the `sdram` reset has ended and gets status 0 instead of 1
(README, known issue 18).

With `COMMAND_CYCLES` set to 60 for one run of `stalls`, the check failed as
it should:

    tb: ERROR at 275.140 us: case stalls: read of 0x28c (tag 80) took 1.167 us
    (70.0 usb_clk cycles) from its first byte offered to its last response byte,
    more than the command time of 60 cycles (1.000 us)

A copy of `gains_phase` with its 20 writes 200 ns apart, as the recipe had
them, is refused by `gen_cases.py`:

    case gains_phase_packed: REFUSED: write of GAIN[0][1] at 21200 ns comes before
    write of GAIN[0][0] at 21000 ns can have ended at 22900 ns; a register
    command takes up to 1900 ns

`run_cases.py --icarus` passed as well (27 host commands, the longest 58.1
cycles). The netlist run, the coverage run and the rate set were not run.

| | Before | After |
|---|---|---|
| Command time in the model | 600 ns, no derivation | 1,900 ns (114 cycles), leg by leg |
| Recipes whose commands meet | Queued silently by the model | Refused, both events named; 13 recipes moved apart |
| Check in the testbench | Longest time printed only | Error beyond 114 cycles, per command |
| Bridge model stretches | 1 to 6 cycles, 1 low cycle between | 1 to 6 cycles, at least 2 low cycles between |
| Longest command in the short set | 1.04 us from the host's turn, zero bytes included (README before this change) | 1.167 us (70 cycles); 113.4 cycles with `+usb_worst_stalls` |
