Pin-level interface
===================

The receiver is the module ``dlrx_top`` in an LFE5U-85F, speed grade 8, in
the CABGA381 package. Its pins serve six interfaces: four RGMII ports from the
DUs, fourteen LVDS pairs to the downstream board, the symbol strobe, a 32-bit
SDR SDRAM for the trace, a USB FIFO bridge that carries the register bus, and
the board reset with two status LEDs. This page gives the pins, the clock that
times each of them and a timing budget for every interface. The pin and bank
plan gives the package site of every pin.

The specification defines what the pins carry, and this page does not repeat
it.

.. list-table::
   :header-rows: 1

   * - Subject
     - Section of the specification
   * - Frames and sections on the RGMII ports
     - Frame format
   * - Link status in the RGMII idle bytes, loss and rejoin of a port
     - Link loss and rejoin
   * - Lanes, bit order, frame lane and symbol header of the LVDS output
     - LVDS output
   * - Test patterns on the lanes, trim codes and when a pair moves
     - Output modes, Lane trim
   * - Strobe sampling, minimum width and interval, latency
     - Symbol timer
   * - Byte protocol on the USB bus: the strobes, the I/O registers through
       which the device learns two edges later whether a byte moved, and the
       property of ``usb_txe_n`` that it assumes
     - Host interface
   * - Commands, responses, status codes and the longest time of a register
       command
     - Commands, Command time
   * - Registers and counters, including ``STATUS`` bit 9 (a byte that the
       bridge took out of order) and the bits of ``DOMAIN_RESET``
     - Registers
   * - Trace reads through the USB pins, one byte on every ``usb_clk`` edge at
       which the bridge takes one
     - Trace reads
   * - When a ``GAIN`` write takes effect: every section keeps the gain that
       it took at its header check, and a write applies from the next section
       of that port and layer
     - Complex layer gain, Requests that meet
   * - Status frames that each port sends its DU
     - Status frames
   * - PHY management frames and the PHY reset
     - PHY management
   * - Trace records in the SDRAM
     - Trace capture
   * - Clocks, reset sources, the timing of a ``DOMAIN_RESET`` pulse and the
       restart of the LVDS clocks
     - Clock and reset plan, LVDS clocks
   * - Reset of the ``usb`` domain alone while ``usb_clkout`` is stopped
     - Loss of the USB clock
   * - What each port does while the logic behind it is in reset, and what
       the first access after the release sees
     - Reset of one domain alone, What survives a reset
   * - The outcome of requests that meet on one register, command, memory or
       domain, or that their order is free
     - Requests that meet
   * - Crossings between the clocks and their bounds
     - Clock crossings

Ports
-----

RGMII port ``p`` owns ``rgmii_rxd[4p+3:4p]``, ``rgmii_txd[4p+3:4p]`` and bit
``p`` of each of the other RGMII signals.
Ports 0 and 1 sit in bank 7 and ports 2 and 3 in bank 6. Each LVDS port names
the positive (A) pin of a true differential pair, and its complement is the B
pin of the same pair.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 8 16 34

   * - Port
     - Dir
     - Width
     - I/O standard
     - Bank
     - Clock
     - Meaning
   * - ``clk125_osc``
     - in
     - 1
     - LVCMOS25
     - 3
     - is ``tx_clk``
     - 125 MHz oscillator on the input of the lower-right PLL. It also clocks
       the RGMII transmit side, the board reset filter, the LVDS clock
       sequencer and the monitor of ``usb_clkout``.
   * - ``rst_btn_n``
     - in
     - 1
     - LVCMOS25, pull-up
     - 6
     - asynchronous
     - Board reset, low active
   * - ``strobe_in``
     - in
     - 1
     - LVCMOS25, pull-down
     - 3
     - asynchronous, sampled by ``lvds_sclk``
     - Symbol strobe, rising edge
   * - ``led``
     - out
     - 2
     - LVCMOS25, slow slew
     - 6
     - ``core_clk``, static
     - Bit 0 grid store ready (``STATUS`` bit 8). Bit 1 high while any port
       is not lost (any of ``STATUS`` bits 3:0).
   * - ``rgmii_rxc``
     - in
     - 4
     - LVCMOS25
     - 7, 6
     - is ``rx_clk[p]``
     - Receive clock of port ``p``, on a ``PCLKT`` pin
   * - ``rgmii_rx_ctl``
     - in
     - 4
     - LVCMOS25
     - 7, 6
     - ``rx_clk[p]``, both edges
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd``
     - in
     - 16
     - LVCMOS25
     - 7, 6
     - ``rx_clk[p]``, both edges
     - Bits 3:0 of each byte on the rising edge, bits 7:4 on the falling
       edge. Link status between frames.
   * - ``rgmii_txc``
     - out
     - 4
     - LVCMOS25, fast slew
     - 7, 6
     - ``tx_clk``
     - 125 MHz forwarded transmit clock
   * - ``rgmii_tx_ctl``
     - out
     - 4
     - LVCMOS25, fast slew
     - 7, 6
     - ``tx_clk``, both edges
     - TX_EN on both edges (status frames, section Status frames of the
       specification)
   * - ``rgmii_txd``
     - out
     - 16
     - LVCMOS25, fast slew
     - 7, 6
     - ``tx_clk``, both edges
     - Bits 3:0 of each byte on the rising edge, bits 7:4 on the falling
       edge, zero between frames
   * - ``mdc``
     - out
     - 1
     - LVCMOS25, slow slew
     - 7
     - ``core_clk``, divided by 24
     - PHY management clock, 2.08 MHz while a frame is sent, low otherwise
   * - ``mdio``
     - inout
     - 1
     - LVCMOS25, pull-up
     - 7
     - ``core_clk``, changed on the falling edge of ``mdc``
     - PHY management data, released except while the master drives it
   * - ``phy_rst_n``
     - out
     - 1
     - LVCMOS25, slow slew
     - 7
     - static
     - PHY reset, low while the board reset is asserted or ``PHY_CONTROL``
       bit 0 is set
   * - ``lvds_data``
     - out
     - 12
     - LVDS
     - 2 (bits 0 to 7), 3 (bits 8 to 11)
     - ``lvds_eclk``, both edges
     - Data lanes, 600 Mb/s
   * - ``lvds_frame``
     - out
     - 1
     - LVDS
     - 3
     - ``lvds_eclk``, both edges
     - Frame lane, 600 Mb/s
   * - ``lvds_clk``
     - out
     - 1
     - LVDS
     - 2
     - ``lvds_eclk``
     - Forwarded 300 MHz clock, edges aligned with the bit boundaries
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33, fast slew
     - 1
     - ``sdram_clk``
     - 100 MHz SDRAM clock. It rises in the middle of each internal cycle.
   * - ``sdram_cke``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33, fast slew
     - 0
     - ``sdram_clk``
     - SDRAM command. CS# is tied low on the board.
   * - ``sdram_ba``
     - out
     - 2
     - LVCMOS33, fast slew
     - 0
     - ``sdram_clk``
     - Bank address
   * - ``sdram_a``
     - out
     - 12
     - LVCMOS33, fast slew
     - 0
     - ``sdram_clk``
     - Row and column address
   * - ``sdram_dqm``
     - out
     - 4
     - LVCMOS33, fast slew
     - 0
     - ``sdram_clk``
     - Byte masks
   * - ``sdram_dq``
     - inout
     - 32
     - LVCMOS33, fast slew, pull-down
     - 1
     - ``sdram_clk``
     - Data
   * - ``usb_clkout``
     - in
     - 1
     - LVCMOS33
     - 0
     - is ``usb_clk``
     - 60 MHz clock from the bridge, on a ``PCLKT`` pin. The ``usb`` domain
       is held in reset while it is stopped.
   * - ``usb_data``
     - inout
     - 8
     - LVCMOS33, fast slew, pull-up
     - 8
     - ``usb_clk``
     - Data byte
   * - ``usb_rxf_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - 8
     - ``usb_clk``
     - Bridge flag, low while the bridge holds a byte from the host
   * - ``usb_txe_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - 0
     - ``usb_clk``
     - Bridge flag, low while the bridge can take a byte for the host
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - out
     - 1 each
     - LVCMOS33, fast slew
     - 0
     - ``usb_clk``
     - Bridge strobes. SIWU is tied high on the board.

The 3.3 V outputs drive 8 mA.

