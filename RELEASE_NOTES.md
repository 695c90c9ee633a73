# Release notes

## After release 1.6

Tests only; the RTL is release 1.6's.

| Change | Where |
|---|---|
| Short case `mdio_core_reset`: `MDIO_STATUS` and `MDIO_COMMAND` read 0 after a core reset that follows a read frame; the model clears both registers on a core reset | `tests/cases/`, `model/dlrx_model/host.py` |
| Short case `trace_short_payloads`: trace records of 15-byte sections with their headers at every byte of a word | `tests/cases/` |
| The MDIO unit test resets the master after a read frame; the trace unit test's mixed traffic carries 15-byte sections | `tests/unit/mdio/`, `tests/unit/trace/` |
| Planted faults F05 and F06, the operators `statement-drop` and `then-const-inc`, and a repeated anchor planted at its row's line | `tests/faults/faults.tsv`, `scripts/faults_common.py`, `scripts/plant_faults.py` |

## Release 1.6

Release 1.6 mends every reset crossing that release 1.5 left open, so that
the reset crossing check finds 100 paths in the synthesized design and every
one takes an accepted form. A status frame could go out with fields of no
strobe, the framer could send a data word or a header that a core reset had
partly cleared, the trace could write SDRAM words out of order or show word
counts that the store never had, and the host could receive a stream word of
the wrong address. Each side of the three asynchronous FIFOs now takes only
its own domain's reset at once and the other domain's through two
flip-flops, with its Gray pointers one flip-flop further and its RAM written
from a stage that a reset clears within the cycle. The status snapshot, the
register answer, the capture total and the trace read range wait for the
synchronized reset state and are dropped if it falls. Six more reset skew
parts sweep these paths, each failing on the RTL without its mend or on a
copy without its form. The output path meets its out-of-context target
again, and the command time grows to 2.00 us (120 `usb_clk` cycles). The
specification states which output mode a strobe takes at the pins. The README
gives what is met and what is open, each figure with its commit and run
record, and the known issues. Release 1.5's figures stay as its own.

### Changes from release 1.5

| Change | Where |
|---|---|
| Each FIFO side takes its own domain's reset at once and the other domain's through two flip-flops on its own edges (`*_peer_rst_n`, `*_cleared`); each Gray pointer crosses three flip-flops; the RAM is written a cycle after a word is taken from a stage whose enable the write reset clears; the read side's fetch decision starts from flops only | `rtl/core/cells/dlrx_async_fifo.sv`, specification section Reset crossings |
| The output FIFO's sides on the core and lvds resets alone, the framer's landing and head registers cleared with the read side | `rtl/core/output_path.sv`, `rtl/core/framer_lvds.sv` |
| The capture FIFO's sides on the core and sdram resets alone, the trace status in core_clk on the board reset with the sdram reset clearing the word count on edges, the capture total and full flag used six sdram_clk cycles after the request falls | `rtl/core/trace_store.sv`, `rtl/core/dlrx_core.sv`, specification section Capture and resets |
| The stream FIFO's sides on the sdram and usb resets, no word shown once the read side has seen an sdram reset, the trace read range staged four sdram_clk cycles and dropped on a usb reset | `rtl/core/trace_reader.sv`, specification section Trace reads |
| The status snapshot staged eight tx_clk cycles on the transmit side and dropped if the synchronized core state falls; the first preamble byte leaves 116 to 124 ns after the strobe | `rtl/core/status_transmit.sv`, specification section Status frames |
| The register port answers five core cycles after it captures the read data, in place of three; the command time is 120 `usb_clk` cycles (2.00 us) in the specification, the model, the testbench and the bench tools | `rtl/core/host_register_port.sv`, `scripts/command_time.py`, `model/`, `bench/`, specification section Command time |
| The lane trim's settled and pending flags reduced in groups of four pairs ahead of their flops, for the output path's lvds_sclk | `rtl/core/lane_trim.sv` |
| Reset skew parts status, register, framer, capture, stream and read request, with shared bench includes; the rewriter takes the netlists of the trace read path | `tests/unit/reset_skew/`, verification sections of the same names |
| Every row of `flow/reset_crossings.tsv` accepted, no open row | `flow/reset_crossings.tsv`, interface document section Reset crossings in the synthesized design |
| The strobe's mode at the pins: honoured two sclk cycles after its sampling edge, an applied mode at the pins two cycles later | specification section Output modes |
| The lane trim gating proofs may take 600 s | `tests/unit/trim_gating/*.sby` |

### Rebuilding every result

