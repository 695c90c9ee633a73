# Out-of-context timing of the units

Each unit alone, `synth_ecp5 -nowidelut` with the FPGA maps of the cells
(`flow/sources.sh core`), then nextpnr-ecp5 0.11.1 `--out-of-context --placer
static` for the LFE5U-85F, speed 8, with every clock constrained by
`flow/ooc.sh`. The targets are about a third above each clock: 67 MHz for
core_clk (50 MHz), 167 MHz for rx_clk and tx_clk (125 MHz), 200 MHz for
lvds_sclk (150 MHz), 133 MHz for sdram_clk (100 MHz) and 80 MHz for usb_clk
(60 MHz). The clock of a unit with one clock is its port `clk`.

## The widened grid, 136 blocks, commits 83be7e7 and d478418

`flow/ooc_all.sh OUT 136 merge_store output_path rx_port`, which passes
`-G BLOCKS=136` to the units with a grid size. The merge store holds the
store readout, the output path holds the readout engine and the framer, and
the receive port holds the speed bridge. Commit 83be7e7 has the speed
bridge's two-step pointer conversion. Three to four runs side by side on a
machine that was also routing eight seeds of the whole design.

| unit, clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| merge_store, clk (67) | 80.6 | 75.2 | 81.4 | 80.9 |
| rx_port, rx_clk (167) | 218.6 | 214.5 | 199.5 | 223.9 |
| rx_port, core_clk (67) | 144.6 | 144.5 | 143.7 | 147.6 |
| output_path, lvds_sclk (200), 83be7e7 | 211.3 | 191.5 missed | 203.3 | 201.6 |
| output_path, lvds_sclk (200), d478418 | 216.9 | 230.3 | 215.5 | 217.4 |
| output_path, core_clk (67), d478418 | 121.2 | 127.5 | 129.6 | 121.1 |

No run had a hold violation. On 83be7e7 the output path missed on seed 2,
and its lvds_sclk critical path on every seed was the output FIFO's fetch
decision, from `read_gray` through five LUT levels to the CEB pin of a block
RAM, with 1.15 ns of routing in the last net on seed 2:

    Info:   clk-to-q  0.40  0.40 Source u_output_fifo.read_gray_TRELLIS_FF_Q_8.Q
    Info:    routing  1.15  4.97 Net u_output_fifo.fetch (58,45) -> (73,46)
    Info:      setup  0.26  5.22 Source u_output_fifo.g_registered.u_ram.g_slice[6].u_block.CEB

This is the path of the whole-design miss of run 15. In d478418 the block
RAMs read the head address on every cycle, so the fetch decision reaches
flip-flops only, and every seed met with at least 7.8% to spare. The release
run repeats all 13 units at 136 blocks.

## Release run of release 1.1, `make ooc` on commit 52cdfe0

The third step of the release run of 52cdfe0 (`runs/release.md`) at 136
blocks per layer, 52 runs of 13 units on four seeds, every one met with no
hold violation. The grid size reaches the merge store, output path, section
parser and register block. Lowest of four seeds against the target:

| unit | clock | target MHz | lowest MHz | seeds 1 to 4 |
|---|---|---|---|---|
| merge_store | clk | 67 | 75.2 | 80.6, 75.2, 81.4, 80.9 |
| rx_port (speed bridge) | rx_clk | 167 | 199.5 | 218.6, 214.5, 199.5, 223.9 |
| rx_port | core_clk | 67 | 143.7 | 144.6, 144.5, 143.7, 147.6 |
| output_path (readout, FIFO, framer) | lvds_sclk | 200 | 215.5 | 216.9, 230.3, 215.5, 217.4 |
| output_path | core_clk | 67 | 121.1 | 121.2, 127.5, 129.6, 121.1 |
| section_parser | clk | 67 | 85.6 | 90.1, 88.4, 89.9, 85.6 |
| decompressor | clk | 67 | 131.4 | 135.2, 137.4, 131.4, 143.3 |
| reg_block | clk | 67 | 115.1 | 117.2, 115.1, 115.4, 115.7 |
| trace_capture | clk | 67 | 86.7 | 86.7, 93.5, 88.8, 87.9 |
| trace_store | sdram_clk | 133 | 161.1 | 172.1, 164.9, 170.2, 161.1 |
| sdram_controller | sdram_clk | 133 | 171.7 | 175.9, 179.3, 173.9, 171.7 |
| trace_reader | sdram_clk | 133 | 158.5 | 165.4, 158.5, 167.6, 171.3 |
| status_transmit | tx_clk | 167 | 188.0 | 210.1, 191.2, 188.0, 188.9 |

The host bridge (usb_clk at least 123.5 MHz against 80, core_clk 320.7),
the trace reader's usb_clk (189.3) and the MDIO master (220.1) have wide
margins. The merge store, speed bridge and output path figures are those of
the runs of 83be7e7 and d478418 above, since the units' netlists did not
change after them.

