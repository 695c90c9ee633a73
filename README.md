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

## Building and testing

The tools are those of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3
with pytest, and rumur for the protocol models.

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
is kept in `build/test/`. On a machine that runs nothing else, `make test`
should take about 7 minutes, set by synthesis on its one core. That figure is
estimated from the processor times of the clean-clone run in
`runs/ci_time.md`.

Release runs are outside continuous integration:

| Target | What it runs |
|---|---|
| `make model` | Both Murphi models and their planted faults |
| `make ooc` | Out-of-context timing of every unit on four seeds |
| `make pnr` | Place and route of the whole design on four seeds side by side, crossing check, pin timing (`flow/io_timing.py`), bitstream, summary; fails if any seed fails |
| `make full` | Everything above, the line-rate cases, the crossing check's own test, coverage, the four-state run and the netlist run |

Build products go to `build/`, which may be a link to a cache folder.

## Status

Every figure names the commit and the run record in `runs/` that it comes
from. Place and route figures are in `runs/pnr_whole_design.md`.

### Met

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout and LVDS framer, trace capture and store, SDRAM controller, host bridge with register bus and counters, MDIO master; 56,832 of 83,640 TRELLIS_COMB, 24,575 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | `runs/pnr_whole_design.md`, run 8, commit 8cd9153 |
| Widened grid builds | 136 blocks per layer with every unit synthesizes and packs: 57,129 of 83,640 TRELLIS_COMB, 24,624 flip-flops | `flow/synth.sh` and `flow/pack.sh` with BLOCKS=136, commit 8cd9153 |
| Every pin has its site and standard | 153 pins, LVDS on 14 true pairs in banks 2 and 3, 69 of 70 pins at 3.3 V | `make pins`, every CI run |
| Every clock and hold in the whole design | Met with no hold violation on seed 2 with the floorplan (lvds_sclk 186.5 MHz, sdram_clk 122.8, core_clk 67.9), seed 2 of 8cd9153 (173.7) and seed 4 of fe9ed4c (160.4); see Open for the other seeds | `runs/pnr_whole_design.md`, runs 7 to 9 |
| Bitstream from a routed design | Packed by `flow/pnr.sh` from seed 4 of fe9ed4c, seed 2 of 8cd9153 and seed 2 with the floorplan, each after every clock, hold and crossing passed (not committed) | `runs/pnr_whole_design.md`, runs 7 to 9 |
| Clock crossings in the routed design | 1,234 endpoints in 25 crossings, each synchronized and within its bound, 53 dual-clock block RAMs; tightest the raw lvds reset into the local stages, 5.71 ns against 13.3 ns. Passed on every seed that finished in runs 7 and 8 | `runs/pnr_whole_design.md`, run 8, seed 2, commit 8cd9153 |
| Short top-level cases, every register access through the USB pins | 36 of 36 pass: every RE, header field and latency, every status frame on the RGMII transmit pins, every counter and register, MDIO frames, trace words and host responses | `runs/simulation.md`, commit 8cd9153 |
| Every domain reset with a `DOMAIN_RESET` bit written through it in a case, in mid-traffic, with an access in the first cycle after it; the `usb` domain reset alone by a stop of `usb_clkout` | 36 of 36 short cases pass; `usb` reset 154 ns after the last clock edge and released 158 ns after the restart (limits 180 and 200 ns) | `runs/simulation.md`, commits b4f3c49 and 5d943a6, and their merge into b5facc0 with the command time |
| Line rate, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law and short sections: no drop of an in-spec section, 6,144 REs out per symbol, latency 760 sclk cycles on every symbol | `runs/rate_runs.md`, commit fe9ed4c |
| Trace at line rate with a trace read running (design review R5) | One-block sections on the traced port for 20 symbols, 3,000 words read back while the capture runs: every word as the model gives it, no record dropped | `runs/rate_runs.md`, commit fe9ed4c with the recipe of 8cd9153 |
| Trace read rate through the USB pins | One byte on every edge at which the bridge takes one: 4,004 stream bytes in 4,004 edges without stretches of `usb_txe_n` (host unit test), and 3,000 words at 49.7 MB/s with the bridge model's stretches while the capture runs at line rate (`trace_rate_one_block`) | c3bf44c |
| Forced capture FIFO overflow | 169 whole records dropped and counted, 589 whole records kept in order, none partly written | `runs/simulation.md`, case `trace_fifo_overflow`, commit 8cd9153 |
| Line coverage of the RTL | 98.0% of rtl/core over the short set (target 90%); host bridge 93.0%, SDRAM controller 96.9%, trace capture 98.5%, trace store and trace reader 100% | `runs/simulation.md`, commit 8cd9153 |
| Four-state run | No unknown pin in 70 us after reset, 28 host commands through the USB pins (Icarus) | `runs/simulation.md`, commit 8cd9153 |
| Netlist smoke run | The smoke case passes on the synthesized netlist, with a gain and a phase other than unity written and 101 counters read through the USB pins | `runs/simulation.md`, commit 8cd9153 |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, commit 8d3c640 |
| Planted faults | 3 of 3 caught (two in the RTL, one in the LPF) | `runs/faults.md`, commit fe9ed4c and every CI run |
| Out-of-context timing, every unit a third above its clock | Every unit and clock on four seeds; tightest merge_store 74.5 MHz against 67, trace_store 161.1 MHz against 133 (after ba99e4d) | `runs/ooc.md`, `make ooc` on commit fe9ed4c |
| Continuous integration within 20 minutes | `.ci/run` passes on a clean clone with an empty HOME: 9 of 9 steps in 10 min 9 s at a load average of 16 to 39 on 15 cores (18 min 44 s at bbdce03 under a lighter load); about 7 minutes expected on a machine that runs nothing else | `runs/ci_time.md`, commit 2f7cfd8 |

