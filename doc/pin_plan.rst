Pin and bank plan
=================

The receiver is built for the LFE5U-85F in the CABGA381 package, speed grade
8. It uses 153 of the 205 I/O pins. Every pin of ``dlrx_top`` is derived from
the I/O database of the device in Trellis (``iodb.json``), which gives the
package pin, its bank, its PIO letter (A to D) and its special function.
``scripts/pin_plan.py`` holds the plan, writes ``constraints/dlrx.lpf`` from
it and checks any LPF against the device. The tables below are printed by the
same script, so you can regenerate them after a change.

.. code-block:: sh

   python3 scripts/pin_plan.py --write-lpf      # writes constraints/dlrx.lpf
   python3 scripts/pin_plan.py --tables         # prints the tables of this page
   python3 scripts/pin_plan.py --check constraints/dlrx.lpf
   sh tests/pin_check/run.sh

The database is read from ``/usr/local/share/trellis``. Use ``--db`` to point
to another Trellis installation.

Directions
----------

The tables of the groups below give the site, bank, PIO, function and
standard of every port bit. Its direction is that of the port list of
``dlrx_top``:

.. list-table::
   :header-rows: 1
   :widths: 16 72 12

   * - Direction
     - Ports
     - Bits
   * - Input
     - ``clk125_osc``, ``strobe_in``, ``rst_btn_n``, ``rgmii_rxc[3:0]``,
       ``rgmii_rx_ctl[3:0]``, ``rgmii_rxd[15:0]``, ``usb_clkout``,
       ``usb_rxf_n``, ``usb_txe_n``
     - 30
   * - Output
     - ``led[1:0]``, ``rgmii_txc[3:0]``, ``rgmii_tx_ctl[3:0]``,
       ``rgmii_txd[15:0]``, ``mdc``, ``phy_rst_n``, ``lvds_data[11:0]``,
       ``lvds_frame``, ``lvds_clk``, ``sdram_clk``, ``sdram_cke``,
       ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``,
       ``sdram_a[11:0]``, ``sdram_dqm[3:0]``, ``usb_rd_n``, ``usb_wr_n``,
       ``usb_oe_n``
     - 68
   * - Bidirectional
     - ``mdio``, ``sdram_dq[31:0]``, ``usb_data[7:0]``
     - 41

Each LVDS output takes two pins, so the 139 port bits use 153 pins.

Banks and I/O voltages
----------------------

Each bank has one VCCIO, set by the board. The left banks carry RGMII and the
PHY signals at 2.5 V. The right banks carry the LVDS outputs, which need a
VCCIO of 2.5 V, so the oscillator and the strobe in bank 3 are LVCMOS25 as
well. The top banks and the configuration bank carry the SDRAM and the USB
FIFO bridge at 3.3 V. Bank 4 has no bonded pins in this package.

====  =====  ===========  =========  ==============
Bank  VCCIO  Bonded pins  Pins used  Standards
====  =====  ===========  =========  ==============
0     3.3 V  27           27         LVCMOS33
1     3.3 V  33           33         LVCMOS33
2     2.5 V  34           18         LVDS
3     2.5 V  33           12         LVCMOS25, LVDS
6     2.5 V  33           27         LVCMOS25
7     2.5 V  32           27         LVCMOS25
8     3.3 V  13           9          LVCMOS33
====  =====  ===========  =========  ==============

Clock pins
----------

