# Place and route of the whole design

Every run below is nextpnr-ecp5 0.11.1 for the LFE5U-85F, CABGA381, speed
grade 8, with `constraints/dlrx.lpf` and no allow-fail or allow-unconstrained
option, after `synth_ecp5 -nowidelut` in Yosys 0.69. The commands are those of
`flow/synth.sh` and `flow/pnr.sh`.

## Run 1: first route, lvds_sclk misses

Design of the working tree before commit f8dde49, seed 1, static placer,
router1. Place and route took 46 minutes.

| clock | target MHz | routed MHz | result |
|---|---|---|---|
| core_clk | 50 | 73.7 | met |
| lvds_sclk | 150 | 135.4 | missed |
| rx_clk[0..3] | 125 | 143.6, 147.7, 144.5, 158.9 | met |
| sdram_clk_pll | 100 | 381.4 | met |
| osc_clk | 125 | 222.1 | met |

Utilization: 41,246 of 83,640 TRELLIS_COMB (49%), 18,495 TRELLIS_FF (22%),
816 TRELLIS_RAMW, 88 of 208 DP16KD, 64 of 156 MULT18X18D, 140 of 365 I/O, 58
IOLOGIC, one EHXPLLL, one ECLKSYNCB and one CLKDIVF. The register bus was
still tied off in this design, so synthesis had removed the counters and made
the gain and phase tables constant. `runs/placement.png` is this run's
placement was the first picture kept; `runs/placement.png` now shows run 4,
seed 1.

No hold violation was reported. The crossing check passed: 233 endpoints in
17 crossings, worst routed delay 5.52 ns against a bound of 8 ns.

The lvds_sclk critical path ran from the output FIFO's read pointer through
six LUT levels of the framer's take decision back into the FIFO's fetch and
the block RAM read enable:

    clk-to-q  0.40  u_output_fifo.read_pointer ... Q
    logic     0.18  u_framer.take_LUT4_Z_C ... (six levels)
    routing   1.16  u_output_fifo.fetch (119,21) -> (100,22)
    setup     0.26  u_output_fifo.u_ram.mem.0.3.CEB
    7.39 ns total, 2.27 ns logic, 5.11 ns routing

Fix in f8dde49: the FIFO fetches from registered state into three held
registers, so the consumer's pop only moves a head pointer.

## Run 2: routing stalls

Commit 2efa2fd, which added the host bridge, seeds 1 and 2 with the static
placer and router1, and seed 3 with router2. With the register bus reachable
from the USB pins, synthesis kept the configuration registers, which it had
removed as constants before. TRELLIS_COMB rose from 41,246 to 46,088 and the
arcs to route from 177,476 to 193,356.

| seed | router | after | state |
|---|---|---|---|
| 1 | router1 | 100 min | 11,553 arcs unrouted, progress below 50 arcs in 8 minutes |
| 2 | router1 | 97 min | 17,014 arcs unrouted |
| 3 | router2 | 10 iterations | 16,952 wires overused, flat for 4 iterations |

The runs were stopped. The likely cause was new long wiring: the 512 gain bits and 896 phase bits ran as dedicated
wires from the register block to the four decompressors and the readout,
across the merge store that fills the middle of the device. Fix in fee908f:
the register block broadcasts table writes on a 45-wire port and each user
keeps a local copy.

## Run 3: local table copies, still slow to route

Commit fee908f, four variants on one synthesis: static placer with router1 on
seeds 1 and 2, router2 on seed 1, and the heap placer on seed 1. The heap
placer's wire length was about 30% above the static placer's. Seed 2 was
still routing with 30,270 arcs left after 72 minutes; the others were stopped
earlier to free the cores for run 4. The merge store of this commit still held
each memory's write data in early-zeroed registers, which the merge store's
own out-of-context runs showed to route very slowly.

## Run 4: the whole design routes, lvds_sclk misses

Commit c8b54cb, seeds 1 to 3, static placer, router1, `flow/pnr.sh`. Each run
placed in 4.5 to 7 minutes and routed 196,577 to 196,923 arcs in 23 to 25
minutes.

Utilization (seed 1): 48,001 of 83,640 TRELLIS_COMB (57%), 19,295
TRELLIS_FF (23%), 816 TRELLIS_RAMW, 89 of 208 DP16KD, 64 of 156 MULT18X18D,
139 of 365 I/O, one EHXPLLL, one ECLKSYNCB, one CLKDIVF.
`runs/placement.png` showed seed 1's placement, drawn by
`flow/placement_png.py`, until run 8 replaced it. The LVDS pins are at the
right, the RGMII pins at the left.

| clock | target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| core_clk | 50 | 65.3 | 71.6 | 64.5 |
| lvds_sclk | 150 | 144.8 missed | 134.5 missed | 122.8 missed |
| rx_clk[0] | 125 | 148.9 | 166.5 | 128.3 |
| rx_clk[1] | 125 | 133.2 | 145.1 | 154.6 |
| rx_clk[2] | 125 | 152.0 | 149.5 | 148.3 |
| rx_clk[3] | 125 | 142.5 | 139.8 | 130.7 |
| usb_clk | 60 | 165.6 | 158.8 | 139.7 |
| sdram_clk_pll | 100 | 287.3 | 320.5 | 324.6 |
| osc_clk | 125 | 218.1 | 217.1 | 219.0 |

No seed reported a hold violation. Because lvds_sclk missed, nextpnr exited
with an error and no bitstream was packed. The crossing check passed on every
seed (seed 1: 28 crossings, every one synchronized and within its bound, 40
dual-clock block RAMs). The tightest was osc_clk to lvds_sclk, the edge clock
restart sequence into the lvds reset synchronizers: 6.49 ns against a bound
of 6.67 ns.

The lvds_sclk misses all have one cause: the release of an lvds-domain reset
is distributed from a reset synchronizer that the placer puts at the left of
the device, near the sources of its asynchronous request, to flip-flops beside
the LVDS pins at the right.

    seed 1  u_lvds_reset.meta ... Q (22,50) -> (122,39) 4.76 ns, LUT, -> (123,55) 1.28 ns,
            LSR of the strobe synchronizer: 6.91 ns, 6.05 ns of it routing
    seed 2  u_output_path.u_fifo_read_reset.meta ... Q (17,42) -> (114,25) 4.80 ns, LUT,
            -> (87,21) 1.78 ns, LSR of the framer: 7.43 ns
    seed 3  u_lvds_reset.meta ... Q (18,50) -> (122,23) 5.51 ns, LUT, -> (117,48) 1.77 ns,
            LSR of the strobe synchronizer: 8.14 ns

The fix that follows is one more flip-flop of the released reset inside each
lvds-domain unit, so that the long route ends at a flip-flop beside the
synchronizer and the fan-out to the LSR inputs stays local. It is not built or
run yet.

## Run 5: local reset stages placed away from their loads

Working tree between cfcc3a1 and c2cbf9e (the lvds local reset stages and the
output FIFO on the block RAM's output register, before the framer's compare
moved off the decision path), seeds 1 and 2, static placer, router1. Routing
took 47 and 49 minutes, about twice run 4, on a machine shared with other runs.

| clock | target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 50 | 67.8 | 72.2 |
| lvds_sclk | 150 | 130.5 missed | 130.9 missed |
| rx_clk[0] to rx_clk[3] | 125 | 144.5, 111.9 missed, 142.6, 149.1 | 151.2, 146.4, 142.4, 132.3 |
| usb_clk | 60 | 165.6 | 162.5 |
| sdram_clk_pll | 100 | 312.7 | 309.5 |
| osc_clk | 125 | 212.7 | 215.6 |

lvds_sclk still missed, through the new stages themselves. Yosys maps every
active-low asynchronous reset with one LUT inverter in front of the reset
inputs, so the last local stage drove a single LUT and had only three
connections, all towards the left. The placer put it at X40:

    seed 1  u_fifo_read_local stage Q (11,42) -> (118,29) 5.17 ns, LUT,
            -> (123,49) 1.63 ns, LSR of the FIFO fetch flops: 7.67 ns
    seed 2  u_fifo_read_local stage Q (10,53) -> (111,35) 4.84 ns, LUT,
            -> (117,8) 1.94 ns, LSR of the framer: 7.64 ns

rx_clk[1] missed on seed 1 through the Gray-to-binary conversion of the
speed bridge's read pointer, which synthesis had left as a ripple chain of
12 LUTs (8.9 ns).

The crossing check failed on both seeds: the four block RAMs of the output
FIFO carry the read clock on the output register enable (OCEA), which the
check did not know as a dual-clock RAM. No bitstream was packed.

