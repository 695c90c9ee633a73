Design review
=============

The plan of the receiver was reviewed before design work, independently of its
writing and against the requirements alone. Concrete cases were worked through
it step by step, its rates, buffer depths, clock crossings, resources and pins
were recomputed, and a fault was recorded only when its failing case could be
shown. The plan was then fixed. The table keeps every fault, its severity, the
fix or the reason for none, and the test or run that covers it. The
specification is the reference for every rule and figure named here.

A fault is High when it corrupts the grid, loses accepted data, changes the
latency or misses a target of the requirements. It is Medium when it appears
only at a corner, at the widened grid, in the pin plan or in the trace, which
observes the receiver without changing its output.

The status column gives the result of the named cases in the last short-case
and line-rate runs recorded in ``runs/``, and of ``make model`` and the pin
check. Open means that no test covers the row yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - Buffers were chosen by symbol number modulo 3. The symbol number wraps
       at 280, which is not a multiple of 3, so symbols 279 and 0 both take
       buffer 0. One symbol's REs go out in the other's readout, and the
       clear after that readout erases them.
     - High
     - A buffer pointer steps modulo 3 at every honoured strobe. A section
       goes to the buffer at its distance from the symbol under readout,
       taken modulo 280.
     - ``wrap_symbol``, and the buffer life-cycle model under ``make model``
     - Passes. Model passes.
   * - R2
     - One mu-law table per port gives two lookups a cycle, so one RE a
       cycle. At line rate 8-bit mu-law carries 2,067 REs per port per symbol
       against 1,786 cycles, so the parser falls about 280 cycles further
       behind every symbol until its sections turn late.
     - High
     - Mu-law is expanded in logic at two REs a cycle, with no table.
     - ``rate_mulaw8``
     - Passes
   * - R3
     - At widths below 6 bits line rate carries more REs than the expander
       and the store can take. At 4-bit BFP a port carries 3,976 REs per
       symbol against 3,571 expander slots, and four ports offer 1,988 writes
       per symbol to each of eight banks against 1,786 cycles.
     - High
     - Every method carries 6 to 16 bits. A narrower width is malformed
       (code 6) and the section is dropped whole. At 6 bits the expander runs
       at 76%.
     - ``rate_bfp6``, and ``malformed``, whose code 6 section is 5 or 17 bits wide
     - Passes
   * - R4
     - One bank pipeline serves both filling buffers, but its bypass compared
       the address only. A write to RE 0 for ``s + 1`` followed at once by a
       write to RE 0 for ``s + 2`` takes the first word as the stored value
       of the second buffer, so the second write loses to, or overwrites, a
       word of another symbol.
     - High
     - The bypass matches buffer and address.
     - ``same_re_next_two``, and the bank pipeline model under ``make model``
     - Passes. Model passes.
   * - R5
     - The trace did not fit its budget at ordinary line rate. Whole frames of
       one port come to 0.987 Gb/s, and a record for every section of every
       port adds 0.1 to 0.4 Gb/s.
     - Medium
     - Only the traced port's sections are captured, without Ethernet and
       transport headers, each with a decision word, plus one short record
       per symbol for all ports. The worst case, one-block sections, is
       1.607 Gb/s against the SDRAM's 2.24 Gb/s. Whole records are dropped
       and counted only when the capture FIFO is full.
     - ``trace_rate_one_block``: one-block sections at line rate with a
       trace read running, 1.575 Gb/s captured, no record dropped.
       ``trace_fifo_overflow``: writes held until the FIFO fills, whole
       records dropped and counted
     - Passes
   * - R6
     - A lost port was held in reset and its speed bridge flushed while the
       parser was inside an accepted, committed frame. A 53-block section half
       expanded at the loss is cut, and the grid depends on when the loss was
       seen.
     - High
     - Only the receive side of a lost port is reset. The core side drains
       the committed frames, and the merge queues are never reset by a loss.
     - ``link_loss_committed`` (the clock stops inside a long section, and
       the whole section appears in the grid)
     - Passes
   * - R7
     - The readout and the framer each synchronized the strobe and decided on
       their own. A core reset alone, a strobe at the minimum-interval
       threshold or a narrow strobe pulse leaves them one symbol apart, with
       underrun or overflow of the output FIFO and a changed latency.
     - High
     - One decision in ``lvds_sclk``, passed to the core as a toggle with a
       sequence count. The first word of each symbol is marked in the output
       FIFO. The framer starts only on a marked word with the expected count,
       and otherwise sends idle and counts a miss. A reset of either domain
       clears both sides of the FIFO, the far side on its own edges.
     - ``strobe_interval_edges``, ``strobe_min_width``,
       ``core_reset_mid_traffic``, ``lvds_reset_mid_traffic``, with the
       latency checked on every symbol
     - Passes
   * - R8
     - A rejoining port released at the start of symbol ``r`` delivers only
       the tail of ``r + 1``, whose window was already open, so ``r + 1``
       carries part of that port's sections.
     - Medium
     - A joined port's sections are accepted only for symbols whose window
       opens at or after the join. Earlier ones are refused and counted.
     - ``rejoin`` (``r + 1`` has none of the port's REs and ``r + 2`` has all
       of them)
     - Passes
   * - R9
     - The address rule ``192 L + 16 k + b div 8`` aliases at 136 blocks. RE 85
       and RE 1,536 of layer 0 both map to bank 0, address 16, and 376 pairs
       collide in all.
     - Medium
     - The strides follow the grid size. With the sixteen banks of R11 the
       address is ``12 W L + W k + b div 16`` with ``W = ceil(B / 16)``, which
       is ``108 L + 9 k + b div 16`` at 136 blocks.
     - ``bank_map_check``, ``re85_re1536_b136``, and the model test of the
       map (``make model-test``)
     - Passes. Model test passes.
   * - R10
     - The oscillator on the upper-right PLL input (C18) takes one of the nine
       true LVDS pairs of bank 2, so nine pairs no longer fit there. The USB
       bus also put 13 pins in bank 8, which has 10 free.
     - Medium
     - The oscillator uses the lower-right PLL input (U16, a C pin in bank
       3). LVDS takes 9 pairs in bank 2 and 5 in bank 3. USB takes 10 pins in
       bank 8 and 4 in banks 0 and 1.
     - ``pin_check`` (``make pins``), and place and route with the
       constraint file
     - Pin check passes.
   * - R11
     - Short sections overload one bank of eight. Four-block sections with
       positions 0 to 3 and 8 to 11 at 6-bit BFP, starting at blocks 5, 3, 1
       and 7 for layers 0 to 3, put 8 of their 32 REs into bank 0 in every
       layer. Four ports at line rate then offer about 2,170 writes per symbol
       to bank 0 against 1,786 cycles.
     - High
     - Sixteen banks, bank ``(b + k + 4 L) mod 16``. One block puts at most
       one RE into any bank, and the worst case becomes 0.1 writes per section
       byte, 1,737 writes per symbol to one bank (97%).
     - ``rate_short_sections``
     - Passes
   * - R12
     - Resetting only the receive side of a lost port corrupts the speed
       bridge. The reset clears the write pointers in ``rx_clk`` while the
       core keeps its read pointers, so after the release the core takes the
       difference of the pointers for committed frames and reads stale words.
     - High
     - The committed write pointers are outside the link-loss reset, and the
       working pointer reloads from the committed one on release. Both sides
       of the bridge clear together, only on a core or board reset.
     - ``link_loss_committed``, ``rejoin``
     - Passes
   * - R13
     - The late-section cutoff depended on a strobe that had not arrived. A
       header parsed 780 cycles after a strobe looked to have 1,006 cycles
       left to the next one, but the next strobe came at 1,560 cycles, which
       the plan's minimum interval did not exclude, leaving 780 cycles to
       drain against a guard of 1,000.
     - High
     - The cutoff is a fixed count after the previous honoured strobe,
       ``MIN_INTERVAL_CORE - T_GUARD`` (731 cycles at the reset value), and
       the model uses the same count.
     - ``cutoff_edges``
     - Passes
   * - R14
     - An lvds reset during a readout left the output idle for good. The
       readout goes on writing the rest of the symbol, about 800 unmarked
       words, which fill the output FIFO, so no marked word ever reaches its
       head.
     - High
     - While it sends idle, the framer discards every unmarked word, and at a
       strobe it discards a symbol whose sequence count is not the expected
       one.
     - ``lvds_reset_mid_symbol``
     - Passes

   * - R15
     - A PHY that keeps ``RXC`` running with its link down was never seen as
       lost. When frames came again in the middle of a symbol, the port's
       sections were accepted for a symbol whose window had opened while the
       link was down, so that symbol carried part of the port.
     - High
     - In-band link down held for 64 core cycles is a loss by the same path
       as a stopped clock, and the port rejoins by the same rule.
     - ``inband_link_down``, receive-port unit test
     - Passes
   * - R16
     - The decompressor read the layer gain for every RE, so a ``GAIN`` write
       in the middle of a section gave the section two gains, and the grid
       depended on when the write landed against the traffic.
     - Medium
     - Each section takes its gain once, at its header check, and carries it
       with its REs.
     - ``gain_mid_section``, parser unit test
     - Passes
   * - R17
     - lvds_sclk missed 150 MHz on every routed seed. The release of an lvds
       reset ran from a synchronizer placed at the left of the device into
       reset inputs beside the LVDS pins, 6 to 7 ns of routing.
     - High
     - Two local stages beside each lvds unit take the synchronized reset on
       a D input and assert with the raw request. They hold the reset active
       high, because an inverter between the last stage and its loads let the
       placer put the stage at the left again (run 5).
     - Whole-design place and route, runs 6 to 16
     - Passes. lvds_sclk met on every seed of runs 11 to 14 and 16 at 128
       blocks (161.0 to 191.8 MHz in runs 11, 12, 14 and 16). Runs 6 to 9 had
       no route on core_clk (R21), so they count for lvds_sclk only
   * - R18
     - An rx reset alone was seen as a link loss once the in-band status
       could make a port lost. The RGMII input registers were in the rx
       reset, so the status sampler saw link down for the 64 cycles of a
       ``DOMAIN_RESET`` pulse.
     - High
     - The input registers have no reset. The status sampler sees the pins
       while the receive side is held.
     - ``rx_reset_mid_traffic``
     - Passes
   * - R19
     - The trace store asked for its next burst only after the last word of
       the previous one, one burst every 11 cycles. With a trace read running
       at the same time, the capture FIFO overflowed after about 17,000
       cycles of one-block sections.
     - Medium
     - The store asks for the next burst while the current one is pulled, so
       bursts follow each other without a gap.
     - SDRAM controller unit test, ``trace_rate_one_block``
     - Passes
   * - R20
     - The flow checks read a missing figure as a pass: a hold report that
       was not found counted as no violation, a crossing without a routed
       delay as 0 ns, a failed seed was lost in a bare ``wait``, and
       ``make test`` printed a fixed pass count.
     - Medium
     - Each check fails on what it cannot read, and ``make test`` counts the
       real results.
     - ``tests/flow_checks``, in every CI run
     - Passes
   * - R21
     - core_clk had no route in any whole-design run. Nine clocks were
       promoted to global buffers, each with a block RAM or PLL load, but
       nextpnr-ecp5 0.11.1 lets only eight global networks reach such loads
       and skips the last buffer it serves, always the largest clock. The
       timing analysis took the unrouted clock as ideal, so every clock was
       reported met (runs 1 to 9).
     - High
     - ``flow/floorplan.py`` feeds the PLL from the oscillator pad and hands
       the eight clocks with block RAM loads to the buffers served first, so
       the oscillator's clock takes network 8. The summary of ``make pnr``
       fails a seed with a buffer off the global networks.
     - ``make pnr``, runs 11 to 16; ``tests/flow_checks``
     - Passes
   * - R22
     - The router stalled on some seeds for an hour or more. 95% of its
       search went to one net, the core reset through one inverter to 8,121
       reset inputs across the device, routed 16,187 times in the first
       40,000 iterations of seed 3 (run 10).
     - High
     - Each core unit takes the core reset through two local stages of its
       own, which release every unit in the same cycle.
     - ``make pnr``, runs 11, 13 and 16 (every seed routes in 23 to 55
       minutes); ``core_reset_mid_traffic``
     - Passes
   * - R23
     - The RGMII inputs had no input delay in the bitstream. The DELAYG
       declaration gave DEL_VALUE a default of 0, which nextpnr takes over the
       39 taps of mode SCLK_CENTERED, so the receive budget did not hold.
     - High
     - The declaration keeps the library's string default, so the mode sets
       the taps.
     - ``flow/io_timing.py`` input delay check, in every routed seed
     - Passes
   * - R24
     - The host bridge's pins came from fabric registers, so the USB budget,
       which assumes I/O registers and the zero-hold input delay, could not
       hold (6.25 ns of routing to a ``usb_data`` pad in run 9).
     - High
     - Pad register cells with FPGA maps on IFS1P3 and OFS1P3 cells, an
       output enable register for each ``usb_data`` pin, and DELAYG in mode
       SCLK_ZEROHOLD on every input. ``usb_txe_n`` moved to B6, whose tile has
       I/O registers.
     - ``flow/io_timing.py`` I/O register check, cell unit test of the pad
       registers, every short case through the pins
     - Passes
   * - R25
     - The first word of an SDRAM write burst missed its setup by 0.19 ns
       with the Trellis buffer figures, because the data enable rose on the
       same edge as the word, through a LUT.
     - Medium
     - The data bus is driven from the cycle before the first word, and READ
       to WRITE is 13 cycles, so the SDRAM has let go of the bus first.
     - SDRAM model's contention checks in the short cases;
       ``flow/io_timing.py`` write row
     - Passes
   * - R26
     - No event on a board reset the ``usb`` domain alone, so the case of a
       usb reset could only be forced.
     - Medium
     - A clock monitor on the oscillator holds the ``usb`` domain in reset
       while ``usb_clkout`` is stopped, as the bridge chip does when it is
       suspended or reset.
     - ``host_commands`` (``usb_clkout`` stopped), monitor unit test
     - Passes
   * - R27
     - The model scheduled a register command as 0.6 us, while the
       testbench measured up to 1.04 us through the pins, so a recipe could
       pack commands that were still in flight.
     - Medium
     - The specification derives the longest command time through the pins,
       the model uses it and refuses a recipe that packs commands tighter,
       and the testbench fails a command that takes longer.
     - ``tests/model/test_command_time.py``, every short case
     - Passes
   * - R28
     - sdram_clk_pll missed 100 MHz on some seeds (77.9 MHz in run 12 and
       86.4 MHz in run 13, both seed 2). The SDRAM controller decided each
       command through a bank-indexed row compare and timer checks, nine LUT
       levels that the placer strung along the top edge beside the SDRAM
       pins, 9.4 ns of routing in 11.6 ns.
     - High
     - Eight ready flags are loaded a cycle ahead with the values of those
       compares, and the decision starts from them. Both waiting requests
       are compared with the open rows before the choice between them. The
       commands at the pins are the same in every cycle.
     - Formal check of the ready flags and SDRAM unit test, in every CI run;
       ``make pnr``, runs 14 and 16
     - Passes. sdram_clk_pll 125.3 to 137.8 MHz on every seed of runs 14
       and 16

