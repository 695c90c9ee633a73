# Release notes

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