As for release 1.4 below. `make full` rebuilds every result from the
committed files, the 128-block place and route among them, and `make regress`
runs the random regression. The release figures come from `make full` and
`make regress` of commit 3025a0a in a fresh clone with an empty build folder
(`runs/release.md`). Later commits widen the sweeps of the status and
register parts of the reset skew test and change documents and run records.

## Release 1.5

Release 1.5 mends the reset crossings that release 1.4 left in the receive
ports and the lvds side, and adds a check that finds every such path. A reset
that asserts between two clock edges clears its flip-flops one at a time, and
a flip-flop outside that reset that samples them could take some bits cleared
and others not. The `rx[p]` reset could make a speed bridge commit a frame
with a cut length and read every later frame of the port from the wrong word,
a core reset could load a partly cleared code into a trim cell, and an lvds
reset could flip the strobe toggle or step the sequence count alone. The new
check lists 129 paths of the whole design: 50 accepted with their forms and 79
open in the trace, in the framer behind the output FIFO, in the status frame
snapshot and in the register port's answer. The documents also state five behaviours that they left open
and the decision word's count against the cutoff. The README gives what is
met and what is open, each figure with its commit and run record, and the
known issues. Release 1.4's figures stay as its own.

### Changes from release 1.4

| Change | Where |
|---|---|
| The MAC clears on `rx_clk` edges after two flip-flops for the port's own reset and the link-loss hold, and at once only with the core reset and the bridge | `rtl/core/rx_mac.sv`, `rtl/core/rx_port.sv`, `rtl/fpga/dlrx_top.sv`, specification sections Reset of one domain alone and Reset crossings |
| A trim load waits eight sclk cycles and is dropped if the synchronized core reset state falls, and the acknowledge waits for it | `rtl/core/lane_trim.sv`, specification section Lane trim |
| The strobe toggle and count, and each event count of the lvds domain, load from one flip-flop of their own; the framer takes the strobe's count from a registered next count | `rtl/core/strobe_decision.sv`, `rtl/core/strobe_event_sync.sv`, `rtl/core/output_path.sv` |
| The reset crossing check of the synthesized netlist and its list of forms, `make resets` in `make test` and before every place and route, with its flow checks | `flow/reset_crossings.py`, `flow/reset_crossings.tsv`, interface document section Reset crossings in the synthesized design |
| Reset skew tests of the receive port, the lane trim and the strobe decision on netlists whose asynchronous controls each have a delay of their own, each failing on release 1.4's RTL | `tests/unit/reset_skew/`, verification sections Receive reset skew, Lane trim reset skew and Strobe reset skew |
| The gating proof takes lane_trim with a stage of four cycles | `tests/unit/trim_gating/trim_gating_formal.sv`, verification section Lane trim gating |
| The model's nominal strobe take two sclk cycles later; `tx_reset_mid_frame` places its strobe two sclk cycles earlier | `model/dlrx_model/timing.py`, `tests/cases/tx_reset_mid_frame.json` |
| The decision word's count, the rank-0 write of zero, `SYMBOLS_SENT`, unaligned addresses, `FRAMES_OVERFLOW` and the one-sided reset of `dlrx_pulse_sync` stated | specification, `rtl/core/cells/dlrx_pulse_sync.sv` |

### Rebuilding every result