Widened grid
------------

The change to 136 blocks per layer as the product was reviewed in the same
way, against the requirements, the plan and the specification's figures at
136 blocks. The timing, width and map budgets held when they were recomputed:
readout ends at most 1,636 core cycles after a take against 1,731, the last
LVDS bit leaves 5,114 sclk cycles after the strobe against 5,200, the largest
store address is 431 of 511, and every field and counter that carries a
block, RE or word index is wide enough. Two faults were found in how the
change is closed and signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - W1
     - The rx_clk[0] miss of the one-row floorplan on the 128-block release
       seed (120.5 MHz, 8.30 ns, run 17) was to be fixed by registering the
       speed bridge's Gray conversion, which the RTL already registers, so
       the netlist would not change. The floorplan also applied to every
       build, so a 128-block build would miss rx_clk[0] while its published
       figures were those of release 1.0.
     - High
     - The cells that the timing report names were read first: a chain of
       nine LUTs that synthesis made from the conversion's parities. The
       conversion now takes two registered steps of one LUT. The floorplan
       takes the grid size, and both sizes keep release 1.0's sites, since
       the one-row floorplan slowed the router. The output FIFO's block RAMs
       read on every cycle, which takes the fetch enable off them.
     - ``make pnr`` at 136 on four seeds; the 128-block grid of the same
       checkout on four seeds (``runs/pnr_whole_design.md``, runs 18 and 19)
     - Passes. 136 and 128 blocks met every clock with no hold violation on
       all four seeds of run 19 (commit d137c04), rx_clk[0] 185.1 to 218.6
       MHz, and each seed routed in 1,238 to 2,254 s
   * - W2
     - The sign-off simulations ran at 128 whatever the build. The case
       runner took the grid size from each case file, where the line-rate and
       smoke cases said 128, and the four-state and netlist runs passed a
       literal 128. Blocks 128 to 135, store addresses 396 to 431 and LVDS
       data words 2,048 to 2,175 never ran at line rate or at gate level.
     - High
     - The case generator and the runner take the grid size from the build
       and print it. A case that keeps a size of its own says it in its name
       (``smoke_b128``, ``cutoff_edges_b128``, ``re85_re1536_b136``), and the
       runner fails any other case generated at another size.
     - Line-rate cases, four-state run and netlist run at 136 in the release
       run
     - Passes. Short cases, line-rate set, coverage, four-state run and
       netlist run each at 136 blocks, printing that size, in the release run
       of release 1.1 (commit 52cdfe0, ``runs/release.md``)

