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
`runs/placement.png` is seed 1's placement, drawn by `flow/placement_png.py`:
receive ports orange, parsers blue, decompressors cyan, merge store red,
output path green, register block purple, everything else grey. The LVDS pins
are at the right, the RGMII pins at the left.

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