Pins at rest
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - State while their domain is idle or in reset
   * - ``sdram_clk``
     - Running at 100 MHz, except while the ``sdram`` domain is in reset
   * - ``sdram_cke``
     - Low in reset and until the power-up sequence raises it
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - High, so every cycle is a NOP
   * - ``sdram_dqm``
     - High in reset, low when initialized and idle
   * - ``sdram_dq``, ``mdio``
     - Released
   * - ``rgmii_txc``
     - Running at 125 MHz, also in a ``tx`` reset
   * - ``rgmii_tx_ctl``, ``rgmii_txd``, ``mdc``
     - Low
   * - ``lvds_clk``, ``lvds_data``, ``lvds_frame``
     - Clock running and idle words on the lanes while no symbol is sent.
       Stopped while the edge clock is stopped in an ``lvds`` reset.
   * - ``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n``
     - High in a ``usb`` reset
   * - ``usb_data``
     - Released in a ``usb`` reset

The host bridge drives the USB FIFO pins. While it waits for a command it
holds ``usb_oe_n`` and ``usb_rd_n`` low and ``usb_wr_n`` high, with the data
bus released.

Requests that meet
------------------

Where two requests can meet on one register, command, memory or domain, the
specification gives the outcome or says that the order is free. These are the
cases that you can make from the pins and registers.

.. list-table::
   :header-rows: 1

   * - Requests
     - Section of the specification
   * - Two writes to one register, or a write and a read of it
     - Requests that meet
   * - A ``GAIN``, ``PHASE``, ``T_GUARD``, ``CONTROL`` or ``SYMBOL_NEXT``
       write and the traffic or strobe that uses it
     - Requests that meet
   * - A counter read and an event of that counter
     - Requests that meet
   * - Two ``DOMAIN_RESET`` writes, and a ``DOMAIN_RESET`` write and traffic
     - Clock and reset plan, Reset of one domain alone, Requests that meet
   * - A register command or a trace read while the ``core`` or ``sdram``
       domain is in reset, or when the reset starts
     - Commands, Reset of one domain alone, Requests that meet
   * - A command of any kind while a trace read streams, and two trace reads
     - Requests that meet, Trace reads
   * - A trace read and a capture on the SDRAM, and a read of a word that the
       capture is writing
     - SDRAM controller, Requests that meet
   * - A write to ``MDIO_COMMAND`` while a frame runs
     - Registers, Requests that meet
   * - A ``TRACE_CONTROL`` write and a running capture
     - Capture control
   * - A stop of ``usb_clkout`` and a command or trace read in flight
     - Loss of the USB clock, Reset of one domain alone, Requests that meet
   * - A byte for the host taken by the bridge while an earlier one is
       refused
     - Host interface
   * - A strobe inside the minimum interval, or in the cycle in which the
       core leaves reset
     - Symbol timer, Requests that meet
   * - A link loss or rejoin and a frame or a strobe
     - Link loss and rejoin, Requests that meet

Bench files
-----------

These are the files that pass between the reference model, the host program,
a traffic generator and the downstream board's capture. All of them are text
unless stated, with one item per line. A ``#`` starts a comment that runs to
the end of the line, and blank lines are ignored. A reader must reject a file
whose first line is not the format line given below, where the format has one,
and any line that it cannot parse. The host-program script has none, since
you may write it by hand.

Expected output
~~~~~~~~~~~~~~~

The reference model writes the output that the LVDS data lanes must carry for
a case. The file starts with the format line ``dlrx-expected 1``, then
``blocks N`` and ``res_per_layer N``, then one block per honoured strobe in
the order of the strobes.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``slot K symbol S sequence Q misses M``
     - Strobe ``K`` (from 0) sends symbol ``S``. ``Q`` is the strobe
       sequence count and ``M`` the missed-symbol count of its header as the
       model counts them from the board reset of the case. ``M`` is ``-``
       where the model cannot tell the miss count, and the checker then takes
       the count that it finds. The header word, in which the model writes 0
       for an unknown miss count, and every data word of the symbol follow.
   * - ``slot K miss``
     - The framer sends idle words for the whole symbol and counts a miss.
   * - ``slot K discard``
     - The strobe is honoured while the applied output mode is not normal, so
       no symbol leaves and no miss is counted.
   * - ``slot K open``
     - The model cannot tell what this strobe sends. The checker takes a
       symbol, a miss or nothing here, and checks nothing about its content.
   * - ``W hhhh...``
     - The next word, 24 hex digits, bit 95 first. Data lane ``i`` carries
       byte ``i`` of it.
   * - ``Z n``
     - The next ``n`` words are all zero.

A symbol block holds exactly one header word and ``4 * res_per_layer / 3``
data words. The strobe sequence count steps by one at every honoured strobe,
and the miss count by one at every miss, both modulo their field widths.

Lane capture
~~~~~~~~~~~~

A capture holds the bits of the twelve data lanes and the frame lane, each
sampled on both edges of the forwarded clock, in time order. The file starts
with the format line ``dlrx-capture 1``. Every other line is one bit time, 4
hex digits: bit ``i`` is ``lvds_data[i]`` for ``i`` from 0 to 11 and bit 12 is
``lvds_frame``. Bits 15:13 are 0. A line ``R n`` repeats the bit time before
it ``n`` more times. The capture may start and end at any bit.

Bench export
~~~~~~~~~~~~

An export of a case is a folder with these files. Times are in nanoseconds
from the first honoured strobe, so they can be negative.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``export.json``
     - Format ``dlrx-export 1``, name and title of the case, ``blocks``, the
       ports used, the files below, and notes on what the bench needs, such
       as a strobe generator locked to the board's oscillator
   * - ``port<p>.pcap``
     - Frames of port ``p`` in nanosecond pcap format (link type 1,
       Ethernet), destination address to FCS, without preamble or SFD. A
       frame's time stamp is 1 s plus its time, so that early frames keep a
       positive time stamp
   * - ``frames.txt``
     - ``frame p n t earliest latest``, one line for each frame ``n`` (from
       0, in the order of its pcap) of port ``p``: its time and the window
       in which its first preamble byte must reach the pins for the outcome
       to hold
   * - ``strobes.txt``
     - ``strobe t width``, one line for each rising strobe edge, honoured or
       not, with its width in nanoseconds. Strobe ``K`` of the script is
       line ``K`` of this file, from 0
   * - ``registers.txt``
     - Host-program script of the register writes and reads, each with the
       strobe or frame that it must come before
   * - ``expected.txt``
     - Expected output of every strobe, in the format above

Host-program script
~~~~~~~~~~~~~~~~~~~

A script holds one host action per line, run in order. Registers and fields
take the names of the register tables of the specification, with the index
of an array in brackets (``TRIM[3]``, ``GAIN[0][1]``) and a field after a dot
(``LANE_STATUS.mode``). A value is decimal or ``0x`` hex.

.. list-table::
   :header-rows: 1

   * - Line
     - Action
   * - ``write NAME VALUE [before strobe K | before frame p n]``
     - Register or field write. A field write reads the register first.
   * - ``read NAME EXPECTED [MASK]``
     - Read, and stop with an error on a value that differs under the mask
   * - ``poll NAME EXPECTED [MASK] within CYCLES``
     - Read until the value matches, for at most ``CYCLES`` usb_clk cycles
   * - ``wait CYCLES``
     - Wait for that many usb_clk cycles

A ``before`` clause says which event the action must reach the core ahead of.
The host program runs a script in order and does not time it. A bench that
replays an export issues each action after the one before it and ahead of
its event.

Timing budgets
--------------

Each budget below lists its terms with the source of each figure. A figure
marked *measured* is a routed delay of nextpnr, read by ``flow/io_timing.py``
from the release run of release 1.6, commit 3025a0a, seed 1, at 136 blocks
per layer. The tables of ``io_timing.rst`` of that seed were compared with
this section and three figures changed from release 1.5 (commit 6c48708): the
routing of ``strobe_in`` (5.77 to 2.25 ns) and the ``sdram_dq`` enable (4.04
to 3.48 ns) with the lag that follows from it.
The table of clock insertion also counts ``phy_rst_n`` under ``core_clk``, the
clock of its flip-flop in ``mdio_master``, as the report gives it.
Every other pad and cell figure and every LVDS figure
is unchanged. The run record Pin timing in the routed delays keeps the runs. A figure marked *assumed* belongs to the
board or to an external part, or is a device figure for which nextpnr gives
nothing. Replace it when the part or the layout is known, and check that the
margin stays positive.