Lane deskew and output patterns
-------------------------------

The per-pair output delay, the trim sequencer and the output modes were
reviewed against the requirements, the changed plan, the specification's
LVDS, register, reset and crossing sections, the framer and the pin timing
record. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - L1
     - Moves were gated by the value of ``OUTPUT_MODE``, while the framer
       applies a mode only after the symbol in flight. PRBS7 written at sclk
       1,000 of a symbol that ends at 5,114, then a trim of
       ``lvds_data[8]``: the pair moves inside the symbol, and the upper I
       byte of every third RE is broken in a symbol counted as sent.
     - High
     - The sequencer runs on ``lvds_sclk`` beside the framer, and the
       framer's applied mode opens and closes the moves. A held code waits
       until the framer opens the trims, and a return to normal waits until
       no pair moves and no code waits.
     - ``mode_then_trim_mid_symbol``; the assertions in ``lane_trim`` and in
       the testbench that no code changes while the applied mode is normal;
       from release 1.3 the lane trim gating proof
     - Passes. ``mode_then_trim_mid_symbol`` passes at 136 blocks and
       the assertions hold in every case, release run of release 1.2
       (commit 261ae2a)
   * - L2
     - A bound after trimming cannot close on device data. Trimmed at one
       condition from +160 and -160 ps, two lanes may move to -320 and
       +320 ps at another supply or temperature inside the same windows,
       640 ps apart. The drift of a tap times the spread of codes and a whole
       tap between two pairs were missing from the plan's bound.
     - High
     - The target stays open at the bound before trimming. The budget gives
       the board procedure (trim at one condition, measure at the supply and
       temperature extremes without trimming again) and its bound, the
       measured figure plus twice the measurement error, a tap, and the tap
       drift times the spread of codes.
     - The LVDS lane trim budget of the interface document; the open row of
       the README
     - Open. The budget is in place, and with no board measurement the
       README keeps the target open at 470 and 570 ps
   * - L3
     - The trim codes were cleared by the core reset. A ``core`` bit of
       ``DOMAIN_RESET`` or a loss of PLL lock returns every pair to the base
       code while the framer stays in normal mode, so pairs move during
       output and later symbols leave untrimmed.
     - Medium
     - The codes live in the ``lvds_sclk`` side of ``lane_trim`` and in the
       cells, which only the board reset clears. After a core reset the
       registers take the cells' codes, and ``LANE_STATUS`` bit 5 shows a
       move since the board reset. An ``lvds`` reset leaves the trims closed.
     - ``lane_trim_core_reset`` and ``lane_trim_lvds_reset``, each with the
       codes read in the first access after the reset
     - Passes. Both cases pass at 136 blocks in the release run of
       release 1.2 (commit 261ae2a)
   * - L4
     - A sequencer on ``osc_clk`` makes each of the fourteen control pins of
       the delays a crossing endpoint of no known kind, because nextpnr times
       MOVE, DIRECTION and LOADN against the clock of the I/O cell (setup 100
       ps). The crossing check fails every seed. The reached codes read on
       the register bus were a second crossing that the plan did not list.
     - Medium
     - The sequencer of each pair runs on ``lvds_sclk``. Mode and codes go
       to ``lvds_sclk`` and the reached codes come back through
       request and acknowledge handshakes, both listed with their bound.
     - ``make pnr`` on four seeds with the crossing check; the crossing
       test's passing ``lane_trim`` and its four broken copies
     - Passes. Every seed of the release run of release 1.2 passes the
       crossing check (1,704 endpoints), and the crossing test's passing
       copy and four broken copies behave as required
   * - L5
     - The chip model of the delay passed data through and reported a new
       code at once, so no case could see a pair move inside a symbol, and a
       copy that releases held codes at the register write passed every case.
     - Medium
     - The chip model takes 8 sclk cycles per tap of change, breaks its lane
       meanwhile (inverted in Verilator, unknown in Icarus) and withholds the
       reached code. ``lane_trim_delayf_map`` runs the FPGA map with a DELAYF
       model.
     - Planted fault F04, which releases held codes at the write
     - Passes. F04 caught in ``make test`` of the release run of release
       1.2 (commit 261ae2a); ``lane_trim_delayf_map`` passes

