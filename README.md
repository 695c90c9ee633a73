# Downlink U-plane receiver

This is the pre-silicon prototype of the radio unit's downlink U-plane receiver
on an LFE5U-85F (speed grade 8, CABGA381). Four distributed units send sections
over four RGMII ports. Each port's sections are parsed, expanded, given their
layer gain and merged by priority into one grid of four layers of 1,632 REs (136 blocks) per
symbol, which leaves on twelve LVDS lanes at 600 Mb/s, one symbol per external
strobe. For the board, the lanes can also send idle words, a clock pattern or
PRBS7, and each of the fourteen pairs passes through an output delay that the
host trims.

Each port also sends its DU one status frame per symbol. The trace captures
one port's sections and the merge decisions into a 256 Mbit SDR SDRAM, and a
USB FIFO bridge carries the register bus, the trace readout and the MDIO
commands for the four PHYs.

The bench tools in `bench/` drive the design on a board or in its top-level
simulation through the same USB bytes: a host program with a libftdi
transport and a lock-step pipe to the Verilator testbench, a check of a
capture of the LVDS lanes against the reference model's expected output, and
a trace decoder. The reference model exports a case for a bench as pcaps,
a strobe schedule, a register script and the expected output
(`doc/bench_guide.rst`).

The design is checked at its pins against the reference model by directed
cases, by a constrained-random regression whose generator draws a whole case
from one seed, and by an arrival-order case that sends one symbol's sections
in six orders and compares the lanes bit for bit (`doc/verification.rst`).

The core in `rtl/core/` is chip RTL in SystemVerilog. It contains no FPGA
primitive. Memories, the clock gate of the trace capture and the LVDS output
divider go through the cells in `rtl/core/cells/`, each with a chip model that
lint and simulation use, and synthesis reads the FPGA maps of
`rtl/fpga/map/` in their place (`flow/sources.sh`). `rtl/fpga/dlrx_top.sv`
adds the pads, the input delays and DDR cells, the PLL, the edge clock bridge
with its restart sequence, and the reset controller. `rtl/sim/` holds the
project's own models of the FPGA primitives. Blocks per layer is the top-level
parameter `BLOCKS`. The product is the widened grid of 136 blocks, the default
of every build target. 128 blocks, the grid of release 1.0, stays a legal
value: `make pnr BLOCKS=128` builds it with release 1.0's placement
constraints, since the floorplan gives the output FIFO the same block RAM sites
at both sizes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Section format, arithmetic, merge rule, bank map, timing, LVDS output, registers, host protocol, trace, resets, crossings, rates |
| `doc/interface.rst` | Pins, clock domains and the timing budget of each external interface |
| `doc/pin_plan.rst` | Pin and bank plan, derived from the Trellis database by `scripts/pin_plan.py` |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the cases that cover them |
| `doc/protocol_models.rst` | The two Murphi models and their counterexamples |
| `doc/verification.rst` | Testbench, cases, proofs, bench tool tests and coverage |
| `doc/bench_guide.rst` | The host program, bench exports, output check and trace decoder, and how to run them on a board or in simulation |
| `runs/` | Figures and records of the runs that decided something, with a placement picture |
| `RELEASE_NOTES.md` | What releases 1.0 to 1.5 contain and how to rebuild every result |

## Building and testing