Routed delays of the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr writes the delay of every routed connection into its SDF, but it
models little of the path between a pin and its register.
``flow/io_timing.py`` reads the routed netlist and the SDF of one seed, follows
every pin to its first or last register and every register clock back to its
package pin, and prints each figure that it finds and each term that has none.
``flow/pnr.sh`` runs it on every seed after the crossing check, writes
``io_timing.md`` and ``io_timing.rst`` beside the other reports, and fails the
seed when the script fails. You can also run it on its own:

.. code-block:: sh

   python3 flow/io_timing.py routed.json routed.sdf --netlist synth/dlrx_top.json \
       --lpf constraints/dlrx.lpf --run "seed 1" \
       --report io_timing.md --fragment io_timing.rst

The report lists every pin with its register, clock, clock insertion, pad path
and the terms without a figure. The fragment holds the tables of this section
in RST, so that you can carry the figures of a new run over. The script exits
with 1 when a pin lacks its I/O register, its input delay or its output delay,
or when the LVDS or the SDRAM read budget fails, and with 2 when it cannot
find or read a pin, a cell, a routed delay or a clock frequency that it needs.
It also warns when the first word of an SDRAM write misses its setup (see SDR
SDRAM).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Cells of the release run, seed 1 (count)
     - Arcs in the SDF, ps
     - Setup and hold checks in the SDF, ps
   * - IOLOGIC with IDDRX1F and input delay (20)
     - CLK to RXDATA0, RXDATA1 and INDD, 500
     - 100 and 0 at DI, LSR, MOVE, DIRECTION and LOADN
   * - IOLOGIC with ODDRX1F (24)
     - None
     - 100 and 0 at TXDATA0, TXDATA1 and LSR, against CLK
   * - IOLOGIC with ODDRX2F and output delay (14)
     - None
     - 100 and 0 at TXDATA0 to TXDATA3, LSR, MOVE, DIRECTION and LOADN,
       against CLK
   * - SIOLOGIC with IDDRX1F and ODDRX1F (32)
     - CLK to RXDATA0 and RXDATA1, 500
     - 100 and 0 at TXDATA0, TXDATA1 and LSR. None at the input.
   * - SIOLOGIC with ODDRX1F (23)
     - None
     - 100 and 0 at TXDATA0, TXDATA1 and LSR
   * - SIOLOGIC with input, output and tristate registers and input delay (8)
     - CLK to INFF and INDD, 500
     - 100 and 0 at DI, TXDATA0, TSDATA0, CE, LSR, MOVE, DIRECTION and LOADN
   * - SIOLOGIC with input register and input delay (2)
     - CLK to INFF and INDD, 500
     - 100 and 0 at DI, CE, LSR, MOVE, DIRECTION and LOADN
   * - SIOLOGIC with output register (3)
     - None
     - 100 and 0 at TXDATA0, CE and LSR
   * - DCCA (9)
     - CLKI to CLKO, 0
     - None
   * - TRELLIS_IO (139), EHXPLLL, ECLKBRIDGECS, ECLKSYNCB, TRELLIS_ECLKBUF (2),
       CLKDIVF
     - None
     - None

So the SDF has no figure for a pad buffer, the clock-to-out of an output
register, the input delay, the PLL or any edge clock cell. The global network
has zero delay, in the DCCA and on every connection from it. The routed
connections that it does give are fixed per kind: 50 ps from a pad to its
IOLOGIC, 100 ps from the input delay to its register and from an output
register to its pad, 50 ps from a tristate register to its pad, 250 ps from a
clock pin to its global buffer or to the PLL, 150 ps from a PLL or CLKDIVF
output, and 50 ps and 200 ps from ECLKBRIDGECS to ECLKSYNCB and on to each edge
clock buffer. The global buffer of ``osc_clk`` is the exception, because U16
reaches it over 2.51 ns of general routing, while the PLL takes U16 on its own
input. Clock insertion is therefore only the part before the global buffer:

.. list-table::
   :header-rows: 1
   :widths: 16 16 26 12 30

   * - Pin
     - Clock
     - Registers at the pins (pins)
     - Measured, ns
     - No figure for
   * - ``rgmii_rxc[p]``
     - ``rx_clk[p]``
     - IDDRX1F (5 each)
     - 0.25
     - Input buffer
   * - ``usb_clkout``
     - ``usb_clk``
     - Input register (10), output register (11), tristate register (8)
     - 0.25
     - Input buffer
   * - ``clk125_osc``
     - ``osc_clk``
     - ODDRX1F (24), fabric flip-flop of ``rst_btn_n`` (1)
     - 2.51
     - Input buffer
   * - ``clk125_osc``
     - ``core_clk``
     - Fabric flip-flops of ``led``, ``mdc``, ``mdio`` and ``phy_rst_n`` (7)
     - 0.40
     - Input buffer, PLL
   * - ``clk125_osc``
     - ``sdram_clk_pll``
     - ODDRX1F (55), IDDRX1F (32), fabric flip-flop of the ``sdram_dq``
       enable (32)
     - 0.40
     - Input buffer, PLL
   * - ``clk125_osc``
     - ``lvds_eclk``
     - ODDRX2F (14)
     - 0.65
     - Input buffer, PLL, ECLKBRIDGECS, ECLKSYNCB, edge clock buffer
   * - ``clk125_osc``
     - ``lvds_sclk``
     - Fabric flip-flop of ``strobe_in`` (1)
     - 0.80
     - Input buffer, PLL, ECLKBRIDGECS, ECLKSYNCB, edge clock buffer, CLKDIVF

The measured figures cannot replace a device figure of a budget that rests on
the clock network or on a pad buffer. They do show that the routing adds no
skew between pins that a budget treats as alike. Each forwarded clock
(``rgmii_txc[p]``, ``sdram_clk``, ``lvds_clk``) has the same measured delay as
every output that it times, to 0.00 ns, and so has every LVDS pair.

The script also checks that every RGMII, LVDS, SDRAM and USB pin sits on its
I/O register, with a tristate register for the enable of ``usb_data``, and
that every input delay has the taps that its mode asks for. In the release
run, seed 1, every pin passes both checks. It checks as well that every LVDS
pair leaves through its output delay (section LVDS lane trim): the IOLOGIC of
the pin has ``DELAY.OUTDEL`` enabled with ``DELAY.DEL_VALUE`` at the base code
64, and its LOADN, MOVE and DIRECTION come from flip-flops on the IOLOGIC
clock. In the release run every seed passes all three checks.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Pins
     - Registers in the IOLOGIC
     - Input delay
   * - ``rgmii_rxd``, ``rgmii_rx_ctl`` (20)
     - IDDRX1F
     - ``SCLK_CENTERED``, 39 taps
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl`` (24)
     - ODDRX1F
     - None
   * - ``lvds_clk``, ``lvds_data``, ``lvds_frame`` (14)
     - ODDRX2F
     - None
   * - ``sdram_dq`` (32)
     - IDDRX1F and ODDRX1F. The enable comes from a fabric flip-flop, which
       the script reports without failing (see SDR SDRAM).
     - None
   * - ``sdram_clk`` and the SDRAM commands, addresses and masks (23)
     - ODDRX1F
     - None
   * - ``usb_data`` (8)
     - Input, output and tristate registers
     - ``SCLK_ZEROHOLD``, 59 taps
   * - ``usb_rxf_n``, ``usb_txe_n``
     - Input register
     - ``SCLK_ZEROHOLD``, 59 taps
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``
     - Output register
     - None

nextpnr gives each DELAYG the taps of its mode only while its ``DEL_VALUE``
is a string that begins with ``DELAY``, and takes any other value as the tap
count. The declaration in ``rtl/fpga/ecp5_cells.sv`` therefore keeps the
library's default ``DELAY0``.

RGMII receive
~~~~~~~~~~~~~

Each PHY drives ``rgmii_rxd`` and ``rgmii_rx_ctl`` on both edges of its 125 MHz
``rgmii_rxc``, with its internal delay enabled (RGMII-ID), so that the clock
edge lies near the middle of each data bit at the pins. Each input is captured
by an IDDRX1F clocked by its own port's clock from the global network.