Bench use
---------

The host program, the bench exports, the output check, the trace decoder and
the lane trim cases that release 1.2 left open were reviewed against the
requirements, the changed plan, the specification's host, output mode, lane
trim and reset sections, the reference model, the testbench's bridge model and
pin checks, and the lane trim RTL. Five faults were found. The command time,
the SDRAM share of a live trace read and the gating half of the lane trim
proof held when they were worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - B1
     - The output check matched symbols by the header's strobe sequence
       count, which only the power-on reset clears. After 10 s on a bench
       about 280,000 strobes have been honoured, so a replay of
       ``rate_bfp9`` after a core reset shows counts from 193 where the model
       has 1, and the check reports 31 missing and 31 extra symbols on a
       correct design. The miss count keeps bench history too, and the
       sequence count wraps every 256 symbols.
     - High
     - Symbols are matched in order. The check locks on the first symbol
       whose header and data match, and from there the counts must step as
       the model's honoured strobes and misses say.
     - The output check's tests: counts offset by 192 and misses by 1, a
       capture of more than 256 symbols
     - Passes. Both pass, and a flipped bit, a dropped symbol and two
       swapped lanes each fail, in ``make bench`` of the release run of
       release 1.3 (commit bc39837)
   * - B2
     - The expected output hangs on more than the arrival of frames.
       ``smoke`` writes ``GAIN[0][1]`` and ``PHASE[2]`` mid-stream,
       ``strobe_interval_edges`` depends on two strobes being ignored, and
       ``link_loss_committed`` stops a receive clock. Their pcaps replayed
       inside every window give another grid.
     - High
     - An export holds the pcaps with their windows, the strobe schedule and
       the register writes as a host-program script. A case with an event
       that a bench cannot make is refused with its reason.
     - Exports of ``smoke``, ``strobe_interval_edges`` and a line-rate case
       replayed from their files alone; the export of ``link_loss_committed``
       refused
     - Passes. All three replay with every slot exact and the link-loss
       export is refused, in ``make bench`` of the release run of release 1.3
       (commit bc39837)
   * - B3
     - The trace decoder took a cut record for an error. ``trace_full``
       reads the first 256 words and cuts a record of 376 words, and its
       read of the last 256 words starts inside one. A read of a running
       capture ends inside a record, and ``sdram_reset_mid_read`` streams zero
       words ahead of the trailer that says why.
     - Medium
     - The decoder reads the trailer first, reports a leading partial record
       and a cut tail with their offsets, and decodes every whole record
       between them. A streamed read resumes after the last whole record.
     - The decoder on the bytes of every trace case, the partial reads among
       them; ``sdram_reset_mid_read`` with its trailer's reason
     - Passes. Every response of the eight trace cases decodes to the
       model's records, in ``make bench`` of the release run of release 1.3
       (commit bc39837)
   * - B4
     - The simulation transport had no time base. Verilator runs the
       testbench at about 33 us of simulated time per second, so a time-out
       sized in wall time for USB expires after a few simulated
       microseconds. A blocking read in the bridge model deadlocks against a
       host that waits for its response, and a non-blocking one lets
       simulated time run on with the machine's load, so mode changes land at
       times that do not repeat.
     - Medium
     - The host program and the testbench run in lock step over a pipe. The
       program grants usb_clk cycles, and the testbench runs exactly those
       and returns every byte with its cycle. Every wait and time-out counts
       usb_clk cycles.
     - A live session with the trim procedure and a trace read, run twice
       with identical byte logs
     - Passes. The two byte logs are identical, and each broken response
       gives its own error, in ``make bench`` of the release run of release
       1.3 (commit bc39837)
   * - B5
     - A four-state run with a trim fails by construction. The chip model
       drives an unknown on a moving lane for 8 sclk cycles a tap, and the
       four-state check allows no unknown on any LVDS pin after reset.
     - Medium
     - The check allows an unknown only on the pairs that the model reports
       moving, until they are reported settled, and stays strict on every
       other pin and at every other time.
     - The four-state and netlist runs of a case with a mode and a trim; a
       planted unknown outside a move window
     - Passes. Both runs pass ``lane_trim_one_interval`` at 136 blocks, and
       of four planted unknowns the three outside a window or on a still pair
       fail and the one inside passes, release run of release 1.3 (commit
       bc39837)

