# Release notes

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