The budget is per edge, because the bit on each edge lasts half of the 8 ns
period.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Term
     - Setup, ns
     - Hold, ns
     - Source
   * - Data valid before and after the clock edge at the PHY pins
       (``TsetupT``, ``TholdT``, integrated delay)
     - 1.2
     - 1.2
     - RGMII Version 2.0, timing table. *Assumed* that the PHY meets it.
   * - Skew between ``rgmii_rxc`` and its data and control traces on the board
     - 0.2
     - 0.2
     - *Assumed*, board requirement
   * - Data valid at the FPGA pins (``TsetupR``, ``TholdR``, integrated delay)
     - 1.0
     - 1.0
     - RGMII Version 2.0, timing table
   * - IDDRX1F setup and hold at the pins, clock on a ``PCLKT`` pin, data
       delay cell set for a centered SCLK interface
       (``tSU_GDDRX1_centered``, ``tHO_GDDRX1_centered``)
     - 0.52
     - 0.52
     - ECP5 and ECP5-5G Family Data Sheet, External Switching
       Characteristics, GDDRX1_RX.SCLK.Centered. *Assumed* value, to be
       checked. nextpnr has no figure for the input buffers, the global
       network or the delay.
   * - Routed part of the path inside the device figure: ``rgmii_rxc`` to
       its global buffer 0.25, pad to IOLOGIC 0.05, delay to IDDRX1F 0.10
     - Not added
     - Not added
     - Measured, the release run, seed 1. The device figure holds at the
       pins and already contains these connections.
   * - Margin
     - 0.48
     - 0.48
     -

The clock duty cycle (45% to 55%) is contained in the RGMII figures, because
they hold for both edges.

The device figure holds only when the clock injection delay of the global
network is compensated on the data path. As the ECP5 and ECP5-5G High-Speed
I/O Interface technical note builds this interface, ``dlrx_top`` places a
DELAYG cell in mode ``SCLK_CENTERED`` in front of each of the twenty IDDRX1F
inputs, and in the release run, seed 1, each of them has the 39 taps of that
mode. nextpnr gives no delay for the taps, and the measured connections do not
make a capture window, so the margin rests on the data sheet figure alone.

RGMII transmit
~~~~~~~~~~~~~~

The transmit side sends the status frames of the specification.
``rgmii_txc`` comes from an ODDRX1F with ``D0 = 1`` and ``D1 = 0`` on the
oscillator clock, and every data and control pin from an ODDRX1F on the same
clock, so clock and data leave edge aligned. The PHY must add its transmit
delay (RGMII-ID) to center the clock at its own input register.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - ns
     - Source
   * - Routed difference between ``rgmii_txc[p]`` and its data and control
       pins, clock network and ODDRX1F to pad (2.61 ns each)
     - 0.00
     - Measured, the release run, seed 1
   * - Output skew between ODDRX1F outputs of one bank, edge aligned
     - 0.22
     - ECP5 data sheet, GDDRX1_TX.SCLK.Aligned (``tDIA``, ``tDIB``).
       *Assumed* value, to be checked. nextpnr has no clock-to-out or buffer
       figure.
   * - Board trace mismatch between ``rgmii_txc`` and its data
     - 0.2
     - *Assumed*, board requirement
   * - Total skew at the PHY pins
     - 0.42
     -
   * - Allowed data-to-clock skew at the transmitter (``TskewT``)
     - 0.5
     - RGMII Version 2.0, timing table
   * - Margin
     - 0.08
     -

LVDS output
~~~~~~~~~~~

Every lane, the frame lane and the forwarded clock leave through an ODDRX2F.
All fourteen share one ECLKSYNCB and one CLKDIVF, and the edge clock reaches
bank 3 through ECLKBRIDGECS, so they leave with one word phase (section LVDS
clocks of the specification). The forwarded clock changes with every bit
boundary, so the downstream receiver samples each lane half a bit after each
clock edge. The downstream board does no deskew, and the requirements limit
the skew to a quarter bit, 417 ps at 600 Mb/s.

The skew below is that of each data or frame pair against the forwarded clock
pair, at the pins of the downstream receiver, because that receiver samples
every lane with that clock. Bank 3 carries ``lvds_frame`` and
``lvds_data[11:8]``, and those five lanes see the bridge term. The forwarded
clock sits in bank 2.

In the routed design ECLKSYNCB drives one edge clock buffer in each bank.
These are the routed delays of each pair from ECLKSYNCB on, measured in the
release run, seed 1:

.. list-table::
   :header-rows: 1

   * - Pair
     - Site
     - Bank
     - ECLKSYNCB to edge clock buffer, ps
     - ODDRX2F to pad, ps
     - Against ``lvds_clk``, ps
   * - ``lvds_clk``
     - J19
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[0]``
     - C18
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[1]``
     - D18
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[2]``
     - F17
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[3]``
     - H18
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[4]``
     - K16
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[5]``
     - C20
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[6]``
     - E20
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[7]``
     - G19
     - 2
     - 200
     - 100
     - 0
   * - ``lvds_data[8]``
     - L16
     - 3
     - 200
     - 100
     - 0
   * - ``lvds_data[9]``
     - N16
     - 3
     - 200
     - 100
     - 0
   * - ``lvds_data[10]``
     - N17
     - 3
     - 200
     - 100
     - 0
   * - ``lvds_data[11]``
     - N19
     - 3
     - 200
     - 100
     - 0
   * - ``lvds_frame``
     - L20
     - 3
     - 200
     - 100
     - 0

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Term
     - ps
     - Source
   * - Routed difference between the pairs, edge clock and ODDRX2F to pad,
       largest of the table above
     - 0
     - Measured, the release run, seed 1
   * - Data transition against the forwarded clock edge, ODDRX2F in one bank,
       edge aligned (``tDIA_GDDRX2``, ``tDIB_GDDRX2``)
     - 160
     - ECP5 and ECP5-5G Family Data Sheet, GDDRX2_TX.ECLK.Aligned, as quoted
       in the ECP5 and ECP5-5G High-Speed I/O Interface technical note.
       Device data.
   * - Edge clock skew between banks 2 and 3 through ECLKBRIDGECS
     - 100
     - *Assumed*. No published figure was found, and nextpnr has no delay for
       the bridge or the edge clock buffers.
   * - Package flight time difference between the pins of the group
     - 50
     - *Assumed*
   * - Board trace mismatch between a lane pair and the clock pair
     - 50
     - *Assumed*, board requirement (about 7 mm of trace)
   * - Total
     - 360
     -
   * - Limit, a quarter bit
     - 417
     - Requirements
   * - Margin
     - 57
     -

nextpnr gives the edge clock buffers, the ODDRX2F and the LVDS buffers no
delay, so the measured 0 ps says only that the routing is alike for every pair.
The device terms stay as they were.

The requirements limit the skew between any two pairs, not only against the
clock pair. The data sheet bounds each output only against the clock output
of the same interface, inside a window of 160 ps on either side, and gives no
tighter figure for two outputs against each other. Two lanes can therefore
sit at opposite ends of their windows. The bound between two pairs is the sum
below, at its largest for a pair in bank 2 against a pair in bank 3.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Term
     - Same bank, ps
     - Banks 2 and 3, ps
     - Source
   * - Routed difference between the pairs
     - 0
     - 0
     - Measured, as above
   * - Data transition windows of the two outputs, one at each end
       (``tDIA_GDDRX2`` plus ``tDIB_GDDRX2``)
     - 320
     - 320
     - Device data, as above
   * - Edge clock skew between banks 2 and 3 through ECLKBRIDGECS
     - 0
     - 100
     - *Assumed*, as above
   * - Package flight time difference between the pins of the group
     - 50
     - 50
     - *Assumed*
   * - Board trace mismatch, each pair within 50 ps of the clock pair
     - 100
     - 100
     - *Assumed*, board requirement
   * - Total
     - 470
     - 570
     -
   * - Limit, a quarter bit
     - 417
     - 417
     - Requirements
   * - Margin
     - -53
     - -153
     -

The pair-to-pair target is therefore not shown. Every pair, the frame pair
included, is bounded against the forwarded clock at 360 ps, inside a quarter
bit, and the downstream receiver samples every lane with that clock. The
device term alone is 320 ps, so no board rule closes the gap. It needs a
published output-to-output skew of the ODDRX2F, or a measurement of the lanes
against each other on a board.

LVDS lane trim
~~~~~~~~~~~~~~

Each of the fourteen pairs leaves through an output delay between its ODDRX2F
and its LVDS buffer, and the host trims each pair with its own code (section
Lane trim of the specification). In the FPGA build the delay is a DELAYF,
which nextpnr packs into the IOLOGIC of the pin as its output delay. Every
pair starts at the base code 64 after a board reset, so the common delay
cancels between the pairs and a pair can move earlier or later than
``lvds_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Source
   * - Codes
     - 0 to 127, base 64
     - Device configuration: the IOLOGIC delay takes a 7-bit ``DEL_VALUE``
       (``DELAY.DEL_VALUE`` in the Trellis database of the device)
   * - Tap ``T``
     - 25 ps
     - *Assumed*. The input and output delay sections of the ECP5 and ECP5-5G
       High-Speed I/O Interface technical note and the ECP5 and ECP5-5G
       Family Data Sheet were not at hand with a tap figure. 25 ps is the
       nominal step that open ECP5 designs use.
   * - Trim range around the base code
     - -64 to +63 taps, -1,600 to +1,575 ps
     - Derived from the codes and ``T``
   * - Drift of one tap over supply and temperature ``D``
     - 5 ps per tap (20 % of ``T``)
     - *Assumed*, no device figure found