Fixes in 103e343: the local stages hold the reset active high, so the last
stage's output goes straight to the reset inputs (synthesis of output_path
shows it driving 269 to 338 LSR pins with no LUT between), and every
Gray-to-binary conversion is written as one parity tree per bit. The
crossing check's classification of the OCEA pin is the next item.

## Run 6: lvds_sclk met with the active-high local stages

Commit 103e343 (every unit in, the active-high local reset stages, the
parity-tree Gray conversion), seeds 1 to 3, static placer, router1, on a
machine shared with simulations and the other seeds. Seeds 1 and 3 finished;
seed 2 was still routing after 100 minutes and was stopped to free a core for
run 7.

| clock | target MHz | seed 1 | seed 3 |
|---|---|---|---|
| core_clk | 50 | 68.0 | 71.5 |
| lvds_sclk | 150 | 180.2 | 183.2 |
| rx_clk[0] to rx_clk[3] | 125 | 187.1, 195.2, 189.5, 204.9 | 165.1, 173.7, 175.0, 187.8 |
| usb_clk | 60 | 96.4 | 98.4 |
| sdram_clk_pll | 100 | 114.7 | 115.2 |
| osc_clk | 125 | 166.3 | 173.3 |

Every clock met with no hold violation, and nextpnr exited with 0 on both
seeds. lvds_sclk went from 122.8 to 144.8 MHz (run 4) and 130.5 to 130.9 MHz
(run 5) to 180.2 and 183.2 MHz: the local stages now sit beside the logic
that they reset.

The crossing check failed on both seeds, on the four block RAMs of the output
FIFO only: the 512 x 36 map put the read clock's output enable on the write
port's OCEA pin. Commit 391a0c2 maps the RAM to independent 18-bit ports and
teaches the check the map. No bitstream was packed, because `flow/pnr.sh`
packs only when the crossing check passes too.

## Run 7: every unit, seeds 1 to 4, commit fe9ed4c

`make synth` and `flow/pnr.sh` on seeds 1 to 4 side by side, in a clean clone
of fe9ed4c, static placer, router1, on a machine that also ran `make ooc`,
coverage and the CI check. Placement took about 8 minutes a seed.

Utilization (seed 4): 56,786 of 83,640 TRELLIS_COMB (68%), 24,575 TRELLIS_FF
(29%), 840 TRELLIS_RAMW, 102 of 208 DP16KD, 64 of 156 MULT18X18D, 139 of 365
I/O, 58 IOLOGIC and 55 SIOLOGIC, one EHXPLLL, one ECLKSYNCB, one CLKDIVF.
Synthesis gave 40,000 LUT4 and 4,349 carry cells.

Seed 4 routed in 33 minutes. Every clock met with no hold violation, nextpnr
exited with 0, the crossing check passed, and `flow/pnr.sh` packed the first
bitstream from a routed design (`dlrx_top.bit`, 1,394,296 bytes).
The colours of `runs/placement.png` are: receive ports orange, parsers blue,
decompressors cyan, merge store red, output path green, register block
purple, trace capture and store yellow, SDRAM controller brown, status
transmitter pink, host bridge dark blue, everything else grey.

| clock | target MHz | seed 4 |
|---|---|---|
| core_clk | 50 | 68.8 |
| lvds_sclk | 150 | 160.4 |
| rx_clk[0] to rx_clk[3] | 125 | 181.6, 150.9, 197.1, 189.4 |
| usb_clk | 60 | 96.9 |
| sdram_clk_pll | 100 | 102.0 |
| osc_clk (tx_clk) | 125 | 164.3 |

Crossing check of seed 4: 1,210 endpoints in 25 crossings, every one
synchronized and within its bound, 53 dual-clock block RAMs. The tightest was
osc_clk to lvds_sclk, the raw lvds reset request into the local reset stages,
6.90 ns against their bound of 13.3 ns.

sdram_clk_pll had 2% of margin. Its critical path is the trace store's
compare of popped words against the capture total, the same path that missed
out of context on one seed, which ba99e4d takes a cycle ahead.

Seed 2 routed in about 80 minutes and missed lvds_sclk at 148.9 MHz, with
every other clock met and no hold violation (core_clk 65.9, sdram_clk_pll
111.4, usb_clk 101.8, osc_clk 158.3, rx_clk 168.4 to 198.3 MHz). Its path is
the output FIFO's fetch enable into one of its eight block RAMs, which the
placer had put at X60, half the device away from the framer at X121: 2.80 ns
of the 6.71 ns is that one route. The crossing check passed (53 dual-clock
block RAMs). Seeds 1 and 3 were stopped after 55 minutes of routing with
fewer than 11% of their arcs routed, to free cores for run 8.


## Run 8: commit 8cd9153

The same flow on 8cd9153, which differs from fe9ed4c in the trace store's
drain compare (ba99e4d) and in the testbench and model. Seeds 1 and 2 first,
then 3 and 4 when cores came free. Seed 4 was stopped at 22,000 iterations
after 25 minutes of routing. Seed 3 was stopped after about 75 minutes of
routing with 18,196 of 228,000 arcs left, when router1 had slowed to 240 s a
thousand iterations.

| clock | target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 50 | 69.4 | 63.6 |
| lvds_sclk | 150 | 125.2 missed | 173.7 |
| rx_clk[0] to rx_clk[3] | 125 | 196.5, 213.4, 202.5, 186.4 | 205.7, 209.5, 191.6, 185.4 |
| usb_clk | 60 | 89.2 | 86.3 |
| sdram_clk_pll | 100 | 115.0 | 119.9 |
| osc_clk (tx_clk) | 125 | 181.0 | 172.4 |

`runs/placement.png` is seed 2's placement. Seed 2 met every clock with no
hold violation, its crossing check passed
(1,234 endpoints in 25 crossings, 53 dual-clock block RAMs, tightest the raw
lvds reset into a local stage at 5.71 ns against 13.3 ns), and
`flow/pnr.sh` packed its bitstream. sdram_clk_pll now has 20% of margin, the
trace store's compare being off its path.

Seed 1 missed lvds_sclk through the same kind of path as seed 2 of run 7:
the fetch enable of the output FIFO routed 4.75 ns to a block RAM that the
placer had put at X13, at the far left. Across runs 7 and 8 the eight block
RAMs of the output FIFO lay anywhere along the block RAM row Y22, from X13 to
X118, because nothing but these few nets ties them to the right.

The fix that follows is a floorplan: `flow/floorplan.py` places the eight
block RAMs on sites between X98 and X118 of rows Y22 and Y46, sites that the
placer had chosen itself in these runs, and `flow/pnr.sh` runs it before
placement (run 9).

## Run 9: the floorplan, commit 36c1da1

The synthesized netlist of run 8 (36c1da1 differs from 8cd9153 in documents
only) with `flow/pnr.sh` and `flow/floorplan.py` on seeds 1 and 2. nextpnr
ran the script before placement, and the routed netlist of seed 2 has the
eight block RAMs on the eight sites.

Seed 2 routed in 41 minutes and met every clock with no hold violation; the
crossing check passed (1,234 endpoints in 25 crossings, tightest 6.34 ns
against 13.3 ns) and `flow/pnr.sh` packed the bitstream.

| clock | target MHz | seed 2 |
|---|---|---|
| core_clk | 50 | 67.9 |
| lvds_sclk | 150 | 186.5 |
| rx_clk[0] to rx_clk[3] | 125 | 183.4, 196.0, 196.0, 175.1 |
| usb_clk | 60 | 90.6 |
| sdram_clk_pll | 100 | 122.8 |
| osc_clk (tx_clk) | 125 | 184.2 |

Seed 1, the committed seed, was still routing when this record was written,
so the floorplan has one finished seed.

The pin timing of seed 2, read from its routed delays by `flow/io_timing.py`,
is in `runs/pin_timing.md`.

## Run 10: core_clk had no route, and the router stalls on the core reset

Reading the logs of runs 7 to 9 for the stalls showed first that nextpnr had
promoted nine clocks to global buffers but routed only eight of them
("Routing globals" lists eight nets in every run). The global router hands
out the lowest free network to each buffer, in the reverse order of
promotion, and lets only networks 0 to 7 reach a block RAM or PLL pin. All
nine clocks had such a load, so the last one served, core_clk with 22,829
loads, was skipped. Its net is marked global, so router1 left it alone too:
the routed netlist of run 9, seed 2 has no pip on `$glbnet$core_clk`, and
the timing analysis took the unrouted clock as ideal. Every bitstream of runs
7 to 9 therefore had no core clock, and their "met" results do not stand.

