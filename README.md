# Downlink U-plane receiver

This is the pre-silicon prototype of the radio unit's downlink U-plane receiver
on an LFE5U-85F (speed grade 8, CABGA381). Four distributed units send sections
over four RGMII ports. Each port's sections are parsed, expanded, given their
layer gain and merged by priority into one grid of four layers of 1,536 REs per
symbol, which leaves on twelve LVDS lanes at 600 Mb/s, one symbol per external
strobe.

Each port also sends its DU one status frame per symbol. The trace captures
one port's sections and the merge decisions into a 256 Mbit SDR SDRAM, and a
USB FIFO bridge carries the register bus, the trace readout and the MDIO
commands for the four PHYs.

The core in `rtl/core/` is chip RTL in SystemVerilog. It contains no FPGA
primitive. Memories, the clock gate of the trace capture and the LVDS output
divider go through the cells in `rtl/core/cells/`, each with a chip model that
lint and simulation use, and synthesis reads the FPGA maps of
`rtl/fpga/map/` in their place (`flow/sources.sh`). `rtl/fpga/dlrx_top.sv`
adds the pads, the input delays and DDR cells, the PLL, the edge clock bridge
with its restart sequence, and the reset controller. `rtl/sim/` holds the
project's own models of the FPGA primitives. Blocks per layer is the top-level
parameter `BLOCKS` (128, or 136 for the widened grid).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Section format, arithmetic, merge rule, bank map, timing, LVDS output, registers, host protocol, trace, resets, crossings, rates |
| `doc/interface.rst` | Pins, clock domains and the timing budget of each external interface |
| `doc/pin_plan.rst` | Pin and bank plan, derived from the Trellis database by `scripts/pin_plan.py` |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the cases that cover them |
| `doc/protocol_models.rst` | The two Murphi models and their counterexamples |
| `doc/verification.rst` | Testbench, cases and coverage |
| `runs/` | Figures and records of the runs that decided something, with a placement picture |
| `RELEASE_NOTES.md` | What release 1.0 contains and how to rebuild every result |

## Building and testing

The tools are those of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3
with pytest, SymbiYosys 0.68 with Yices 2.7 for the formal check of the SDRAM
controller, and rumur for the protocol models.

The test command, which continuous integration runs through `.ci/run`, is:

    make test

It lints the core at 128 and 136 blocks and the FPGA top level, runs the unit
tests, the reference model's tests, the pin check and its planted bad pins, the
short top-level cases in Verilator, synthesizes the whole design with
`synth_ecp5`, packs it for the device with the committed constraints, plants
the three faults of `tests/faults/faults.tsv` in copies of the design, failing
unless each is caught, and feeds the flow checks bad inputs
(`tests/flow_checks`). It runs every step even after a failure and ends with
the count of steps passed and failed.

The steps run in two lanes side by side. One lane makes lint, the model tests,
the pin check, the flow checks, synthesis and pack in turn on one core. The
other makes the unit tests, the short cases and the planted faults, and starts
at most `JOBS` - 1 processes at once. `JOBS` is 8 unless you set it (for
example `make test JOBS=4`), so continuous integration expects 8 cores that no
other work is using. The unit tests' own Verilator builds ask for every core
that they see while they compile, and are not held to `JOBS`. Each step's
log is printed whole when the step ends, with its wall and processor time, and
is kept in `build/test/`. In the fresh clone of the release run, `make test`
took 8 min 21 s (`runs/ci_time.md`).

Release runs are outside continuous integration:

| Target | What it runs |
|---|---|
| `make model` | Both Murphi models and their planted faults |
| `make ooc` | Out-of-context timing of every unit on four seeds |
| `make pnr` | Place and route of the whole design on seeds 1 to 4 side by side, crossing check, pin timing (`flow/io_timing.py`), bitstream, summary and placement picture; passes when every seed reports and the release seed (`RELEASE_SEED`, 1) and at least one other meet every clock, hold, crossing and pin check and pack a bitstream |
| `make full` | Everything above, the line-rate cases, the crossing check's own test, coverage, the four-state run and the netlist run |

Build products go to `build/`, which may be a link to a cache folder.

## Status

This is release 1.0. Its figures come from the release run, `make full` of
commit 3be62e2, which passed whole in a fresh clone with an empty build
folder (`runs/release.md`), unless a row names another run. Later commits
change documents only. `RELEASE_NOTES.md` lists what the release contains and
how to rebuild every result.

