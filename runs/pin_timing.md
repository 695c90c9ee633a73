# Pin timing in the routed delays

`flow/io_timing.py` on seed 2 of run 9 of `runs/pnr_whole_design.md`
(commit 8cd9153 with the floorplan of 7549965), with the synthesized netlist
of that run and `constraints/dlrx.lpf`. No place and route was run for this
record. The script took 43 s, most of it reading the 114 MB SDF.

    python3 flow/io_timing.py routed.json routed.sdf --netlist synth/dlrx_top.json \
        --lpf constraints/dlrx.lpf --run "run 9, seed 2, commit 8cd9153 with the floorplan of 7549965" \
        --report io_timing.md --fragment io_timing.rst

It exited with 1: 13 USB pins without I/O registers and 20 RGMII inputs
without their delay taps.

## What nextpnr gives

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

## Results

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

## Cause of the zero taps

`rtl/fpga/ecp5_cells.sv` declares DELAYG with `DEL_VALUE = 0`. Synthesis keeps
that default in the netlist, which carries
`DEL_VALUE 00000000000000000000000000000000` beside `DEL_MODE SCLK_CENTERED`,
and nextpnr's packer takes an explicit DEL_VALUE in place of the 39 taps of the
mode. The textual configuration of the bitstream has `DELAY.DEL_VALUE 0000000`
in all 113 IOLOGIC sites. No fix was made; the check now fails until one is.

## Not checked

The figures that nextpnr does not give stay assumed, and nothing here
measures them. The check of the script against bad inputs runs in
`tests/flow_checks` on a small routed design written for it
(`tests/cases/io_timing`), not on a route of nextpnr. `flow/pnr.sh` with the
new step ran once, with nextpnr and ecppack replaced by a stand-in that copied
this route: the crossing check passed and the pin timing failed the seed with
exit 1, as above.