Two fixes were tried on a netlist of a699324, seeds 1 to 4, static placer,
router1, on a machine loaded with simulations (load 15 to 43).

| Attempt | Result |
|---|---|
| DCCAs instantiated in the top level, `--no-promote-globals`, the oscillator's buffer named to sort first | The buffers came in an order set by the packer, not by name, and rx_clk[0] was left without a network. router1 then stopped on an assertion (`router1.cc:445`) in every seed, because it routes a net that the global router has already routed unless the net is marked global, which only promotion does |
| Promoted buffers, and `flow/floorplan.py` moves the PLL input back to the oscillator pad and reconnects the nine buffers, each clock with its site, so that the eight clocks with block RAM loads are served first (a4fcc9f) | Every seed routed all nine clocks on global networks: usb_clk 0, rx_clk[3..0] 1 to 4, lvds_sclk 5, sdram_clk_pll 6, core_clk 7, osc_clk 8 |

With every clock routed, seeds 3 and 4 of a4fcc9f stalled as before, and
seed 1 slowed later: after 27 minutes of routing seed 3 had routed 40,000
of 233,188 arcs at 70 to 160 s a thousand, seed 4 120,000, seed 1 181,000,
seed 2 381,000. They were stopped.

Seed 3 was run again with `--debug-router`, keeping only the net of each
routed arc and the nodes that its search visited. Over the first 31,736 arc
routings:

| Net | Arcs routed | Nodes visited |
|---|---|---|
| `u_core_reset.meta_TRELLIS_FF_DI_Q_LUT4_D_Z`, the core reset through one inverter to 8,121 LSR pins | 16,187 | 57,686,437 (95%) |
| The output FIFO's local read reset | 834 | 194,104 |
| Every other net | 14,715 | 2,892,165 |

The stall is the core reset: one fabric net spanning the device, whose arcs
are ripped up and searched again and again. In the routed netlist of run 9,
seed 2 it used 24,241 pips, a tenth more than the next nine nets together.
No clock enable or other reset came near it; the largest enables, the four
decompressors' `advance` at 1,050 loads, took under 2% of the search.

The fix (c849e6f) gives every core unit two local reset stages of its own,
as the lvds units have had since run 6, so the release reaches each unit
from a flop beside it. The stages carry `keep`, because synthesis had merged
the stages of one reset into one flop pair (it had done so with two of the
lvds stages).

## Run 11: the core reset tree, all four seeds route

The netlist of c849e6f (the core reset tree, every clock on a global network,
the USB pins still on fabric registers), seeds 1 to 4 side by side, static
placer, router1, `flow/pnr.sh`, on a machine that also ran simulations (load
7 to 43). Every seed finished.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 554 | 443 | 544 | 579 |
| Routing, s | 3,269 | 2,169 | 1,733 | 1,757 |
| core_clk (50) | 66.4 | 67.5 | 65.9 | 65.7 |
| lvds_sclk (150) | 165.3 | 165.0 | 176.8 | 172.4 |
| osc_clk (125) | 184.7 | 176.6 | 176.1 | 168.2 |
| rx_clk[0] to rx_clk[3] (125) | 169.9, 157.8, 187.7, 164.0 | 170.5, 164.1, 198.9, 175.5 | 150.8, 179.1, 174.4, 175.9 | 164.7, 146.2, 195.7, 197.0 |
| sdram_clk_pll (100) | 104.7 | 114.9 | 105.1 | 113.9 |
| usb_clk (60) | 95.5 | 100.3 | 91.7 | 91.4 |
| Hold violations | 0 | 0 | 0 | 0 |
| Global buffers on global networks | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossing check | pass | pass | pass | pass |

Routing took 29 to 54 minutes a seed, against stalls of an hour or more at
under a fifth of the arcs in runs 7, 8 and 10. Each crossing check listed
1,288 endpoints in 25 crossings. The pin timing failed on every seed only on
the 13 USB pins, which this netlist still drives from fabric registers; the
RGMII inputs now have their delay taps (f19375a). Seed 1 slowed to about
80 s a thousand arcs over its last 40,000 and still finished.

## Run 12: the USB pins on I/O registers, usb_clk misses

The netlist of 28bf911 with the usb clock monitor of the domain-reset work
(the same RTL as fd414cb), seeds 1 to 4 side by side, static placer, router1,
on a machine that also ran simulations. Seeds 1 to 3 finished (placement 400
to 426 s, routing 2,328 to 2,724 s); seed 4 was stopped unfinished when the
netlist changed. Every seed had all nine clocks on global networks, no hold
violation and a passing crossing check.

| clock | target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| core_clk | 50 | 69.4 | 67.4 | 66.5 |
| lvds_sclk | 150 | 177.7 | 187.6 | 191.8 |
| osc_clk | 125 | 175.4 | 171.6 | 167.9 |
| rx_clk[0] to rx_clk[3] | 125 | 202.5, 191.3, 213.9, 166.4 | 191.5, 207.8, 173.4, 168.6 | 198.6, 174.6, 148.5, 205.6 |
| sdram_clk_pll | 100 | 102.9 | 77.9 missed | 106.8 |
| usb_clk | 60 | 58.3 missed | 59.5 missed | 55.1 missed |

usb_clk missed on every seed through one path. With the pins on I/O
registers, the data pins' input and tristate registers sit at the pads at the
bottom left (Y95) and the control pins' registers at the top left, and the
tristate enable, `state_next != BUS_WRITE`, passed through the command byte
logic, which the placer put near the control pins:

    clk-to-q  0.50  g_usb_data[3].u_pad$IOL.INFF
    routing   3.00  data_sampled[3] (6,95) -> (6,45)
    ...             byte_accepted, read_next, issue (seven LUT levels near (22,6))
    routing   2.59  tristate enable (21,6) -> (9,45)
    routing   3.20  tristate enable (9,45) -> (4,95)
    setup     0.10  g_usb_data[0].u_pad$IOL.TSDATA0
    16.80 ns, 14.8 ns of it routing (seed 2)

The enable is the same function without the command bytes: a header load or
bytes still to send (30f3823). The pin timing of this run stopped on the USB
input delays, whose DELAYG is fed through the pad of a bidirectional pin, and
the same commit lets `flow/io_timing.py` follow the pad; rerun on seed 1 it
passed every check.

sdram_clk_pll missed on seed 2 at 77.9 MHz: the SDRAM controller's command
decision, 13 LUT levels, was spread along the top edge from X41 to X96 beside
the SDRAM pins (10.5 ns of routing in 12.8 ns). The other seeds met it with
3% and 7% to spare. No change was made for it before the release run.

## Run 13: the release run, commit 30f3823

`make pnr` as part of `make full` (`runs/release.md`), in a fresh clone with
an empty build folder, seeds 1 to 4 side by side on a machine that ran nothing
else, static placer, router1, release seed 1. `flow/timing_summary.py
--release 1` ended:

    release: seed1 met; others met: seed3, seed4; unreported: none; PASS
    pnr: release rule met; seeds that failed a check: seed2

| | seed 1 (release) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 497 | 415 | 397 | 522 |
| Routing, s | 2,703 | 1,355 | 1,795 | 2,224 |
| core_clk (50) | 69.6 | 66.2 | 69.8 | 64.5 |
| lvds_sclk (150) | 159.4 | 189.4 | 168.1 | 180.4 |
| osc_clk (125) | 173.6 | 175.5 | 176.2 | 155.6 |
| rx_clk[0] (125) | 207.2 | 170.9 | 158.2 | 209.2 |
| rx_clk[1] (125) | 193.7 | 175.0 | 192.7 | 198.4 |
| rx_clk[2] (125) | 197.8 | 193.8 | 186.3 | 160.5 |
| rx_clk[3] (125) | 135.6 | 172.0 | 174.6 | 155.1 |
| sdram_clk_pll (100) | 109.8 | 86.4 missed | 106.3 | 119.4 |
| usb_clk (60) | 75.9 | 74.5 | 72.7 | 70.7 |
| Hold violations | 0 | 0 | 0 | 0 |
| Global buffers on global networks | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossing check | pass | pass | pass | pass |
| Pin timing (`flow/io_timing.py`) | pass | pass | pass | pass |
| Bitstream | packed | none | packed | packed |

