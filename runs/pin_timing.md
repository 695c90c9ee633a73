# Pin timing in the routed delays

## Run 9, seed 2, commit 8cd9153

`flow/io_timing.py` on seed 2 of run 9 of `runs/pnr_whole_design.md`
(commit 8cd9153 with the floorplan of 7549965), with the synthesized netlist
of that run and `constraints/dlrx.lpf`. No place and route was run for this
record. The script took 43 s, most of it reading the 114 MB SDF.

    python3 flow/io_timing.py routed.json routed.sdf --netlist synth/dlrx_top.json \
        --lpf constraints/dlrx.lpf --run "run 9, seed 2, commit 8cd9153 with the floorplan of 7549965" \
        --report io_timing.md --fragment io_timing.rst

It exited with 1: 13 USB pins without I/O registers and 20 RGMII inputs
without their delay taps.

### What nextpnr gives

The SDF of nextpnr-ecp5 0.11.1 has no arc for TRELLIS_IO, EHXPLLL,
ECLKBRIDGECS, ECLKSYNCB, TRELLIS_ECLKBUF or CLKDIVF, and no clock-to-out for
an output IOLOGIC. DCCA has a 0 ps arc and 0 ps to every load, so the global
network has no delay. Input IOLOGIC cells have CLK to RXDATA 500 ps, and every
IOLOGIC check is 100 ps setup and 0 hold. The SIOLOGIC input registers of the
SDRAM have no check. The routed connections between pads, IOLOGIC and clock
cells are fixed figures:

    io_timing:   IOLOGIC IDDRX1F with input delay (20): CLK to INDD 500, CLK to RXDATA0 500, CLK to RXDATA1 500; DI at CLK setup 100 hold 0, ...
    io_timing:   TRELLIS_IO (139): no arc; no check
    io_timing:   clk125_osc -> lvds_eclk at ODDRX2F (14): 2.908 ns; no figure for clock input buffer, EHXPLLL CLKI to CLKOP, ECLKBRIDGECS CLK0 to ECSOUT, ECLKSYNCB ECLKI to ECLKO, TRELLIS_ECLKBUF ECLKI to ECLKO
    io_timing:   rgmii_rxc[0] -> rx_clk[0] at IDDRX1F (5): 0.250 ns; no figure for clock input buffer

### Results

| Figure | Before, assumed | Run 9, seed 2 |
|---|---|---|
| Clock insertion, `rgmii_rxc` and `usb_clkout` to their registers | none | 0.25 ns, pin to global buffer only |
| Clock insertion, `clk125_osc` to the ODDRX1F of RGMII transmit | none | 2.51 ns of general routing to the global buffer |
| Forwarded clocks against their outputs (`rgmii_txc`, `sdram_clk`, `lvds_clk`) | none | 0.00 ns for every output |
| LVDS, routed difference between the 14 pairs | none | 0 ps, 200 ps from ECLKSYNCB and 100 ps to the pad for each |
| LVDS budget against 417 ps | 360 ps | 360 ps, margin 57 ps |
| SDRAM read round trip | 4.5 ns | 4.65 ns, 0.15 ns of it routed |
| SDRAM read, rising edge setup and hold margin | 4.1 and 1.5 ns | 3.95 and 1.65 ns |
| SDRAM read, falling edge setup margin | -0.9 ns | -1.05 ns |
| SDRAM write, first word of a burst | not derived | -0.19 ns, enable from fabric 3.48 ns to the pad |
| `strobe_in` pad to first flip-flop | routed, not timed | 2.77 ns |
| USB pins on I/O registers | 0 of 13, known | 0 of 13, each named |
| RGMII input delay taps | 39 taken for granted | 0 on all 20 inputs |

The routed design reads the rising-edge sample of every `sdram_dq` IDDRX1F,
and the rising edge stays inside the read window. The budgets of
`doc/interface.rst`, section Timing budgets, carry these figures.

### Cause of the zero taps

`rtl/fpga/ecp5_cells.sv` declares DELAYG with `DEL_VALUE = 0`. Synthesis keeps
that default in the netlist, which carries
`DEL_VALUE 00000000000000000000000000000000` beside `DEL_MODE SCLK_CENTERED`,
and nextpnr's packer takes an explicit DEL_VALUE in place of the 39 taps of the
mode. The textual configuration of the bitstream has `DELAY.DEL_VALUE 0000000`
in all 113 IOLOGIC sites. No fix was made; the check now fails until one is.

### Not checked

The figures that nextpnr does not give stay assumed, and nothing here
measures them. The check of the script against bad inputs runs in
`tests/flow_checks` on a small routed design written for it
(`tests/cases/io_timing`), not on a route of nextpnr. `flow/pnr.sh` with the
new step ran once, with nextpnr and ecppack replaced by a stand-in that copied
this route: the crossing check passed and the pin timing failed the seed with
exit 1, as above.