The tools are those of the machine image: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, Python 3
with pytest, SymbiYosys 0.68 with Yices 2.7 and Z3 for the formal checks of
the SDRAM controller, the speed bridge and the lane trim gating, and rumur for
the protocol models. The host program's board transport loads libftdi1
(Debian's `libftdi1-2`), which `.ci/run` installs; it cannot be run here,
because no bridge is attached.

The test command, which continuous integration runs through `.ci/run`, is:

    make test

It lints the core at 128 and 136 blocks and the FPGA top level, runs the unit
tests, the reference model's tests, the pin check and its planted bad pins, the
short top-level cases in Verilator at the build's grid size (`BLOCKS`, 136)
with `smoke_b128` and `cutoff_edges_b128` at 128, the arrival-order case
(`make order`), three random seeds and the committed random recipes of 31
symbols (`make regress-ci`), synthesizes the whole design with `synth_ecp5`,
checks its reset crossings against `flow/reset_crossings.tsv` (`make
resets`), packs it for the device with the committed constraints, plants the faults of
`tests/faults/faults.tsv` in copies of the design, failing unless each is
caught, feeds the flow checks bad inputs (`tests/flow_checks`), and runs the
tests of the bench tools (`tests/bench`, `make bench`), among them live host
sessions over the lock-step pipe. It runs every step even after a failure and
ends with the count of steps passed and failed.

The steps run in three lanes side by side. One lane makes lint, the model
tests, the pin check, the flow checks, synthesis, the reset crossing check,
pack, the order case and the random seeds in turn, the last two on two jobs. The second makes the unit
tests and the short cases, and starts at most `JOBS` - 1 processes at once.
The third builds the testbench models (`make testbench`), then runs the bench
tests and the planted faults. One Verilator model per build variant, kept in
`build/tb`, serves the short cases, the order case, the random seeds and the
bench tests, and is built again only when the content of a source or the
build command changes (`doc/verification.rst`, Running). `JOBS` is 8 unless
you set it (for example `make test JOBS=4`), so continuous integration expects
8 cores that no other work is using. The unit tests' own Verilator builds ask
for every core that they see while they compile, and the testbench models are
built four at a time, so neither is held to `JOBS`. Each step's log is printed
whole when the step ends, with its wall and processor time, and is kept in
`build/test/`.

Release runs are outside continuous integration:

| Target | What it runs |
|---|---|
| `make model` | Both Murphi models and their planted faults |
| `make ooc` | Out-of-context timing of every unit on four seeds |
| `make pnr` | The reset crossing check, then place and route of the whole design on seeds 1 to 4 side by side, crossing check, pin timing (`flow/io_timing.py`), bitstream, summary and placement picture; passes when every seed reports and the release seed (`RELEASE_SEED`, 1) and at least one other meet every clock, hold, crossing and pin check and pack a bitstream |
| `make pnr-b128` | `make pnr` at 128 blocks in `build/b128`, with the same pass rule; its placement picture stays in that folder |
| `make full` | Everything above, the bench tests marked `full`, the line-rate cases, the crossing check's own test, coverage, the four-state run and the netlist run (`make release-sims`), with `make pnr-b128` beside them; every stage runs even after one before it failed, and the target fails if any did |
| `make regress` | The random regression: every seed of `tests/regress/seeds.tsv` and every committed random recipe at 136 blocks, 12 cases side by side, with each result as it ends and a summary of the margins, the frames moved and the bins (`doc/verification.rst`, Random regression) |

Every target takes the grid size from `BLOCKS` (136 unless you set it), and
every sign-off run (the case runner, the four-state run and the netlist run)
prints the size that it ran. Build products go to `build/`, which may be a
link to a cache folder.

## Status

This is release 1.6: release 1.5 with every reset crossing of the
synthesized design in an accepted form, six more parts of the reset skew
test, the output path's out-of-context target met again, a command time of
2.00 us and the strobe's output mode stated at the pins. Its figures come from
the release run, `make full` and `make regress` of commit 3025a0a at 136
blocks in a fresh clone with an empty build folder and an empty HOME
(`runs/release.md`), unless a row names another run. Every stage of that run
passed, and `make regress` after it passed 204 of 204 random cases. The layout
was placed and routed again from the changed RTL, with no ECO. Later commits
widen the sweeps of the status and register parts of the reset skew test,
which passed by hand at 7f02143. Commit 30eaa7f adds the short cases
`mdio_core_reset` and `trace_short_payloads`, a check to each of the MDIO and
trace unit tests, and the planted faults F05 and F06, which those cases
catch. The model now clears `MDIO_STATUS` and `MDIO_COMMAND` on a core reset.
The RTL is unchanged since 3025a0a. The rows that name 30eaa7f take their
figures from `.ci/run` of that commit (`runs/ci_time.md`).
`RELEASE_NOTES.md` lists what each release contains and how to rebuild every
result. The figures of releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 (128 blocks)
are kept below as their own.

### Met at 136 blocks

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout, LVDS framer with its output modes and mode control, lane trim and an output delay per pair, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 60,315 of 83,640 TRELLIS_COMB, 26,874 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 67.3 MHz against 50, lvds_sclk 194.1 against 150, sdram_clk_pll 135.2 against 100, usb_clk 70.2 against 60, rx_clk 165.2 to 179.8 against 125, osc_clk 165.9 against 125; the least margin on any seed is usb_clk at 70.2 MHz on seed 1, then rx_clk[3] at 149.3 MHz on seed 3); each seed placed and routed in 21 to 25 min | `runs/pnr_whole_design.md`, run 31 (release run) |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | 1,687 endpoints in 22 crossings on every seed, each synchronized and within its bound, among them the two handshakes of the lane trim (worst 3.24 to 3.72 ns from core_clk into `lvds_sclk` against 6.67), each receive port's `DOMAIN_RESET` request and link-loss hold, and the clear synchronizer by which each FIFO side takes the other domain's reset | release run |
| Every reset crossing in an accepted form | `make resets` finds 100 paths in the synthesized design on which a reset asserts into logic that a flip-flop outside that reset samples, and each matches a row of `flow/reset_crossings.tsv` in an accepted form (clear on edges, staged and dropped, one flip-flop, falls only, refreshed snapshot, cut output, not sampled, clock stopped), none open, at 136 and at 128 blocks; the check fails on an unlisted path, a stale row, an unknown cell and a bad list | `runs/reset_crossings.md`, run 13; release run, every CI run and before each place and route |
| Reset skew tests of the mended paths | On netlists whose asynchronous controls each arrive through a delay of their own (up to 0.85 of a period), every run with no failed point: an `rx[p]` reset across the end of a frame (145 points, every delay 0 and seeds 1 to 4), a core reset across a trim load (481, seeds 1 to 8), an lvds reset across a strobe (225, seeds 1 to 4), a core reset across a status snapshot (131, seeds 1 to 8, the frame both dropped and sent whole), across a register read (641, seeds 1 to 8), across a symbol that the framer sends (601, seeds 1 to 4), a core or sdram reset across a trace capture (162, seeds 1 to 4), an sdram reset across a trace stream (281, seeds 1 to 4) and a loss of `usb_clkout` across a trace read request (225, seeds 1 to 4). On release 1.5's RTL the status, framer, capture and stream parts fail; the register and read request parts fail on copies that answer a cycle after the capture or take the range 15 cycles late | `doc/verification.rst`, reset skew sections; `runs/reset_crossings.md`; release run and every CI run; the status and register sweeps of 7f02143 by hand |
| Every pin on its I/O register, input delay and output delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, and each of the 14 LVDS pairs through its output delay in its IOLOGIC at code 64 with its control pins on `lvds_sclk`, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed (two fabric paths moved from release 1.5: `strobe_in` 2.25 ns, the `sdram_dq` enable 3.48 ns), the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| Out-of-context timing, every unit a third above its clock | 52 runs of 13 units on four seeds all met at 136 blocks, 76 of 76 clock figures; the output path's lvds_sclk at 217.7 to 233.5 MHz against 200, the tightest the merge store at 75.2 MHz against 67 | `runs/ooc.md`, release run |
| Output modes and lane trim (design review L1 to L5, B5) | 13 cases at 136 blocks through the USB pins: release 1.2's eight, and an `lvds` reset in PRBS7 mode in mid-pattern, in mid-move with the move ending after the reset and before normal output resumes (also on the FPGA map with the DELAYF model), and with a code held, each with `OUTPUT_MODE`, `LANE_STATUS` and `TRIM` read right after the reset; a strobe missed in PRBS7 mode with `FRAMER_MISS` at the model's 1; a mode and trim in one strobe interval for the four-state and netlist runs. The pin checks excuse a pair only inside its move window, and fail with the windows opened 2 us late; planted fault F04 is caught | `doc/verification.rst`, Output modes and lane trim; release run, `make test` |
| Lane trim gating (design review V2) | No pair's code or reached value changes while the applied mode is normal, a return to normal from a test mode applies only with every pair settled and no code pending or landing, and a code held across an `lvds` reset stays held, on lane_trim with the framer's own mode control and both versions of the delay cell, by k-induction at 128 and 136 blocks, with the properties of release 1.3 on the registered decision and lane_trim's load stage at four cycles in place of eight; twelve broken copies each fail, among them one that takes the arrival of a code into the registered decision | `doc/verification.rst`, Lane trim gating; every CI run |
| Speed bridge pointer conversion | The two-step Gray conversion equals the one-step conversion two `rx_clk` cycles later for every input sequence, at both widths used (13 and 10 bits), and every Gray code that a side sends is that of its own pointer at the pointer's width, by k-induction; five broken copies each fail, the one with the old increment of the length queue by its induction step | `doc/verification.rst`, Speed bridge Gray conversion; every CI run |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 51 of 51 pass, 49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the 13 cases of the output modes and the lane trim, the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.067 us against 2.00 us). At 30eaa7f 53 of 53 pass, with `mdio_core_reset` (`MDIO_STATUS` and `MDIO_COMMAND` read 0 after a core reset that follows a read frame) and `trace_short_payloads` (15-byte sections with their headers at every byte of a word, every trace word compared) | release run, `make test`; `.ci/run` of 30eaa7f |
| Constrained-random regression at the top level (design review V1, V3 to V5) | `make regress`: 200 seeds of 31 symbols of generator version 4, 120 of them at line rate on four ports, and one of 280 symbols at line rate on four ports with the symbol number wrapping, all passing against the model at 136 blocks, with every RE of every symbol, every counter, STORE_OVERRUN and the status frames compared; frames kept 12 core cycles clear of every cutoff and window opening and link events 92 cycles clear, 11.6% of frames moved and 3.7% dropped; every generator bin and every testbench bin reached, four writes to one bank in one cycle in 173 of 204 cases and queue-full stalls on every port in 167; the committed recipes of the three seeds that failed in release 1.4 (two RTL faults and one model fault, all fixed) pass by name; F01 and F02 caught by each CI seed | `runs/regression.md`, release run |
| Arrival order (design review V7) | One symbol of 76 sections on 299 REs, 174 of them written by several ports and 133 won on the tie order by port, with two hot banks, sent in six orders (reordered within each port, ports interleaved, sections regrouped into frames, start delays and gaps moved by more than a frame time, and all of these at once): every order's LVDS words bit-identical to the others and to the model at 136 blocks; an order with one priority changed and a capture with one bit flipped each fail | `doc/verification.rst`, Arrival order; release run and every CI run |
| One register map for the model, the host program and the specification | The reference model takes every register address and field from the bench register map, which its test compares with the specification's tables (177 addresses); a copy of the map with `TRIM` moved is caught; the bench package imports nothing of the model | `doc/verification.rst`, Bench tools; every CI run |
| Host program (design review B4) | A live session over the lock-step pipe at 136 blocks runs the trim procedure in PRBS7 mode while symbols go out and a streamed trace read that decodes to the same records as one whole read; run twice, it gives identical byte logs; a wrong command byte, a wrong tag, a short stream and a silent link each give their own error and exit 3; the register map agrees with the specification's register tables and a changed copy of either fails; the board transport exits 3 with one line when no bridge is attached | `doc/verification.rst`, Bench tools; release run, `make test` |
| Bench exports (design review B2) | `smoke`, `strobe_interval_edges` and `rate_bfp9` at 136 blocks replay in the testbench from their exported files alone with every RE of every slot exact; `smoke` also with every frame at either end of its window; `link_loss_committed` and seven other cases refused with their reasons | release run, `make test` |
| Output check (design review B1) | Passes on the testbench's lane captures of four short cases and, in `make full`, of `rate_bfp9` and `rate_short_sections` at 136 blocks; passes with the counts offset by 192 and 1 and on 300 slots; fails on a flipped bit, a dropped symbol and two swapped lanes, each with its report line | release run, `make test` and `make bench-full` |
| Trace decoder (design review B3) | The bytes of every trace read response of eight cases at the USB pins decode to the model's records, the partial reads of `trace_full` and the stream that `sdram_reset_mid_read` cuts (reported with the trailer's reason) among them; a corrupted record fails | release run, `make test` |
| Independent tests of the bench tools | 147 tests written from the documents alone, with their own encoders, pass against the four tools | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`); every figure of the summary equals release 1.5's | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 49.80 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.5% of rtl/core (2,836 of 2,879 lines) over the 51 short cases (target 90%), `dlrx_async_fifo`, `lane_trim`, `framer_mode`, `framer_lvds`, `rx_bridge`, `status_transmit`, `trace_store`, `trace_reader`, `strobe_decision` and `strobe_event_sync` 100%, `host_register_port` 97.9%, `rx_mac` 95.9% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` whole with every output pin checked: 360,665 and 341,035 pin changes with no unknown outside a move window, 2,192 pin changes with an unknown on a moving pair inside its two windows; PRBS7 and a return to normal with every symbol exact at latency 760; of four planted unknowns, the three outside a window or on a pair that does not move each fail and the one inside passes (Icarus, on the RTL converted at 136 blocks, with the chip models of the delay cells) | `runs/simulation.md`, release run |
| Netlist run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` pass on the synthesized netlist at 136 blocks, with the DELAYF of every pair and its sequencer: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error and the lanes of the two moving pairs broken only inside their windows (768 and 192 bits excused), 102 counters, STORE_OVERRUN and 52 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 4 of 4 caught in the release run (three in the RTL, one in the LPF); F01 and F02 also caught by each of the three random seeds of CI on 904611e (runs 18 and 19). At 30eaa7f 6 of 6 caught in 205 s: F05, a reset that leaves the MDIO read valid flag set, by `mdio_core_reset`, and F06, a trace header count one byte off after a section that ends with its word, by `trace_short_payloads` | `runs/faults.md`, `runs/regression.md`, release run and every CI run; `.ci/run` of 30eaa7f |
| The 128-block grid closes with release 1.0's placement constraints (design review V6) | All four seeds of commit 3025a0a at 128 blocks, with this release's reset mends, meet every clock with no hold violation (least margin usb_clk at 70.8 MHz against 60 on seed 4), pass the reset crossing check (100 of 100 accepted), the crossing and pin checks and pack a bitstream; CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 30 (release run) |
| Continuous integration within 20 minutes, aimed at 15 | `.ci/run` passed 14 of 14 steps in a clean clone of 30eaa7f with an empty HOME in 9 min 32 s on a machine that ran nothing else, and of 5ffd728 in 10 min 22 s, the reset crossing check and the nine parts of the reset skew test among them; `make test` passed 14 of 14 in 14 min 10 s in the release run beside the 128-block place and route | `runs/ci_time.md` |

### Open

| Target | Best figure | Cause |
|---|---|---|
| LVDS skew between any two pairs within a quarter bit (417 ps) | Bounded before trimming at 470 ps for two pairs in one bank and 570 ps for a pair in bank 2 against one in bank 3 (`doc/interface.rst`, LVDS output). Release 1.2 adds the test patterns and the trim per pair that a board measurement needs; no board measurement exists | The device data bound each ODDRX2F output only against the clock output, within 160 ps either side, so two lanes can sit 320 ps apart before the package, board and bank terms, and a trim cannot close the bound on device data, because each output can move across the same window with supply and temperature after trimming (design review L2). Only the board procedure of `doc/interface.rst`, LVDS lane trim, can show the target. Each pair is within 360 ps of the forwarded clock |

### Release 1.5, 136 blocks per layer

Release 1.5's figures come from its release run, `make full` and `make
regress` of commit 6c48708 at 136 blocks (`runs/release.md`), and from the
runs that a row names. They were not taken again and stand for that release
only, before every reset crossing was mended. `make ooc` of that run missed
the output path's target on two of four seeds (188.1 and 193.2 MHz against
200), and `make release-sims` stopped at the crossing check's own test until
commit 121d4d3. Its open targets were that out-of-context miss, the skew
between pairs and 79 open reset crossings.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout, LVDS framer with its output modes and mode control, lane trim and an output delay per pair, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 59,821 of 83,640 TRELLIS_COMB, 26,396 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 59.7 MHz against 50, lvds_sclk 190.8 against 150, sdram_clk_pll 131.5 against 100, usb_clk 69.0 against 60, rx_clk 165.4 to 187.3 against 125, osc_clk 162.7 against 125; the least margin on any seed is rx_clk[2] at 133.3 MHz on seed 4); each seed placed and routed in 19 to 36 min | `runs/pnr_whole_design.md`, run 29 (release run) |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | 1,693 endpoints in 22 crossings on every seed, each synchronized and within its bound, among them the two handshakes of the lane trim (worst 3.42 to 4.08 ns from core_clk into `lvds_sclk` against 6.67) and each receive port's `DOMAIN_RESET` request and link-loss hold through synchronizers of their own | release run |
| Reset crossings found and listed | `make resets` finds 129 paths in the synthesized design on which a reset asserts into logic that a flip-flop outside that reset samples, and each matches a row of `flow/reset_crossings.tsv`: 50 in an accepted form (staged and dropped, one flip-flop, falls only, refreshed snapshot, cut output, not sampled, clock stopped) and 79 open (the last open target); none of them runs from a receive port's MAC into its speed bridge; the check fails on an unlisted path, a stale row, an unknown cell and a bad list | `runs/reset_crossings.md`, every CI run and before each place and route at both sizes |
| Reset skew tests of the mended paths | On netlists whose asynchronous controls each arrive through a delay of their own: an `rx[p]` reset swept across the end of a frame (145 points, every delay 0 and seeds 1 to 4), a core reset across a trim load (481 points, seeds 1 to 8) and an lvds reset across a strobe (225 points, seeds 1 to 4), every run with no failed point; on release 1.4's RTL the receive sweep fails on seeds 1, 3 and 4 (a frame committed with a cut length, later frames misaligned), the trim sweep on every seed and the strobe sweep on seeds 1 and 3 | `doc/verification.rst`, Receive, Lane trim and Strobe reset skew; `runs/reset_crossings.md`; every CI run |
| Every pin on its I/O register, input delay and output delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, and each of the 14 LVDS pairs through its output delay in its IOLOGIC at code 64 with its control pins on `lvds_sclk`, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed (two fabric paths moved from release 1.4: `strobe_in` 5.77 ns, the `sdram_dq` enable 4.04 ns), the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| Output modes and lane trim (design review L1 to L5, B5) | 13 cases at 136 blocks through the USB pins: release 1.2's eight, and an `lvds` reset in PRBS7 mode in mid-pattern, in mid-move with the move ending after the reset and before normal output resumes (also on the FPGA map with the DELAYF model), and with a code held, each with `OUTPUT_MODE`, `LANE_STATUS` and `TRIM` read right after the reset; a strobe missed in PRBS7 mode with `FRAMER_MISS` at the model's 1; a mode and trim in one strobe interval for the four-state and netlist runs. The pin checks excuse a pair only inside its move window, and fail with the windows opened 2 us late; planted fault F04 is caught | `doc/verification.rst`, Output modes and lane trim; release run, `make test` |
| Lane trim gating (design review V2) | No pair's code or reached value changes while the applied mode is normal, a return to normal from a test mode applies only with every pair settled and no code pending or landing, and a code held across an `lvds` reset stays held, on lane_trim with the framer's own mode control and both versions of the delay cell, by k-induction at 128 and 136 blocks, with the properties of release 1.3 on the registered decision and lane_trim's load stage at four cycles in place of eight; twelve broken copies each fail, among them one that takes the arrival of a code into the registered decision | `doc/verification.rst`, Lane trim gating; every CI run |
| Speed bridge pointer conversion | The two-step Gray conversion equals the one-step conversion two `rx_clk` cycles later for every input sequence, at both widths used (13 and 10 bits), and every Gray code that a side sends is that of its own pointer at the pointer's width, by k-induction; five broken copies each fail, the one with the old increment of the length queue by its induction step | `doc/verification.rst`, Speed bridge Gray conversion; every CI run |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 51 of 51 pass, 49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the 13 cases of the output modes and the lane trim, the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.083 us against 1.95 us) | release run, `make test` |
| Constrained-random regression at the top level (design review V1, V3 to V5) | `make regress`: 200 seeds of 31 symbols of generator version 4, 120 of them at line rate on four ports, and one of 280 symbols at line rate on four ports with the symbol number wrapping, all passing against the model at 136 blocks, with every RE of every symbol, every counter, STORE_OVERRUN and the status frames compared; frames kept 12 core cycles clear of every cutoff and window opening and link events 92 cycles clear, 11.6% of frames moved and 3.7% dropped; every generator bin and every testbench bin reached, four writes to one bank in one cycle in 173 of 204 cases and queue-full stalls on every port in 167; the committed recipes of the three seeds that failed in release 1.4 (two RTL faults and one model fault, all fixed) pass by name; F01 and F02 caught by each CI seed | `runs/regression.md`, release run |
| Arrival order (design review V7) | One symbol of 76 sections on 299 REs, 174 of them written by several ports and 133 won on the tie order by port, with two hot banks, sent in six orders (reordered within each port, ports interleaved, sections regrouped into frames, start delays and gaps moved by more than a frame time, and all of these at once): every order's LVDS words bit-identical to the others and to the model at 136 blocks; an order with one priority changed and a capture with one bit flipped each fail | `doc/verification.rst`, Arrival order; release run and every CI run |
| One register map for the model, the host program and the specification | The reference model takes every register address and field from the bench register map, which its test compares with the specification's tables (177 addresses); a copy of the map with `TRIM` moved is caught; the bench package imports nothing of the model | `doc/verification.rst`, Bench tools; every CI run |
| Host program (design review B4) | A live session over the lock-step pipe at 136 blocks runs the trim procedure in PRBS7 mode while symbols go out and a streamed trace read that decodes to the same records as one whole read; run twice, it gives identical byte logs; a wrong command byte, a wrong tag, a short stream and a silent link each give their own error and exit 3; the register map agrees with the specification's register tables and a changed copy of either fails; the board transport exits 3 with one line when no bridge is attached | `doc/verification.rst`, Bench tools; release run, `make test` |
| Bench exports (design review B2) | `smoke`, `strobe_interval_edges` and `rate_bfp9` at 136 blocks replay in the testbench from their exported files alone with every RE of every slot exact; `smoke` also with every frame at either end of its window; `link_loss_committed` and seven other cases refused with their reasons | release run, `make test` |
| Output check (design review B1) | Passes on the testbench's lane captures of four short cases and, in `make full`, of `rate_bfp9` and `rate_short_sections` at 136 blocks; passes with the counts offset by 192 and 1 and on 300 slots; fails on a flipped bit, a dropped symbol and two swapped lanes, each with its report line | release run, `make test` and `make bench-full` |
| Trace decoder (design review B3) | The bytes of every trace read response of eight cases at the USB pins decode to the model's records, the partial reads of `trace_full` and the stream that `sdram_reset_mid_read` cuts (reported with the trailer's reason) among them; a corrupted record fails | release run, `make test` |
| Independent tests of the bench tools | 147 tests written from the documents alone, with their own encoders, pass against the four tools | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`); the four cases without a trace give every figure of release 1.4, and `trace_rate_one_block` puts off other frames, since the model's strobe take moved two sclk cycles | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 49.90 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.5% of rtl/core (2,772 of 2,815 lines) over the 51 short cases (target 90%), `lane_trim`, `framer_mode`, `framer_lvds`, `rx_bridge`, `strobe_decision` and `strobe_event_sync` 100%, `rx_mac` 95.9% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` whole (326 and 298 us after reset) with every output pin checked: 354,591 and 334,172 pin changes with no unknown outside a move window, 2,193 pin changes with an unknown on a moving pair inside its two windows; PRBS7 and a return to normal with every symbol exact at latency 760; of four planted unknowns, the three outside a window or on a pair that does not move each fail and the one inside passes (Icarus, on the RTL converted at 136 blocks, with the chip models of the delay cells) | `runs/simulation.md`, release run |
| Netlist run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` pass on the synthesized netlist at 136 blocks, with the DELAYF of every pair and its sequencer: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error and the lanes of the two moving pairs broken only inside their windows (768 and 192 bits excused), 102 counters, STORE_OVERRUN and 52 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 4 of 4 caught (three in the RTL, one in the LPF); F01 and F02 also caught by each of the three random seeds of CI on 904611e (runs 18 and 19) | `runs/faults.md`, `runs/regression.md`, release run and every CI run |
| The 128-block grid closes with release 1.0's placement constraints (design review V6) | All four seeds of commit 6c48708 at 128 blocks, with the output delays, the trim sequencer, the registered mode decision and this release's reset mends, meet every clock with no hold violation (least margin usb_clk at 67.7 MHz against 60 on seed 2), pass the reset crossing, crossing and pin checks and pack a bitstream; CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 28 (release run) |
| Continuous integration within 20 minutes, aimed at 15 | `.ci/run` passed 14 of 14 steps in a clean clone of ca9a956 with an empty HOME in 10 min 17 s on a machine that ran nothing else, the reset crossing check and the three parts of the reset skew test among them; `make test` passed 14 of 14 in 13 min 1 s in the release run beside the 128-block place and route | `runs/ci_time.md` |

### Release 1.4, 136 blocks per layer

Release 1.4's figures come from its release run, `make full` and `make
regress` of commit 904611e at 136 blocks (`runs/release.md`), and from the runs
that a row names. They were not taken again and stand for that release only,
before the reset crossings were mended. Every stage of that run passed, and
its skew target was open as it is now.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout, LVDS framer with its output modes and mode control, lane trim and an output delay per pair, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 59,122 of 83,640 TRELLIS_COMB, 26,278 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 61.8 MHz against 50, lvds_sclk 191.3 against 150, sdram_clk_pll 141.0 against 100, usb_clk 70.4 against 60, rx_clk 163.6 to 205.3 against 125, osc_clk 158.3 against 125; the least margin on any seed is usb_clk at 64.8 MHz on seed 3); each seed placed and routed in 18 to 26 min | `runs/pnr_whole_design.md`, run 27 (release run) |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | 1,700 endpoints in 26 crossings on every seed, each synchronized and within its bound, among them the two handshakes of the lane trim (217 endpoints from core_clk into `lvds_sclk`, worst 4.86 ns against 6.67, and 239 back) and the input of the lvds reset synchronizer (3.66 to 4.97 ns against 6.67) | release run |
| Every pin on its I/O register, input delay and output delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, and each of the 14 LVDS pairs through its output delay in its IOLOGIC at code 64 with its control pins on `lvds_sclk`, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed (three fabric paths moved from release 1.3), the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| Output modes and lane trim (design review L1 to L5, B5) | 13 cases at 136 blocks through the USB pins: release 1.2's eight, and an `lvds` reset in PRBS7 mode in mid-pattern, in mid-move with the move ending after the reset and before normal output resumes (also on the FPGA map with the DELAYF model), and with a code held, each with `OUTPUT_MODE`, `LANE_STATUS` and `TRIM` read right after the reset; a strobe missed in PRBS7 mode with `FRAMER_MISS` at the model's 1; a mode and trim in one strobe interval for the four-state and netlist runs. The pin checks excuse a pair only inside its move window, and fail with the windows opened 2 us late; planted fault F04 is caught | `doc/verification.rst`, Output modes and lane trim; release run, `make test` |
| Out-of-context timing, every unit a third above its clock | 52 runs of 13 units on four seeds all met at 136 blocks, 76 of 76 clock figures; the output path's lvds_sclk at 213.9 to 228.9 MHz against 200 with the registered mode decision, the tightest the merge store at 75.2 MHz against 67 | `runs/ooc.md`, release run |
| Lane trim gating (design review V2) | No pair's code or reached value changes while the applied mode is normal, a return to normal from a test mode applies only with every pair settled and no code pending or landing, and a code held across an `lvds` reset stays held, on lane_trim with the framer's own mode control and both versions of the delay cell, by k-induction at 128 and 136 blocks, with the properties of release 1.3 on the registered decision; twelve broken copies each fail, among them one that takes the arrival of a code into the registered decision | `doc/verification.rst`, Lane trim gating; every CI run |
| Speed bridge pointer conversion | The two-step Gray conversion equals the one-step conversion two `rx_clk` cycles later for every input sequence, at both widths used (13 and 10 bits), and every Gray code that a side sends is that of its own pointer at the pointer's width, by k-induction; five broken copies each fail, the one with the old increment of the length queue by its induction step | `doc/verification.rst`, Speed bridge Gray conversion; every CI run |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 51 of 51 pass, 49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the 13 cases of the output modes and the lane trim, the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.083 us against 1.95 us) | release run, `make test` |
| Constrained-random regression at the top level (design review V1, V3 to V5) | `make regress`: 200 seeds of 31 symbols of generator version 4, 121 of them at line rate on four ports, and one of 280 symbols at line rate on four ports with the symbol number wrapping, all passing against the model at 136 blocks, with every RE of every symbol, every counter, STORE_OVERRUN and the status frames compared; frames kept 12 core cycles clear of every cutoff and window opening and link events 92 cycles clear, 11.5% of frames moved and 3.7% dropped; every generator bin and every testbench bin reached, four writes to one bank in one cycle in 173 of 204 cases and queue-full stalls on every port in 167; the committed recipes of the three seeds that failed (two RTL faults and one model fault, all fixed) pass by name; F01 and F02 caught by each CI seed | `runs/regression.md`, release run |
| Arrival order (design review V7) | One symbol of 76 sections on 299 REs, 174 of them written by several ports and 133 won on the tie order by port, with two hot banks, sent in six orders (reordered within each port, ports interleaved, sections regrouped into frames, start delays and gaps moved by more than a frame time, and all of these at once): every order's LVDS words bit-identical to the others and to the model at 136 blocks; an order with one priority changed and a capture with one bit flipped each fail | `doc/verification.rst`, Arrival order; release run and every CI run |
| One register map for the model, the host program and the specification | The reference model takes every register address and field from the bench register map, which its test compares with the specification's tables (177 addresses); a copy of the map with `TRIM` moved is caught; the bench package imports nothing of the model | `doc/verification.rst`, Bench tools; every CI run |
| Host program (design review B4) | A live session over the lock-step pipe at 136 blocks runs the trim procedure in PRBS7 mode while symbols go out and a streamed trace read that decodes to the same records as one whole read; run twice, it gives identical byte logs; a wrong command byte, a wrong tag, a short stream and a silent link each give their own error and exit 3; the register map agrees with the specification's register tables and a changed copy of either fails; the board transport exits 3 with one line when no bridge is attached | `doc/verification.rst`, Bench tools; release run, `make test` |
| Bench exports (design review B2) | `smoke`, `strobe_interval_edges` and `rate_bfp9` at 136 blocks replay in the testbench from their exported files alone with every RE of every slot exact; `smoke` also with every frame at either end of its window; `link_loss_committed` and seven other cases refused with their reasons | release run, `make test` |
| Output check (design review B1) | Passes on the testbench's lane captures of four short cases and, in `make full`, of `rate_bfp9` and `rate_short_sections` at 136 blocks; passes with the counts offset by 192 and 1 and on 300 slots; fails on a flipped bit, a dropped symbol and two swapped lanes, each with its report line | release run, `make test` and `make bench-full` |
| Trace decoder (design review B3) | The bytes of every trace read response of eight cases at the USB pins decode to the model's records, the partial reads of `trace_full` and the stream that `sdram_reset_mid_read` cuts (reported with the trailer's reason) among them; a corrupted record fails | release run, `make test` |
| Independent tests of the bench tools | 147 tests written from the documents alone, with their own encoders, pass against the four tools | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`); every figure equals release 1.3's | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 50.04 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.4% of rtl/core (2,720 of 2,763 lines) over the 51 short cases (target 90%), `lane_trim`, `framer_mode`, `framer_lvds`, `rx_bridge` and the chip model of the delay cell 100% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` whole (326 and 298 us after reset) with every output pin checked: 354,356 and 334,149 pin changes with no unknown outside a move window, 2,191 pin changes with an unknown on a moving pair inside its two windows; PRBS7 and a return to normal with every symbol exact at latency 760; of four planted unknowns, the three outside a window or on a pair that does not move each fail and the one inside passes (Icarus, on the RTL converted at 136 blocks, with the chip models of the delay cells) | `runs/simulation.md`, release run |
| Netlist run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` pass on the synthesized netlist at 136 blocks, with the DELAYF of every pair and its sequencer: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error and the lanes of the two moving pairs broken only inside their windows (768 and 192 bits excused), 102 counters, STORE_OVERRUN and 52 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 4 of 4 caught (three in the RTL, one in the LPF); F01 and F02 also caught by each of the three random seeds of CI | `runs/faults.md`, `runs/regression.md`, release run and every CI run |
| The 128-block grid closes with release 1.0's placement constraints (design review V6) | All four seeds of commit 904611e at 128 blocks, with the output delays, the trim sequencer and the registered mode decision, meet every clock with no hold violation (least margin usb_clk at 70.8 MHz against 60 on seed 3), pass the crossing and pin checks and pack a bitstream; CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 26 (release run) |
| Continuous integration within 20 minutes, aimed at 15 | `.ci/run` with the order case and the random seeds of CI passed 13 of 13 steps in a clean clone with an empty HOME, in 10 min 50 s on af27b9c and in 8 min 16 s on 3211cda on a machine that ran nothing else; `make test` passed 13 of 13 in 12 min 31 s in the release run beside the 128-block place and route | `runs/ci_time.md` |

### Release 1.3, 136 blocks per layer

Release 1.3's figures come from its release run, `make full` of commit
bc39837 at 136 blocks, and from run 19 where a row says so. They were not
taken again and stand for that release only, before the registered mode
decision, the random regression and its two RTL fixes. That run's `make ooc`
missed one of 52 runs, and its skew target was open as it is now.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout, LVDS framer with its output modes and mode control, lane trim and an output delay per pair, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 59,197 of 83,640 TRELLIS_COMB, 26,280 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 65.4 MHz against 50, lvds_sclk 185.4 against 150, sdram_clk_pll 127.7 against 100, usb_clk 74.5 against 60, rx_clk 177.6 to 198.7 against 125, osc_clk 167.7 against 125; the least margin on any seed is rx_clk[3] at 132.5 MHz on seed 3); each seed routed in 845 to 1,500 s | `runs/pnr_whole_design.md`, run 22 (release run) |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | 1,705 endpoints in 26 crossings on every seed, each synchronized and within its bound, among them the two handshakes of the lane trim (223 endpoints from core_clk into `lvds_sclk`, worst 3.66 ns against 6.67, and 239 back) | release run |
| Every pin on its I/O register, input delay and output delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, and each of the 14 LVDS pairs through its output delay in its IOLOGIC at code 64 with its control pins on `lvds_sclk`, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed (three fabric paths moved from release 1.2), the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| Output modes and lane trim (design review L1 to L5, B5) | 13 cases at 136 blocks through the USB pins: release 1.2's eight, and an `lvds` reset in PRBS7 mode in mid-pattern, in mid-move with the move ending after the reset and before normal output resumes (also on the FPGA map with the DELAYF model), and with a code held, each with `OUTPUT_MODE`, `LANE_STATUS` and `TRIM` read right after the reset; a strobe missed in PRBS7 mode with `FRAMER_MISS` at the model's 1; a mode and trim in one strobe interval for the four-state and netlist runs. The pin checks excuse a pair only inside its move window, and fail with the windows opened 2 us late; planted fault F04 is caught | `doc/verification.rst`, Output modes and lane trim; release run, `make test` |
| Lane trim gating | No pair's code or reached value changes while the applied mode is normal, a return to normal from a test mode applies only with every pair settled and no code pending or landing, and a code held across an `lvds` reset stays held, on lane_trim with the framer's own mode control and both versions of the delay cell, by k-induction at 128 and 136 blocks; eleven broken copies each fail, among them one that releases held codes at the write and one that returns to normal without waiting for the pairs | `doc/verification.rst`, Lane trim gating; every CI run |
| Speed bridge pointer conversion | The two-step Gray conversion equals the one-step conversion two `rx_clk` cycles later for every input sequence, at both widths used (13 and 10 bits), by k-induction; four broken copies each fail | `doc/verification.rst`, Speed bridge Gray conversion; every CI run |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 51 of 51 pass, 49 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the 13 cases of the output modes and the lane trim, the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.083 us against 1.95 us) | release run, `make test` |
| Host program (design review B4) | A live session over the lock-step pipe at 136 blocks runs the trim procedure in PRBS7 mode while symbols go out and a streamed trace read that decodes to the same records as one whole read; run twice, it gives identical byte logs; a wrong command byte, a wrong tag, a short stream and a silent link each give their own error and exit 3; the register map agrees with the specification's register tables and a changed copy of either fails; the board transport exits 3 with one line when no bridge is attached | `doc/verification.rst`, Bench tools; release run, `make test` |
| Bench exports (design review B2) | `smoke`, `strobe_interval_edges` and `rate_bfp9` at 136 blocks replay in the testbench from their exported files alone with every RE of every slot exact; `smoke` also with every frame at either end of its window; `link_loss_committed` and seven other cases refused with their reasons | release run, `make test` |
| Output check (design review B1) | Passes on the testbench's lane captures of four short cases and, in `make full`, of `rate_bfp9` and `rate_short_sections` at 136 blocks; passes with the counts offset by 192 and 1 and on 300 slots; fails on a flipped bit, a dropped symbol and two swapped lanes, each with its report line | release run, `make test` and `make bench-full` |
| Trace decoder (design review B3) | The bytes of every trace read response of eight cases at the USB pins decode to the model's records, the partial reads of `trace_full` and the stream that `sdram_reset_mid_read` cuts (reported with the trailer's reason) among them; a corrupted record fails | release run, `make test` |
| Independent tests of the bench tools | 147 tests written from the documents alone, with their own encoders, pass against the four tools | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`); every figure equals release 1.2's | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 50.04 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.4% of rtl/core (2,705 of 2,748 lines) over the 51 short cases (target 90%), `lane_trim`, `framer_mode`, `framer_lvds` and the chip model of the delay cell 100% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` whole (326 and 298 us after reset) with every output pin checked: 354,356 and 334,149 pin changes with no unknown outside a move window, 2,191 pin changes with an unknown on a moving pair inside its two windows; PRBS7 and a return to normal with every symbol exact at latency 760; of four planted unknowns, the three outside a window or on a pair that does not move each fail and the one inside passes (Icarus, on the RTL converted at 136 blocks, with the chip models of the delay cells) | `runs/simulation.md`, release run |
| Netlist run at 136 blocks (design review B5) | `smoke` and `lane_trim_one_interval` pass on the synthesized netlist at 136 blocks, with the DELAYF of every pair and its sequencer: every symbol 6,528 REs at latency 760, PRBS7 with no pattern error and the lanes of the two moving pairs broken only inside their windows (768 and 192 bits excused), 102 counters, STORE_OVERRUN and 52 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 4 of 4 caught (three in the RTL, one in the LPF) | `runs/faults.md`, release run and every CI run |
| The 128-block grid still closes with release 1.0's placement constraints | All four seeds of commit d137c04 at 128 blocks meet every clock with no hold violation, pass the crossing and pin checks and pack a bitstream (before the output delays); CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 19 |
| Continuous integration within 20 minutes | `make test` passes 10 of 10 steps in 14 min 17 s in the release run's fresh clone; `.ci/run` on 7b85818 in a clean clone with an empty HOME passed in 19 min 8 s | `runs/ci_time.md` |
| Out-of-context timing, every unit a third above its clock | 51 of 52 runs met; the output path's lvds_sclk missed on seed 3 at 193.8 MHz against 200, on the path from `applied_mode` through the mode decision into the enable of `trims_opened` | `runs/ooc.md`, release run |