### Met

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout and LVDS framer, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 57,071 of 83,640 TRELLIS_COMB, 24,762 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | `runs/pnr_whole_design.md`, run 16, seed 3 |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 63.5 MHz, lvds_sclk 183.2, sdram_clk_pll 137.8, usb_clk 71.5, rx_clk 146.7 to 198.8, osc_clk 180.3; the least margin on any seed is lvds_sclk at 161.0 MHz against 150 on seed 4) | `runs/pnr_whole_design.md`, run 16 |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, run 16 |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | run 16 |
| Clock crossings in the routed design | 1,292 endpoints in 26 crossings, each synchronized and within its bound, on every seed | run 16 |
| Every pin on its I/O register and input delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, checked in the routed netlist of every seed | `flow/io_timing.py`, run 16; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed, the rest marked assumed; LVDS pair-to-pair skew within a quarter bit, SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, run 16, seed 1 |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases, every register access through the USB pins | 36 of 36 pass, every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.000 us against 1.95 us) | release run, `make test` |
| Line rate, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law and short sections: no drop of an in-spec section, 6,144 REs out per symbol, latency 760 sclk cycles on every symbol | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 50.04 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.5% of rtl/core (2,522 of 2,560 lines) over the short set (target 90%), host bridge 97.7% | `runs/simulation.md`, release run |
| Four-state run | No unknown pin in 70 us after reset, 31 host commands through the USB pins (Icarus) | `runs/simulation.md`, release run |
| Netlist smoke run | The smoke case passes on the synthesized netlist, 101 counters and 51 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 3 of 3 caught (two in the RTL, one in the LPF) | `runs/faults.md`, release run and every CI run |
| Out-of-context timing, every unit a third above its clock | 52 runs of 13 units on four seeds all met, tightest the output path's lvds_sclk at 214.6 MHz against 200 and the merge store at 74.5 MHz against 67; the SDRAM controller at 171.7 to 179.3 MHz against 133 | `runs/ooc.md`, release run |
| Continuous integration within 20 minutes | `make test` passes 9 of 9 steps in 8 min 21 s in the release run's fresh clone, and took 9 min 45 s in that of 30f3823 on a machine that ran nothing else; `.ci/run` passed on a clean clone with an empty HOME in 10 min 9 s at a load average of 16 to 39 (commit 2f7cfd8) | `runs/ci_time.md` |

### Open

| Target | Best figure | Cause |
|---|---|---|
| The widened grid, 136 blocks per layer, closing again | Placed and routed on seeds 1 and 2 of 58e8228 (run 15): seed 2 meets every clock with no hold violation and packs a bitstream, seed 1 misses lvds_sclk at 148.9 MHz; the short case `re85_re1536_b136` passes in every CI run | The output FIFO's fetch enable reaches block RAMs in two rows, because two of its eight floorplan sites lie in row Y46 and six in Y22. With all eight in row Y22 both seeds of the widened grid met every clock, but the 128-block release seed then missed rx_clk[0] at 120.5 MHz in the speed bridge, so that floorplan is not taken (run 17). No line-rate case runs at 136 blocks |

## Known issues

The first is the open target above.

1. The widened grid of 136 blocks per layer does not close on every seed.
   Seed 2 of run 15 meets every clock and packs a bitstream, seed 1 misses
   lvds_sclk at 148.9 MHz through the output FIFO's fetch enable, because
   the floorplan puts two of that FIFO's block RAMs in another row. A
   floorplan with all eight in one row closed both seeds but is not taken,
   see the next item. Only the short case `re85_re1536_b136` runs at that
   size, and no line-rate case.
2. The speed bridge of each receive port converts the Gray read pointer in
   six LUT levels before a carry chain. It met rx_clk on every seed of run
   16, but in run 17 a changed floorplan put it at 120.5 MHz on seed 1 of the
   128-block grid (8.30 ns with 6.10 ns of routing).
3. Verilator runs of the top level take the FPGA map of the clock gate, a
   clock enable on the free clock, instead of its chip model. Verilator
   orders a clock that logic derives after the updates of its source clock,
   so the flops behind the chip model took the new values of their inputs
   (the trace lost 20 of 33 records in `trace_outcomes`). The chip model runs
   in the trace and cell unit tests (Verilator and Icarus) and in the
   four-state run.