## Release run, seed 1, commit 30f3823

`make full` of commit 30f3823, in a clean clone, ran `flow/io_timing.py` on
each of the four seeds after its crossing check, as `flow/pnr.sh` does. Seed 1
is the release seed. Nothing was run again for this record, and the figures
below are read from its `io_timing.log`, `io_timing.md` and `io_timing.rst`.
The script passed:

    io_timing: 174 I/O registers, 6 clock inputs
    io_timing:   SIOLOGIC input register and output register and tristate register with input delay (8): CLK to INDD 500, CLK to INFF 500; ...
    io_timing:   usb_clkout -> usb_clk at tristate register (8): 0.250 ns; no figure for clock input buffer
    io_timing: SDRAM write: 32 sdram_dq enables come from fabric, 3.27 ns to the T pin; the enable lags the first word by -7.22 ns with the assumed buffers, write setup margin 2.80 ns
    io_timing: pass I/O registers
    io_timing: pass input delays
    io_timing: pass SDRAM read capture
    io_timing: pass LVDS skew
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

Both faults of run 9 are gone. The USB pins sit on the I/O registers of the
host bridge, with a tristate register for the enable of each `usb_data` pin,
and DELAYG keeps its default `DEL_VALUE` of `DELAY0` (f5dc3f5), so the RGMII
inputs have the 39 taps of `SCLK_CENTERED` and the USB inputs the 59 taps of
`SCLK_ZEROHOLD`. The first word of an SDRAM write no longer misses its setup,
because the data bus is now driven a cycle before it (64ad496). The PLL
clocks' insertion fell by 2.26 ns because the PLL now takes U16 on its own
input, where in run 9 it was fed from the global buffer of `osc_clk`.

| Figure | Run 9, seed 2, 8cd9153 | Release run, seed 1, 30f3823 |
|---|---|---|
| Pins on their I/O registers | 13 USB pins on fabric flip-flops | Every RGMII, LVDS, SDRAM and USB pin |
| Input delay taps | 0 on the 20 RGMII inputs | 39 on the 20 RGMII inputs, 59 on the 10 USB inputs |
| Clock insertion, `rgmii_rxc` and `usb_clkout` | 0.25 ns | 0.25 ns |
| Clock insertion, `clk125_osc` to `osc_clk` | 2.51 ns | 2.51 ns |
| Clock insertion, `clk125_osc` to `core_clk` and `sdram_clk_pll` | 2.66 ns | 0.40 ns |
| Clock insertion, `clk125_osc` to `lvds_eclk` | 2.91 ns | 0.65 ns |
| Forwarded clocks against their outputs | 0.00 ns | 0.00 ns |
| LVDS, routed difference between the 14 pairs | 0 ps | 0 ps |
| LVDS budget against 417 ps | 360 ps, margin 57 ps | 360 ps, margin 57 ps |
| SDRAM read round trip | 4.65 ns, 0.15 ns routed | 4.65 ns, 0.15 ns routed |
| SDRAM read, rising edge setup and hold margin | 3.95 and 1.65 ns | 3.95 and 1.65 ns |
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.48 ns | 3.27 ns |
| SDRAM write, margin of the first word | -0.19 ns | 2.80 ns, the enable 7.22 ns ahead |
| `strobe_in` pad to first flip-flop | 2.77 ns | 6.21 ns |
| Result | Fail, exit 1 | Pass |

The budgets of the Pin-level interface, section Timing budgets, were first
written from a route of commit 28bf911, seed 1, and then brought to these
figures. Only fabric paths differed between the two: the `sdram_dq` enable
(3.43 ns there), `strobe_in` (4.90 ns) and the register that the script names
for `phy_rst_n`. Its one LUT takes the board reset on `osc_clk` and
`PHY_CONTROL` on `core_clk`, and the script names the later arrival, which was
the `core_clk` flip-flop there and the `osc_clk` one here. `strobe_in` is
asynchronous, so its longer route adds latency and no uncertainty.

Seeds 2, 3 and 4 of the same run also passed, with the `sdram_dq` enable at
2.87 to 4.14 ns and `strobe_in` at 1.89 to 3.71 ns. Their clock results
belong to the place and route record.

The terms that nextpnr does not give (pad buffers, clock-to-out, the delay
taps, the PLL and the edge clock cells) are still assumed, and nothing here
measures them. No board was timed.

## Release run of release 1.4, seed 1, commit 904611e