### Release 1.2, 136 blocks per layer

Release 1.2's figures come from its release run, `make full` of commit
261ae2a at 136 blocks, and from run 19 where a row says so. They were not
taken again and stand for that release only, before the bench tools and the
changes to the return to normal.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout, LVDS framer with its output modes, lane trim and an output delay per pair, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 59,105 of 83,640 TRELLIS_COMB, 26,277 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 63.6 MHz against 50, lvds_sclk 172.2 against 150, sdram_clk_pll 128.1 against 100, usb_clk 74.5 against 60, rx_clk 165.3 to 203.3 against 125, osc_clk 174.1 against 125; the least margin on any seed is core_clk at 61.3 MHz on seed 2); each seed routed in 692 to 817 s | `runs/pnr_whole_design.md`, release run |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | 1,704 endpoints in 26 crossings on every seed, each synchronized and within its bound, among them the two handshakes of the lane trim (200 qualified-bus endpoints into `lvds_sclk`, 208 back) | release run |
| Every pin on its I/O register, input delay and output delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, and each of the 14 LVDS pairs through its output delay in its IOLOGIC at code 64 with its control pins on `lvds_sclk`, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed, the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| Output modes and lane trim (design review L1 to L5) | 8 cases at 136 blocks through the USB pins: PRBS7 (x^7 + x^6 + 1) and the clock pattern checked on every data and frame lane at the pins with no error, mode changes written in mid-symbol and between symbols with no symbol sent in part, a mode change in mid-symbol with a trim written at once and the symbol in flight exact, three strobes in PRBS7 mode discarded and counted and the next normal symbol at latency 760 with only its own sections, trims in each mode at codes 0 and 127 with 128 ignored, an `lvds` and a `core` reset with trims set and the codes read in the first access after each, and trims through the FPGA map's sequencer and a DELAYF model; the assertions that no code changes in normal mode hold in every case; planted fault F04, which releases held codes at the register write, is caught | `doc/verification.rst`, Output modes and lane trim; release run, `make test` |
| Speed bridge pointer conversion | The two-step Gray conversion equals the one-step conversion two `rx_clk` cycles later for every input sequence, at both widths used (13 and 10 bits), by k-induction; four broken copies each fail | `doc/verification.rst`, Speed bridge Gray conversion; every CI run |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 46 of 46 pass, 44 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the eight cases of the output modes and the lane trim, the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.083 us against 1.95 us) | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`); every figure equals release 1.1's | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 50.04 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.4% of rtl/core (2,693 of 2,736 lines) over the 46 short cases (target 90%), `lane_trim` and `framer_lvds` 100%, the chip model of the delay cell 100% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks | No unknown pin in 70 us after reset (73,740 pin changes), 31 host commands through the USB pins, a symbol of 6,528 REs at latency 760 (Icarus, on the RTL converted at 136 blocks, with the chip models of the delay cells at their base code) | `runs/simulation.md`, release run |
| Netlist smoke run at 136 blocks | The smoke case passes on the synthesized netlist at 136 blocks, with the DELAYF of every pair and its sequencer: every symbol 6,528 REs at latency 760, 102 counters, STORE_OVERRUN and 52 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 4 of 4 caught (three in the RTL, one in the LPF) | `runs/faults.md`, release run and every CI run |
| Out-of-context timing, every unit a third above its clock | 52 runs of 13 units on four seeds all met at 136 blocks, tightest the output path's lvds_sclk at 200.9 MHz against 200 and the merge store at 75.2 MHz against 67 | `runs/ooc.md`, release run |
| The 128-block grid still closes with release 1.0's placement constraints | All four seeds of commit d137c04 at 128 blocks meet every clock with no hold violation, pass the crossing and pin checks and pack a bitstream (before the output delays); CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 19 |
| Continuous integration within 20 minutes | `make test` passes 9 of 9 steps in 8 min 10 s in the release run's fresh clone | `runs/ci_time.md` |

### Release 1.1, 136 blocks per layer

Release 1.1's figures come from its release run, `make full` of commit
52cdfe0 at 136 blocks, and from run 19 where a row says so. They were not
taken again and stand for that release only, before the output modes and
the output delays.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout and LVDS framer, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 57,435 of 83,640 TRELLIS_COMB, 24,877 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | release run, pack step of `make test` |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 68.6 MHz against 50, lvds_sclk 219.0 against 150, sdram_clk_pll 125.1 against 100, usb_clk 75.7 against 60, rx_clk 146.3 to 222.1 against 125, osc_clk 173.8 against 125; the least margin on any seed is lvds_sclk at 162.8 MHz on seed 2); each seed routed in 1,356 to 2,197 s | `runs/pnr_whole_design.md`, release run; run 19 of d137c04 gave the same figures |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, release run |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | release run |
| Clock crossings in the routed design | Every crossing synchronized and within its bound on every seed | release run |
| Every pin on its I/O register and input delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, in the routed netlist of every seed | `flow/io_timing.py`, release run; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed, the rest marked assumed; each LVDS pair, the frame pair included, within 360 ps of the forwarded clock pair against a quarter bit of 417 ps; SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, release run, seed 1 |
| SDRAM command decision from ready flags | Each of the eight ready flags equals the compare that it stands for, for every input after reset (k-induction, depth 2); three broken copies of the controller each fail | `doc/verification.rst`, SDRAM ready flags; every CI run |
| Short top-level cases at 136 blocks, every register access through the USB pins | 38 of 38 pass, 36 at 136 blocks and `smoke_b128` and `cutoff_edges_b128` at 128, among them the cutoff and malformed edges at and one past block 136, bank hammer, symbol wrap, strobe interval edges and trace outcomes; every domain reset with a `DOMAIN_RESET` bit written through it in mid-traffic, the `usb` domain reset by a stop of `usb_clkout`, every register command within the command time (longest 1.050 us against 1.95 us) | release run, `make test` |
| Line rate at 136 blocks, four ports, 31 symbols each | 9-bit BFP, 6-bit BFP, 8-bit mu-law, short sections and `trace_rate_one_block` with a trace read running: no drop of an in-spec section, 6,528 REs out on every symbol as counted from the lanes, latency 760 sclk cycles on every symbol, STORE_OVERRUN 0; RX_DV high on 98.0% to 99.1% of each port's line time (frames put off only at the end of the stream, see `runs/rate_runs.md`) | `runs/rate_runs.md`, release run |
| Trace at line rate with a trace read running (design review R5), trace read rate | `trace_rate_one_block`: one-block sections on the traced port with no record dropped while 1,000 words stream out at 50.04 MB/s with the bridge model's stretches, one byte on every edge at which the bridge takes one | `runs/rate_runs.md`, release run |
| Line coverage of the RTL | 98.5% of rtl/core (2,538 of 2,576 lines) over the 36 short cases at 136 blocks (target 90%), the same with the two 128-block cases merged in; SDRAM controller 97.5% | `runs/simulation.md`, release run |
| Four-state run at 136 blocks | No unknown pin in 70 us after reset (59,810 pin changes), 31 host commands through the USB pins, a symbol of 6,528 REs at latency 760 (Icarus, on the RTL converted at 136 blocks) | `runs/simulation.md`, release run |
| Netlist smoke run at 136 blocks | The smoke case passes on the synthesized netlist at 136 blocks: every symbol 6,528 REs at latency 760, 101 counters, STORE_OVERRUN and 51 configuration registers read through the USB pins | `runs/simulation.md`, release run |
| Protocol models | Both Murphi models complete without error; nine planted faults each caught | `runs/protocol_models.md`, release run |
| Planted faults | 3 of 3 caught (two in the RTL, one in the LPF) | `runs/faults.md`, release run and every CI run |
| Out-of-context timing, every unit a third above its clock | 52 runs of 13 units on four seeds all met at 136 blocks, tightest the output path's lvds_sclk at 215.5 MHz against 200 and the merge store at 75.2 MHz against 67 | `runs/ooc.md`, release run |
| The 128-block grid still closes with release 1.0's placement constraints | All four seeds of commit d137c04 at 128 blocks meet every clock with no hold violation, pass the crossing and pin checks and pack a bitstream; CI lints the core at 128 and runs `smoke_b128` and `cutoff_edges_b128` | `runs/pnr_whole_design.md`, run 19 |
| Continuous integration within 20 minutes | `make test` passes 9 of 9 steps in 7 min 14 s in the release run's fresh clone | `runs/ci_time.md` |

### Release 1.0, 128 blocks per layer

Release 1.0's figures come from its release run, `make full` of commit
3be62e2 at 128 blocks, and from run 16 of the same RTL. They were not taken
again and stand for that release only.

| Target | Figure | Source |
|---|---|---|
| Every unit of the requirements at full size | 4 RGMII ports with their status transmitters, 4 parsers and 4 decompressors, the merge store (64 queues, 16 banks, 3 buffers), readout and LVDS framer, trace capture and store, SDRAM controller, trace reader, host bridge with register bus and counters, MDIO master; 57,071 of 83,640 TRELLIS_COMB, 24,762 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156 multipliers, 139 I/O | `runs/pnr_whole_design.md`, run 16, seed 3 |
| Every clock and hold on the release seed and on at least one other, all four seeds reported | All four seeds meet every clock with no hold violation (release seed 1: core_clk 63.5 MHz, lvds_sclk 183.2, sdram_clk_pll 137.8, usb_clk 71.5, rx_clk 146.7 to 198.8, osc_clk 180.3; the least margin on any seed is lvds_sclk at 161.0 MHz against 150 on seed 4) | `runs/pnr_whole_design.md`, run 16 |
| Every clock on a global network | 9 of 9 global buffers routed on global networks on every seed; every constrained clock without a timed path listed with its reason | `make pnr` summary, run 16 |
| Bitstream | Packed from all four seeds after every clock, hold, crossing and pin check passed (not committed) | run 16 |
| Clock crossings in the routed design | 1,292 endpoints in 26 crossings, each synchronized and within its bound, on every seed | run 16 |
| Every pin on its I/O register and input delay | Every USB, SDRAM, RGMII and LVDS pin on its I/O registers, the USB inputs on 59 delay taps (zero hold) and the RGMII inputs on 39, checked in the routed netlist of every seed | `flow/io_timing.py`, run 16; `runs/pin_timing.md` |
| Every pin has its site and standard | 139 pins placed, LVDS on 14 true pairs in banks 2 and 3 | `make pins`, every CI run |
| External interface budgets | Every budget of `doc/interface.rst` takes the routed figures that nextpnr gives from the release seed, the rest marked assumed; each LVDS pair within a quarter bit of the forwarded clock pair (360 of 417 ps; pair to pair is not shown, see Open), SDRAM read capture on the rising edge inside its window | `doc/interface.rst`, `runs/pin_timing.md`, run 16, seed 1 |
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
## Known issues

Item 1 is the open target above.

1. LVDS skew between two pairs is bounded before trimming at 470 ps in one
   bank and 570 ps across banks 2 and 3, above a quarter bit of 417 ps,
   because the device data give no output-to-output figure tighter than the
   two windows of 160 ps (the open target above). The trim per pair cannot
   close it on device data. Only a board measurement by the procedure of
   `doc/interface.rst` can, and none exists. Each pair is within 360 ps of the
   forwarded clock.
2. The line-rate cases keep each port's line full in steady state, but the DUs
   of the reference model put a frame off when its outcome falls outside the
   symbols that the case reads out, so each port goes quiet for up to 12.5 us
   at the end of the stream (RX_DV high on 98.0% to 99.1% of the line time).
   `trace_rate_one_block` also puts off frames whose header checks fall within
   a strobe's timing spread, since it asks for exact status frames
   (`runs/rate_runs.md`).
3. At 128 blocks, releases 1.1 to 1.4 run only `smoke_b128` and
   `cutoff_edges_b128` and the lint, and release 1.4 places and routes the
   grid (`make pnr-b128`). The line-rate set, coverage, the four-state run,
   the netlist run and the random regression at 128 are not run; the first
   four are release 1.0's, on its own RTL.
4. The figures of the output delay cell are assumed, because the DELAYF
   sections of the ECP5 High-Speed I/O Interface technical note and of the
   family data sheet were not at hand: the tap of 25 ps and its drift of 5 ps,
   which DIRECTION level increases the delay, and every spacing of MOVE,
   DIRECTION and LOADN that the sequencer keeps (at least 10 ns each, 40 ns
   for a step to settle). The sequencer, the DELAYF model that checks it and
   the acceptance bound of the trim rest on them (`doc/interface.rst`, LVDS
   lane trim). Only the 7-bit code range comes from the device database.
5. Verilator runs of the top level take the FPGA map of the clock gate, a
   clock enable on the free clock, instead of its chip model. Verilator orders
   a clock that logic derives after the updates of its source clock, so the
   flops behind the chip model took the new values of their inputs (the trace
   lost 20 of 33 records in `trace_outcomes`). The chip model runs in the
   trace and cell unit tests (Verilator and Icarus) and in the four-state run.
6. Streaming one byte on every edge at which the bridge takes one rests on an
   assumed property of the bridge part: once `usb_txe_n` is high at an edge,
   it stays high at the next (specification, section Host interface). The
   bridge model makes only such stretches and checks them at its pins. A
   bridge that breaks the property sets `STATUS` bit 9, and trailer bit 1 when
   the fault falls before about the last 16 bytes of a stream.
7. The command time of 2.00 us (120 `usb_clk` cycles) and the 533 ns that the
   model allows each trace word assume that the bridge holds `usb_rxf_n` and
   `usb_txe_n` high for at most 6 cycles at a time with at least 2 low cycles
   between, the limits of the testbench's bridge model. A real bridge can hold
   `usb_txe_n` high for longer. Under those limits a stream is no faster in
   the worst case than 32 cycles a word, so the trace cases allow 5.3 times a
   stream at the full rate. A `DOMAIN_RESET` write may hold the bus for the
   whole command time while its pulse ends up to 1.84 us after it is sent, so
   the first command after a written `sdram` reset goes 170 ns after the
   release, close to the least that the model accepts.
8. Three resets of the cases still force a reset request in the testbench: the
   2.2 us `tx` reset of `tx_reset_mid_frame` and the 80 us `sdram` reset of
   `sdram_reset_mid_read`, because a `DOMAIN_RESET` pulse lasts 64 core
   cycles, and the `core` reset of `host_commands`, which a command must be in
   flight to meet, while a `DOMAIN_RESET` write holds the bus until its pulse
   has started. After a `core` or `sdram` reset the access in the first cycle
   is a command offered to the USB pins, which reaches the logic behind the
   reset some cycles later.
9. `flow/floorplan.py` hands the global buffers to nextpnr in the order that
   nextpnr-ecp5 0.11.1 serves them, and moves the PLL input back to the
   oscillator pad. This depends on that version's global router. The summary
   of `make pnr` fails a seed whose buffers are not all on global networks, so
   a change of behaviour shows as a failure.
10. Most pin budget terms rest on figures marked assumed in
    `doc/interface.rst`. nextpnr-ecp5 0.11.1 has no delay for the pad buffers,
    the clock-to-out of an output register, the input delay, the PLL or the
    edge clock cells, and none on the global network, so its routed figures
    replace only the routing between pads, I/O registers and clock cells. The
    LVDS skew budget, the SDRAM read capture edge and the USB and RGMII
    budgets therefore still depend on data-sheet and board figures.
11. Hold is checked by nextpnr's single timing corner only.
12. `trace_fifo_overflow` fills the capture FIFO by forcing the SDRAM
    controller's write choice in the testbench. The forced expression repeats
    the controller's own arbiter and must follow it if that changes.
13. The decision word's cycle count is checked within the window that the
    model can predict, not to the cycle, and 9 short cases and every line-rate
    case check status frame counts within ranges where a header check can fall
    on either side of a strobe.
14. The RGMII transmit monitor crashes Icarus when it is built with the
    design, so the four-state run leaves it out. Icarus cannot parse the RTL's
    SystemVerilog, so the four-state run simulates the plain Verilog that
    Yosys writes from it, and it deposits the PLL model's counters at time
    zero, because in four-state simulation they start unknown and the model
    never locks.
15. The guard time T_GUARD is proved only under three assumptions about the
    parser and expander, which the parser's unit test measures (specification,
    section Guard time). Every case checks STORE_OVERRUN as zero.
16. A counter read can miss the last 256 core cycles of events, because
    counters are flushed from pending counts into a block RAM.
17. The merge store takes 13,997 LUT4 out of context at 136 blocks (release
    runs of releases 1.1 and 1.2; 14,084 at 128 in release 1.0) against the
    requirements' estimate of 9,000, mostly in the two-way choice into each of
    the 64 queues, and the trace capture about 3,400 LUT4 and 590 carry cells.
    The design was neither padded nor cut to meet the estimates.
18. The pin directions table of `doc/pin_plan.rst` is written by hand;
    `scripts/pin_plan.py --check` compares every other table of that page with
    the plan.
19. The delay cells add no delay in simulation, so no case shows the lane
    timing that a trim changes. The chip model reports a new code at the end
    of the whole move and the FPGA map after each tap, so `TRIM` bits 22:16
    differ between the two while a pair moves. The chip model breaks its lane
    for the whole move and the DELAYF model only during each step (inverted in
    Verilator, unknown in Icarus).
20. In the `lvds` reset cases only the first of the three reads after the
    reset is the first access; the other two follow about 2 us and 4 us later,
    because each command may hold the bus for 2.00 us. A MOVES window stays
    open until a poll sees every pair settled, so an extra move inside that
    span would be excused. The stop of `lvds_sclk` that the model counts
    (1,385 to 1,452 ns) is bounded from the top level's clock sequence and was
    measured only on the testbench's clock models. In a test mode the
    testbench does not check the bits from an `lvds` reset request to the
    first idle word after it.
21. The four-state and netlist runs move a data pair and the frame pair, never
    the clock pair, and honour no strobe while the output is not normal. A
    build that sees only the pins cannot tell when a strobe was sampled, so a
    strobe honoured in a test mode an odd number of sclk cycles after the last
    symbol moves the checker's word phase by half a word:
    `mode_then_trim_mid_symbol` fails that way in Icarus and on the netlist,
    and those runs take `lane_trim_one_interval` instead.
22. The lane trim gating proof ties both clocks to one and frees the core
    side's request and codes in every cycle. It leaves out the delay itself
    and the DELAYF timing, the two-cycle wait before moves start, a board
    reset after start-up, a reset asserted between clock edges (argued in
    `doc/verification.rst`, Lane trim gating, not proved), the core side and
    the status path, and progress (that a move ever ends). `PIN_LATENCY` was
    proved at 1 only. No simulation case makes a code land in the cycles
    before a return to normal, because the reference model cannot place such a
    write and refuses it; only the proof covers that race.
23. The board transport of the host program, libftdi in synchronous FIFO mode,
    has not been run with a bridge attached, because none is attached here.
    Its time-outs add an allowance of 4 ms for USB latency, an estimate. The
    testbench's check of the command time does not apply to commands that come
    over the simulation pipe.
24. The bench export refuses every case whose outcome hangs on an event that
    it cannot script: a write that must also follow an event (the script has
    no `after` clause, so mid-stream writes such as those of `gains_phase` are
    refused), `OUTPUT_MODE` and `TRIM` writes and `LANE_STATUS` polls, and any
    link, clock, reset, SDRAM or USB event. `rate_short_sections` and `stalls`
    are refused because one frame of each has less than 1 ns to spare once a
    generator's 100 ppm is allowed for. The replay compares the LVDS output
    only, and the frame windows were tried in the testbench for `smoke` alone.
25. The output check takes a miss-count offset at its lock. An `lvds` reset
    that leaves the model's count unchanged does not show in the expected
    file, so on a bench with a non-zero offset a design that cleared its miss
    count wrongly would pass there. A symbol wholly outside a capture that
    starts or ends between symbols is reported missing. The check has not been
    run on a capture from a board.
26. The trace decoder finds the first record of a read that starts inside one
    by a rule (the first offset from which every record parses), which is
    strong evidence and not proof, and cannot see a fault in the first record
    after the true start. After an `sdram` reset, a record that ends in zero
    words is reported as the cut tail. No case resets the `usb` domain during
    a trace read.
27. A random case has no domain reset, trace capture, output mode, lane trim,
    strobe off the nominal interval or register write after the first strobe
    other than `GAIN` and `PHASE`, and the generator only ever moves a frame
    later. Those features meet other features only in the directed cases. The
    12-cycle margin is the sum of the spreads that the model keeps at the
    cutoff and at a window's opening, derived from the RTL's structure and the
    model's bounds, not measured at the pins. In some light seeds no RE is
    written by three or four ports at one priority (`doc/verification.rst`,
    Random regression).
28. In a 280-symbol seed of generator version 2 the model put the earliest
    header check of a section 6.6 core cycles after the latest take of a join
    strobe, while the RTL checked it in the cycle after the take, so the
    model's bound of the take or of the header check is off by at least 5.6
    cycles there. This was not resolved. The margin of 12 cycles covers it,
    and the acceptance fix of `rx_link` removed the mismatch that showed it.
29. Only seeds with four ports enabled stall the expanders: with three, the
    hot bank serves each queue faster than its port fills it, so their
    hot-bank bursts reach no queue-full bin. The testbench's bins are taken
    from the design's signals by hierarchical reference in the Verilator build
    only, and `bypasses_deciding` shows only that a bypass changed a write
    decision, not that a missed bypass would change the grid.
30. The seed list keeps the 603 lines of generator versions 1 to 3, which this
    checkout cannot draw again. `make regress` lists them as not run, and of
    them only the committed recipes of the seeds that failed run, by name. CI
    leaves out the committed 280-symbol recipe `random_v2_s1001`, which `make
    regress` runs.
31. The order case covers one symbol at 136 blocks with no clock offset and
    every frame far from the cutoff, in six orders. Four ports wrote one bank
    in the same cycle only in the aligned order, so the case shows one grid
    under several serving orders of the bank arbiters, not under every order.
32. The reference model takes every register address and field from the bench
    register map, but its reset values are still its own copies, checked only
    through the cases.
33. The copy of the speed bridge with the old increment fails the Gray proof
    only in its induction step, because its wrap lies 1,024 commits after
    reset, beyond the base case of depth 8. The 280-symbol recipe
    `random_v2_s1001` shows the fault and its fix in simulation.
34. The lvds reset request now goes through one flip-flop on `osc_clk`.
    osc_clk fell to 128.9 to 153.8 MHz in run 25 from 136.3 to 173.9 in run
    24, and the release run gave 145.8 to 168.4 against 125.
35. The accepted forms rest on the reset skew model: an asynchronous reset
    reaches its flip-flops through routes that differ by at most about a core
    cycle, and a reset taken as data into a synchronizer arrives no later than
    the clears that it stands for. No check bounds the routes of a reset net.
    The stages are sized from that model with margin, among them eight
    `tx_clk` cycles for the status snapshot, five core cycles for the register
    answer, four `sdram_clk` cycles for the trace read range and one
    flip-flop more on each FIFO pointer than its clear takes. The simulations
    show no metastability, so the cycle that the register answer and the
    status stage keep for it is argued, not shown (`doc/verification.rst`,
    reset skew sections).
36. The reset crossing check sees structure, not time. The forms that it
    accepts rest on cycle counts in the RTL and on arguments in
    `flow/reset_crossings.tsv`. Each mended path has a reset skew part, but the
    forms one flip-flop, falls only, refreshed snapshot, cut output, not
    sampled and clock stopped have none. The check follows every LUT input,
    whether the LUT uses it or not, and names a flip-flop by its net or its
    RTL line, so a rename can make a row stale (`doc/interface.rst`, Reset
    crossings in the synthesized design).
37. The trim stage of eight sclk cycles covers reset routes to
    `core_running` and to the held bus that differ by up to a core cycle. The
    gating proof runs lane_trim with a stage of four cycles, because its broken
    copies ran out of depth at eight (`doc/verification.rst`, Lane trim
    gating), and with the grouped flags the solver takes about a fifth longer,
    so the proofs may take 600 s in place of 120.
38. The reset skew tests delay only the asynchronous controls, with one
    spread per run, and sweep one reset each, with ideal models around the
    unit. The register part also passes release 1.5's three-cycle answer and
    the read request part release 1.5's read engine, so each shows that it can
    fail only on a copy made for it. The framer part with release 1.5's FIFO
    wiring fails seeds 2 to 4 and passes seed 1 with the current FIFO. The
    capture part drives no frames, so only symbol records are swept. The event
    count of `strobe_event_sync` is not swept, because with delays on the
    resets only its flag reaches every count flip-flop at once.
39. An `rx[p]` reset or a link loss clears the MAC two or three `rx_clk`
    cycles after its request, so a frame that ends in those cycles is still
    committed whole. A trim load reaches the cells eight sclk cycles later,
    and the core takes a strobe two sclk cycles later, than in release 1.4.
    The model's nominal strobe take moved with it, so a seed of generator
    version 4 draws a case that can differ slightly from the one that release
    1.4 drew.
40. A reset of either side of an asynchronous FIFO reaches the other side two
    or three of its clock edges later, and each side stays cleared for two
    edges after its own release. A reset must last at least four cycles of
    the slower clock of the FIFO, so that the side that it resets does not
    sample the far pointer again before the far side has cleared it. The
    design's resets are longer (the 64-cycle `DOMAIN_RESET` pulse, the loss of
    `usb_clkout`), but nothing in the documents bounds how long a loss of PLL
    lock lasts. The output FIFO sees a new word one read cycle later than in
    release 1.5.
41. A core reset within about 100 ns after a strobe drops that strobe's status
    frame, and a status frame now leaves 116 to 124 ns after its strobe in
    place of 52 to 60 ns. An `sdram` reset clears `TRACE_WORDS` and
    `TRACE_STATUS` bits 0 and 2 within four core cycles, not at once.
42. The command time grew from 117 to 120 `usb_clk` cycles with the register
    answer. Seven case recipes and three model tests that placed a command
    right behind another moved that command 50 to 100 ns later.
43. The specification says that nothing but the listed causes drops a trace
    record, but the RTL drops a symbol record that begins while the previous
    one is still being written. This was seen only in the capture part of the
    reset skew test with strobes 5 core cycles apart, which the minimum strobe
    interval of 1,731 cycles rules out, and was not changed.
44. A planted fault shows only that its own line is checked. F05 and F06
    passed every check of release 1.6, and nothing measures how many other
    one-line changes would pass.
45. No top-level case resets the core during a management frame, because the
    model refuses an MDIO access that meets a core reset. Only the MDIO unit
    test cuts frames with a reset (eight, at random points) and checks MDC,
    MDIO and the read after each.