The trim range is nearly three times the pre-trim bound of 570 ps, so the tap
size and its drift limit the trim, never its range.

nextpnr times LOADN, MOVE and DIRECTION of the delay against the clock of the
IOLOGIC, which is ``lvds_sclk`` for an ODDRX2F (setup 100 ps and hold 0 in
the routed SDF). The sequencer of each pair therefore runs on ``lvds_sclk``.
It steps the delay one tap per MOVE pulse and counts the tap once the step
has settled. The device data at hand give no spacing for these pins, so the
sequencer keeps the limits below, each of which is *assumed*, and the DELAYF
model of the testbench reports every pulse that breaks one.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interval
     - ``lvds_sclk`` cycles
     - ns at 150 MHz
     - Assumed limit, ns
   * - DIRECTION set before MOVE rises
     - 2
     - 13.3
     - 10
   * - MOVE high
     - 2
     - 13.3
     - 10
   * - MOVE low after a step, DIRECTION held, before the tap is counted
     - 8
     - 53.3
     - 40 to settle, 10 to hold
   * - One tap, with a cycle for the compares beside the pin
     - 14
     - 93.3
     -
   * - LOADN low after the board reset ends
     - 4
     - 26.7
     - 20
   * - LOADN high to the first MOVE
     - 10 or more
     - 66.7
     - 40

A move across the whole range takes 127 taps of 93.3 ns, 11.9 us. Wait for
``LANE_STATUS`` bit 4 rather than for a time, because the chip model of the
cell takes its own settle time per tap.

To trim a board:

1. Hold the board at one condition, nominal supplies at room temperature.
   Write ``OUTPUT_MODE`` with 2 (clock pattern) or 3 (PRBS7) and wait until
   the framer has applied it.
2. With the clock pattern, look at every pair against ``lvds_clk`` at the
   pins of the downstream receiver and write ``TRIM[i]`` until its edges meet
   those of the clock within a tap. With PRBS7, sweep each code through the
   passing window of the downstream receiver and keep the middle.
3. Keep the codes. They belong to that board, and the host writes them again
   after every board reset, which returns every pair to 64.
4. Without trimming again, measure every pair against every other at the
   extremes of supply and temperature.

The bound between any two pairs is then ``B = M + 2E + T + D x S``:

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 28

   * - Symbol
     - Term
     - ps
     - Source
   * - ``M``
     - Largest pair-to-pair skew measured at any extreme, over every two of
       the fourteen pairs
     - Open
     - Board measurement, none yet
   * - ``E``
     - Error of one skew measurement, counted twice
     - Open
     - Measurement set-up
   * - ``T``
     - One tap, left between two pairs by the trim
     - 25
     - *Assumed*, as above
   * - ``D x S``
     - Drift of the cell delay that the codes put between two pairs, with
       ``S`` the largest code less the smallest, in taps
     - 115 for ``S`` = 23
     - ``D`` *assumed*, as above. ``S`` comes from the trim. 23 taps cover
       the pre-trim bound of 570 ps.
   * - ``B``
     - Bound between any two pairs
     - Open
     -
   * - Limit
     - A quarter bit
     - 417
     - Requirements

With the assumed figures and a spread of 23 taps, ``T + D x S`` is 140 ps, so
the measurement must show ``M + 2E`` of 277 ps or less. The pair-to-pair
target of 417 ps stays open until such a measurement exists. Until then the
bound is the pre-trim one above: 470 ps in one bank and 570 ps across banks 2
and 3, with every pair within 360 ps of the forwarded clock.

Symbol strobe
~~~~~~~~~~~~~

``strobe_in`` is asynchronous to every clock of the design. It enters through
a plain input buffer and two flip-flops on ``lvds_sclk``. The specification
gives the minimum width, the minimum interval and the latency from the first
sampling edge that sees the strobe high.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Term
     - Value
     - Source
   * - ``lvds_sclk`` period
     - 6.667 ns
     - Specification, Clock and reset plan
   * - Capture uncertainty of the first flip-flop, an edge inside its setup
       and hold window seen one cycle late
     - 1 sclk cycle
     - Derived
   * - Routing from the pad to the first flip-flop, without the input buffer
     - 2.25 ns
     - Measured, the release run, seed 1. The same for every edge, so it
       adds latency, not uncertainty.
   * - Clock insertion of that flip-flop, without the PLL and the edge clock
       cells
     - 0.80 ns
     - Measured, the release run, seed 1
   * - Settling time of the first flip-flop before the second samples it
     - About 6 ns
     - The sclk period less the routed clock-to-out and wire delay of the
       synchronizer
   * - Strobe rise and fall time, 10% to 90%, monotonic
     - 5 ns or less
     - *Assumed*, board requirement

A pulse of the minimum width spans two sampling edges, so at least one of them
sees it high outside any setup and hold window, with a cycle to spare for the
rise time. At the pins, the first bit of the symbol header leaves 760 or 761
sclk cycles after the strobe edge, plus the pin-to-flop delay. The testbench
changes the strobe on the falling edge of ``lvds_sclk``, half a cycle from any
sampling edge, so the RTL always sees 760.

SDR SDRAM
~~~~~~~~~

The memory figures are those of a typical 32-bit SDR part of the 143 MHz grade at
CAS latency 3, and are *assumed* until the board fixes the part. The values
are those of the -7E grade in the Micron 256Mb SDRAM data sheet, table
Electrical Characteristics and Recommended AC Operating Conditions.

``sdram_clk`` leaves from an ODDRX1F with ``D0 = 0`` and ``D1 = 1``, so the pin
rises half a period after the internal rising edge. Every command, address,
mask and write data pin leaves from an ODDRX1F on the same PLL output,
launched on the internal rising edge. The SDRAM then sees each of them half a
period before its clock edge.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Term, commands and write data at the SDRAM pins
     - Setup, ns
     - Hold, ns
     - Source
   * - Half period at 100 MHz
     - 5.0
     - 5.0
     - Clock and reset plan
   * - Routed difference between ``sdram_clk`` and the other outputs, clock
       network and ODDRX1F to pad (0.50 ns each)
     - 0.00
     - 0.00
     - Measured, the release run, seed 1
   * - Output skew between ``sdram_clk`` (bank 1) and the other outputs
       (banks 0 and 1), all from I/O registers
     - 0.5
     - 0.5
     - *Assumed*. nextpnr has no clock-to-out or buffer figure and no delay
       on the global network.
   * - Board trace mismatch between clock and the other signals
     - 0.2
     - 0.2
     - *Assumed*, board requirement
   * - SDRAM input setup (``tAS``, ``tCMS``, ``tDS``) and hold (``tAH``,
       ``tCMH``, ``tDH``)
     - 1.5
     - 0.8
     - *Assumed*, typical part
   * - Margin
     - 2.8
     - 3.5
     -

``sdram_dq`` is released between bursts. Its enable comes from fabric
flip-flops and one LUT. The controller raises it one ``sdram_clk`` period
before the first word of a write burst leaves its ODDRX1F, and a copy one
cycle later in ``dlrx_top`` holds it until the last word's cycle has ended.
The enable therefore leads the first word, which keeps the margin of the table
above.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term, first word of a write burst
     - ns
     - Source
   * - Setup margin of the write data at the SDRAM pins, table above
     - 2.80
     - Derived
   * - Enable of ``sdram_dq``, from the clock of the fabric flip-flop to the
       enable pin of the pad, worst of 32
     - 3.48
     - Measured, the release run, seed 1
   * - Less the routing from the ODDRX1F to the pad of the data
     - 0.10
     - Measured, the release run, seed 1
   * - Less the lead of the enable, one ``sdram_clk`` period
     - 10.00
     - ``dlrx_top``, with the period of the specification's Clock and reset
       plan
   * - Enable time of the buffer less the ODDRX1F clock-to-out and output
       buffer
     - -0.39
     - *Assumed*. nextpnr has no figure. The Trellis timing database for
       speed grade 8 gives 2.54, 0.74 and 2.19 ns (LVCMOS33), which nextpnr
       does not apply.
   * - Lag of the enable behind the first word, negative when it leads
     - -7.01
     - Derived
   * - Margin of the first word, the smaller of the data margin and the
       data margin less the lag
     - 2.80
     -