## Release run, `make ooc` on commit 3be62e2

Part of the release run of 3be62e2 (`runs/release.md`), in a fresh clone with
an empty build folder, eight runs side by side. All 52 runs met their targets
with no hold violation. Every figure is the same as in the run of 30f3823
below except the SDRAM controller's, whose command decision now starts from
registered ready flags: 175.9, 179.3, 173.9 and 171.7 MHz on seeds 1 to 4,
against 143.6, 136.2, 136.9 and 138.8. The least margin is now the output
path's lvds_sclk at 214.6 MHz against 200 (seed 3), then the merge store at
74.5 MHz against 67 (seed 4). The release run of 0e29ea9, which has the
controller of 30f3823, gave the figures of 30f3823 again, every one.

## Release run, `make ooc` on commit 30f3823

Part of the release run (`runs/release.md`), in a fresh clone with an empty
build folder, eight runs side by side on a machine that ran nothing else. All
52 runs met their targets with no hold violation, in about 17 minutes of wall
time. The sdram controller's 136.2 MHz on seed 2 is the least margin, 2.4%
above its 133 MHz target, after the READ to WRITE spacing and the data enable
changed (it was 141.7 to 150.9 MHz at fe9ed4c).

| unit | clock | target MHz | seeds 1 to 4, MHz | result |
|---|---|---|---|---|
| merge_store | clk | 67 | 78.2, 80.6, 75.7, 74.5 | met |
| rx_port | rx_clk | 167 | 213.2, 195.8, 215.0, 212.0 | met |
| rx_port | core_clk | 67 | 143.3, 141.7, 144.2, 144.8 | met |
| section_parser | clk | 67 | 93.2, 87.5, 90.6, 90.8 | met |
| decompressor | clk | 67 | 135.2, 137.4, 131.1, 143.3 | met |
| output_path | lvds_sclk | 200 | 230.8, 223.1, 214.6, 231.4 | met |
| output_path | core_clk | 67 | 128.5, 123.6, 126.8, 113.5 | met |
| reg_block | clk | 67 | 116.5, 113.8, 117.5, 114.3 | met |
| host_bridge | usb_clk | 80 | 126.3, 126.9, 123.5, 126.7 | met |
| host_bridge | core_clk | 67 | 320.7, 372.9, 360.2, 376.4 | met |
| trace_capture | clk | 67 | 86.7, 93.5, 88.8, 87.9 | met |
| trace_store | sdram_clk | 133 | 172.1, 164.9, 170.2, 161.1 | met |
| trace_store | core_clk | 67 | 160.2, 168.9, 172.0, 164.3 | met |
| sdram_controller | sdram_clk | 133 | 143.6, 136.2, 136.9, 138.8 | met |
| trace_reader | sdram_clk | 133 | 165.4, 158.5, 167.6, 171.3 | met |
| trace_reader | usb_clk | 80 | 189.8, 189.3, 191.9, 190.3 | met |
| status_transmit | tx_clk | 167 | 210.1, 191.2, 188.0, 188.9 | met |
| status_transmit | core_clk | 67 | 255.7, 245.2, 238.5, 234.2 | met |
| mdio_master | clk | 67 | 237.4, 239.0, 231.6, 220.1 | met |

The host bridge runs out of context with the chip models of its pad
registers, because nextpnr cannot pack an I/O register without its pad.

## `make ooc` on commit fe9ed4c

Every unit on seeds 1 to 4, eight runs side by side, summarized by
`flow/ooc_summary.py`. No run reported a hold violation. The 52 runs took
about 25 minutes of wall time, merge_store's four the longest.

| unit | clock | target MHz | seeds 1 to 4, MHz | result |
|---|---|---|---|---|
| merge_store | clk | 67 | 78.2, 80.6, 75.7, 74.5 | met |
| rx_port | rx_clk | 167 | 213.2, 195.8, 215.0, 212.0 | met |
| rx_port | core_clk | 67 | 143.3, 141.7, 144.2, 144.8 | met |
| section_parser | clk | 67 | 93.2, 87.5, 90.6, 90.8 | met |
| decompressor | clk | 67 | 135.2, 137.4, 131.4, 143.3 | met |
| output_path | lvds_sclk | 200 | 216.4, 218.2, 246.1, 226.9 | met |
| output_path | core_clk | 67 | 129.0, 131.2, 127.5, 126.6 | met |
| reg_block | clk | 67 | 117.5, 115.4, 116.0, 115.5 | met |
| host_bridge | usb_clk | 80 | 121.6, 132.2, 123.9, 124.0 | met |
| host_bridge | core_clk | 67 | 310.8, 298.9, 371.3, 361.5 | met |
| trace_capture | clk | 67 | 86.7, 93.5, 88.8, 87.9 | met |
| trace_store | sdram_clk | 133 | 153.7, 137.4, 127.0, 155.7 | missed on seed 3 |
| trace_store | core_clk | 67 | 170.5, 164.3, 175.3, 167.6 | met |
| sdram_controller | sdram_clk | 133 | 149.4, 149.2, 141.7, 150.9 | met |
| trace_reader | sdram_clk | 133 | 165.4, 158.5, 167.6, 171.3 | met |
| trace_reader | usb_clk | 80 | 189.8, 189.3, 191.9, 190.3 | met |
| status_transmit | tx_clk | 167 | 210.1, 191.2, 188.0, 188.9 | met |
| status_transmit | core_clk | 67 | 255.7, 245.2, 238.5, 234.2 | met |
| mdio_master | clk | 67 | 237.4, 239.0, 231.6, 220.1 | met |