Every crossing check listed 1,292 endpoints in 26 crossings, each
synchronized and within its bound. The constrained clocks without a timed path
are listed by the summary with their reason: the pad nets of `clk125_osc`,
`usb_clkout` and `rgmii_rxc[0..3]` and the PLL and edge clock nets
`pll_clkop`, `eclk_bridged` and `lvds_eclk`, which feed clock cells only and
are timed on the clocks that those cells drive; `lvds_eclk$eclk2_0` and
`lvds_eclk$eclk3_0`, the edge clocks of banks 2 and 3, whose loads are the
ECLK pins of the ODDRX2F cells and the divider, which nextpnr-ecp5 0.11.1 does
not time; and `pll_clkos3`, a derived clock with no load.

Utilization (seed 3): 57,050 of 83,640 TRELLIS_COMB (68%), 24,754
TRELLIS_FF (29%), 840 TRELLIS_RAMW, 102 of 208 DP16KD, 64 of 156
MULT18X18D, 139 of 365 I/O, 58 IOLOGIC and 68 SIOLOGIC, 9 DCCA, one EHXPLLL,
one ECLKBRIDGECS, one ECLKSYNCB, two edge clock buffers and one CLKDIVF.
`runs/placement.png` is seed 1's placement.

usb_clk now meets on every seed (70.7 to 75.9 MHz, against 55.1 to 59.5 in
run 12). sdram_clk_pll missed on seed 2 as in run 12, through the same path:
the SDRAM controller's command decision from its precharge and bank state,
nine LUT levels placed along the top edge between X31 and X66 beside the
SDRAM pins, 11.58 ns with 9.38 ns of routing. Out of context the controller
reaches 136.2 to 143.6 MHz. The release seed met it at 109.8 MHz. No
change was made for it in this release; it is listed in the README.

## Run 14: SDRAM command decision from ready flags, commit 58e8228

The SDRAM controller now decides each command from eight registered ready
flags, each loaded a cycle ahead with the value of the bank compare or timer
check that it replaces (b02b006), and compares both waiting requests with the
open rows before it chooses between them (58e8228). The commands at the pins
are the same cycle for cycle: the SDRAM unit test prints the same lines as
before, and the formal check of the unit proves that each flag equals its
expression (`doc/verification.rst`, section SDRAM ready flags). Out of
context the controller went from 136.2 to 143.6 MHz to 173.9 to 179.3 MHz on
seeds 1 to 3.

`make pnr` on 58e8228, four seeds side by side, static placer, router1,
release seed 1. The machine also ran the release run of 0e29ea9 (its own four
seeds) and two seeds of the widened grid, so the route times are longer than
on a quiet machine. The RTL of 3be62e2 is the same, and `flow/io_timing.py`
named that commit because the checkout had moved on by the time it ran.

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

| | seed 1 (release) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 407 | 321 | 396 | 416 |
| Routing, s | 2,516 | 2,029 | 2,255 | 1,986 |
| core_clk (50) | 63.5 | 67.3 | 68.0 | 63.0 |
| lvds_sclk (150) | 183.2 | 171.1 | 176.8 | 161.0 |
| osc_clk (125) | 180.3 | 181.7 | 172.9 | 163.5 |
| rx_clk[0] (125) | 147.0 | 179.9 | 163.2 | 191.3 |
| rx_clk[1] (125) | 173.2 | 150.5 | 177.4 | 189.3 |
| rx_clk[2] (125) | 198.8 | 160.4 | 172.4 | 188.9 |
| rx_clk[3] (125) | 146.7 | 195.0 | 186.5 | 155.9 |
| sdram_clk_pll (100) | 137.8 | 127.5 | 125.3 | 134.8 |
| usb_clk (60) | 71.5 | 75.5 | 72.9 | 76.2 |
| Hold violations | 0 | 0 | 0 | 0 |
| Global buffers on global networks | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossing check | pass | pass | pass | pass |
| Pin timing | pass | pass | pass | pass |
| Bitstream | packed | packed | packed | packed |

sdram_clk_pll now has 25% or more of margin on every seed, against 86.4 to
119.4 MHz in run 13. On seeds 2 and 4 its worst path is still in the
controller, 7.8 and 7.4 ns with 5.7 and 5.2 ns of routing. On seed 1 it is a
block RAM read of the trace store's FIFO (7.3 ns), and on seed 3 the trace
store's compare of its popped count, which crosses the top edge from X76 to
X35 in 2.42 ns before a carry chain. Utilization (seed 3): 57,071 TRELLIS_COMB and 24,762
TRELLIS_FF, 21 and 8 more than in run 13. The other clocks moved within the
spread that seeds give.

## Run 15: the widened grid, 136 blocks per layer, commit 58e8228

`flow/synth.sh build/synth 136` and `flow/pnr.sh` on seeds 1 and 2 of the
same checkout as run 14, side by side with it and with the release run of
0e29ea9. It is the first place and route of the widened grid (1,632 REs per
layer). The LPF and the floorplan are those of the 128-block grid.

| | seed 1 | seed 2 |
|---|---|---|
| Placement, s | 389 | 275 |
| Routing, s | 1,992 | 1,946 |
| core_clk (50) | 64.6 | 64.4 |
| lvds_sclk (150) | 148.9 missed | 163.2 |
| osc_clk (125) | 177.9 | 184.1 |
| rx_clk[0] to rx_clk[3] (125) | 167.8, 175.1, 160.5, 179.6 | 184.3, 169.9, 180.4, 161.3 |
| sdram_clk_pll (100) | 120.7 | 132.4 |
| usb_clk (60) | 72.5 | 69.5 |
| Hold violations | 0 | 0 |
| Global buffers on global networks | 9 of 9 | 9 of 9 |
| Crossing check | pass | pass |
| Pin timing | pass | pass |
| Bitstream | none | packed |

Seed 2 meets every clock with no hold violation, passes the crossing and pin
checks and packs a bitstream. Utilization (seed 1): 57,391 TRELLIS_COMB and
24,785 TRELLIS_FF, 320 and 23 more than the 128-block grid of run 14, and the
same 102 block RAMs.

Seed 1 misses lvds_sclk by 0.8%, through the fetch enable of the output FIFO
to the block RAM of slice 2, 2.25 ns from (116,11) to (109,46), in a path of
6.72 ns with 5.17 ns of routing. Two of the eight sites that
`flow/floorplan.py` gives the output FIFO lie in the block RAM row Y46 and the
other six in row Y22, so the enable has to reach both rows. Placing all eight
in one row near the framer is the likely fix. It would change the 128-block
grid as well and was not tried.

## Run 16: the release run, commit 3be62e2

`make pnr` as part of `make full` of 3be62e2 (`runs/release.md`), in a fresh
clone with an empty build folder, seeds 1 to 4 side by side, static placer,
router1, release seed 1. The machine ran nothing else during the route.
3be62e2 has the RTL, constraints and flow scripts of run 14, and every seed
gave run 14's figures again, to the last digit, with the same placement
picture and the same pin timing tables.

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

| | seed 1 (release) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 386 | 324 | 383 | 416 |
| Routing, s | 2,570 | 2,094 | 2,316 | 2,047 |
| core_clk (50) | 63.5 | 67.3 | 68.0 | 63.0 |
| lvds_sclk (150) | 183.2 | 171.1 | 176.8 | 161.0 |
| osc_clk (125) | 180.3 | 181.7 | 172.9 | 163.5 |
| rx_clk[0] (125) | 147.0 | 179.9 | 163.2 | 191.3 |
| rx_clk[1] (125) | 173.2 | 150.5 | 177.4 | 189.3 |
| rx_clk[2] (125) | 198.8 | 160.4 | 172.4 | 188.9 |
| rx_clk[3] (125) | 146.7 | 195.0 | 186.5 | 155.9 |
| sdram_clk_pll (100) | 137.8 | 127.5 | 125.3 | 134.8 |
| usb_clk (60) | 71.5 | 75.5 | 72.9 | 76.2 |
| Hold violations | 0 | 0 | 0 | 0 |
| Global buffers on global networks | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Crossing check | pass | pass | pass | pass |
| Pin timing (`flow/io_timing.py`) | pass | pass | pass | pass |
| Bitstream | packed | packed | packed | packed |

Every crossing check listed 1,292 endpoints in 26 crossings, each
synchronized and within its bound. The constrained clocks without a timed path
are those of run 13, listed by the summary with the same reasons. Utilization
(seed 3): 57,071 of 83,640 TRELLIS_COMB (68%), 24,762 TRELLIS_FF (29%), 840
TRELLIS_RAMW, 102 of 208 DP16KD, 64 of 156 MULT18X18D, 139 of 365 I/O, 58
IOLOGIC and 68 SIOLOGIC, 9 DCCA, one EHXPLLL, one ECLKBRIDGECS, one ECLKSYNCB,
two edge clock buffers and one CLKDIVF. `runs/placement.png` is seed 1's
placement.