Because the device drives ``sdram_dq`` a cycle before the first word, a WRITE
that follows a READ must wait until the SDRAM has let go of the bus. The
controller sends READ and WRITE at least 13 cycles apart, and this turnaround
shows why. Times are counted from the internal rising edge that launches the
READ.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Event, READ then WRITE
     - ns
     - Source
   * - The SDRAM registers the READ, latest: half a period (5.0), ODDRX1F
       clock-to-out and output buffer (2.5), board (0.5) and the spread of the
       round trip taken whole (1.0)
     - 9.0
     - *Assumed* terms of the round trip below
   * - The SDRAM clock edge that ends the last read word, ten periods later
       (CAS latency 3 and seven more words)
     - 109.0
     - Derived
   * - The SDRAM outputs are at high impedance, ``tHZ`` at CAS latency 3
       (5.4 ns) after that edge
     - 114.4
     - *Assumed*, typical part
   * - The device enables ``sdram_dq`` on the internal edge a period before the
       WRITE, with no delay taken for the enable path, the buffer or the board
     - 120.0
     - Specification, SDRAM controller (READ to WRITE, 13 cycles)
   * - Margin
     - 5.6
     -

The measured 3.48 ns of the enable path and the enable time of the buffer only
add to that margin. With 12 cycles the enable would rise at 110.0 ns, 4.4 ns
before the SDRAM is sure to have let go. In the other direction the device
lets go on the internal edge after the last write word, through the same
3.48 ns, the turn-off of the buffer and 0.5 ns of board. A READ sent on that
same edge makes the SDRAM drive no earlier than 28.0 ns later (half a period,
1.5 ns of output delay with the spread taken off, 0.5 ns of board, two
periods and ``tLZ`` of 1.0 ns, *assumed*). That leaves 24.5 ns less the
turn-off time, for which nextpnr has no figure.

Read data is launched by the SDRAM clock, so its window at the FPGA pins
follows the forwarded clock and the round trip across the board.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term, read data at the SDRAM pins
     - ns
     - Source
   * - Period
     - 10.0
     - Clock and reset plan
   * - Access time from the clock edge, CAS latency 3 (``tAC``), maximum
     - 5.4
     - *Assumed*, typical part
   * - Output hold after the next clock edge (``tOH``), minimum
     - 3.0
     - *Assumed*, typical part
   * - Valid window at the SDRAM pins, period less ``tAC`` plus ``tOH``
     - 7.6
     - Derived

The window reaches each IDDRX1F a round trip ``d`` later: the delay of
``sdram_clk`` from the internal clock to the SDRAM pin plus that of
``sdram_dq`` back to the register.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term, round trip
     - ns
     - Source
   * - Routed part, the clock of the ``sdram_clk`` ODDRX1F less that of each
       ``sdram_dq`` IDDRX1F, ODDRX1F to pad and pad to IDDRX1F, every pin
     - 0.15
     - Measured, the release run, seed 1
   * - ODDRX1F clock-to-out and output buffer
     - 2.5
     - *Assumed*, no figure in nextpnr
   * - Board, FPGA to SDRAM and back
     - 1.0
     - *Assumed*, board requirement
   * - Input buffer
     - 1.0
     - *Assumed*, no figure in nextpnr
   * - Round trip ``d``
     - 4.65
     - Derived
   * - Spread of the round trip, over the board, the buffers and the clock
       network
     - 1.0
     - *Assumed*

The input register's setup and hold are taken as 0.5 ns each (*assumed*,
nextpnr has no check on the input register of these SIOLOGIC cells). With
``d`` from 4.15 to 5.15 ns, the two internal edges leave these margins, which
the specification derives in its section Read capture.

.. list-table::
   :header-rows: 1

   * - ``READ_EDGE``
     - Sampling edge
     - Setup margin, ns
     - Hold margin, ns
     - Round trip that works, ns
   * - ``"rise"``, in use
     - Next internal rising edge
     - 3.95
     - 1.65
     - 2.5 to 9.1
   * - ``"fall"``
     - Internal falling edge
     - -1.05
     - 6.65
     - Up to 4.1

Each ``sdram_dq`` pin has an IDDRX1F, and the routed design reads its
rising-edge sample, so the rising edge stays inside the window and the
falling edge would fail setup. The measured part is 0.15 ns of the 4.65 ns,
so the choice still rests on the assumed figures. With the Trellis timing
database's figures for the cells (0.74 ns ODDRX1F, 2.19 ns output buffer, 0.97
ns input buffer) the round trip would be 5.05 ns and the rising edge would keep
3.55 ns of setup and 2.05 ns of hold margin. The top-level testbench puts a
round trip of 4.5 ns between the device and its SDRAM model, inside the range
that works for the rising edge.

USB FIFO bridge
~~~~~~~~~~~~~~~

The bridge figures are those of the FT232H in synchronous FIFO mode as generally
published, and are *assumed* until the board fixes the part. The bridge drives
``usb_clkout`` at 60 MHz (16.67 ns), and everything is timed against its rising
edge at the bridge pins.

Every USB pin sits on the I/O registers of its own IOLOGIC. ``usb_rd_n``,
``usb_wr_n`` and ``usb_oe_n`` leave from an output register. Each
``usb_data`` pin has an output register for its data and a tristate register
for its output enable. ``usb_data``, ``usb_rxf_n`` and ``usb_txe_n`` enter
through an input register behind a DELAYG in mode ``SCLK_ZEROHOLD``, which has
its 59 taps in the release run, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Term, bridge to FPGA (``usb_data`` read, ``usb_rxf_n``, ``usb_txe_n``)
     - Setup, ns
     - Hold, ns
     - Source
   * - Period
     - 16.67
     -
     - Specification, Host interface
   * - Bridge output valid after its clock edge, maximum and minimum
     - 7.15
     - 1.0
     - *Assumed*, FT232H-style part
   * - Board flight of the clock less that of the data, worst each way
     - 0.5
     - 0.5
     - *Assumed*, board requirement
   * - I/O input register at a ``PCLKT`` clock with its data delay set for
       zero hold (DELAYG mode ``SCLK_ZEROHOLD``)
     - 2.5
     - 0.0
     - *Assumed*, to be taken from the ECP5 data sheet. nextpnr has no figure
       for the buffer, the global network or the delay.
   * - Routed part of the path inside the device figure: ``usb_clkout`` to
       its global buffer 0.25, pad to IOLOGIC 0.05, delay to input register
       0.10
     - Not added
     - Not added
     - Measured, the release run, seed 1. The device figure holds at the
       pins and already contains these connections.
   * - Margin
     - 6.5
     - 0.5
     -

Without the zero-hold delay the input register would sample late by the
injection delay of the global clock network, and the 1 ns hold that the
bridge leaves would not cover it.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - Term, FPGA to bridge (``usb_data`` write and its enable, ``usb_rd_n``,
       ``usb_wr_n``, ``usb_oe_n``)
     - Setup, ns
     - Hold, ns
     - Source
   * - Period
     - 16.67
     -
     -
   * - Clock-to-out of an I/O output or tristate register, from the
       ``usb_clkout`` pin to the output pin through the global network,
       maximum and minimum
     - 6.0
     - 1.5
     - *Assumed*, to be taken from the ECP5 data sheet. nextpnr has no figure
       for the buffers or the register.
   * - Routed part of that path: ``usb_clkout`` to its global buffer 0.25,
       output register to pad 0.10, tristate register to pad 0.05
     - Not added
     - Not added
     - Measured, the release run, seed 1. Contained in the figure above.
   * - Board flight, clock in and signal out
     - 1.0
     - 0.2
     - *Assumed*, board requirement
   * - Bridge input setup and hold
     - 8.0
     - 0.0
     - *Assumed*, FT232H-style part
   * - Margin
     - 1.67
     - 1.7
     -

The setup margin from the FPGA to the bridge is the smallest of all the
interfaces, so check it first when the part is fixed. It holds only because
every output, the enable of ``usb_data`` included, leaves from an I/O
register.

The device streams a byte at every edge and learns two edges later whether
it moved. This is correct only under a property of the bridge that the budget
*assumes* for an FT232H-style part: once ``usb_txe_n`` is high at a rising
edge it stays high at the next one. The specification's section Host
interface gives the rule and what the device reports when a bridge breaks it.