trace_store missed on one seed: its path ran from the count of words popped
from the capture FIFO through the 24-bit compare with the capture total into
the burst request logic (7.87 ns). Commit ba99e4d takes that compare a cycle
ahead. Its four seeds, run alone with `flow/ooc.sh` on ba99e4d:

| unit | clock | target MHz | seeds 1 to 4, MHz | result |
|---|---|---|---|---|
| trace_store | sdram_clk | 133 | 172.1, 164.9, 170.2, 161.1 | met |
| trace_store | core_clk | 67 | 160.2, 168.9, 172.0, 164.3 | met |

## Output path, before and after

The output path missed lvds_sclk out of context at 179.4 MHz (commit cd6a84b)
on the block RAM clock-to-output of the output FIFO. Its read now goes through
the output register of the block RAM (`dlrx_ram_2clk_reg`, mapped to port B's
own register), the FIFO takes emptiness on the Gray codes, and the framer's
sequence compare and miss count leave its decision path. Runs made while the
changes went in, seeds 1 to 4:

| step | lvds_sclk, MHz |
|---|---|
| Output register only | 187.5, 204.5 (seeds 1, 2) |
| And the framer's miss count a cycle late | 196.5, 202.1, 186.2 |
| And emptiness on Gray codes, the sequence compare registered | 204.1, 208.7, 194.7 |
| And the strobe left out of the data step of the framer | 188.3, 195.4, 207.6, 203.8 |
| And the compare split by the landing register, c2cbf9e | 206.5, 179.1, 213.5, 227.5 |
| `make ooc`, fe9ed4c | 216.4, 218.2, 246.1, 226.9 |

The critical path of seed 1 at c2cbf9e was the FIFO's fetch enable into the
block RAM (4.84 ns). The 179.1 MHz of seed 2 was not analysed. fe9ed4c maps
the RAM to independent 18-bit ports, and every seed of `make ooc` then reached
216 MHz or more.


## Release run of release 1.2, commit 261ae2a

`make ooc` at 136 blocks in the release run (`runs/release.md`), 52 runs of
13 units on four seeds, eight side by side. The changed units are the output
path, which now holds `lane_trim` and the framer's output modes, and the
register block with the lane registers. Every run met with no hold
violation. The other units' figures equal release 1.1's.

| unit, clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| output_path, lvds_sclk (200) | 216.7 | 224.7 | 200.9 | 236.1 |
| output_path, core_clk (67) | 129.6 | 129.7 | 128.1 | 130.1 |
| reg_block, clk (67) | 111.0 | 114.8 | 109.2 | 112.9 |
| merge_store, clk (67) | 80.6 | 75.2 | 81.4 | 80.9 |
| status_transmit, tx_clk (167) | 210.1 | 191.2 | 188.0 | 188.9 |

The output path's lvds_sclk on seed 3, 200.9 MHz against 200, is the least
margin of any run. Its path is the framer's sequence compare, which release
1.1 also had (215.5 MHz on its seed 3). Before the release the output path
was taken through three rounds on this machine:

| commit | lvds_sclk, seeds 1 to 4 | critical path |
|---|---|---|
| 3c28d73 | 120.8, 122.2, 121.6, 122.9 | a trim code through the compares of `lane_trim` into the framer's mode decision and back into `moved` |
| ee29562 | 204.3, 204.4, 188.2, 192.1 | the strobe through the mode decision into the PRBS7 reseed; the trim code into the pending compare |
| ee29562 with the PRBS7 and pending changes, not committed alone | 229.6, 224.0, 196.0, 228.8 | the strobe through the framer's miss logic into the mode decision |
| 8a0576b | 203.3, 225.6, 219.2, 233.1 | the framer's sequence compare, as in release 1.1 |

The fixes were registered per-pair flags in `lane_trim` and a return to
normal in two steps (ee29562), then a PRBS7 generator that waits at its seed,
registered pending compares and the symbol state taken a cycle ahead of the
mode decision (8a0576b).

The DELAYF map of the delay cell has no out-of-context run: its DELAYF packs
only beside a pad, so it is timed in the whole design (`make pnr`), where
run 20 found its path and run 21 met it.

## Mode control in its own module, commit 1b4ccd6