### Open

| Target | Best figure | Cause |
|---|---|---|
| Every pin on its I/O register and input delay, in the routed design | Run 9, seed 2: the 13 USB pins sit on fabric registers, and the 20 RGMII receive inputs have zero delay taps where mode SCLK_CENTERED asks for 39; every other RGMII, LVDS and SDRAM pin sits on its I/O registers | The host bridge was written with fabric registers (known issue 2). The DELAYG declaration gives DEL_VALUE a default of 0, which nextpnr takes in place of the mode (known issue 20). `flow/io_timing.py` fails the seed on both |
| Every clock on the committed seed (seed 1) and on at least one other, all four seeds reported | Seed 1 missed lvds_sclk at 125.2 MHz (8cd9153); seed 2 met (173.7); seeds 3 and 4 were stopped unfinished (75 and 25 minutes of routing) at that commit. At fe9ed4c seed 4 met, seed 2 missed at 148.9 MHz and seeds 1 and 3 were stopped | Both misses are the output FIFO's fetch enable into one of its eight block RAMs, which the placer had put at the left of the device (X13, X60). The floorplan of `flow/floorplan.py` keeps those block RAMs at the right. With it seed 2 met every clock (run 9, lvds_sclk 186.5 MHz); seed 1 was still routing when this status was written, so the committed seed has no result with the floorplan |

## Known issues

1. Verilator runs of the top level take the FPGA map of the clock gate, a
   clock enable on the free clock, instead of its chip model. Verilator
   orders a clock that logic derives after the updates of its source clock,
   so the flops behind the chip model took the new values of their inputs
   (the trace lost 20 of 33 records in `trace_outcomes`). The chip model runs
   in the trace and cell unit tests (Verilator and Icarus) and in the
   four-state run.
2. The USB pins sit on the I/O registers of their IOLOGIC, with the zero-hold
   delay on the inputs, which `runs/usb_io_registers.md` shows for the host
   bridge placed and routed alone with the committed pin sites. The whole
   design has not yet been placed and routed with them. `usb_txe_n` moved
   from T3, whose tile has no I/O registers in the Trellis database, to B6.
3. A trace read streams one byte on every `usb_clk` edge at which the bridge
   takes one, at most 60 MB/s, so reading a full SDRAM takes at least 0.56 s.
   This rests on the assumed property that `usb_txe_n`, once high, stays high
   at the next edge (specification, section Host interface). The bridge
   model makes only such stretches, and the RTL reports a bridge that breaks
   the property in `STATUS` bit 9 and in the trace trailer.
4. The SDRAM read capture edge rests mostly on assumed figures. nextpnr gives
   only 0.15 ns of the 4.65 ns round trip (run 9, seed 2), and nothing for the
   ODDRX1F, the buffers or the clock network. The rising edge then keeps
   3.95 ns of setup and 1.65 ns of hold margin. The testbench adds 4.5 ns.
5. `trace_fifo_overflow` fills the capture FIFO by forcing the SDRAM
   controller's write choice in the testbench. The forced expression repeats
   the controller's own arbiter and must follow it if that changes.