Board reset, LEDs and PHY management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins are static and have no cycle budget.

A low level of any length on ``rst_btn_n`` asserts the board reset in every
domain at once. The filter releases it after the pin has been seen high for
65,536 oscillator cycles (0.52 ms) without a break. Each domain then leaves
reset on its own clock, through the stages that the specification's section
Clock and reset plan gives, as soon as its clock can run:

* ``tx`` first, because it needs only the oscillator,
* ``rx[p]``, ``core`` and ``sdram`` once the PLL lock has passed its
  synchronizer,
* ``lvds`` once the PLL has locked and the LVDS clock sequence has run,
* ``usb`` once the monitor has seen ``usb_clkout`` run, so it stays in reset
  for as long as the bridge holds that clock stopped.

``phy_rst_n`` follows the board reset, so the board must hold ``rst_btn_n``
low for at least the reset time that the PHYs require (*assumed* 10 ms).

The LEDs follow status bits in ``core_clk`` through output buffers without a
register, so they can glitch for a few nanoseconds when the bits change.

``mdc`` and ``mdio`` keep the clause 22 timing of IEEE 802.3 by construction:
the master changes MDIO 240 ns before each rising edge of MDC and samples it
on the rising edge, with a period of 480 ns (section PHY management of the
specification). The routed paths between their pads and flip-flops are at
most 1.96 ns (measured, the release run, seed 1), which is small against
those 240 ns.

Clock inputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Requirement
     - Source
   * - ``clk125_osc``
     - 125 MHz within 100 ppm, since it also times the RGMII transmit side
     - IEEE 802.3 transmit clock tolerance
   * - ``rgmii_rxc``
     - 125 MHz from each PHY, duty cycle 45% to 55%
     - RGMII Version 2.0
   * - ``usb_clkout``
     - 60 MHz from the bridge
     - Specification, Host interface

Clock crossings in the routed design
------------------------------------

``flow/crossings.py`` lists every clock crossing of a routed design, checks
that each is synchronized, and checks its routed delay against a bound. Run
nextpnr with ``--write`` and ``--sdf`` in the same run, then the script:

.. code-block:: sh

   nextpnr-ecp5 ... --write routed.json --sdf routed.sdf --log pnr.log
   python3 flow/crossings.py routed.json routed.sdf --netlist synth/dlrx_top.json \
       --log pnr.log --lpf constraints/dlrx.lpf --table crossings.md

It needs both files. The routed JSON carries the netlist, the cell parameters
and the RTL source of each flop, with the routing as a list of pips but no
delay. The SDF carries the delay of every cell arc and of every routed
connection, but no clock net of an out-of-context design and no cell
parameter. The clock periods come from the constraints that nextpnr reports
in its log, from the LPF, or from ``--clock NAME=MHZ``. The synthesized netlist
is optional and only gives readable names. The script exits with 0 when every
crossing passes, 1 when any fails or has no clock period, and 2 when its input
is unusable, for example an unrouted netlist. A design without any crossing
also fails, unless you pass ``--allow-none``.

Method
~~~~~~

For every clocked input in the design (flip-flops, block RAM ports, LUT RAM
write ports and I/O registers, as the SDF timing checks name them), the script
walks back through the routed connections and the combinational arcs to the
outputs that launch the data. Those are the clocked outputs of flip-flops and
block RAMs, and the read outputs of LUT RAM, whose contents belong to the
clock that writes them. Each clock is named after its root net, found by
walking back from the clock pin through global buffers, edge clock cells and
the input pad. An input fed from a root other than its own is a crossing
endpoint. Its delay is the clock-to-out of the latest source, the routing and
logic on the way and the setup of the endpoint, each the worst of the SDF's
three values.

Each endpoint is then recognized as one of these kinds.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Kind
     - Recognized by
     - Bound
   * - Synchronizer
     - The first flip-flop of ``dlrx_sync``, fed by a wire or by logic from one
       source bit, whose only load is the second flip-flop of the cell in the
       same clock
     - Destination period
   * - Gray synchronizer
     - Several such bits of one ``dlrx_sync`` instance from one source clock.
       The skew between the bits is reported.
     - Shorter period
   * - Bus flag synchronizer
     - A synchronizer whose output loads a qualified bus
     - Shorter period
   * - Qualified bus
     - A flip-flop whose load enable, or the logic in front of its data,
       depends on a synchronizer output whose first stage comes from the
       bus's own source clock
     - Shorter period
   * - Reset synchronizer
     - The asynchronous reset pin of a ``dlrx_reset_sync`` flip-flop
     - Destination period
   * - Local reset stage
     - The asynchronous reset pin of a ``dlrx_reset_local`` flip-flop, whose
       D input takes the synchronized reset
     - Two destination periods
   * - Stopped-clock reset
     - The reset pin of an I/O gearing cell (ODDRX2F), driven from the clock
       that also drives STOP of the ECLKSYNCB feeding the cell's edge clock
     - Source period
   * - RAM read port
     - A flip-flop fed only by the LUT RAM of one dual-clock RAM, written in
       the source clock
     - None
   * - Dual-clock RAM block
     - A block RAM whose ports run on two clocks, named as the array of a RAM
       cell or built by the block RAM map of ``dlrx_ram_2clk_reg``
     - None
   * - I/O gearing cell
     - An I/O cell on an edge clock and on the CLKDIVF output divided from
       that same edge clock
     - None

Anything else fails: a flip-flop fed from another clock without a
synchronizer, an asynchronous reset from another clock that does not enter a
reset synchronizer, logic combining several source bits in front of a
synchronizer, and a synchronizer first stage without its second stage.

The bounds follow the rule in the specification, section Clock crossings. A
Gray count changes one bit per source cycle, so when every bit arrives within
one source period at most one bit is in flight at a sampling edge, and the
destination reads either the old or the new count. The bit-to-bit skew is then
below a source period as well. A qualified bus must settle before its flag has
passed the two destination flip-flops and before the source may change it
again, so it also takes the shorter period. A single bit must arrive within
one destination period, so that it is seen at most one cycle late and every
cycle count of the specification keeps its allowance of two synchronizer
cycles. A RAM read port has no bound, because a word is read only after the
write pointer that covers it has crossed through a Gray synchronizer. The
reset of the ODDRX2F cells changes only while the edge clock is stopped
(section LVDS clocks of the specification), and the sequencer waits several
oscillator cycles between its steps, so one oscillator period bounds that
reset with room to spare.

Limits
~~~~~~

The script sees the routed netlist, not the intent of the RTL.

* It does not check that a bus through one synchronizer is Gray coded, that a
  qualified bus is held while its flag is open, or that pulses into
  ``dlrx_pulse_sync`` are far enough apart. Those are properties of the RTL.
* It does not check the order of the LVDS clock sequence. It only checks that
  the reset of the gearing cells comes from the clock that stops their edge
  clock.
* It recognizes a qualified bus by structure. A raw crossing whose enable
  logic happens to contain a synchronized flag from the same source clock
  passes.
* Mapped memories lose their RTL source attribute, so RAMs are recognized by
  their instance name (``<instance>.mem``). A dual-clock memory inferred
  outside the RAM cells under that name would pass.
* It starts from clocked outputs only. A pin (``strobe_in``) or the lock
  output of the PLL feeding a synchronizer is not listed. The strobe has its
  own budget above.
* It includes no clock tree delay or skew between the two clocks, since they
  are asynchronous, and it uses the single timing corner of nextpnr.
* A cell whose clocked arcs nextpnr does not model does not appear in the SDF
  as sequential, and crossings into it are not seen.
* It checks the netlist that synthesis leaves. Logic that nothing reads is
  removed first, and its crossings go with it.
* It does not follow asynchronous reset arcs. A reset that clears flip-flops
  which a flip-flop outside that reset samples, on the same clock or another,
  is not a crossing to it. The reset crossing check below finds those paths.

Test of the script
~~~~~~~~~~~~~~~~~~