The framer's output mode control moved into `framer_mode`, which
`framer_lvds` instantiates, with no change of behaviour (a Yosys
`equiv_make`, `equiv_simple` and `equiv_induct` of the old and new
`framer_lvds` proved all 1,046 equivalence points). `flow/ooc.sh output_path
core_clk=67,lvds_sclk=200 OUT SEED -G BLOCKS=136`, the four seeds side by
side on a machine shared with other runs. Every run met with no hold
violation.

| output_path, clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| lvds_sclk (200), release 1.2 | 216.7 | 224.7 | 200.9 | 236.1 |
| lvds_sclk (200), 1b4ccd6 | 222.3 | 208.3 | 211.1 | 208.3 |
| core_clk (67), release 1.2 | 129.6 | 129.7 | 128.1 | 130.1 |
| core_clk (67), 1b4ccd6 | 129.6 | 126.6 | 130.3 | 127.3 |

Synthesis gives 2,746 LUT4 against 2,754 before, and the same 3,079 flops
and 8 block RAMs. The critical lvds_sclk path of seed 2 is still the framer's
sequence compare (`release_head` through `advance` into `sequence_equal`).

## Return to normal with no code pending, commit 742dc7b

The framer now applies normal only with no trim code pending, through
`trims_pending` and a new flag `codes_landing` from `lane_trim`, set by a load
that changes a code (a per-pair compare of the held bus with the requested
codes), and lane_trim takes `moves_open` through a flop on the board reset.
`flow/ooc_all.sh OUT 136 output_path`, two runs side by side on a shared
machine. Every run met with no hold violation.