A clock that enters the global network must use a true primary clock pin
(``PCLKT``) or a dedicated PLL input. The checker rejects a clock on any other
pin, including the complement pins (``PCLKC``) and the general routing clock
pins (``GR_PCLK``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function
   * - ``clk125_osc``
     - U16
     - ``LRC_GPLL0T_IN``, the dedicated input of the lower-right PLL (``EHXPLL_LR``)
   * - ``rgmii_rxc[0]`` to ``rgmii_rxc[3]``
     - F2, G3, H2, G2
     - ``PCLKT7_0``, ``PCLKT7_1``, ``PCLKT6_0``, ``PCLKT6_1``
   * - ``usb_clkout``
     - B11
     - ``PCLKT0_0``

U16 is the C pin of its PIO group, so the true pair U18/U17 in the same group
stays available. The PLL at the lower-right corner also drives the edge clocks
of banks 2 and 3 over dedicated routing. The oscillator also clocks the RGMII
transmit side and the reset logic. Because U16 is not a PCLK pin, that load
reaches the global network over general routing, which adds insertion delay
to the transmit clock.

RGMII
-----

Ports 0 and 1 are in bank 7 and ports 2 and 3 in bank 6. Each receive clock
sits on a ``PCLKT`` pin, and the receive data and control of its port take the
nearest pins of the bank, the transmit group the next nearest. The pins named
``VREF1_x`` and ``GR_PCLKx`` are used as ordinary I/O, which is allowed
because no referenced standard is used in these banks.

Port 0
~~~~~~

===================  ====  ====  ===  ==========  ========
Port                 Site  Bank  PIO  Function    Standard
===================  ====  ====  ===  ==========  ========
``rgmii_rxc[0]``     F2    7     C    PCLKT7_0    LVCMOS25
``rgmii_rx_ctl[0]``  F3    7     B    PCLKC7_1    LVCMOS25
``rgmii_rxd[0]``     E2    7     D    PCLKC7_0    LVCMOS25
``rgmii_rxd[1]``     H4    7     A    GR_PCLK7_1  LVCMOS25
``rgmii_rxd[2]``     G5    7     B                LVCMOS25
``rgmii_rxd[3]``     H5    7     C    GR_PCLK7_0  LVCMOS25
``rgmii_txc[0]``     A2    7     A                LVCMOS25
``rgmii_tx_ctl[0]``  B1    7     B                LVCMOS25
``rgmii_txd[0]``     B2    7     C    VREF1_7     LVCMOS25
``rgmii_txd[1]``     C2    7     D                LVCMOS25
``rgmii_txd[2]``     F4    7     A                LVCMOS25
``rgmii_txd[3]``     E3    7     B                LVCMOS25
===================  ====  ====  ===  ==========  ========

Port 1
~~~~~~

===================  ====  ====  ===  ========  ========
Port                 Site  Bank  PIO  Function  Standard
===================  ====  ====  ===  ========  ========
``rgmii_rxc[1]``     G3    7     A    PCLKT7_1  LVCMOS25
``rgmii_rx_ctl[1]``  H3    7     D              LVCMOS25
``rgmii_rxd[4]``     C1    7     A              LVCMOS25
``rgmii_rxd[5]``     D1    7     B              LVCMOS25
``rgmii_rxd[6]``     D2    7     C              LVCMOS25
``rgmii_rxd[7]``     E1    7     D              LVCMOS25
``rgmii_txc[1]``     E5    7     C              LVCMOS25
``rgmii_tx_ctl[1]``  F5    7     D              LVCMOS25
``rgmii_txd[4]``     E4    7     A              LVCMOS25
``rgmii_txd[5]``     D5    7     B              LVCMOS25
``rgmii_txd[6]``     C3    7     C              LVCMOS25
``rgmii_txd[7]``     D3    7     D              LVCMOS25
===================  ====  ====  ===  ========  ========

Port 2
~~~~~~

===================  ====  ====  ===  ==========  ========
Port                 Site  Bank  PIO  Function    Standard
===================  ====  ====  ===  ==========  ========
``rgmii_rxc[2]``     H2    6     C    PCLKT6_0    LVCMOS25
``rgmii_rx_ctl[2]``  F1    6     B    PCLKC6_1    LVCMOS25
``rgmii_rxd[8]``     G1    6     D    PCLKC6_0    LVCMOS25
``rgmii_rxd[9]``     J4    6     A    GR_PCLK6_0  LVCMOS25
``rgmii_rxd[10]``    J5    6     B                LVCMOS25
``rgmii_rxd[11]``    J3    6     C    GR_PCLK6_1  LVCMOS25
``rgmii_txc[2]``     K4    6     A                LVCMOS25
``rgmii_tx_ctl[2]``  K5    6     B    VREF1_6     LVCMOS25
``rgmii_txd[8]``     L4    6     C                LVCMOS25
``rgmii_txd[9]``     L5    6     D                LVCMOS25
``rgmii_txd[10]``    M5    6     A                LVCMOS25
``rgmii_txd[11]``    M4    6     A                LVCMOS25
===================  ====  ====  ===  ==========  ========

Port 3
~~~~~~

===================  ====  ====  ===  ========  ========
Port                 Site  Bank  PIO  Function  Standard
===================  ====  ====  ===  ========  ========
``rgmii_rxc[3]``     G2    6     A    PCLKT6_1  LVCMOS25
``rgmii_rx_ctl[3]``  K3    6     D              LVCMOS25
``rgmii_rxd[12]``    K2    6     A              LVCMOS25
``rgmii_rxd[13]``    J1    6     B              LVCMOS25
``rgmii_rxd[14]``    H1    6     C              LVCMOS25
``rgmii_rxd[15]``    K1    6     D              LVCMOS25
``rgmii_txc[3]``     N5    6     B              LVCMOS25
``rgmii_tx_ctl[3]``  N4    6     C              LVCMOS25
``rgmii_txd[12]``    P5    6     D              LVCMOS25
``rgmii_txd[13]``    N3    6     A              LVCMOS25
``rgmii_txd[14]``    M3    6     B              LVCMOS25
``rgmii_txd[15]``    L3    6     C              LVCMOS25
===================  ====  ====  ===  ========  ========

PHY management, reset and LEDs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The management pins sit in bank 7, the board reset and the LEDs in bank 6.

=============  ====  ====  ===  =============  ========
Port           Site  Bank  PIO  Function       Standard
=============  ====  ====  ===  =============  ========
``mdc``        A5    7     B    ULC_GPLL0C_IN  LVCMOS25
``mdio``       B5    7     C                   LVCMOS25
``phy_rst_n``  C5    7     D                   LVCMOS25
=============  ====  ====  ===  =============  ========

=============  ====  ====  ===  =============  ========
Port           Site  Bank  PIO  Function       Standard
=============  ====  ====  ===  =============  ========
``rst_btn_n``  P1    6     A                   LVCMOS25
``led[0]``     P2    6     B                   LVCMOS25
``led[1]``     P4    6     D    LLC_GPLL0C_IN  LVCMOS25
=============  ====  ====  ===  =============  ========

LVDS output
-----------

True LVDS drivers exist only on A/B pairs of the left and right banks, with the
A pin as the positive output. The LPF names the A pin, and the B pin becomes
the complement. Bank 2 has nine such pairs with both pins bonded, and bank 3
has eight. The T16 pin of bank 3 is an A pin whose B pin is not bonded, so it
has no pair. The fourteen pairs take all nine of bank 2 and the five of bank 3
next to it, so the group is contiguous along the right edge, and the
forwarded clock sits in its middle at the bank boundary.

=================  ====  ==========  ====  ========
Port               Site  Complement  Bank  Standard
=================  ====  ==========  ====  ========
``lvds_data[0]``   C18   D17         2     LVDS
``lvds_data[1]``   D18   E17         2     LVDS
``lvds_data[2]``   F17   G18         2     LVDS
``lvds_data[3]``   H18   H17         2     LVDS
``lvds_data[4]``   K16   K17         2     LVDS
``lvds_data[5]``   C20   D19         2     LVDS
``lvds_data[6]``   E20   F19         2     LVDS
``lvds_data[7]``   G19   H20         2     LVDS
``lvds_clk``       J19   K19         2     LVDS
``lvds_frame``     L20   M20         3     LVDS
``lvds_data[8]``   L16   L17         3     LVDS
``lvds_data[9]``   N16   M17         3     LVDS
``lvds_data[10]``  N17   P16         3     LVDS
``lvds_data[11]``  N19   N20         3     LVDS
=================  ====  ==========  ====  ========

Oscillator and strobe
---------------------

The strobe takes T16, the unpaired pin of bank 3, so no LVDS pair is lost.

==============  ====  ====  ===  =============  ========
Port            Site  Bank  PIO  Function       Standard
==============  ====  ====  ===  =============  ========
``clk125_osc``  U16   3     C    LRC_GPLL0T_IN  LVCMOS25
``strobe_in``   T16   3     A                   LVCMOS25
==============  ====  ====  ===  =============  ========

SDRAM and USB FIFO bridge
-------------------------

The SDRAM takes 55 pins: clock, CKE, RAS#, CAS#, WE#, two bank addresses,
twelve address bits, four byte masks and 32 data bits. A 256 Mbit part of 32
bits has 4,096 rows, so A12 is not needed. CS# is tied low on
the board. Banks 0 and 1 offer 60 pins. The command, address and mask pins fill
bank 0 and the clock and data fill bank 1. The USB FIFO bridge keeps its clock
and the three read, write and output enable strobes in bank 0, and its data
bus and ``usb_rxf_n`` in bank 8. Every USB pin but the clock must have an
input, output and tristate register in its IOLOGIC (Pin-level interface,
section USB FIFO bridge). The Trellis tile of T3 (``WRITEN``, tile type ``SPICB0``) has
none, so ``usb_txe_n`` takes B6, the bank-0 pin that the SDRAM leaves spare,
and T3 stays unused. SIWU is tied high on the board.

===============  ====  ====  ===  =============  ========
Port             Site  Bank  PIO  Function       Standard
===============  ====  ====  ===  =============  ========
``usb_clkout``   B11   0     A    PCLKT0_0       LVCMOS33
``usb_rd_n``     C11   0     B    PCLKC0_0       LVCMOS33
``usb_wr_n``     A10   0     A    PCLKT0_1       LVCMOS33
``usb_oe_n``     A11   0     B    PCLKC0_1       LVCMOS33
``usb_data[0]``  R1    8     A    D7/IO7         LVCMOS33
``usb_data[1]``  T1    8     B    D6/IO6         LVCMOS33
``usb_data[2]``  U1    8     A    D5/MISO2/IO5   LVCMOS33
``usb_data[3]``  V1    8     B    D4/MOSI2/IO4   LVCMOS33
``usb_data[4]``  W1    8     A    D3/IO3         LVCMOS33
``usb_data[5]``  Y2    8     B    D2/IO2         LVCMOS33
``usb_data[6]``  T2    8     A    SN/CSN         LVCMOS33
``usb_data[7]``  U2    8     B    CS1N           LVCMOS33
``usb_rxf_n``    R3    8     B    DOUT/CSON      LVCMOS33
``usb_txe_n``    B6    0     B    ULC_GPLL1C_IN  LVCMOS33
===============  ====  ====  ===  =============  ========

================  ====  ====  ===  =============  ========
Port              Site  Bank  PIO  Function       Standard
================  ====  ====  ===  =============  ========
``sdram_cke``     A9    0     A    GR_PCLK0_1     LVCMOS33
``sdram_ras_n``   B10   0     B    GR_PCLK0_0     LVCMOS33
``sdram_cas_n``   B9    0     A                   LVCMOS33
``sdram_we_n``    C10   0     B                   LVCMOS33
``sdram_ba[0]``   D10   0     A                   LVCMOS33
``sdram_ba[1]``   E10   0     B                   LVCMOS33
``sdram_a[0]``    C9    0     A                   LVCMOS33
``sdram_a[1]``    D9    0     A                   LVCMOS33
``sdram_a[2]``    E9    0     B                   LVCMOS33
``sdram_a[3]``    A7    0     A                   LVCMOS33
``sdram_a[4]``    A8    0     B                   LVCMOS33
``sdram_a[5]``    C8    0     A                   LVCMOS33
``sdram_a[6]``    B8    0     B                   LVCMOS33
``sdram_a[7]``    E8    0     A                   LVCMOS33
``sdram_a[8]``    D8    0     B                   LVCMOS33
``sdram_a[9]``    C6    0     A                   LVCMOS33
``sdram_a[10]``   C7    0     B                   LVCMOS33
``sdram_a[11]``   E7    0     A                   LVCMOS33
``sdram_dqm[0]``  D7    0     B                   LVCMOS33
``sdram_dqm[1]``  E6    0     A                   LVCMOS33
``sdram_dqm[2]``  D6    0     B                   LVCMOS33
``sdram_dqm[3]``  A6    0     A    ULC_GPLL1T_IN  LVCMOS33
``sdram_clk``     D11   1     A    PCLKT1_1       LVCMOS33
``sdram_dq[0]``   E11   1     B    PCLKC1_1       LVCMOS33
``sdram_dq[1]``   B12   1     A    PCLKT1_0       LVCMOS33
``sdram_dq[2]``   C12   1     B    PCLKC1_0       LVCMOS33
``sdram_dq[3]``   D12   1     A    GR_PCLK1_0     LVCMOS33
``sdram_dq[4]``   E12   1     B    GR_PCLK1_1     LVCMOS33
``sdram_dq[5]``   A12   1     A                   LVCMOS33
``sdram_dq[6]``   A13   1     B                   LVCMOS33
``sdram_dq[7]``   B13   1     A                   LVCMOS33
``sdram_dq[8]``   C13   1     B                   LVCMOS33
``sdram_dq[9]``   D13   1     A                   LVCMOS33
``sdram_dq[10]``  E13   1     B                   LVCMOS33
``sdram_dq[11]``  A14   1     A                   LVCMOS33
``sdram_dq[12]``  C14   1     B                   LVCMOS33
``sdram_dq[13]``  D14   1     A                   LVCMOS33
``sdram_dq[14]``  E14   1     B                   LVCMOS33
``sdram_dq[15]``  A15   1     A                   LVCMOS33
``sdram_dq[16]``  B15   1     A                   LVCMOS33
``sdram_dq[17]``  C15   1     B                   LVCMOS33
``sdram_dq[18]``  D15   1     A                   LVCMOS33
``sdram_dq[19]``  E15   1     B                   LVCMOS33
``sdram_dq[20]``  A16   1     A                   LVCMOS33
``sdram_dq[21]``  B16   1     B                   LVCMOS33
``sdram_dq[22]``  C16   1     A                   LVCMOS33
``sdram_dq[23]``  D16   1     B                   LVCMOS33
``sdram_dq[24]``  B17   1     A                   LVCMOS33
``sdram_dq[25]``  C17   1     B                   LVCMOS33
``sdram_dq[26]``  A17   1     A                   LVCMOS33
``sdram_dq[27]``  B18   1     B                   LVCMOS33
``sdram_dq[28]``  A18   1     A                   LVCMOS33
``sdram_dq[29]``  B19   1     B                   LVCMOS33
``sdram_dq[30]``  A19   1     A    URC_GPLL1T_IN  LVCMOS33
``sdram_dq[31]``  B20   1     B    URC_GPLL1C_IN  LVCMOS33
================  ====  ====  ===  =============  ========

Configuration bank
------------------

Bank 8 carries the configuration interface. The flash must be read in single
or dual SPI mode, which uses ``D0/MOSI`` (W2), ``D1/MISO`` (V2) and
``CSSPIN`` (R2) besides the dedicated clock pin. These three pins stay with the
flash. Quad SPI would also take ``D2`` (Y2) and ``D3`` (W1), which carry USB
data here, so it must not be used. The LPF releases the configuration ports
after configuration (``SYSCONFIG MASTER_SPI_PORT=DISABLE`` and the slave ports
likewise), which leaves the other ten pins to the design: R1, T1, U1, V1, W1,
Y2, T2, U2, R3 and T3. The USB FIFO bridge uses all but T3, whose tile has no
I/O registers. The table of the USB FIFO bridge gives their functions.

Pass ``--spimode dual-spi`` or ``--spimode fast-read`` to ``ecppack``.

3.3 V pin count
---------------

The 3.3 V pins are the scarce ones. The SDRAM and the USB FIFO bridge need
55 + 14 = 69 pins, and banks 0, 1 and 8 offer 27 + 33 + 10 = 70, so one 3.3 V
pin is spare. It is T3 in bank 8, which has no I/O registers.

===================================  =======  ======
Item                                 Offered  Needed
===================================  =======  ======
Bank 0                               27
Bank 1                               33
Bank 8, 13 bonded less 3 flash pins  10
SDRAM                                         55
USB FIFO bridge                               14
Total                                70       69
===================================  =======  ======

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Settings
     - Reason
   * - LVDS outputs
     - ``PULLMODE=NONE``
     - No pull resistor on a differential output.
   * - RGMII inputs and clock inputs
     - ``PULLMODE=NONE``
     - Driven at all times by the PHY or the oscillator.
   * - RGMII outputs
     - ``SLEWRATE=FAST``
     - 250 Mb/s per pin. Trellis sets the drive strength on 3.3 V pins only,
       so the 2.5 V outputs keep the default drive.
   * - MDC, MDIO, PHY reset, LEDs
     - ``SLEWRATE=SLOW``, MDIO ``PULLMODE=UP``
     - Slow signals. MDIO idles high between transfers.
   * - SDRAM outputs and data
     - ``DRIVE=8 SLEWRATE=FAST``, data ``PULLMODE=DOWN``
     - 100 MHz bus. The data pins float while the bus is idle.
   * - USB data, flags and strobes
     - Data and strobes ``DRIVE=8 SLEWRATE=FAST``, data and flags
       ``PULLMODE=UP``
     - The flags are active low and must read inactive when the bridge is
       absent.
   * - ``strobe_in``, ``rst_btn_n``
     - ``PULLMODE=DOWN``, ``PULLMODE=UP``
     - An open strobe input gives no strobe, and an open button no reset.

Clock constraints
-----------------

The LPF constrains every clock port and the PLL and divider outputs by the
names of their nets in ``dlrx_top``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - Frequency
   * - ``clk125_osc``, ``rgmii_rxc[0]`` to ``rgmii_rxc[3]``
     - ``FREQUENCY PORT``
     - 125 MHz
   * - ``usb_clkout``
     - ``FREQUENCY PORT``
     - 60 MHz
   * - ``core_clk`` (PLL ``CLKOS2``)
     - ``FREQUENCY NET``
     - 50 MHz
   * - ``sdram_clk_pll`` (PLL ``CLKOS``)
     - ``FREQUENCY NET``
     - 100 MHz
   * - ``lvds_sclk`` (``CLKDIVF``)
     - ``FREQUENCY NET``
     - 150 MHz
   * - ``lvds_eclk`` (PLL ``CLKOP`` through ``ECLKSYNCB``)
     - ``FREQUENCY NET``
     - 300 MHz

Checks
------

``--check`` prints one line per check and exits with status 1 if any fails.
On any LPF it applies the rules below. On the committed LPF it also checks the
plan itself (every group in its banks, the oscillator on U16), that the LPF is
the one the plan writes, and that the tables of this page are current.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``ports``
     - Every port bit of ``dlrx_top`` has a site and an ``IO_TYPE``, and the
       LPF names no other port.
   * - ``sites``
     - Every site is a bonded I/O pin of the package.
   * - ``standards``
     - Only LVCMOS25, LVCMOS33 and LVDS are used.
   * - ``unique``
     - No pin is used twice, counting the complement pin of each LVDS pair.
   * - ``lvds``
     - LVDS is on the A pin of an A/B pair whose B pin is bonded, in bank 2
       or 3 on the right side.
   * - ``vccio``
     - Each bank has one I/O voltage, 2.5 V in banks 2, 3, 6 and 7 and 3.3 V
       in banks 0, 1 and 8.
   * - ``clocks``
     - Every clock port is on a ``PCLKT`` pin or a dedicated PLL input and has
       a ``FREQUENCY PORT``, and every PLL and divider net has a
       ``FREQUENCY NET``.
   * - ``flash``
     - No port is on a flash pin of single or dual SPI mode.
   * - ``count33``
     - The 3.3 V ports fit the pins of banks 0, 1 and 8 less the flash pins.

``tests/pin_check/run.sh`` plants one bad pin at a time in a copy of the
committed LPF and passes only if the checker rejects every copy by the
expected check and accepts the committed LPF.

.. list-table::
   :header-rows: 1

   * - Variant
     - Planted fault
     - Rejected by
   * - ``lvds_not_true_pair``
     - ``lvds_data[0]`` on E16, the C pin of a C/D pair
     - ``lvds``
   * - ``lvds_left_bank``
     - ``lvds_frame`` on the A/B pair A4/A5 of bank 7
     - ``lvds``
   * - ``lvds_complement_taken``
     - ``strobe_in`` on D17, the complement pin of ``lvds_data[0]``
     - ``unique``
   * - ``lvcmos33_in_bank7``
     - ``mdc`` as LVCMOS33 in bank 7
     - ``vccio``
   * - ``clock_not_pclk``
     - ``rgmii_rxc[0]`` on H4 (``GR_PCLK7_1``)
     - ``clocks``
   * - ``duplicate_site``
     - ``led[1]`` on the pin of ``led[0]``
     - ``unique``

Floorplan
---------

The placer is free everywhere except for the output FIFO, whose eight block
RAMs ``flow/floorplan.py`` places at the right of the device, on sites
between X98 and X118 of the block RAM rows Y22 and Y46, beside the framer and
the LVDS pins. nextpnr runs the script before placement (``--pre-place`` in
``flow/pnr.sh``), and the script fails when a block RAM is missing. Without
it the placer spread these RAMs along a whole row, and the routes from the
read logic of ``lvds_sclk`` to the leftmost of them took 4.8 to 5 ns, so
``lvds_sclk`` missed on two of three finished seeds
(``runs/pnr_whole_design.md``, runs 7 and 8). Both grid sizes take the
same sites. ``flow/pnr.sh`` gives the script the grid size that
``flow/synth.sh`` recorded beside the netlist, and the script fails on any
size other than 128 or 136. Putting all eight block RAMs in row Y22 was tried
for the widened grid (runs 17 and 18). It met every clock but made the
router take over 3,000 s on five of eight seeds, in a congested merge store,
so it was dropped. The block RAMs now read on every cycle and only their
output registers take the fetch, so no enable decided in the same cycle
reaches both rows. Slice ``i`` of the table is the block RAM
``u_core.u_output_path.u_output_fifo.g_registered.u_ram.g_slice[i].u_block``.

======  =============
Slice   Site
======  =============
0       X118/Y22/EBR2
1       X114/Y46/EBR0
2       X109/Y46/EBR2
3       X109/Y22/EBR2
4       X107/Y22/EBR1
5       X105/Y22/EBR0
6       X100/Y22/EBR2
7       X98/Y22/EBR1
======  =============

Every other unit finds its place from its pins and its connections: the
receive ports near the RGMII pins at the left, the output path near the LVDS
pins at the right, the SDRAM controller and the host bridge near their pins
at the top.

The same script hands the nine global clock buffers to the global router.
nextpnr-ecp5 0.11.1 serves the buffers in the reverse of their promotion and
gives each the lowest free global network, but lets only networks 0 to 7 reach
a pin other than a flip-flop, LUT RAM or I/O register clock. Eight clocks
have block RAM loads, and the oscillator's clock had the PLL input, so the
ninth buffer served, always ``core_clk`` as the largest, was left without a
network and with no route at all (``runs/pnr_whole_design.md``, run 10). The
script feeds the PLL from the oscillator pad again, which reaches it on
dedicated routing, and moves each clock with its buffer's site so that the
eight clocks with block RAM loads are served first. The oscillator's clock
then takes network 8. The summary of ``make pnr`` fails a seed whose buffers
are not all on global networks. In run 10 (commit a4fcc9f) every seed routed
the nine clocks on these networks:

=======  ==================================================
Network  Clock
=======  ==================================================
0        ``usb_clk``
1 to 4   ``rx_clk[3]``, ``rx_clk[2]``, ``rx_clk[1]``, ``rx_clk[0]``
5        ``lvds_sclk``
6        ``sdram_clk_pll``
7        ``core_clk``
8        ``osc_clk`` (``tx_clk``)
=======  ==================================================

The script fails when more than eight clocks have loads that need networks 0
to 7. It fixes only that those eight come first and the oscillator's clock
last, and the order among the eight follows the netlist, so read the handout
of each run from the lines ``routing clock net ... using global`` of its log.

No region is drawn for any other unit. The stalls of the router in runs 7,
8 and 10 came from one net, the core reset to 8,121 reset inputs across the
device, and the local stages of the core reset (specification, section Clock
and reset plan) replaced it with one short net per unit.