An ``lvds`` reset stops ``lvds_sclk`` for about 1.4 us, and both versions of
the delay cell count their settle time on that clock, so a move that the
reset interrupts ends later than a count in wall time says. The reference
model therefore counts a move in ``lvds_sclk`` edges, and the case with an
``lvds`` reset during a move checks it.

Random regression
-----------------

The plan for a constrained-random regression at the top level, an
arrival-order case, the registered mode decision, the shared testbench build
and the 128-block closure was reviewed against the requirements, the changed
plan, the reference model's timing bounds, the framer's mode control and the
gating proof. Seven faults were found, three of them serious.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - V1
     - A random link loss has no exact outcome. A port's clock stops about
       1 us before the strobe that starts the readout of symbol s, while a
       committed frame for s + 2 waits in its bridge. Loss detection takes up
       to about 2 us, so whether those sections are accepted or dropped
       depends on the side of the strobe on which the loss is seen. A
       rejoin's good symbol that ends near a strobe moves the rejoin by one
       symbol in the same way, and a stop within the MAC's commit latency
       after a frame's end leaves the frame uncommitted. Correct RTL fails
       such seeds.
     - High
     - The generator places every clock stop, restart and in-band link
       change at least the margin plus the loss-detection bound from every
       take and cutoff, every stop at least the commit latency after a
       frame's end, and every rejoin's good symbol clear of a strobe by the
       same bound, and reports the margins.
     - Link losses and rejoins in the seed list; the placement rule's test
       on an event drawn inside the bound
     - Passes. Every seed of version 4 draws a clock stop with its restart and
       an in-band loss with its rejoin, 412 joins over the 201 seeds of ``make
       regress`` in the release run of release 1.4 (commit 904611e), all
       passing; the placement rule's test refuses an event drawn inside the
       bound in every CI run
   * - V2
     - A registered mode decision hides a code. In cycle n - 1 the applied
       mode is PRBS7 with every pair settled and no code pending, so a term
       registered then reads 1 at n. In cycle n the trim handshake lands a
       code for pair 4 and the framer applies normal on the stale term. Pair
       4 then moves in normal mode or keeps its old code while the host
       believes the trim is in. A proof restated with a one-cycle lag passes
       this trace.
     - High
     - framer_mode registers its terms from the next values of the request,
       the settled reduction and the pending flag, and from its own mode
       state, which changes only at a word boundary. ``codes_landing``, the
       arrival of a code in this cycle or the one before, stays an
       unregistered input and defers the return to the next boundary. The
       gating proof keeps release 1.3's properties.
     - The gating proof with release 1.3's properties at 128 and 136
       blocks; the broken copy ``landing_registered``; ``make ooc`` on four
       seeds
     - Passes. The gating proof holds with release 1.3's properties at both
       sizes and the twelve broken copies fail, ``landing_registered`` on
       ``normal_not_pending`` at step 9; ``make ooc`` of the release run of
       release 1.4 (commit 904611e) met lvds_sclk at 213.9 to 228.9 MHz on the
       four seeds
   * - V3
     - A seed number is not a stable case. A seed that fails on a bypass
       fault is listed. A later generator change draws one more field per
       section, every seed's stream shifts, the seed passes on unchanged RTL
       and its miss is closed.
     - High
     - Each listed seed names the generator version that drew it. A failing
       seed's drawn recipe is committed to ``tests/cases`` and its miss
       closes only when that recipe passes.
     - ``tests/regress/seeds.tsv`` with a version on every line; the
       committed random recipes, run by name
     - Passes. The list holds 804 lines of versions 1 to 4. The three committed
       recipes of the seeds that failed passed by name in ``make regress`` of
       the release run of release 1.4 (commit 904611e), after the two RTL fixes
       and the model fix
   * - V4
     - Bank-collision bins counted by the generator do not show what the RTL
       did. Four ports sending hot-bank bursts reach the bank in staggered
       cycles through their own bridges, so a bin of four writes in one cycle
       can be reported as reached when it never happened. Eight lanes in one
       bank cannot occur, since each bank has four queues of one write a
       cycle.
     - Medium
     - The testbench counts writes per bank per cycle (0 to 4) from the
       crossbar's queue write enables, queue-full stalls per port and the
       bypasses taken, and the regression reports those bins and the ones
       that no seed reached.
     - The regression's bin report
     - Passes. In ``make regress`` of the release run of release 1.4 (commit
       904611e) every testbench bin was reached: four writes to one bank in a
       cycle in 173 of 204 cases, queue-full stalls on every port in 167 to
       169. No bin was unreached
   * - V5
     - An unbounded margin can hide a cutoff error. RTL that builds the
       cutoff from the nominal interval (1,786 core cycles) instead of the
       minimum (1,731) accepts sections in a 55-cycle band that the
       specification calls late, and ``STORE_OVERRUN`` does not flag it. A
       margin of 55 cycles or more removes every frame from that band, so
       every seed passes.
     - Medium
     - The margin is 12 core cycles at the cutoff and at a window's opening,
       the sum of the spreads that the model keeps there rounded up.
       Hot-bank bursts are kept away from frames near those edges. Each
       report counts the sections checked within 55 cycles of an edge.
     - The margins and ``edge_band_55`` in every report; the directed cutoff
       edge cases in CI
     - Passes. Every report of ``make regress`` in the release run of release
       1.4 (commit 904611e) gives 12 core cycles at the cutoff and at a
       window's opening, and every seed checks sections within 55 cycles of an
       edge (7,751 late after a cutoff and 4,990 accepted after a take over 201
       seeds)
   * - V6
     - Releases 1.2 and 1.3 kept release 1.0's 128-block figures for a
       netlist that had since gained the output delays and the trim
       sequencer, and the plan let the 128-block closure go after one miss.
     - Medium
     - The README said that release 1.0's figures did not describe the
       128-block netlist until it closed again. The release run places and
       routes it on four seeds with the pass rule of 136 blocks, and a miss
       is a known issue with its attempts.
     - ``make pnr-b128`` in the release run
     - Passes. ``make pnr-b128`` of the release run of release 1.4 (commit
       904611e): all four seeds at 128 blocks meet every clock, hold, crossing
       and pin check and pack a bitstream (run 26)
   * - V7
     - The order case's clock-offset variant reorders nothing: moving a port
       from -100 to +100 ppm shifts its frames by about 30 ns over the
       window. A drop rule run per order could also remove a frame from one
       regrouped order, so correct RTL would differ between runs.
     - Low
     - The order case varies each port's start delay and inter-frame gaps by
       more than a frame time, and generation fails if any order needs a
       frame moved or dropped.
     - ``make order`` at 136 blocks, in CI
     - Passes. Six orders of 76 sections are equal bit for bit to each other
       and to the model at 136 blocks, and a planted order and a flipped bit
       are caught, in every CI run and in the release run of release 1.4

Adding rows
-----------

Every later change to the architecture gets the same review before its design
work starts, whether it adds a unit or changes a clock, a memory, a rate, a
crossing, a pin or a rule of the specification. The review is independent of
the change's writing and starts from the requirements and the changed plan.
Concrete cases are worked through the change, the budgets that it touches are
recomputed, and only faults that can be shown with a failing case are
recorded.

Each fault gets the next free number and one row with the failing case and its
numbers, the severity, the fix or the reason for none, and the test or run that
covers it. Rows are never renumbered or
removed. When a later fix replaces an earlier one, the old row keeps its case
and names the row that replaced its fix, as R9 does with R11. A case that does
not exist yet is listed as planned until it runs.