| output_path, clock (target MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| lvds_sclk (200), 1b4ccd6 | 222.3 | 208.3 | 211.1 | 208.3 |
| lvds_sclk (200), 742dc7b | 202.9 | 211.7 | 212.3 | 224.5 |
| core_clk (67), 1b4ccd6 | 129.6 | 126.6 | 130.3 | 127.3 |
| core_clk (67), 742dc7b | 128.8 | 127.2 | 123.6 | 126.5 |

Synthesis gives 2,848 LUT4 and 3,094 flops against 2,746 and 3,079, and the
same 8 block RAMs. The fourteen compares of the load take most of the new
LUT4. The critical lvds_sclk path of seed 1 is new: the honoured strobe
through the word boundary, the decision to apply a mode and the next state of
`trims_opened` into `moves_allowed`, five levels and 3.63 ns of routing in
4.93 ns.

```
Info:   clk-to-q  0.40  0.40 Source u_strobe_decision.honoured_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.07 Source u_framer.u_mode.trims_open_next_LUT4_Z.F
Info:      logic  0.18  4.81 Source u_lane_trim.moves_open_LUT4_Z.F
Info:      setup  0.00  4.93 Source u_lane_trim.moves_open_TRELLIS_FF_DI.DI
Info: 1.29 ns logic, 3.63 ns routing
```

Seeds 2 and 4 end at the enable of `applied_mode` from a flop of lane_trim,
and seed 3 at the framer's sequence compare, as before. Seed 1's margin of
2.9 MHz is the least since release 1.2's seed 3. The path to
`moves_allowed` can be cut by taking it from `trims_opened`, `opened_before`
and `trims_close` alone, which gives the same value as long as two word
boundaries are two cycles apart, and this was not tried.

The crossing test (`tests/crossings/run.sh`) passes on this `lane_trim`, with
214 qualified bus endpoints into lvds_sclk, worst 2.77 ns against 6.67 ns (the
new flags, three levels from the held bus), and 200 back, worst 1.13 ns.

## Held codes kept over an lvds reset

The framer waits for the codes and opens the trims a second time only after
a test mode that it applied since the last lvds reset (`test_applied`),
takes `moves_open` from `trims_opened` and `opened_before` alone, and closes
the trims only with `codes_landing` low. `flow/ooc_all.sh OUT 136
output_path`, four seeds side by side on a quiet machine, each build in about
40 s. The first build kept the fourteen per-pair `landed` flops of 742dc7b
and missed lvds_sclk on every seed: the OR of those flops was mapped as a
chain through the mode decision into the enable of `trims_opened`, eight
levels and 6.63 ns on seed 1.

```
Info:   clk-to-q  0.40  0.40 Source u_framer.u_mode.mode_apply_LUT4_Z_D_..._TRELLIS_FF_Q_2.Q
Info:      logic  0.18  5.54 Source u_framer.u_mode.mode_apply_LUT4_Z.F
Info:      setup  0.00  6.63 Source u_framer.u_mode.trims_opened_TRELLIS_FF_Q.CE
Info: 2.02 ns logic, 4.61 ns routing
```

A single `landed` flop behind the compare of all fourteen codes moved the
chain in front of that flop (seven levels, 5.11 to 5.55 ns). The flag now
follows every load without a compare, which leaves two flops on the mode
decision and drops the compares.

| lvds_sclk (200 MHz) | LUT4 | flops | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| 742dc7b | 2,848 | 3,094 | 202.9 | 211.7 | 212.3 | 224.5 |
| fix, per-pair `landed` | 2,845 | 3,095 | 150.8 | 159.5 | 171.7 | 156.5 |
| fix, compare into one flop | 2,864 | 3,082 | 186.7 | 195.8 | 180.1 | 180.4 |
| fix, `landed` on every load (this branch) | 2,763 | 3,082 | 227.0 | 205.8 | 193.8 | 213.7 |

core_clk (67 MHz) met on every seed of the last build, at 132.9, 130.4,
128.0 and 132.9 MHz. No run had a hold violation. Seed 3 still misses
lvds_sclk by 0.16 ns. Its path runs from `applied_mode` through the mode
decision into the enable of `trims_opened`, six levels with 3.68 ns of
routing.

```
Info:   clk-to-q  0.40  0.40 Source u_framer.u_mode.applied_mode_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.40 Source u_framer.u_mode.mode_apply_LUT4_Z.F
Info:      setup  0.00  5.16 Source u_framer.u_mode.trims_opened_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 3.68 ns routing
```

Three other builds of the same logic were tried and not kept, since each
also missed one seed. The mode flops updated only at a word boundary gave
207.5, 206.0, 212.1 and 197.6 MHz. The `moves_open` of 742dc7b without the
close on `codes_landing` gave 203.6, 206.7, 198.4 and 201.6 MHz. The fix
with the per-pair flops, their OR kept as one net and the old `moves_open`
gave 203.8, 225.2, 193.6 and 199.5 MHz. 742dc7b rebuilt on this machine gave
its recorded figures exactly.

The crossing test (`tests/crossings/run.sh`) passes on this `lane_trim`, with
201 qualified bus endpoints into lvds_sclk, worst 2.20 ns against 6.67 ns,
and 200 back, worst 1.18 ns. Its four broken copies fail as required, with
201, 201, 200 and 403 endpoints unsynchronized.

## Release run of release 1.3, commit bc39837

`make ooc` at 136 blocks in the release run of bc39837 (`runs/release.md`),
52 runs of 13 units on four seeds, eight side by side on a machine that ran
nothing else. 51 runs met every clock, and 75 of the 76 clock figures met.
The output path's lvds_sclk on seed 3 missed at 193.8 MHz against 200, the
figure of the last build in the section above: the same netlist gave the
same result. No run had a hold violation, so `make ooc` failed on that one
figure and `make full` went on to its next stage.

| unit | clock | target MHz | lowest and highest of four seeds |
|---|---|---|---|
| decompressor | clk | 67 | 131.4 to 143.3 |
| host_bridge | core_clk, usb_clk | 67, 80 | 320.7 to 376.4, 123.5 to 126.9 |
| mdio_master | clk | 67 | 220.1 to 239.0 |
| merge_store | clk | 67 | 75.2 to 81.4 |
| output_path | core_clk, lvds_sclk | 67, 200 | 128.0 to 132.9, **193.8** to 227.0 |
| reg_block | clk | 67 | 109.2 to 114.8 |
| rx_port | core_clk, rx_clk | 67, 167 | 143.7 to 147.6, 199.5 to 223.9 |
| sdram_controller | sdram_clk | 133 | 171.7 to 179.3 |
| section_parser | clk | 67 | 85.6 to 90.1 |
| status_transmit | core_clk, tx_clk | 67, 167 | 234.2 to 255.7, 188.0 to 210.1 |
| trace_capture | clk | 67 | 86.7 to 93.5 |
| trace_reader | sdram_clk, usb_clk | 133, 80 | 158.5 to 171.3, 189.3 to 191.9 |
| trace_store | core_clk, sdram_clk | 67, 133 | 160.2 to 172.0, 161.1 to 172.1 |

The miss stays listed in the README. Six builds of the decision were tried
(section above), each of them missing at least one seed, the best at 198.4
MHz on its worst seed. In the whole design lvds_sclk meets 150 MHz on every
seed at 172.0 MHz or more (`runs/pnr_whole_design.md`, run 22).

## Registered mode decision

framer_mode registers every term of its mode decision but `codes_landing`,
from the next values of the request, the settled reduction and the pending
flag that lane_trim now gives it (`doc/verification.rst`, Lane trim gating).
`flow/ooc_all.sh OUT 136 output_path` with `OOC_JOBS=4`, four seeds side by
side while a whole-design place and route ran beside them. No run had a hold
violation.

The first build missed on seed 1 at 196.9 MHz. The decision was no longer on
the critical path of any seed. Seed 1's path now ran from the update flags
through the OR of the fourteen updates into the enable of lane_trim's sticky
`moved` flag, five levels with 3.96 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source u_lane_trim.update_LUT4_Z_1_C_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.08 Source u_lane_trim.moved_TRELLIS_FF_Q.CE
Info: 1.12 ns logic, 3.96 ns routing
```

`moved` (`LANE_STATUS` bit 5) now rises when any pair is unsettled, from the
reduction that the framer already takes, a cycle after the update. The flag
only reports that a pair has moved since the board reset, so the cycle does
not show at the register. The second build met lvds_sclk on every seed.

| output_path, clock (target MHz) | LUT4 | flops | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| lvds_sclk (200), release 1.3 (bc39837) | 2,763 | 3,082 | 227.0 | 205.8 | **193.8** | 213.7 |
| lvds_sclk (200), registered decision | 2,752 | 3,087 | **196.9** | 222.1 | 212.8 | 212.6 |
| lvds_sclk (200), and `moved` from the settled reduction | 2,751 | 3,087 | 213.9 | 216.9 | 221.4 | 228.9 |
| core_clk (67), and `moved` from the settled reduction | | | 131.9 | 126.9 | 133.2 | 124.6 |

The critical paths of the second build end at the lane frame registers from
the honoured strobe or the framer's `counting` (seeds 1, 2 and 4, 4.37 to
4.68 ns) and at lane_trim's `landed` flag from the update flags (seed 3, 4.52
ns). The least margin is 13.9 MHz on seed 1.

The gating proof passes on both builds with release 1.3's properties, at both
grid sizes, and its twelve broken copies fail, among them the new
`landing_registered`, which takes `codes_landing` into the registered apply.
The fifteen cases of the output modes, the lane trim and the lvds resets
(`lane_trim_*`, `lane_trims_each_mode`, `mode_then_trim_mid_symbol`,
`output_modes_*`, `lvds_reset_*`) pass at 136 blocks on the second build,
`run_cases.py --blocks 136` with the names.

## Release run of release 1.4, commit 904611e

`make ooc` at 136 blocks in the release run of 904611e (`runs/release.md`),
52 runs of 13 units on four seeds, eight side by side while the 128-block
place and route ran beside them. Every run met every clock, 76 of 76 clock
figures, with no hold violation, in 375 s. The output path gave the figures of
the registered decision above exactly. The rx_port figures moved with the
acceptance flag fix of `rx_link` and the length queue fix of `rx_bridge`.

| unit | clock | target MHz | lowest and highest of four seeds |
|---|---|---|---|
| decompressor | clk | 67 | 131.4 to 143.3 |
| host_bridge | core_clk, usb_clk | 67, 80 | 320.7 to 376.4, 123.5 to 126.9 |
| mdio_master | clk | 67 | 220.1 to 239.0 |
| merge_store | clk | 67 | 75.2 to 81.4 |
| output_path | core_clk, lvds_sclk | 67, 200 | 124.6 to 133.2, 213.9 to 228.9 |
| reg_block | clk | 67 | 109.2 to 114.8 |
| rx_port | core_clk, rx_clk | 67, 167 | 140.3 to 144.8, 203.0 to 222.6 |
| sdram_controller | sdram_clk | 133 | 171.7 to 179.3 |
| section_parser | clk | 67 | 85.6 to 90.1 |
| status_transmit | core_clk, tx_clk | 67, 167 | 234.2 to 255.7, 188.0 to 210.1 |
| trace_capture | clk | 67 | 86.7 to 93.5 |
| trace_reader | sdram_clk, usb_clk | 133, 80 | 158.5 to 171.3, 189.3 to 191.9 |
| trace_store | core_clk, sdram_clk | 67, 133 | 160.2 to 172.0, 161.1 to 172.1 |

## Release run of release 1.5, `make ooc` on commit 6c48708

`make ooc` at 136 blocks in the release run of 6c48708 (`runs/release.md`),
52 runs of 13 units on four seeds, eight side by side while the 128-block
place and route ran beside them, in 358 s. 50 of 52 runs met every clock, 74
of 76 clock figures, with no hold violation. The output path missed its
lvds_sclk target on seeds 2 and 4. The units whose netlists this release did
not change gave release 1.4's figures exactly.

| unit | clock | target MHz | release 1.4 | release 1.5 |
|---|---|---|---|---|
| rx_port | rx_clk | 167 | 203.0 to 222.6 | 187.9 to 210.4 |
| rx_port | core_clk | 67 | 140.3 to 144.8 | 140.9 to 143.4 |
| output_path | lvds_sclk | 200 | 213.9 to 228.9 | 226.0, 188.1 missed, 205.8, 193.2 missed |
| output_path | core_clk | 67 | 124.6 to 133.2 | 123.3 to 132.1 |

On every seed the output path's lvds_sclk critical path runs from a pair's
`pending` flag through the OR over the fourteen pairs (`trims_pending_next`)
and the mode decision into the registered decision of `framer_mode`, five LUT
levels with 1.48 ns of logic. Only its routing moved, from 2.95 ns on seed 1
to 3.84 ns on seed 2:

    Info:   clk-to-q  0.40  0.40 Source u_lane_trim.update_LUT4_Z_2_C_TRELLIS_FF_Q_1.Q
    Info:    routing  0.82  4.51 Net trims_pending_next (77,43) -> (77,47)
    Info:      setup  0.00  5.32 Source u_lane_trim.landed_LUT4_D_Z_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.DI
    Info: 1.48 ns logic, 3.84 ns routing

The path is release 1.4's. The staged load of this release does not lie on
it, but it changed the unit's netlist and so its placement. The aborted
release run of d0dbdc9, with a stage of four cycles, met on all four seeds
(204.9 to 224.8 MHz). The two misses are 25% and 29% above the 150 MHz clock,
short of the third that out-of-context runs aim for. No fix was tried, since
splitting the OR would move the pending flag a cycle later against the
decision that the gating proof covers.

## Output FIFO cleared by the other domain's reset

Each side of the output FIFO now takes the other domain's reset through its
clear synchronizer, and the framer's landing, head and consume registers clear
with the read side (`doc/specification.rst`, Reset crossings). `flow/ooc.sh
output_path core_clk=67,lvds_sclk=200 OUT SEED -G BLOCKS=136` ran on four
seeds for this change, for 15baeaa before it (the FIFO with three-flop
pointers and its peer resets tied off), and for a copy that clears only the
landing and head valid flags, twelve runs side by side. No run had a hold
violation.

| output_path, clock (target MHz) | LUT4 | flops | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| lvds_sclk (200), 15baeaa | 3,255 | 3,230 | 223.1 | **199.8** | 216.8 | 210.9 |
| lvds_sclk (200), this change | 3,398 | 3,226 | 218.3 | 208.1 | 212.7 | 207.2 |
| lvds_sclk (200), valid flags cleared only | 3,255 | 3,226 | 202.8 | 204.9 | 204.4 | 206.5 |
| core_clk (67), this change | | | 129.0 | 129.5 | 128.6 | 125.8 |

On 15baeaa seeds 1 and 2 end inside the FIFO's read side, six LUT levels of
the fetch decision, and seed 2 misses by 0.004 ns. With this change seeds 1 and
2 run from the read side's registers through the word select and the
landing clear into the framer's landing register, four levels with 3.46 and
3.69 ns of routing. Seeds 3 and 4 are the mode decision path of
`framer_mode`, as before. Clearing the 288 data bits of the landing and head
registers costs 143 LUT4. The copy that clears only the valid flags takes the
landing path off the critical list but meets at lower figures on all four
seeds, so the data bits stay cleared.

## Pending and settled flags in groups of four pairs, commit 56a1141

In the release run of release 1.5 the output path missed lvds_sclk on seeds
2 and 4. The path ran from a pair's `pending` flag through the OR over the
fourteen pairs (`trims_pending_next`) and the mode decision into a
registered term of `framer_mode`. Its 1.48 ns of logic is the clock to
output and six LUT levels, not five as the section above gives. Commit
15baeaa, which gives the output FIFO its peer clear, changed the placement
again. `flow/ooc.sh output_path core_clk=67,lvds_sclk=200 OUT SEED -G
BLOCKS=136` on seeds 1 to 4, side by side on a machine shared with other
runs:

| build | LUT4 | flops | lvds_sclk (200), seeds 1 to 4 | core_clk (67), seeds 1 to 4 |
|---|---|---|---|---|
| 15baeaa | 2,793 | 3,230 | 223.1, **199.8**, 216.8, 210.9 | 129.7, 122.4, 110.3, 132.5 |
| One flop for the OR of the pending flags | 2,801 | 3,231 | 207.3, 203.4, **193.9**, 205.8 | 127.6, 130.5, 130.8, 134.3 |
| Group flops, first form | 2,798 | 3,238 | 209.0, 216.6, 205.7, 213.5 | 128.5, 125.3, 122.5, 127.7 |
| Group flops, as committed | 2,795 | 3,238 | 209.3, 214.6, 228.0, 216.6 | 118.9, 117.7, 123.1, 129.3 |

No run had a hold violation. On 15baeaa, seeds 3 and 4 still end at the
registered decision from the pending flags (4.61 and 4.74 ns, five LUT
levels). Seed 2 misses by 0.16 ns on the output FIFO's read side, from
`read_gray` through six LUT levels into the enable of `read_pointer`:

    Info:   clk-to-q  0.40  0.40 Source u_output_fifo.read_gray_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  5.00 Source u_output_fifo.read_pointer_TRELLIS_FF_Q_6.CE
    Info: 1.48 ns logic, 3.53 ns routing

The first attempt gave the OR of the pending flags a flop of its own, loaded
from the fourteen compares that load the flags. It equals the OR in every
cycle, but the path only moved in front of the new flop: a cell code through
the compare and the OR, six levels and 5.16 ns on seed 3.

    Info:   clk-to-q  0.40  0.40 Source u_lane_trim.cell_code_TRELLIS_FF_Q_17.Q
    Info:      logic  0.18  2.53 Source u_lane_trim.pending_next_LUT4_Z_11.F
    Info:      setup  0.00  5.16 Source u_lane_trim.trims_pending_next_TRELLIS_FF_Q.DI
    Info: 1.48 ns logic, 3.68 ns routing

The second attempt, commit 56a1141, splits each reduction at the flops.
lane_trim keeps a settled and a pending flop for each group of four pairs,
loaded from the next values of the pairs' flags, and `pairs_settled_next`
and `trims_pending_next` reduce the four group flops. The framer sees the
same values in every cycle. In the netlist the registered decision is now
at most three LUT levels deep, against five. Its first form padded the
flags to sixteen and sliced them, and the committed form reduces them in the
loop over the pairs. Both met on every seed. In the committed form, seed 1's
path runs from `moves_allowed` through a pair's update and settled compare
into a settled group flop, five levels and 4.78 ns. Seeds 2 and 4 end at the
framer's sequence compare (4.66 and 4.62 ns) and seed 3 at the lane frame
registers from the honoured strobe (4.39 ns). The least margin is 9.3 MHz on
seed 1.

    Info:   clk-to-q  0.40  0.40 Source u_lane_trim.moves_open_TRELLIS_FF_DI.Q
    Info:      logic  0.18  3.41 Source u_lane_trim.settled_next_LUT4_Z_8.F
    Info:      setup  0.00  4.78 Source u_framer.u_mode.pairs_settled_next_LUT4_Z_D_TRELLIS_FF_Q_1.DI
    Info: 1.29 ns logic, 3.48 ns routing

The checks of the change pass on 56a1141. The gating proof holds at 128 and
136 blocks (38 and 27 s) and its twelve broken copies and the cover without
the second opening fail as required, in 458 s for the whole unit test on a
machine loaded about 7 to 10. Two earlier runs on a machine loaded 16 to 44
hit the 120 s timeout of the sby file. The first stopped in the base case of
the proof at step 21. The second, beside the same test on 15baeaa, took 100
s for the proof against 81 s and stopped on the broken copy `close_landing`
after it had found its counterexample, against 59 s. That copy alone at a
load of 13 took 48.5 s against 40.5 s for 15baeaa, so the group flops make
the solver about a fifth slower. The output and lane delay unit tests pass,
the trim part of the reset skew test passes with every delay 0 and on seeds
1 to 8 (481 points each, none failed), `make lint` is clean, `make resets`
lists 129 crossings, 50 accepted and 79 open, none unlisted, and `make sim`
passes 51 of 51 short cases and the moves window check. `make ooc` of the
other units was not run again, since their netlists did not change, and the
whole design was not placed and routed again.

## Output path after the reset mends, commits bb4edb9 and a32fc3b

`flow/ooc.sh output_path core_clk=67,lvds_sclk=200 OUT SEED -G BLOCKS=136`,
seeds 1 to 4 side by side, on the merged reset mends (bb4edb9: the FIFO sides
cleared by the other domain's reset through `*_peer_rst_n`, the staged RAM
write, the framer's landing and head registers cleared with the read side,
and the grouped trim flags of 56a1141), and then on a32fc3b, which starts the
output FIFO's fetch decision from flops only. The machine was also running
simulations and other units. No run had a hold violation.

| Commit | LUT4 | flops | lvds_sclk (200), seeds 1 to 4 | core_clk (67), seeds 1 to 4 |
|---|---|---|---|---|
| bb4edb9 | 2,919 | 3,389 | **185.5**, **185.2**, 214.3, 206.7 | 126.8, 125.3, 122.9, 127.9 |
| a32fc3b | 2,965 | 3,402 | 233.5, 220.8, 221.3, 217.7 | 132.8, 130.2, 125.8, 126.9 |

On bb4edb9 seeds 1 and 2 end at the clock enable of the output FIFO's read
pointer, six LUT levels from `read_gray` through the compare with the crossed
write pointer, the room check and the read side's clear (seed 1, 5.39 ns):

    Info:   clk-to-q  0.40  0.40 Source u_output_fifo.read_gray_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  5.39 Source u_output_fifo.read_pointer_TRELLIS_FF_Q_4.CE
    Info: 1.29 ns logic, 4.10 ns routing

a32fc3b compares the crossed write pointer one cycle ahead with the read
pointer and with the one after it, in two flops, and the fetch decision picks
one of them by the fetch of the last cycle, so it starts from flops only. The
FIFO is one read cycle slower to see a new word. The paths are now the
framer's miss logic (seeds 1 and 3), the honoured strobe into the gearbox
word (seed 2) and the output register enable of the FIFO's block RAM (seed
4), with at least 17.7 MHz to spare. The cell, output, trace and SDRAM unit
tests pass on a32fc3b, and the framer part of the reset skew test passed on
bb4edb9. `make ooc` of every unit runs in the release run.