6. The decision word's cycle count is checked within the window that the
   model can predict, not to the cycle, and 9 short cases and every line-rate
   case check status frame counts within ranges where a header check can fall
   on either side of a strobe.
7. The RGMII transmit monitor crashes Icarus when it is built with the
   design, so the four-state run leaves it out.
8. The guard time T_GUARD is proved only under three assumptions about the
   parser and expander, which the parser's unit test measures (specification,
   section Guard time). Every case checks STORE_OVERRUN as zero.
9. The four-state run deposits the PLL model's counters at time zero, because
   in four-state simulation they start unknown and the model never locks.
10. Hold is checked by nextpnr's single timing corner only.
11. The line-rate cases run at 128 blocks per layer only. At 136 blocks only the
    short case `re85_re1536_b136` runs.
12. The LVDS pair-to-pair skew budget (360 ps against 417 ps), the RGMII
    budgets and the SDRAM and USB budgets rest on figures marked assumed in
    `doc/interface.rst`. nextpnr has no delay for the pad buffers, the
    clock-to-out of an output register, the input delay, the PLL or the edge
    clock cells, and none on the global network, so its routed figures (0 ps
    between the LVDS pairs in run 9, seed 2) replace none of them.
13. A counter read can miss the last 256 core cycles of events, because
    counters are flushed from pending counts into a block RAM.
14. Icarus cannot parse the RTL's SystemVerilog, so the four-state run
    simulates the plain Verilog that Yosys writes from it.
15. The merge store takes 14,084 LUT4 out of context against the requirements'
    estimate of 9,000, mostly in the two-way choice into each of the 64
    queues, and the trace capture about 3,400 LUT4 and 590 carry cells, of
    which 1,100 LUT4 are the four section trackers. The design was neither
    padded nor cut to meet the estimates.
16. Three resets of the cases still force a reset request in the testbench:
    the 2.2 us `tx` reset of `tx_reset_mid_frame` and the 40 us `sdram` reset
    of `sdram_reset_mid_read`, because no register makes a reset longer than
    the 64 core cycles of a `DOMAIN_RESET` pulse, and the `core` reset of
    `host_commands`, which a command must be in flight to meet, while a
    `DOMAIN_RESET` write holds the bus until its own pulse has started.
    Every other domain reset of the cases is
    a `DOMAIN_RESET` write through the USB pins, or for the `usb` domain a stop
    of `usb_clkout`. After a `core` or `sdram` reset the access in the first
    cycle is a command offered to the USB pins, which reaches the logic behind
    the reset some cycles later.
17. The whole-design routes are slow and uneven on this machine. Router1
    spent over 50 minutes on seeds 1 and 3 of fe9ed4c with under 11% of the
    arcs routed, and 25 minutes on seed 4 of 8cd9153 with about 5%, and
    those runs were stopped, while other seeds routed in 30 to 80 minutes. The routes ran
    beside simulations, so their times are not a measure of the design alone.
18. The command time of 1.95 us (specification, section Command time), which
    the model keeps between host commands and the testbench checks on every
    register command, and the model's 533 ns for each word of a trace read,
    assume that the bridge holds `usb_rxf_n` and `usb_txe_n` high for at most
    6 cycles at a time with at least 2 low cycles between, the limits of the
    testbench's bridge model. A real bridge can hold `usb_txe_n` high for
    longer. Under those limits a stream of one byte an edge is no faster in
    the worst case than one of a byte every two edges, 32 cycles a word: a
    stretch of 6 cycles and 2 low cycles move one byte, because the device
    presents no byte right behind one that met `usb_txe_n` high at the edge
    before. The trace cases therefore allow 5.3 times the time of a stream at
    the full rate, `trace_fifo_overflow` runs for 3.1 ms, and
    `trace_rate_one_block` reads 1,000 words instead of 3,000 so that its read
    ends before the capture stops. The rate set has not been run since. A `DOMAIN_RESET` write
    may hold the bus for the whole command time, while its own pulse can end
    1.84 us after it is sent. The model therefore lets the read after a
    written `core` reset wait for the write, and the trace read that
    `sdram_reset_mid_capture` places after its written `sdram` reset goes
    110 ns after the release, the least that the model accepts. A longer
    command time would refuse that case, unless the model gives a placed
    command, which sees no stretch of `usb_rxf_n`, a shorter time of its own.