The least margin on any seed is lvds_sclk at 161.0 MHz on seed 4 (7.3%).
The release run of 0e29ea9, whose RTL is that of 30f3823, had routed the four
seeds of run 13 again with the same figures, seed 2 missing sdram_clk_pll at
86.4 MHz as before.

## Run 17: the output FIFO in one block RAM row, not taken

To remove the cause of run 15's miss, `flow/floorplan.py` was changed in a
separate checkout of 36ad2ce to put the output FIFO's eight block RAMs on the
eight rightmost sites of row Y22 (X120/Y22/EBR3, X118/Y22/EBR2,
X116/Y22/EBR1, X114/Y22/EBR0, X111/Y22/EBR3, X109/Y22/EBR2, X107/Y22/EBR1
and X105/Y22/EBR0 for slices 0 to 7), and both grids were synthesized and
routed with it: 136 blocks on seeds 1 and 2 and 128 blocks on seeds 1 to 4,
six runs side by side. The change is not committed.

| | 136, seed 1 | 136, seed 2 | 128, seed 1 | 128, seed 2 |
|---|---|---|---|---|
| Routing, s | 2,919 | 3,050 | 2,695 | 2,370 |
| core_clk (50) | 60.9 | 62.1 | 65.3 | 64.1 |
| lvds_sclk (150) | 177.0 | 168.5 | 170.8 | 168.6 |
| rx_clk[0] to rx_clk[3] (125) | 157.4, 183.0, 168.7, 191.6 | 185.5, 169.2, 191.0, 161.2 | 120.5 missed, 162.0, 203.7, 134.1 | 168.8, 143.3, 143.7, 202.1 |
| sdram_clk_pll (100) | 127.8 | 133.8 | 131.8 | 137.9 |
| usb_clk (60) | 67.5 | 70.5 | 70.4 | 64.5 |
| osc_clk (125) | 176.3 | 184.1 | 172.2 | 179.8 |
| Crossing check, pin timing | pass, pass | pass, pass | pass, pass | pass, pass |
| Bitstream | packed | packed | none | packed |

The widened grid now meets every clock on both seeds, with lvds_sclk at 177.0
and 168.5 MHz against run 15's 148.9 and 163.2. On the 128-block grid,
however, the release seed 1 misses rx_clk[0] at 120.5 MHz. Its path is the
speed bridge's Gray-to-binary conversion of the read pointer into the fill
compare of port 0, six LUT levels and a carry chain, 8.30 ns with 6.10 ns of
routing. The placement changed with the floorplan. In run 16, rx_clk[0] met
at 147.0 MHz on the same seed.
Seeds 3 and 4 of the 128-block grid were still routing after 63 minutes,
with 102,000 and 26,000 arcs left and slowing, and were stopped to land this
record. Their logs were not searched for the net that held them.

The floorplan change is therefore not taken for the release. Before it is,
the speed bridge's pointer conversion needs fewer levels (the reduction XOR
of each bit as a tree, or a registered stage before the compare), and the
two stopped seeds need a cause.

## Why seeds 3 and 4 of run 17 routed so slowly

Seed 3 of run 17's 128-block netlist was placed and routed again with run 17's
floorplan and `--debug-router`, keeping the net of each routed arc and the
nodes that its search visited, as in run 10. The placement is deterministic,
and the router's progress matched run 17's log line for line. It was stopped
after 252,803 arc routings (35 minutes of routing), with 140,200 arcs still
overused or unrouted.

| Nets | Arc routings | Nodes visited |
|---|---|---|
| Merge store, bank pipelines and store readout | 67,000 | 69% |
| Crossbar into the merge queues (`re_write`) | 19,366 | 13% |
| Decompressors | 4,000 | 7% |
| Every other net | 162,000 | 11% |

Unlike run 10, no single net holds the router. The largest, a block RAM read
word of bank 3 (`fetch_word[16]`), took 1.2% of the search. The search is
spread over the merge store, whose block RAM read words needed 73,445 nodes
per arc on average against 863 for the words that the bank pipelines write.
The router was ripping up and rerouting in a congested merge store. Its
progress shows the same thing: 157,106 arcs were left after 200,000 routings,
against 116,585 on seed 1 of the release floorplan in run 18.

The cause is the one-row floorplan. In runs 17 and 18 it made five of eight
seeds route slowly (seeds 3 and 4 of run 17 were stopped, seeds 1, 2 and 4 of
run 18 took 3,199 to 3,384 s). With release 1.0's sites no seed of runs 15,
16 or 18 took longer than 2,570 s. The fix is to keep release 1.0's sites at
both grid sizes and take the fetch enable off the block RAMs instead (run
19), since that enable was the reason for the one-row floorplan.

## Run 18: two-step bridge conversion, commit 83be7e7