``tests/crossings/run.sh`` builds a small two-clock design
(``tests/crossings/crossing_pair.sv``, 125 MHz to 50 MHz) with one crossing of
each recognized kind and, in one variant, three raw crossings. It places and
routes each design out of context with nextpnr-ecp5 (``--85k --package
CABGA381 --speed 8 --out-of-context``, clocks from
``tests/crossings/clocks.py``) and runs the check. It then runs the check on
``dlrx_async_fifo`` in LUT RAM (16 x 36), in block RAM (512 x 144) and on the
block RAM map with its output register (512 x 144, as the output FIFO), and on
``dlrx_pulse_sync``, with a 50 MHz write and a 150 MHz
read clock, and on ``lane_trim`` with ``core_clk`` at 50 MHz and
``lvds_sclk`` at 150 MHz, whole and in four broken copies (Verification,
section Crossings of the lane trim). With the argument ``units`` it also
places and routes the core units ``output_path`` (``core_clk`` 50 MHz,
``lvds_sclk`` 150 MHz) and ``rx_port`` (``rx_clk`` 125 MHz, ``core_clk``
50 MHz) and checks them, which takes 2 to 3 minutes in all.

.. code-block:: sh

   sh tests/crossings/run.sh build/crossings units

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Expected
     - Result
   * - Raw wire, raw logic and raw reset crossings
     - Exit 1, each flagged
     - Exit 1, all three flagged as unsynchronized, the logic path as
       one level of logic
   * - Synchronizer, Gray pair, qualified bus, reset synchronizer
     - Each passes
     - Passed, worst delay 1.5 ns against bounds of 8 and 20 ns
   * - Clean variant
     - Exit 0
     - Exit 0
   * - Clean variant with a 2 GHz destination clock
     - Exit 1, over bound
     - Exit 1, all ten endpoints over their bound
   * - Synthesized netlist instead of the routed one
     - Exit 2
     - Exit 2
   * - No clock period given
     - Exit 1
     - Exit 1
   * - ``dlrx_async_fifo`` in LUT RAM
     - Exit 0
     - Exit 0, two 5-bit Gray synchronizers, 36 RAM read ports
   * - ``dlrx_async_fifo`` in block RAM
     - Exit 0
     - Exit 0, two 10-bit Gray synchronizers, four dual-clock block RAMs
   * - ``dlrx_pulse_sync``
     - Exit 0
     - Exit 0, one synchronizer
   * - ``output_path``
     - Exit 0
     - Exit 0. The output FIFO pointers and three event counts as Gray
       synchronizers (32 bits), the strobe toggle as a bus flag and the
       strobe sequence count as a qualified bus, four dual-clock block RAMs.
       Worst delay 1.13 ns against 6.67 ns.
   * - ``output_path`` with ``lane_trim``, commit 8a0576b
     - Exit 0
     - Exit 0. 212 endpoints into ``lvds_sclk`` and 237 back, worst delay
       2.13 ns against 6.67 ns
   * - ``output_path`` with each side of the output FIFO cleared by the
       other domain's reset
     - Exit 0, the write side's clear synchronizer listed
     - Exit 0. 460 endpoints, one synchronizer more into ``core_clk`` than
       before (the read side's reset into the write side's clear), worst
       delay 2.73 ns against 6.67 ns. On the FIFO with its peer resets tied
       off the clear synchronizer is missing, and the test's row for it fails.
   * - ``rx_port``
     - Exit 0
     - Exit 0. The frame and length FIFO pointers and three event counts as
       Gray synchronizers (39 bits), the clock toggle, link status and
       acknowledge as synchronizers, the 49 configuration bits as a qualified
       bus with its request flag, two reset synchronizers, nine dual-clock
       block RAMs. Worst delay 1.45 ns against 8 ns.
   * - ``dlrx_top``, whole design with ``constraints/dlrx.lpf``, before the
       host bridge was connected, seed 1
     - Exit 0
     - Exit 0. 233 endpoints in 17 crossings among eight clocks, 40
       dual-clock block RAMs and 14 ODDRX2F gearing cells. Worst delay
       5.52 ns, the gearing reset against 8 ns. Worst reset synchronizer
       input 5.11 ns against 8 ns, worst data synchronizer input 1.46 ns.
   * - ``dlrx_top`` with every unit, commit fe9ed4c, seed 4 of the whole-design
       route
     - Exit 0
     - Exit 0. 1,210 endpoints in 25 crossings, 53 dual-clock block RAMs.
       Worst delay 6.90 ns, the raw lvds reset request into a local reset
       stage, against 13.3 ns.

Reset crossings in the synthesized design
-----------------------------------------

``flow/reset_crossings.py`` finds every path on which a reset asserts into
logic that a flip-flop outside that reset then samples (specification,
section Reset crossings). It reads the netlist that ``synth_ecp5`` writes, so
it sees the same cells as the place and route, and ``make resets`` runs it
after synthesis in continuous integration and before every place and route.

.. code-block:: sh

   make resets

Method
~~~~~~

For each reset net the script collects the sources that can assert it
between two clock edges. It follows the net back through logic and through
the asynchronous input of each flip-flop, and it passes over the flip-flops of
reset synchronizers and local reset stages, which change on a clock edge only
to release. What remains are pins and the flip-flops that request a reset,
such as the bits of the ``DOMAIN_RESET`` generator.

It then follows every data, enable and synchronous reset input of each
flip-flop with an asynchronous reset back through logic, through flip-flops
without a reset, which hold data but no state of their own, and through RAM,
to the flip-flops with a reset behind it. A path is a reset crossing when the
source flip-flop can be cleared by a reset source that does not also clear
the destination. For each crossing it prints the largest number of source
bits behind one destination flip-flop and the largest number of destination
flip-flops behind one source bit. One bit into one flip-flop is the form of
a synchronizer, which the reset can change but not split.

``flow/reset_crossings.tsv`` gives each crossing, by patterns on the names
that the script prints, its form from the specification or the word open,
and the reason. The check fails on a crossing that no row matches and on a
row that matches no crossing, so a change to the design that makes or
removes a path must change the list too. An open path passes, and the check
counts it.

.. list-table::
   :header-rows: 1

   * - Paths
     - Status and form
   * - The Gray pointers of the output, capture and stream FIFOs into the
       other side, on the other domain's reset
     - Accepted, clear on edges
   * - The words of each FIFO through its block RAM, into the framer's
       landing and head registers, the SDRAM write data and the host bridge,
       on the other domain's reset
     - Accepted, clear on edges
   * - The trace word count into its synchronizer in ``core_clk``, on an
       ``sdram`` reset
     - Accepted, clear on edges
   * - The held mode and codes of the lane trim and their valid bit into the
       framer's side, the core fields and request of the status frame into
       the transmit side's stage, the register bus response into the
       register port, the trace read range into the read engine, the
       capture word total and full flag into the trace store
     - Accepted, staged and dropped
   * - Levels and toggles into two-flop synchronizers, among them the trace
       status bits, the core state into the status transmitter and the reset
       states that clear the FIFO sides, and the strobe, ignored, miss, sent
       and not-normal flags into their own flip-flops
     - Accepted, one flip-flop
   * - The move gate into the lane trim, the transmit side's busy flag into
       the acknowledge
     - Accepted, falls only
   * - The applied mode into the lane status snapshot
     - Accepted, refreshed snapshot
   * - RGMII transmit data and enable, LVDS lane data and frame, into their
       output cells
     - Accepted, cut output
   * - ``DOMAIN_RESET`` bits and write into its generator
     - Accepted, not sampled
   * - ``usb`` logic that the loss of ``usb_clkout`` clears into ``usb`` logic
       on the board reset
     - Accepted, clock stopped

No path is open. The MAC of each receive port clears on ``rx_clk`` edges, so
none of its paths into the speed bridge appears.

Limits
~~~~~~

* It checks structure, not time. A form such as staged and dropped rests on a
  cycle count that the RTL and its tests give, not on routed delays.
* It names a flip-flop by its output net, or by its RTL line where synthesis
  renamed that net, so a row may need a new pattern after a change that only
  renames a net.
* It treats a flip-flop without a reset, and RAM, as data that passes on. A
  path that such a flip-flop holds for later use is reported at the first
  flip-flop with a reset behind it.
* It follows every input of a LUT, even one that the LUT's function ignores,
  and every input of a carry cell to each of its outputs.
* A reset source that is itself a clock, such as the lock output of the PLL,
  appears as the pin or cell that drives it.

Test of the check
~~~~~~~~~~~~~~~~~

``tests/flow_checks/run.sh`` synthesizes ``tests/flow_checks/cases/reset_pair.sv``
twice with ``synth_ecp5``. In one version a second reset clears a four-bit
bus and its valid flag asynchronously while the main reset's logic samples
them, and in the other the second reset clears them on clock edges. The check
must list the three paths of the first version and no path of the second,
accept or leave them open as a list gives, and fail on a stale row, a list
with a missing column, an unknown cell type, a netlist cut short and a
missing list.