As for release 1.4 below. `make full` rebuilds every result from the
committed files, the 128-block place and route among them, and `make regress`
runs the random regression. The release figures come from `make full` and
`make regress` of commit 6c48708 in a fresh clone with an empty build folder,
and from the last four commands of `make release-sims` run by hand at 121d4d3,
which changes only the crossing check's own test (`runs/release.md`). `make
full` took 67 min 40 s. Every stage passed except `make ooc`, where the output
path missed its out-of-context target on two of four seeds, and `make
release-sims`, which stopped at the crossing check's own test until 121d4d3.
`make regress` passed 204 of 204 random cases in 13 min 28 s.

## Release 1.4

Release 1.4 adds a constrained-random regression at the top level and an
arrival-order case, closes the out-of-context miss of release 1.3 by
registering the framer's mode decision, shares one testbench build per
variant between the case runner and the bench tests, takes the reference
model's register addresses from the one register map, and places and routes
the 128-block grid again. The random seeds found two RTL faults, both fixed:
the acceptance flags of a port one cycle behind the symbol at a taken strobe,
and the speed bridge hiding a port's 1,024th frame. The grid stays at 136
blocks per layer, and the skew target between pairs stays open at the bound
before trimming. The README gives what is met and what is open, each figure
with its commit and run record, and the known issues. Release 1.3's figures
stay as its own.

### Changes from release 1.3

| Change | Where |
|---|---|
| The mode decision of framer_mode registered from the next values of the request, the settled reduction and the pending flag, with `codes_landing` left unregistered; lane_trim's moved flag from the settled reduction | `rtl/core/framer_mode.sv`, `rtl/core/lane_trim.sv`, verification section Lane trim gating |
| A twelfth broken copy of the gating proof, which takes the arrival flag into the registered decision | `tests/unit/trim_gating/run.sh` |
| A port's acceptance flags take their next values in the cycle of `strobe_taken`, so they move with the symbol context | `rtl/core/rx_link.sv` |
| The Gray codes of the speed bridge's length queue wrap at the queue's width; three new properties of the Gray proof and a broken copy | `rtl/core/rx_bridge.sv`, `tests/unit/bridge_gray/`, verification section Speed bridge Gray conversion |
| The asynchronous input of every lvds reset stage from one flip-flop on the oscillator, so that it keeps within an lvds_sclk period | `rtl/fpga/dlrx_top.sv`, specification section LVDS clocks |
| The random case generator, with its margins, reports and bins, and the model's per-recipe margin for header checks; two model fixes of the overlap counts | `model/dlrx_model/random_case.py`, `model/random_case.py`, `model/dlrx_model/receiver.py` |
| `make regress` over a seed list that names each seed's generator version, `make regress-ci` in `make test`, the testbench's bins of bank writes, queue-full stalls and bypasses, planted faults and probes, and the committed recipes of the seeds that failed | `scripts/regress.py`, `tests/regress/`, `tests/tb/tb_top.sv`, `tests/cases/random_*.json` |
| The arrival-order case, in `make test` | `model/dlrx_model/order_case.py`, `tests/tb/order_check.py` |
| One Verilator model per build variant shared between the case runner, the order case, the random seeds and the bench tests | `tests/tb/run_cases.py`, `Makefile` |
| The reference model takes every register address and field from the bench register map | `model/dlrx_model/register_map.py` |
| `make pnr-b128` in `make full` | `Makefile` |

### Rebuilding every result

As for release 1.3 below. `make full` rebuilds every result from the
committed files, the 128-block place and route among them, and `make regress`
runs the random regression. The release figures come from `make full` and
`make regress` of commit 904611e in a fresh clone with an empty build folder
(`runs/release.md`). Every stage passed: `make full` in 75 min 11 s and `make
regress` in 13 min 25 s, with 204 of 204 random cases.

## Release 1.3

Release 1.3 adds the bench tools: a host program that speaks to the design
through the USB FIFO bridge, on a board through libftdi and in simulation in
lock step with the top-level testbench, bench exports of the reference
model's cases, a check of a capture of the LVDS lanes against the expected
output, and a trace decoder. It also closes the lane trim cases that release
1.2 left open: `lvds` resets in a test mode, during a move and with a code
held, a miss in a test mode, a proof of the gating, and the four-state and
netlist runs with a trim. The grid stays at 136 blocks per layer, and the skew
target between pairs stays open at the bound before trimming. The README
gives what is met and what is open, each figure with its commit and run
record, and the known issues. Release 1.2's figures stay as its own.

### Changes from release 1.2

| Change | Where |
|---|---|
| The framer's mode control in a module of its own. A return to normal from a test mode waits until no code is pending, counting a code that has just landed, and opens the trims again for a code that lands after they closed; a code held across an `lvds` reset stays held. lane_trim takes the moves gate through a flop that the `lvds` reset does not clear | `rtl/core/framer_mode.sv`, `rtl/core/lane_trim.sv`, specification sections Output modes and Lane trim |
| SymbiYosys proof of the lane trim gating on lane_trim with the framer's own mode control and both versions of the delay cell, with broken copies, in every CI run | `tests/unit/trim_gating/`, verification section Lane trim gating |
| The reference model covers an `lvds` reset in a test mode, during a move and with a code held, counts a move in `lvds_sclk` edges, and models a strobe missed in a test mode; four new cases, one on the FPGA map | `model/dlrx_model/`, `tests/cases/` |
| The DELAYF model breaks its lane while it steps; the pin checks excuse a pair only inside its move window, which a check with the windows opened late shows | `rtl/sim/DELAYF.sv`, `tests/tb/` |
| The four-state and netlist runs take a case with a test mode and a trim, the unknown check allows an unknown only on a moving pair inside its window, and four planted unknowns give their required outcomes | `tests/tb/`, `tests/cases/lane_trim_one_interval.json` |
| Host program: registers and fields by name from one register map checked against the specification, counters, domain resets, the trim procedure, trace control and a streamed trace read; libftdi board transport and a lock-step pipe to the testbench | `bench/dlrx_bench/`, `tests/tb/host_pipe.sv`, `doc/bench_guide.rst` |
| Bench exports of the model's cases and their replay from the exported files | `model/dlrx_model/export.py`, `model/export_case.py`, `tests/bench/export/` |
| Output check of a lane capture, and the testbench's lane capture | `bench/dlrx_bench/output_check.py`, `tests/tb/lane_capture.sv` |
| Trace decoder, and a log of the trace read bytes at the USB pins | `bench/dlrx_bench/trace.py`, `tests/tb/usb_bridge_model.sv` |
| The bench file formats | `doc/interface.rst`, Bench files |
| Tests of the bench tools in a third lane of `make test`, and independent tests written from the documents | `tests/bench/`, `Makefile` |
| `make full` runs every stage even after one before it failed | `Makefile` |

### Rebuilding every result

As for release 1.2 below. `make full` rebuilds every result from the
committed files, and `make bench` runs the bench tests alone. The release
figures come from `make full` of commit bc39837 in a fresh clone with an
empty build folder (`runs/release.md`). Every stage passed except `make ooc`,
in which the output path missed its out-of-context target on one seed of
four (README, Open).

## Release 1.2

Release 1.2 adds what a board needs to measure the LVDS pairs against each
other: test patterns on every lane and an output delay per pair that the host
trims. Normal output is unchanged, and the grid stays at 136 blocks per layer.
The skew target between pairs stays open at the bound before trimming until
such a measurement exists. The README gives what is met and what is open, each
figure with its commit and run record, and the known issues. Release 1.1's
figures stay as its own.

### Changes from release 1.1

| Change | Where |
|---|---|
| Output modes: normal, idle words, a clock pattern and PRBS7 on every data and frame lane, applied by the framer at a word boundary with no symbol in flight; strobes honoured outside normal mode are read out, discarded and counted in `STROBES_NOT_NORMAL` | `rtl/core/framer_lvds.sv`, specification sections Output modes and Registers |
| Lane trim: a code per pair for all fourteen pairs, held while the applied mode is normal, carried to `lvds_sclk` and back by handshakes that only the board reset clears; `OUTPUT_MODE`, `LANE_STATUS` and `TRIM[0..13]` | `rtl/core/lane_trim.sv`, `rtl/core/reg_block.sv`, specification section Lane trim |
| An output delay cell per pair between the ODDRX2F and the LVDS buffer: a chip model that breaks its lane while it settles, and an FPGA map that steps a DELAYF with its own sequencer on `lvds_sclk` | `rtl/core/cells/dlrx_lane_delay.sv`, `rtl/fpga/map/dlrx_lane_delay.sv`, `rtl/sim/DELAYF.sv`, `rtl/fpga/dlrx_top.sv` |
| The pin check fails a seed in which an LVDS pair lacks its output delay in its IOLOGIC | `flow/io_timing.py`, `tests/flow_checks/` |
| The board procedure and acceptance bound of the trim in the LVDS budget | `doc/interface.rst`, LVDS lane trim |
| Formal proof that the speed bridge's two-step Gray conversion equals the one-step conversion at both pointer widths, with four broken copies, in every CI run | `tests/unit/bridge_gray/` |
| Pin-level checkers of PRBS7, the clock pattern and idle words; eight cases of mode changes, discarded symbols, trims and resets, one of them on the DELAYF map; a unit test of the delay cell and its sequencer; crossing test variants of the new handshakes; planted fault F04 | `tests/` |

### Rebuilding every result

As for release 1.1 below. The release figures come from `make full` of
commit 261ae2a in a fresh clone with an empty build folder
(`runs/release.md`).

## Release 1.1

Release 1.1 is the widened grid: 136 blocks (1,632 REs) per layer, 6,528 REs
per symbol on the twelve LVDS lanes, as the product. 136 is the default grid
size of every build target. The README gives what is met and what is open at
136 blocks, each figure with its commit and run record, and the known issues.
Release 1.0 stays as it was for 128 blocks, and 128 remains a legal
`BLOCKS` value.

### Changes from release 1.0

| Change | Where |
|---|---|
| `BLOCKS ?= 136` in every target; lint of the core at 128 and 136 | `Makefile` |
| The speed bridge converts its Gray read pointers in two registered steps of one LUT each, instead of a parity chain that synthesis made nine LUTs deep | `rtl/core/rx_bridge.sv` |
| The output FIFO's block RAMs read on every `lvds_sclk` cycle and only their output registers take the fetch, so the fetch decision no longer drives the RAM enables | `rtl/core/cells/dlrx_async_fifo.sv` |
| The floorplan takes the grid size and gives the output FIFO release 1.0's block RAM sites at both sizes; synthesis records the size beside the netlist, and place and route reads it and names the commit when it starts | `flow/floorplan.py`, `flow/synth.sh`, `flow/pnr.sh` |
| Out-of-context runs at the build's grid size, for a list of units | `flow/ooc_all.sh` |
| The case generator, the case runner, the four-state run and the netlist run take the grid size from the build and print it; a recipe that keeps its own size says so in its name (`smoke_b128`, `cutoff_edges_b128`, `re85_re1536_b136`) | `model/`, `tests/tb/`, `tests/cases/` |
| Grid-end sections of the cutoff and malformed cases follow the grid size | `tests/cases/` |
| The testbench counts REs decoded per symbol, reads `STORE_OVERRUN` and measures each port's `RX_DV` occupancy; `flow/rate_summary.py` fails a line-rate case on a wrong size, RE count, latency, overrun or any drop | `tests/tb/`, `flow/rate_summary.py` |
| `trace_rate_one_block` runs 31 symbols like the rest of the line-rate set | `tests/cases/` |

### Rebuilding every result

As for release 1.0 below, with `BLOCKS` 136 by default. `make pnr BLOCKS=128`
builds the 128-block grid with release 1.0's placement constraints. The
release figures come from `make full` of commit 52cdfe0, which passed whole
in a fresh clone with an empty build folder (`runs/release.md`).

## Release 1.0

Release 1.0 is the downlink U-plane receiver at full size on the LFE5U-85F,
speed grade 8, CABGA381, with every unit of the requirements, at 128 blocks
per layer. The README gives what is met and what is open, each figure with its
commit and run record, and the known issues.

### Contents

| Part | Where |
|---|---|
| Core RTL: four receive ports with speed bridges, four section parsers and mask expanders, four decompressors with layer gain, the merge store, grid readout with phase compensation and LVDS framing, trace capture and store, SDRAM controller, trace reader, host bridge with register block and counters, MDIO master, status transmitters | `rtl/core/` |
| Chip cells (memories, synchronizers, reset stages, clock gate, clock divider, clock monitor, pad registers) with their FPGA maps | `rtl/core/cells/`, `rtl/fpga/map/` |
| FPGA top level (pads, DDR and gearing cells, input delays, PLL, edge clock bridge, reset controller) and models of the FPGA cells | `rtl/fpga/`, `rtl/sim/` |
| Pin and bank plan, and the constraints it writes | `scripts/pin_plan.py`, `constraints/dlrx.lpf`, `doc/pin_plan.rst` |
| Synthesis, place and route, floorplan, crossing check, pin timing, summaries | `flow/` |
| Reference model, case recipes and case generator | `model/`, `tests/cases/` |
| Top-level testbench, unit tests, formal check of the SDRAM controller's ready flags, planted faults, flow checks | `tests/` |
| Murphi models of the buffer life cycle and the bank pipeline | `model/murphi/` |
| Specification, interface, pin plan, design review, verification, protocol models | `doc/` |
| Run records, pin timing, placement picture | `runs/` |

No bitstream, netlist or log is part of the release. `make pnr` writes the
bitstream of each seed that meets every check to
`build/pnr/seedN/dlrx_top.bit`.

### Rebuilding every result

Every result comes from the checkout and the tools of the machine image:
Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1 and ecppack, Verilator
5.046, Icarus Verilog 13, SymbiYosys 0.68 with Yices 2.7, Python 3 with
pytest, and rumur (Debian package `rumur`) for the protocol models. Make `build/` a folder or a link to an
empty folder, then run:

| Command | Result | Record |
|---|---|---|
| `make test PYTHON=/usr/bin/python3` | Continuous integration: lint, unit tests with the formal check, model tests, pin check, 36 short cases, synthesis, pack, planted faults, flow checks | `runs/ci_time.md`, `runs/simulation.md`, `runs/faults.md` |
| `make model` | Both Murphi models and their planted faults | `runs/protocol_models.md` |
| `make ooc` | Out-of-context timing of 13 units on four seeds | `runs/ooc.md` |
| `make pnr` | Whole design on seeds 1 to 4, release seed 1: clocks, hold, crossings, pin timing, bitstream, placement picture | `runs/pnr_whole_design.md`, `runs/pin_timing.md` |
| `make full PYTHON=/usr/bin/python3` | All of the above, then the line-rate cases, the crossing check's own test, coverage, the four-state run and the netlist run | `runs/release.md` |

`make full` stops at the first part that fails. The release figures come from
`make full` of commit 3be62e2, which passed whole in a fresh clone with an
empty build folder. `runs/release.md` records it with the earlier release
runs.