`flow/synth.sh` and `flow/pnr.sh` for both grid sizes on seeds 1 to 4, eight
runs side by side, static placer, router1. Commit 83be7e7 converts the speed
bridge's read pointers in two registered steps, and its floorplan takes the
grid size: one block RAM row (run 17's sites) at 136 blocks, release 1.0's
sites at 128.

The rx_clk[0] miss of run 17 was read from its timing report first. Its cells
are the synchronizer flop of `read_gray_at_write[12]`, nine LUT4s in a chain
and the flop of `read_pointer_at_write`. The names of the last cells contain
`CCU2C` because nextpnr names a cell after a net that it drives, here the
pointer's flop that feeds the fill compare's carry chain, but no carry cell is
on the path. Run 17's record was wrong to count six LUT levels and a carry
chain. The RTL writes the conversion as one parity per bit, but synthesis
shares the parities of neighbouring bits, which is a chain of nine LUTs
between two flops. In 83be7e7 each bit is first the parity up to the top of
its group of four bits, registered, and then the parity of that and the
groups above, one LUT in each step.

| 136 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 494 | 449 | 411 | 421 |
| Routing, s | 3,384 | 3,311 | 1,920 | 3,199 |
| core_clk (50) | 67.2 | 70.2 | 65.6 | 60.3 |
| lvds_sclk (150) | 209.9 | 168.9 | 169.3 | 166.4 |
| osc_clk (125) | 180.6 | 184.3 | 191.8 | 184.8 |
| rx_clk[0] to rx_clk[3] (125) | 194.5, 144.4, 192.9, 180.6 | 201.4, 201.7, 140.4, 160.5 | 196.0, 184.7, 152.1, 195.5 | 195.2, 189.8, 211.0, 155.4 |
| sdram_clk_pll (100) | 124.5 | 118.9 | 134.6 | 132.4 |
| usb_clk (60) | 77.3 | 72.3 | 78.5 | 77.2 |

| 128 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 575 | 370 | 418 | 408 |
| Routing, s | 1,410 | 1,625 | 1,962 | 1,781 |
| core_clk (50) | 65.6 | 65.5 | 69.9 | 68.9 |
| lvds_sclk (150) | 163.5 | 182.4 | 160.9 | 174.2 |
| osc_clk (125) | 175.3 | 176.4 | 171.5 | 176.6 |
| rx_clk[0] to rx_clk[3] (125) | 209.1, 212.7, 190.4, 148.0 | 201.9, 205.6, 209.3, 193.8 | 201.7, 196.2, 193.3, 191.9 | 218.1, 162.3, 200.9, 187.9 |
| sdram_clk_pll (100) | 133.6 | 132.0 | 135.5 | 135.7 |
| usb_clk (60) | 74.3 | 72.9 | 75.2 | 77.1 |

All sixteen seeds meet every clock with no hold violation, route 9 of 9
global buffers on global networks, pass the crossing and pin checks and pack
a bitstream. rx_clk[0] is 194.5 to 218.1 MHz on every seed. Of the 32
rx_clk critical paths (four clocks on eight seeds), 27 lie in the MACs, one
starts at a pin, three at a bridge's write pointer and one at a converted read
pointer, which goes on into the fill compare. None is the conversion. Three of the four
136-block seeds took over 3,000 s to route, which led to the floorplan change
of run 19.

## Run 19, commit d137c04: release 1.0's output FIFO sites at both sizes

`make pnr BLOCKS=136` and `make pnr BLOCKS=128` side by side on commit
d137c04, each in its own build folder, seeds 1 to 4, 8 nextpnr processes on
one machine. The floorplan puts the output FIFO's block RAMs at release 1.0's
sites for both sizes, and the RAMs read on every cycle (d478418). The first
try of this run was lost with its machine before its logs were read, so the
run was made again on the same commit; these figures are from that second
run.

| 136 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 465 | 445 | 419 | 443 |
| Routing, s | 1,866 | 1,475 | 1,238 | 1,795 |
| core_clk (50) | 68.6 | 65.9 | 73.0 | 65.3 |
| lvds_sclk (150) | 219.0 | 162.8 | 187.9 | 177.2 |
| osc_clk (125) | 173.8 | 173.4 | 186.1 | 171.9 |
| rx_clk[0] to rx_clk[3] (125) | 218.6, 222.1, 186.4, 146.3 | 185.1, 203.1, 154.3, 181.5 | 202.7, 161.4, 147.0, 206.9 | 186.7, 196.3, 203.5, 186.5 |
| sdram_clk_pll (100) | 125.1 | 127.4 | 149.7 | 133.7 |
| usb_clk (60) | 75.7 | 76.1 | 75.4 | 78.2 |

| 128 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| Placement, s | 426 | 406 | 591 | 438 |
| Routing, s | 2,254 | 1,462 | 2,044 | 1,999 |
| core_clk (50) | 64.5 | 72.6 | 62.3 | 67.1 |
| lvds_sclk (150) | 182.2 | 152.8 | 188.0 | 177.3 |
| osc_clk (125) | 169.9 | 171.2 | 173.1 | 161.1 |
| rx_clk[0] to rx_clk[3] (125) | 207.3, 181.4, 177.4, 179.5 | 202.8, 186.7, 186.6, 158.3 | 184.8, 173.8, 134.6, 201.4 | 199.6, 196.5, 207.8, 152.9 |
| sdram_clk_pll (100) | 121.2 | 139.8 | 131.5 | 129.6 |
| usb_clk (60) | 73.5 | 73.3 | 73.2 | 76.6 |

Both summaries end `release: seed1 met; others met: seed2, seed3, seed4;
unreported: none; PASS`. Every seed of both sizes meets every clock with no
hold violation, routes 9 of 9 global buffers on global networks, passes the
crossing and pin checks and packs a bitstream. The 136-block seeds routed in
1,238 to 1,866 s against 1,920 to 3,384 s with the one-row floorplan of run
18, so the cause found in the logs of run 17 (a congested merge store under
the one-row floorplan) is gone with it. lvds_sclk is 162.8 to 219.0 MHz at
136 blocks, where run 15 missed it, now that the fetch enable no longer
reaches the block RAMs. The 128-block grid keeps release 1.0's placement
constraints and meets on all four seeds with the changed speed bridge and
output FIFO, so its netlist is closed again on this commit; release 1.0's
published figures stay those of its own release run.

## Release run of release 1.1, commit 52cdfe0

`make pnr` at 136 blocks as part of `make full` of commit 52cdfe0 in a fresh
clone with an empty build folder (`runs/release.md`), four seeds side by
side, release seed 1 fixed in the Makefile before the run. The RTL, flow and
constraints are those of run 19, and the netlist routed to the same figures:
every clock of every seed is the figure of run 19's 136-block table above, to
the 0.1 MHz, and every table of `io_timing.rst` on every seed equals run 19's
but for the commit that it names. Placement took 440 to 559 s and routing
1,356 to 2,197 s (seeds 1 to 4: 2,197, 1,803, 1,356, 2,028 s) of wall
time, against 1,238 to 1,866 s for the same routes in run 19. The cause of
that difference in wall time was not looked into.

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, routes 9 of 9 global
buffers on global networks, passes the crossing and pin checks and packs a
bitstream. `runs/placement.png` is seed 1 of this run.

## Run 20, commit 1f8d686: the output delays, lvds_sclk missed

`make pnr` at 136 blocks, seeds 1 to 4, the first run with an output delay
(DELAYF) and its sequencer in every one of the fourteen LVDS pairs, with the
output modes and `lane_trim` in the core. Placement took 185 to 289 s and
routing 475 to 1,116 s. Every DELAYF was packed into the IOLOGIC of its pin
with the ODDRX2F, and the crossing check passed on every seed, the new
handshakes of `lane_trim` among the qualified buses.

Three seeds missed lvds_sclk (150 MHz): seed 1 at 138.75, seed 2 at 141.62
and seed 4 at 144.65 MHz. Seed 3 met every clock. Every other clock met on
every seed. The critical path was the same on all three:

    Source u_core.u_output_path.u_lane_trim.cell_code_TRELLIS_FF_Q_73.Q
    Source g_pair_delay[12].u_delay.direction_..._CCU2C_COUT_S0_...
    Source g_pair_delay[12].u_delay.loadn_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_A.F
    Info: 1.65 ns logic, 5.55 ns routing

The code from `lane_trim`, placed with the core, crossed the device to the
sequencer beside the pin and went through its compares with the reached code
and the step decision in the same cycle. The pin check also stopped on every
seed (`DELAYF ... is not fed by a port or its pad`): it took the new output
delays for input delays, because in the synthesized netlist they drive a port
and not a pad cell.

Fix (f441090): the map registers the code beside the pin and the compares
from that copy, and waits a cycle after each step for them, so a tap takes 14
cycles instead of 13. The pin check leaves out the delays that drive an output
port.

## Run 21, commit f441090: every clock met

The same run on f441090. Placement took 243 to 371 s and routing 753 to
1,612 s.

| 136 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 63.5 | 64.8 | 64.2 | 65.3 |
| lvds_sclk (150) | 190.4 | 199.0 | 199.9 | 169.0 |
| osc_clk (125) | 134.8 | 161.9 | 142.8 | 166.9 |
| rx_clk[0] to rx_clk[3] (125) | 174.2, 195.3, 208.1, 189.1 | 169.4, 207.6, 207.7, 203.5 | 201.8, 210.2, 194.9, 187.5 | 193.3, 192.9, 173.0, 182.2 |
| sdram_clk_pll (100) | 118.5 | 134.8 | 140.2 | 136.8 |
| usb_clk (60) | 70.9 | 68.5 | 76.6 | 71.2 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, routes 9 of 9 global
buffers on global networks, passes the crossing check and the pin check with
its new output-delay rule (every pair's IOLOGIC with `DELAY.OUTDEL` enabled
at code 64, LOADN, MOVE and DIRECTION from flip-flops on its clock) and packs
a bitstream. The short cases then showed two faults of the framer against the
specification, fixed in d1df9a4 (an idle word stretched at a strobe, and a
pair that could move while the last word of a symbol was still leaving the
pins), so this run's netlist is not the release's.

## Release run of release 1.2, commit 261ae2a

`make pnr` at 136 blocks as part of `make full` of commit 261ae2a in a fresh
clone with an empty build folder (`runs/release.md`), four seeds side by
side, release seed 1 fixed in the Makefile before the run. It has the framer
fixes that came after run 21 (d1df9a4). Placement took 203 to 271 s and
routing 692 to 817 s (seeds 1 to 4: 817, 692, 805, 739 s).

| 136 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 63.6 | 61.3 | 65.9 | 64.3 |
| lvds_sclk (150) | 172.2 | 166.8 | 191.1 | 171.6 |
| osc_clk (125) | 174.1 | 165.0 | 183.5 | 169.3 |
| rx_clk[0] to rx_clk[3] (125) | 194.8, 175.8, 165.3, 203.3 | 198.4, 177.8, 160.0, 216.7 | 216.5, 154.1, 207.7, 188.8 | 190.0, 190.5, 216.8, 198.7 |
| sdram_clk_pll (100) | 128.1 | 146.6 | 129.2 | 146.5 |
| usb_clk (60) | 74.5 | 69.6 | 77.1 | 67.8 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, routes 9 of 9 global
buffers on global networks, passes the crossing check (1,704 endpoints in 26
crossings, the 200 qualified-bus endpoints of `lane_trim` into `lvds_sclk`
and 208 back among them, worst 3.76 ns into `lvds_sclk` on seed 1) and the pin
check with its output-delay rule, and packs a bitstream. The design takes
59,105 of 83,640 TRELLIS_COMB, 26,277 flip-flops, 840 LUT RAMs, 102 of 208
block RAMs, 64 of 156 multipliers and 139 I/O (pack step of `make test`),
against 57,435 TRELLIS_COMB and 24,877 flip-flops in release 1.1: the
fourteen sequencers, the two handshakes of `lane_trim` and the output modes.
The least margin is core_clk at 61.3 MHz against 50 on seed 2. lvds_sclk is
166.8 to 191.1 MHz, against 162.8 to 219.0 in release 1.1.
`runs/placement.png` is seed 1 of this run.

## Run 22: release run of release 1.3, commit bc39837

`make pnr` at 136 blocks as part of `make full` of commit bc39837 in a fresh
clone with an empty build folder (`runs/release.md`), four seeds side by
side. It is the first place and route of the framer's mode control in its
own module, the return to normal with no code pending and the moves gate
through a flop in `lane_trim`. Routing took 845 to 1,500 s (seeds 1 to 4:
1,500, 965, 867, 845 s). Seed 1's placement estimated core_clk at 45.7 MHz
and lvds_sclk at 139.0, and its router took the longest, but the routed
design met every clock.

| 136 blocks | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 65.4 | 64.3 | 65.7 | 70.4 |
| lvds_sclk (150) | 185.4 | 192.9 | 176.5 | 172.0 |
| osc_clk (125) | 167.7 | 174.5 | 172.1 | 183.6 |
| rx_clk[0] to rx_clk[3] (125) | 198.7, 198.7, 194.9, 177.6 | 181.2, 209.9, 176.3, 191.8 | 182.1, 198.6, 185.4, 132.5 | 201.1, 141.2, 181.0, 217.3 |
| sdram_clk_pll (100) | 127.7 | 142.7 | 143.3 | 129.2 |
| usb_clk (60) | 74.5 | 77.5 | 72.9 | 67.9 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, routes 9 of 9 global
buffers on global networks, passes the crossing check (1,705 endpoints in 26
crossings; from core_clk into lvds_sclk 223 endpoints, worst 3.66 ns on
seed 1, and 239 back, worst 1.64 ns) and the pin check with its output-delay
rule, and packs a bitstream. The design takes 59,197 of 83,640 TRELLIS_COMB,
26,280 flip-flops, 840 LUT RAMs, 102 of 208 block RAMs, 64 of 156
multipliers and 139 I/O (pack step of `make test`), 92 TRELLIS_COMB and 3
flip-flops more than release 1.2. The least margin is rx_clk[3] at 132.5 MHz
against 125 on seed 3. lvds_sclk is 172.0 to 192.9 MHz, against 166.8 to
191.1 in release 1.2, so the whole design keeps its margin where the output
path alone misses its out-of-context target on one seed (`runs/ooc.md`).
`runs/placement.png` is seed 1 of this run.


## Run 23, commit 8b61a3f: 128 blocks with the output delays and the trim sequencer

`make pnr BLOCKS=128` in a separate checkout of commit 8b61a3f (release 1.3's
RTL) with an empty build folder, four seeds side by side, while other work
shared the machine. It is the first place and route at 128 blocks since run
19, which came before the output delays, the trim sequencer and the mode
control, so run 19's figures no longer described the 128-block netlist.
Synthesis took 4 min and place and route 18 to 22 min per seed.

| 128 blocks, 8b61a3f | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 70.3 | 67.9 | 71.9 | 69.6 |
| lvds_sclk (150) | 169.3 | 191.6 | 194.7 | 194.2 |
| osc_clk (125) | 165.8 | 164.3 | 172.6 | 166.1 |
| rx_clk[0] to rx_clk[3] (125) | 198.1, 206.2, 189.8, 183.3 | 201.9, 197.5, 163.5, 210.5 | 208.6, 204.9, 196.7, 183.8 | 189.0, 206.8, 190.7, 158.0 |
| sdram_clk_pll (100) | 140.2 | 140.1 | 139.7 | 139.3 |
| usb_clk (60) | 74.8 | 75.5 | 75.2 | 72.8 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, routes 9 of 9 global
buffers on global networks, passes the crossing check (1,705 endpoints in 26
crossings; 223 from core_clk into lvds_sclk, worst 2.88 ns on seed 1, and 239
back) and the pin check, and packs a bitstream. nextpnr counts 55,642 LUT4
and 26,286 flip-flops. The least margin is rx_clk[3] at 158.0 MHz on seed 4.
The release run repeats this on the release commit (`make pnr-b128`).

## Run 24, commit c1bae74: the registered mode decision at 136 blocks

`make pnr` at 136 blocks in a separate checkout of commit c1bae74 with an
empty build folder, four seeds side by side on a machine loaded to about 15
by other builds and simulations. Synthesis took 3 min and place and route 23
to 30 min per seed.

| 136 blocks, c1bae74 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 63.4 | 63.8 | 63.4 | 68.9 |
| lvds_sclk (150) | 178.6 | 162.9 | 198.1 | 179.9 |
| osc_clk (125) | 173.8 | 168.0 | 136.3 | 173.9 |
| rx_clk[0] to rx_clk[3] (125) | 151.9, 198.3, 198.7, 186.5 | 198.2, 190.7, 207.5, 200.7 | 176.2, 211.6, 204.2, 161.3 | 211.7, 194.0, 152.8, 186.8 |
| sdram_clk_pll (100) | 144.7 | 134.4 | 142.4 | 129.7 |
| usb_clk (60) | 72.6 | 64.5 | 68.7 | 72.9 |

    release: seed1 met; others met: seed2, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation and passes the pin
check. Seeds 1, 2 and 4 pass the crossing check (1,705 endpoints in 26
crossings; 223 from core_clk into lvds_sclk, worst 4.32 ns, and 239 back) and
pack a bitstream. Seed 3 fails the crossing check on two endpoints, so
`flow/pnr.sh` packs no bitstream for it: the asynchronous input of the lvds
reset synchronizer (`u_lvds_reset`, `lvds_arst_n` from the clock
sequencer's flops through two logic levels) arrives 7.11 ns after its osc_clk
source against the bound of one lvds_sclk period, 6.67 ns. The same input
took 3.72, 4.45 and 4.87 ns on the other seeds, and 3.3 to 6.3 ns at 128
blocks in run 23, where seed 4 came within 0.36 ns of the bound. The release
rule is met. The input is the AND of three flops on osc_clk, and a
registered copy would move the assertion of the lvds reset one osc_clk cycle
later, which the argument for the reset between two edges would have to
take. That change was not made.

## Run 25, commit 172bd69: the lvds reset request from one flip-flop

`make pnr` at 136 blocks in a separate checkout of commit 172bd69, which adds
the acceptance flag fix of `rx_link` and the flip-flop that now drives the
asynchronous input of every lvds reset stage, four seeds side by side while
other simulations shared the machine. Synthesis took 4 min and place and
route 25 to 53 min per seed (seed 3 the longest).

| 136 blocks, 172bd69 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 62.9 | 68.1 | 60.6 | 67.6 |
| lvds_sclk (150) | 187.2 | 196.3 | 206.4 | 211.9 |
| osc_clk (125) | 150.2 | 153.8 | 128.9 | 137.4 |
| rx_clk[0] to rx_clk[3] (125) | 195.7, 161.0, 196.9, 209.5 | 204.0, 185.6, 192.1, 148.9 | 197.8, 186.9, 186.2, 206.1 | 194.1, 214.8, 146.2, 204.8 |
| sdram_clk_pll (100) | 123.2 | 127.7 | 131.8 | 122.7 |
| usb_clk (60) | 74.7 | 75.3 | 72.8 | 74.6 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS

Every seed meets every clock with no hold violation, passes the crossing
check (217 endpoints from core_clk into lvds_sclk, worst 4.11 ns on seed 1,
and 239 back) and the pin check, and packs a bitstream. The input of the lvds
reset synchronizer now arrives 2.43 to 4.66 ns after its osc_clk flop
against the bound of 6.67 ns, where run 24 reached 7.11 ns. osc_clk is lower
than in run 24 (128.9 to 153.8 MHz against 136.3 to 173.9), and seed 3 keeps
3.9 MHz over its 125 MHz target. nextpnr counts 55,893 LUT4 and 26,315
flip-flops.

## Runs 26 and 27: release run of release 1.4, commit 904611e

`make pnr` at 136 blocks (run 27) and `make pnr-b128` at 128 blocks (run 26)
as part of `make full` of commit 904611e in a fresh clone with an empty build
folder (`runs/release.md`). The 128-block run started with `make test` and
the 136-block run after `make ooc`, so eight place and route runs shared the
machine for a while. Synthesis took about 4 min each; place and route took 23
to 33 min per seed at 128 and 18 to 26 min at 136, and the stages 2,325 s and
1,885 s.

| 136 blocks, 904611e (run 27) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 61.8 | 64.9 | 67.0 | 68.7 |
| lvds_sclk (150) | 191.3 | 201.8 | 196.6 | 206.4 |
| osc_clk (125) | 158.3 | 154.1 | 168.4 | 145.8 |
| rx_clk[0] to rx_clk[3] (125) | 163.6, 205.3, 194.8, 192.8 | 194.0, 185.0, 147.0, 196.4 | 190.9, 195.6, 188.6, 164.9 | 185.8, 180.3, 203.8, 172.0 |
| sdram_clk_pll (100) | 141.0 | 148.5 | 139.0 | 131.7 |
| usb_clk (60) | 70.4 | 72.4 | 64.8 | 68.0 |

| 128 blocks, 904611e (run 26) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 64.3 | 66.5 | 68.8 | 71.1 |
| lvds_sclk (150) | 199.1 | 198.6 | 201.5 | 203.0 |
| osc_clk (125) | 174.3 | 168.9 | 173.5 | 170.0 |
| rx_clk[0] to rx_clk[3] (125) | 207.7, 185.0, 182.1, 180.3 | 191.7, 202.3, 194.6, 187.8 | 207.3, 200.5, 169.9, 196.0 | 231.3, 190.6, 182.1, 174.8 |
| sdram_clk_pll (100) | 131.1 | 131.9 | 143.2 | 135.2 |
| usb_clk (60) | 75.5 | 74.4 | 70.8 | 74.2 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS   (both runs)

At both sizes every seed meets every clock with no hold violation, routes 9
of 9 global buffers on global networks, passes the crossing check (1,700
endpoints in 26 crossings; 217 from core_clk into lvds_sclk, worst 4.86 ns at
136 and 3.87 ns at 128, and 239 back) and the pin check with its output-delay
rule, and packs a bitstream. The input of the lvds reset synchronizer arrives
3.66 to 4.97 ns after its flop at 136 blocks. nextpnr counts 55,848 LUT4 and
26,307 flip-flops at 136 and 55,634 and 26,284 at 128. The least margin is
core_clk at 61.8 MHz against 50 on seed 1 at 136 blocks. These 128-block
figures replace those of run 19, which came before the output delays.
`runs/placement.png` is seed 1 of run 27.

## Release run of d0dbdc9, stopped

`make full` of commit d0dbdc9 in a fresh clone started at 23:59:19 and was
stopped during `make pnr`, after `make test` (14 of 14 steps), `make model`
and `make ooc` (52 of 52 runs met) had passed and seed 4 of the 128-block run
had met every clock and check. The trim part of the reset skew test had just
shown that the trim stage of four cycles fails seeds 5 and 8
(`runs/reset_crossings.md`), so the RTL changed and its layout with it. No
figure of this run is used elsewhere.

## Runs 28 and 29: release run of release 1.5, commit 6c48708

`make pnr-b128` at 128 blocks (run 28) and `make pnr` at 136 blocks (run 29)
as part of `make full` of commit 6c48708 in a fresh clone with an empty build
folder (`runs/release.md`). The 128-block run started with `make test` and
the 136-block run after `make ooc`. Each first ran the new reset crossing
check of its own synthesis (129 crossings, 50 accepted, 79 open, PASS at both
sizes). Place and route took 28 to 34 min per seed at 128 and 19 to 36 min at
136, and the stages 2,434 s and 2,489 s with their synthesis.

| 136 blocks, 6c48708 (run 29) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 59.7 | 68.9 | 65.3 | 62.2 |
| lvds_sclk (150) | 190.8 | 196.9 | 196.1 | 202.3 |
| osc_clk (125) | 162.7 | 168.3 | 161.0 | 178.2 |
| rx_clk[0] to rx_clk[3] (125) | 165.4, 176.2, 187.3, 169.0 | 170.9, 173.8, 183.9, 147.0 | 193.6, 192.7, 181.3, 190.5 | 183.2, 182.1, 133.3, 180.0 |
| sdram_clk_pll (100) | 131.5 | 123.8 | 121.4 | 129.2 |
| usb_clk (60) | 69.0 | 72.9 | 67.7 | 75.2 |

| 128 blocks, 6c48708 (run 28) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 64.8 | 67.3 | 68.6 | 65.3 |
| lvds_sclk (150) | 195.2 | 194.9 | 184.2 | 195.8 |
| osc_clk (125) | 168.6 | 177.6 | 162.7 | 163.6 |
| rx_clk[0] to rx_clk[3] (125) | 192.1, 158.4, 178.6, 192.1 | 174.5, 184.0, 183.6, 175.2 | 198.5, 186.6, 178.5, 177.7 | 198.9, 202.3, 171.2, 193.1 |
| sdram_clk_pll (100) | 129.2 | 138.5 | 124.1 | 128.2 |
| usb_clk (60) | 68.7 | 67.7 | 69.1 | 70.0 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS   (both runs)

At both sizes every seed meets every clock with no hold violation, routes 9
of 9 global buffers on global networks, passes the crossing check and the pin
check with its output-delay rule, and packs a bitstream. The crossing check
finds 1,693 endpoints in 22 crossings, against 1,700 in 26 before: the two
reset synchronizers in front of each receive port's MAC are gone, and each
port now takes its `DOMAIN_RESET` request and its link-loss hold through a
two-flop synchronizer each. The trim handshake's worst delay from core_clk into
lvds_sclk is 3.42 to 4.08 ns at 136 blocks and 2.76 to 5.50 ns at 128,
against 6.67. nextpnr counts 56,457 LUT4 and 26,397 flip-flops at 136 and
56,218 and 26,374 at 128. The least margin is rx_clk[2] at 133.3 MHz against
125 on seed 4 at 136 blocks, then core_clk at 59.7 MHz against 50 on seed 1.
`runs/placement.png` is seed 1 of run 29.

## Runs 30 and 31: release run of release 1.6, commit 3025a0a

`make pnr-b128` at 128 blocks (run 30) and `make pnr` at 136 blocks (run 31)
as part of `make full` of commit 3025a0a in a fresh clone with an empty build
folder (`runs/release.md`). The 128-block run started with `make test` and
the 136-block run after `make ooc`. Each first ran the reset crossing check of
its own synthesis (100 crossings, 100 accepted, none open, PASS at both
sizes). Place and route took 28 to 44 min per seed at 128 and 21 to 25 min at
136, and the stages 3,006 s and 1,818 s with their synthesis. No ECO was
used.

| 136 blocks, 3025a0a (run 31) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 67.3 | 62.7 | 59.9 | 61.9 |
| lvds_sclk (150) | 194.1 | 193.8 | 190.0 | 203.1 |
| osc_clk (125) | 165.9 | 176.4 | 169.9 | 167.8 |
| rx_clk[0] to rx_clk[3] (125) | 165.2, 173.8, 165.6, 179.8 | 183.9, 170.0, 172.8, 179.1 | 184.1, 168.9, 187.4, 149.3 | 170.6, 157.5, 197.7, 195.3 |
| sdram_clk_pll (100) | 135.2 | 132.2 | 121.5 | 133.5 |
| usb_clk (60) | 70.2 | 74.5 | 75.6 | 75.2 |

| 128 blocks, 3025a0a (run 30) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core_clk (50) | 63.1 | 70.3 | 66.0 | 67.0 |
| lvds_sclk (150) | 180.7 | 193.1 | 210.9 | 195.1 |
| osc_clk (125) | 179.4 | 171.5 | 169.6 | 170.8 |
| rx_clk[0] to rx_clk[3] (125) | 187.1, 181.5, 188.4, 198.3 | 184.7, 197.2, 152.2, 169.5 | 178.3, 191.5, 165.6, 190.8 | 181.6, 192.9, 190.8, 197.2 |
| sdram_clk_pll (100) | 145.7 | 124.9 | 135.8 | 124.7 |
| usb_clk (60) | 73.2 | 73.6 | 72.2 | 70.8 |

    release: seed1 met; others met: seed2, seed3, seed4; unreported: none; PASS   (both runs)

At both sizes every seed meets every clock with no hold violation, routes 9
of 9 global buffers on global networks, passes the crossing check and the pin
check with its output-delay rule, and packs a bitstream. The crossing check
finds 1,687 endpoints in 22 crossings on every seed, against 1,693 in release
1.5: each FIFO side now takes the other domain's reset through a two-flop
synchronizer of its own and the combined FIFO reset synchronizers are gone.
The core_clk to lvds_sclk crossing, the trim handshake among it, has its worst
delay at 3.24 to 3.72 ns at 136 blocks and 2.84 to 3.73 ns at 128, against
6.67. nextpnr counts 57,023 LUT4 and 26,874 flip-flops at 136 and 56,690 and
26,851 at 128. The least margin is usb_clk at 70.2 MHz against 60 on seed 1
at 136 blocks (17%), then rx_clk[3] at 149.3 MHz against 125 on seed 3.
`runs/placement.png` is seed 1 of run 31.