`flow/io_timing.py` passed on every seed of the release run of 904611e, the
output-delay rule included. The tables of seed 1's `io_timing.rst` were
compared with the Timing budgets of the Pin-level interface. Every pad, cell,
delay-tap, LVDS and SDRAM read figure is the same as in release 1.3. Three
fabric paths moved, and the interface document now takes them. The report
also counts `phy_rst_n` under `core_clk`, which the document's table of clock
insertion had under `osc_clk`; that table now follows the report.

| Figure | Release 1.3, seed 1, bc39837 | Release 1.4, seed 1, 904611e |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.51 ns | 3.33 ns |
| SDRAM write, margin of the first word | 2.80 ns, the enable 6.98 ns ahead | 2.80 ns, the enable 7.16 ns ahead |
| `strobe_in` pad to first flip-flop | 5.74 ns | 5.47 ns |
| `clk125_osc` to the global buffer of `osc_clk` | 2.50 ns | 2.51 ns |

Seeds 2, 3 and 4 had the `sdram_dq` enable at 3.43 to 3.91 ns.

    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

## Release run of release 1.3, seed 1, commit bc39837

`flow/io_timing.py` passed on every seed of the release run of bc39837, the
output-delay rule included. The tables of seed 1's `io_timing.rst` were
compared with the Timing budgets of the Pin-level interface. Every pad, cell,
delay-tap, clock-insertion, LVDS and SDRAM read figure is the same as in
release 1.2. Three fabric paths moved, and the interface document now takes
them:

| Figure | Release 1.2, seed 1, 261ae2a | Release 1.3, seed 1, bc39837 |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.61 ns | 3.51 ns |
| SDRAM write, margin of the first word | 2.80 ns, the enable 6.88 ns ahead | 2.80 ns, the enable 6.98 ns ahead |
| `strobe_in` pad to first flip-flop | 4.94 ns | 5.74 ns |
| `clk125_osc` to the global buffer of `osc_clk` | 2.51 ns | 2.50 ns |

The READ to WRITE turnaround in the other direction leaves 24.0 ns less the
turn-off time of the buffer, against 23.9 ns.

    io_timing: pass LVDS skew
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

## Release run of release 1.2, seed 1, commit 261ae2a

`flow/io_timing.py` ran on each seed of the release run of 261ae2a, the first
release with an output delay (DELAYF) in every LVDS pair. Every seed passed
the new rule: each of the fourteen pairs has `DELAY.OUTDEL` enabled in its
IOLOGIC at `DELAY.DEL_VALUE` 64, with LOADN, MOVE and DIRECTION from
flip-flops on the IOLOGIC clock, `lvds_sclk`. The tables of seed 1's
`io_timing.rst` were compared with the Timing budgets of the Pin-level
interface. Every pad, cell, delay-tap, clock-insertion, LVDS and SDRAM read
figure is the same as in release 1.1, and nextpnr still gives the delay cell
no figure, so the LVDS pairs keep their 200 ps edge clock and 100 ps pad
terms. Four fabric paths moved:

| Figure | Release 1.1, seed 1, 52cdfe0 | Release 1.2, seed 1, 261ae2a |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.24 ns | 3.61 ns |
| SDRAM write, margin of the first word | 2.80 ns, the enable 7.25 ns ahead | 2.80 ns, the enable 6.88 ns ahead |
| `strobe_in` pad to first flip-flop | 3.11 ns | 4.94 ns |
| MDIO, longest path between pad and flip-flop | 2.27 ns | 1.96 ns |

Seeds 2, 3 and 4 had the `sdram_dq` enable at 3.16 to 3.59 ns and `strobe_in`
at 5.55 to 6.82 ns. `strobe_in` is asynchronous, so its routing adds latency
that the strobe timing already allows, not uncertainty.

    io_timing: output delays looked up in the IOLOGIC of 14 pins: lvds_clk, lvds_data[0] to lvds_data[11], lvds_frame
    io_timing: pass output delays
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

## Release run of release 1.1, seed 1, 136 blocks

`flow/io_timing.py` ran on each seed of run 19 (commit d137c04, 136 blocks)
and of the release run of 52cdfe0, which routed the same netlist. Seed 1 is
the release seed, and its tables are now the measured terms of the Pin-level
interface, section Timing budgets. The tables of `io_timing.rst` were
compared with that section line by line. Every figure of the pins on I/O
registers, the delay taps, the clock insertions, the LVDS pairs and the
SDRAM read round trip is the same as in release 1.0. Four fabric paths moved:

| Figure | Release 1.0, seed 1, 3be62e2 (128 blocks) | Release 1.1, seed 1 (136 blocks) |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.71 ns | 3.24 ns |
| SDRAM write, margin of the first word | 2.80 ns, the enable 6.78 ns ahead | 2.80 ns, the enable 7.25 ns ahead |
| `strobe_in` pad to first flip-flop | 2.75 ns | 3.11 ns |
| MDIO enable, flip-flop and one LUT to the pad | 2.26 ns | 2.27 ns |

