# USB pins on I/O registers

The host bridge's pad registers were checked on a small design before the
whole design was routed with them: a top level with the fourteen USB pads,
the host bridge of c3bf44c through its FPGA maps, a register bus stub and a
stream source, synthesized with `synth_ecp5` and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8` on seed 1, with the USB
lines of `constraints/dlrx.lpf`. That top level is not committed. The routed
JSON was then read cell by cell.

Two faults showed up on the way. Every DELAYG came out with `DEL_VALUE` 0,
because the black box declared it as an integer with default 0 and nextpnr
takes any value not starting with `DELAY` as the tap count, so the zero-hold
mode (and the RGMII inputs' centred mode) had no effect. The declaration now
keeps the library's string default `DELAY0` (f5dc3f5). Then `ecppack` stopped
with `no word named 'IOLOGICA.DELAY.DEL_VALUE'`: `usb_txe_n` sat on T3, whose
tile (`SPICB0`) has no IOLOGIC bits in the Trellis database, although nextpnr
places an SIOLOGIC there. The pin plan now keeps registered USB pins on tiles
with I/O registers, and `usb_txe_n` moved to B6 (56e1342).

With both fixes every pin has its register in its own SIOLOGIC, and the
bitstream packs. From `pnr.log`:

    Info: IOLOGIC component u_bridge.u_txe_register.u_delay connected to PIO Bel X4/Y0/PIOB
    Info:              SIOLOGIC:      13/    141     9%
    Info: Max frequency for clock  '$glbnet$usb_clk': 81.95 MHz (PASS at 60.00 MHz)

| Pin | Site | IOLOGIC settings in the routed JSON |
|---|---|---|
| `usb_data[7:0]` | R1, T1, U1, V1, W1, Y2, T2, U2 | `FF.INREGMODE=FF`, `FF.REGSET=RESET`, `OUTREG.OUTREGMODE=FF`, `OUTREG.REGSET=RESET`, `TSREG.OUTREGMODE=FF`, `TSREG.REGSET=SET`, `DELAY.DEL_VALUE=59` |
| `usb_rxf_n`, `usb_txe_n` | R3, B6 | `FF.INREGMODE=FF`, `FF.REGSET=SET`, `DELAY.DEL_VALUE=59` |
| `usb_rd_n`, `usb_wr_n`, `usb_oe_n` | C11, A10, A11 | `OUTREG.OUTREGMODE=FF`, `OUTREG.REGSET=SET` |

Every register has `SRMODE=ASYNC` on the shared LSR of its pin, the data pins'
buffers take `DATAMUX_OREG=IOLDO` and `TRIMUX_TSREG=IOLTO`, and no flop marked
for an I/O register is left in the fabric. 59 taps is the value of nextpnr's
table for `SCLK_ZEROHOLD`.

| | Before (8cd9153) | After |
|---|---|---|
| USB pins on an I/O register | 0 of 13 | 13 of 13 |
| Input delays in zero-hold mode | none | 10 at 59 taps |
| `usb_txe_n` | T3 | B6 |
| `usb_clk` in the small design | not routed | 81.95 MHz |

The tightest `usb_clk` path runs from the input register of `usb_txe_n` at the
top left (X4) to the output register of `usb_wr_n` (X63) in 12.2 ns. The
whole design was packed (`make pack`, 126 IOLOGIC components, 13 of them the
bridge's) but not placed and routed with these registers, so its `usb_clk`
figure is still open. The pin-to-register delays are not timed by nextpnr and
stay with the USB budget of the interface document.