4. Streaming one byte on every edge at which the bridge takes one rests on an
   assumed property of the bridge part: once `usb_txe_n` is high at an edge,
   it stays high at the next (specification, section Host interface). The
   bridge model makes only such stretches and checks them at its pins. A
   bridge that breaks the property sets `STATUS` bit 9, and trailer bit 1
   when the fault falls before about the last 16 bytes of a stream.
5. The command time of 1.95 us (117 `usb_clk` cycles) and the 533 ns that the
   model allows each trace word assume that the bridge holds `usb_rxf_n` and
   `usb_txe_n` high for at most 6 cycles at a time with at least 2 low cycles
   between, the limits of the testbench's bridge model. A real bridge can
   hold `usb_txe_n` high for longer. Under those limits a stream is no faster
   in the worst case than 32 cycles a word, so the trace cases allow 5.3
   times a stream at the full rate. A `DOMAIN_RESET` write may hold the bus
   for the whole command time while its pulse ends up to 1.84 us after it is
   sent, so the first command after a written `sdram` reset goes 120 ns after
   the release, close to the least that the model accepts.
6. Three resets of the cases still force a reset request in the testbench:
   the 2.2 us `tx` reset of `tx_reset_mid_frame` and the 80 us `sdram` reset
   of `sdram_reset_mid_read`, because a `DOMAIN_RESET` pulse lasts 64 core
   cycles, and the `core` reset of `host_commands`, which a command must be in
   flight to meet, while a `DOMAIN_RESET` write holds the bus until its pulse
   has started. After a `core` or `sdram` reset the access in the first cycle
   is a command offered to the USB pins, which reaches the logic behind the
   reset some cycles later.
7. `flow/floorplan.py` hands the global buffers to nextpnr in the order that
   nextpnr-ecp5 0.11.1 serves them, and moves the PLL input back to the
   oscillator pad. This depends on that version's global router. The summary
   of `make pnr` fails a seed whose buffers are not all on global networks,
   so a change of behaviour shows as a failure.
8. Most pin budget terms rest on figures marked assumed in
   `doc/interface.rst`. nextpnr-ecp5 0.11.1 has no delay for the pad buffers,
   the clock-to-out of an output register, the input delay, the PLL or the
   edge clock cells, and none on the global network, so its routed figures
   replace only the routing between pads, I/O registers and clock cells. The
   LVDS skew budget, the SDRAM read capture edge and the USB and RGMII
   budgets therefore still depend on data-sheet and board figures.
9. Hold is checked by nextpnr's single timing corner only.
10. `trace_fifo_overflow` fills the capture FIFO by forcing the SDRAM
   controller's write choice in the testbench. The forced expression repeats
   the controller's own arbiter and must follow it if that changes.
11. The decision word's cycle count is checked within the window that the
    model can predict, not to the cycle, and 9 short cases and every line-rate
    case check status frame counts within ranges where a header check can fall
    on either side of a strobe.
12. The RGMII transmit monitor crashes Icarus when it is built with the
    design, so the four-state run leaves it out. Icarus cannot parse the RTL's
    SystemVerilog, so the four-state run simulates the plain Verilog that
    Yosys writes from it, and it deposits the PLL model's counters at time
    zero, because in four-state simulation they start unknown and the model
    never locks.
13. The guard time T_GUARD is proved only under three assumptions about the
    parser and expander, which the parser's unit test measures (specification,
    section Guard time). Every case checks STORE_OVERRUN as zero.
14. A counter read can miss the last 256 core cycles of events, because
    counters are flushed from pending counts into a block RAM.
15. The merge store takes 14,084 LUT4 out of context against the
    requirements' estimate of 9,000, mostly in the two-way choice into each of
    the 64 queues, and the trace capture about 3,400 LUT4 and 590 carry cells.
    The design was neither padded nor cut to meet the estimates.
16. The pin directions table of `doc/pin_plan.rst` is written by hand;
    `scripts/pin_plan.py --check` compares every other table of that page with
    the plan.
17. `flow/pnr.sh` names the commit of its pin timing report with `git
    describe` after routing, so a commit made in the same checkout during a
    run is named instead of the one that was routed (run 14).