Seeds 2, 3 and 4 of run 19 had the `sdram_dq` enable at 3.25 to 3.93 ns and
`strobe_in` at 1.97 to 2.81 ns. The script passed on every seed:

    io_timing: SDRAM write: 32 sdram_dq enables come from fabric, 3.24 ns to the T pin; the enable lags the first word by -7.25 ns with the assumed buffers, write setup margin 2.80 ns
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

## Release run, seed 1, commit 3be62e2

`make full` of commit 3be62e2, in a fresh clone, ran `flow/io_timing.py` on
each of the four seeds (run 16). Seed 1 is the release seed, and its tables
are now the measured terms of the Pin-level interface, section Timing
budgets. The script passed on every seed:

    io_timing: SDRAM write: 32 sdram_dq enables come from fabric, 3.71 ns to the T pin; the enable lags the first word by -6.78 ns with the assumed buffers, write setup margin 2.80 ns
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

The SDRAM controller changed between the two runs, and so did the placement
of the fabric. Every figure of the pins on I/O registers, the clock
insertions, the LVDS skew and the SDRAM read round trip is the same as in the
run of 30f3823. Only the two fabric paths moved:

| Figure | Release run, seed 1, 30f3823 | Release run, seed 1, 3be62e2 |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.27 ns | 3.71 ns |
| SDRAM write, margin of the first word | 2.80 ns, the enable 7.22 ns ahead | 2.80 ns, the enable 6.78 ns ahead |
| `strobe_in` pad to first flip-flop | 6.21 ns | 2.75 ns |

Seeds 2, 3 and 4 had the `sdram_dq` enable at 3.65 to 4.16 ns and
`strobe_in` at 1.50 to 2.60 ns. Run 14 on 58e8228, with the same RTL, gave
the same tables for seed 1.

## Release run of release 1.5, commit 6c48708

`flow/io_timing.py` in `make pnr` of the release run of 6c48708
(`runs/release.md`) passed on every seed at 136 blocks, and in `make
pnr-b128` on every seed at 128 blocks. At 136 blocks, seed 1:

    io_timing: SDRAM write: 32 sdram_dq enables come from fabric, 4.04 ns to the T pin; the enable lags the first word by -6.45 ns with the assumed buffers, write setup margin 2.80 ns
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

Every figure of the pins on I/O registers, the clock insertions, the LVDS
skew and the SDRAM read round trip is release 1.4's. Only the two fabric paths
moved, and the interface document now takes them from this run:

| Figure, seed 1 | Release 1.4, 904611e | Release 1.5, 6c48708 |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 3.33 ns | 4.04 ns |
| Lag of the enable behind the first word | -7.16 ns | -6.45 ns |
| `strobe_in` pad to first flip-flop | 5.47 ns | 5.77 ns |

Seeds 2, 3 and 4 had the `sdram_dq` enable at 3.43 to 4.35 ns and `strobe_in`
at 3.71 to 4.10 ns. The margin of the first word stays 2.80 ns on every seed,
since the enable leads the word.

## Release run of release 1.6, commit 3025a0a

`flow/io_timing.py` in `make pnr` of the release run of 3025a0a
(`runs/release.md`) passed on every seed at 136 blocks, and in `make
pnr-b128` on every seed at 128 blocks. At 136 blocks, seed 1:

    io_timing: SDRAM write: 32 sdram_dq enables come from fabric, 3.48 ns to the T pin; the enable lags the first word by -7.01 ns with the assumed buffers, write setup margin 2.80 ns
    io_timing: PASS: every pin on its I/O register with its delay, the LVDS and SDRAM read budgets hold

A diff of `io_timing.rst` of seed 1 against release 1.5's shows the same
figures for the pins on I/O registers, the LVDS skew and the SDRAM read round
trip. The two fabric paths moved again, and the interface document now takes
them from this run:

| Figure, seed 1 | Release 1.5, 6c48708 | Release 1.6, 3025a0a |
|---|---|---|
| `sdram_dq` enable, fabric to pad, worst of 32 | 4.04 ns | 3.48 ns |
| Lag of the enable behind the first word | -6.45 ns | -7.01 ns |
| `strobe_in` pad to first flip-flop | 5.77 ns | 2.25 ns |

Seeds 2, 3 and 4 had the `sdram_dq` enable at 3.58 to 4.19 ns and `strobe_in`
at 2.21 to 3.13 ns. The clock insertion table counts six fabric registers on
`core_clk` and two on `osc_clk`, against seven and one.
The margin of the first word stays 2.80 ns on every seed.
