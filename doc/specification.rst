Downlink U-plane receiver specification
=======================================

The receiver takes sections from four distributed units (DUs) on four RGMII
ports, expands them and merges them into one grid of four layers per symbol.
Each grid leaves on twelve LVDS data lanes, one symbol per external strobe.
This document defines what you see at the pins and registers, and every number
that a testbench needs to check the design. Figures are given at 128 blocks per
layer (1,536 REs) and at 136 blocks per layer (1,632 REs). ``BLOCKS`` is the
top-level parameter that selects between them.

.. contents::
   :local:
   :depth: 1

Conventions
-----------

Multi-byte fields travel most significant byte first. Bit 7 of a byte is sent
first in any bit stream of this document. Signed values are two's complement.
``sat16(x)`` limits ``x`` to the range -32,768 to 32,767. ``x >> n`` is an
arithmetic shift right, which rounds towards minus infinity. ``B`` is the number
of blocks per layer and ``N = 12 B`` the number of REs per layer.

Frame format
------------

Each DU sends ordinary Ethernet II frames at 1000 Mb/s on its RGMII port.

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Value or rule
   * - Preamble and SFD
     - 8
     - ``55 55 55 55 55 55 55 D5``
   * - Destination address
     - 6
     - Must equal ``UNIT_ADDRESS`` (reset value ``02:44:4C:52:58:00``)
   * - Source address
     - 6
     - Not checked
   * - Ethertype
     - 2
     - ``88B5``
   * - Transport header
     - 4
     - See below
   * - Sections
     - 12 to 1,496
     - One or more whole sections
   * - Padding
     - 0 to 30
     - Any value, ignored
   * - FCS
     - 4
     - IEEE 802.3 CRC-32

A frame is 64 to 1,518 bytes long from the destination address to the FCS.
The payload after the Ethertype is therefore 46 to 1,500 bytes. A section
never spans two frames.

Transport header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Rule
   * - 0
     - 7:4
     - Version
     - Must be 1
   * - 0
     - 3:0
     - Reserved
     - Must be 0
   * - 1
     - 7:0
     - Sequence number
     - Increments by one per frame, modulo 256. A gap is counted, and the
       frame is still used.
   * - 2 to 3
     - 15:0
     - Section bytes
     - Number of section bytes that follow, 12 to 1,496, and no more than the
       payload length less 4

Section header
~~~~~~~~~~~~~~

The section header is 12 bytes, read by the parser as three 32-bit words.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
     - Rule
   * - 0 to 1
     - 15:0
     - Section ID
     - Any value. Carried into the trace only.
   * - 2 to 3
     - 15:0
     - Symbol number
     - 0 to 279
   * - 4
     - 7:6
     - Layer
     - 0 to 3
   * - 4
     - 5:4
     - Priority
     - 0 to 3, 3 is highest
   * - 4
     - 3:2
     - Method
     - 1 block floating point, 2 block scaling, 3 mu-law, 0 reserved
   * - 4
     - 1:0
     - Reserved
     - Must be 0
   * - 5
     - 7:0
     - Width ``w``
     - Bits of I and of Q, 6 to 16
   * - 6
     - 7:0
     - Start block
     - 0 to ``B - 1``
   * - 7
     - 7:0
     - Block count
     - 1 to ``B - start``
   * - 8 to 9
     - 15:12
     - Reserved
     - Must be 0
   * - 8 to 9
     - 11:0
     - RE mask
     - Bit ``k`` set carries position ``k`` of every block. Must not be 0.
   * - 10 to 11
     - 15:0
     - Payload length
     - Bytes of payload after the header. Must equal
       ``count * (1 + ceil(2 * w * m / 8))``, where ``m`` is the number of
       bits set in the mask.

Payload
~~~~~~~

The payload holds one record per block, in block order. A record starts with
one parameter byte. The carried REs follow in ascending position, each as I
then Q, each ``w`` bits, as one continuous bit stream, most significant bit
first. The record is padded with zero bits to the next byte boundary. Only
carried REs are in the payload. RE ``k`` of block ``b`` of the section is grid
RE ``n = 12 (start + b) + k`` of the section's layer.

At 9 bits with all twelve positions carried, a block record is 28 bytes. At 6
bits it is 19 bytes.

Malformed sections and frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser checks every field of the section header against the rules above,
and the payload length against the section bytes that remain, before the first
RE of the section is issued. A section that fails any check is dropped whole.
Because its length can no longer be trusted, the rest of its frame is dropped
too. Each drop increments ``SECTIONS_MALFORMED`` and exactly one
``MALFORMED[code]`` counter, that of the first reason in this table.

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Scope
   * - 1
     - Transport version is not 1, or transport reserved bits are not 0
     - Frame
   * - 2
     - Section bytes below 12 or above the payload length less 4
     - Frame
   * - 3
     - Fewer than 12 section bytes remain for a section header
     - Rest of frame
   * - 4
     - Symbol number 280 or above
     - Rest of frame
   * - 5
     - Method 0
     - Rest of frame
   * - 6
     - Width below 6 or above 16
     - Rest of frame
   * - 7
     - Block count 0, or start plus count above ``B``
     - Rest of frame
   * - 8
     - RE mask 0
     - Rest of frame
   * - 9
     - A reserved bit of the section header is set
     - Rest of frame
   * - 10
     - Payload length differs from the value computed from count, width and
       mask
     - Rest of frame
   * - 11
     - Payload extends past the section bytes
     - Rest of frame

A well-formed section that is refused for timing (late, early) or because its
port is not accepting is skipped by its payload length, and parsing goes on
with the next section of the frame.

The parameter byte of a block is never malformed. Every one of its 256 values
has a defined meaning, so no check has to wait for the payload.

The MAC drops a whole frame, before any of it reaches the parser, when the FCS
is wrong, when ``RX_ER`` is asserted during the frame, when the destination
address or Ethertype differs, when the frame is shorter than 64 or longer than
1,518 bytes, when the port is disabled, or when the speed bridge has no room for
the whole frame.

Expansion arithmetic
--------------------

Each method turns a ``w``-bit code ``c`` and the block's parameter byte ``p``
into a 16-bit value. I and Q are expanded alike.

Block floating point
~~~~~~~~~~~~~~~~~~~~

``e = p[3:0]``, and ``p[7:4]`` is ignored. ``x`` is ``c`` read as a signed
``w``-bit number. The value is ``sat16(x * 2^e)``.

Example: ``w = 9``, ``c = 0x1F3`` (``x = -13``), ``p = 0x05``. The value is
``-13 * 32 = -416``. With ``p = 0x0C`` it is ``sat16(-53,248) = -32,768``.

Block scaling
~~~~~~~~~~~~~

``s = p`` as an unsigned number, with 128 meaning 1.0. ``x`` is ``c`` read as a
signed ``w``-bit number and aligned to 16 bits, ``x16 = x * 2^(16 - w)``. The
value is ``sat16((x16 * s + 64) >> 7)``.

Examples at ``w = 8``: ``c = 0x25`` (37), ``s = 96`` gives ``x16 = 9,472`` and
``(909,312 + 64) >> 7 = 7,104``. ``c = 0x9C`` (-100), ``s = 200`` gives
``x16 = -25,600`` and ``(-5,120,000 + 64) >> 7 = -40,000``, which saturates to
-32,768.

Mu-law
~~~~~~

The code is sign and magnitude. ``sign = c[w-1]``, the segment is
``g = c[w-2:w-4]`` and the mantissa is ``t = c[w-5:0]``, which has
``M = w - 4`` bits. The shift is ``h = p[3:0]``, and ``p[7:4]`` is ignored.

1. The linear magnitude is ``mag = ((2^M + t) * 2^g) - 2^M``.
2. It is aligned to 15 bits, ``mag15 = mag * 2^(7 - M)`` when ``M`` is 7 or
   less and ``mag15 = mag >> (M - 7)`` otherwise.
3. The value is ``mag15 >> h``, negated when ``sign`` is 1.

``mag15`` never exceeds 32,636, so the value never saturates. A code with sign
1 and magnitude 0 gives 0.

Example: ``w = 8``, ``c = 0xD6``, ``p = 0x01``. ``sign = 1``, ``g = 5``,
``t = 6``, ``M = 4``. ``mag = 22 * 32 - 16 = 688``, ``mag15 = 5,504``, and the
value is ``-(5,504 >> 1) = -2,752``.

Complex layer gain
~~~~~~~~~~~~~~~~~~

Each port has one complex gain per layer, ``GAIN[p][L]``, with ``gi`` and
``gq`` as signed 16-bit numbers in which 16,384 means 1.0. After expansion the
RE becomes

* ``I' = sat16((I * gi - Q * gq + 8,192) >> 14)``
* ``Q' = sat16((I * gq + Q * gi + 8,192) >> 14)``

The reset value (``gi = 16,384``, ``gq = 0``) passes every value unchanged.

A section takes the gain of its port and layer once, when its header is
checked, and every RE of the section uses that value. A ``GAIN`` write that
lands while a section is expanded applies from the next section of that port
and layer that is checked after the write.

Example: ``I = -416``, ``Q = 1,000``, ``gi = 11,585``, ``gq = 11,585`` (0.7071
at 45 degrees). ``I' = (-4,819,360 - 11,585,000 + 8,192) >> 14 = -1,001`` and
``Q' = (-4,819,360 + 11,585,000 + 8,192) >> 14 = 413``.

Phase compensation
~~~~~~~~~~~~~~~~~~

The readout rotates every RE of a symbol, empty ones included, by the phase
table entry ``PHASE[s mod 28]`` of its symbol number ``s``, with the same
format and arithmetic as the gain (``c`` in place of ``gi``, ``d`` in place of
``gq``). The reset value of every entry is ``c = 16,384``, ``d = 0``. An empty
RE stays zero.

Merge rule
----------

Each accepted RE carries a 4-bit rank, ``{priority[1:0], 3 - port[1:0]}``, so a
higher priority always wins and, at equal priority, port 0 beats port 1 and so
on. The grid store keeps one 36-bit word per RE, ``{rank, I', Q'}`` with I' and
Q' as 16-bit patterns. An empty word is all zero. A write replaces the stored
word when its 36-bit value is greater as an unsigned number.

The comparison is a total order, so the stored word is the maximum over all
writes to that RE, whatever their order, interleaving or timing. Two sections
of one port and one priority that carry the same RE are resolved by value, and
each such write that meets a stored word of equal rank increments the port's
overlap counter. A write of rank 0 whose I' and Q' are zero leaves the word
empty, and a write that meets an empty word is not counted.

Each output RE is the phase-compensated I and Q of the stored word, or zero
when no accepted section carried it.

Bank and address map
--------------------

The grid store has sixteen banks per buffer. RE ``n`` of layer ``L`` lies in
block ``b = n div 12`` at position ``k = n mod 12``. With ``W = ceil(B / 16)``
it goes to

* bank ``(b + k + 4 L) mod 16``
* address ``12 W L + W k + b div 16``

.. list-table::
   :header-rows: 1

   * - Blocks per layer
     - ``W``
     - Address
     - Words used per bank
   * - 128
     - 8
     - ``96 L + 8 k + b div 16``
     - 384 of 512
   * - 136
     - 9
     - ``108 L + 9 k + b div 16``
     - 432 of 512

The map is one to one at both sizes, because ``L``, ``k`` and ``b div 16`` are
the digits of the address and ``b mod 16`` follows from the bank. The twelve
positions of one block lie in twelve different banks, and the four layers of
one RE index lie in four different banks, so the readout reads one RE of each
layer per cycle without a bank conflict.

Sixteen banks are needed because short sections concentrate writes. With
eight banks, positions ``k`` and ``k + 8`` of a block share a bank, so sections
of four blocks with positions 0 to 3 and 8 to 11 put 8 of their 32 REs into one bank.
With sixteen banks one block puts at most one RE into any bank, and no section
puts more than 0.1 writes per section byte into one bank. The section Rates
and sizes gives the load that follows.

The expander issues two REs in one cycle only when they go to different banks.
Two carried positions of one block always differ in bank. The last RE of one
block and the first RE of the next can share a bank, and are then issued in
two cycles.

Grid buffers and timing
-----------------------

Buffers and symbols
~~~~~~~~~~~~~~~~~~~

There are three grid buffers. A buffer pointer steps by one, modulo 3, at
every strobe that the core honours, and names the buffer being read out. The
symbol number ``r`` under readout steps by one, modulo 280, at the same time.
``SYMBOL_NEXT`` holds the number that the next honoured strobe reads out. You
can set it only after a core reset, before the core takes the first honoured
strobe. A write that lands in the cycle of that strobe or later is ignored,
because the two filling buffers already hold sections mapped under the running
numbering.

A section for symbol ``s`` has distance ``d = (s - r) mod 280``. It goes to
buffer ``(pointer + d) mod 3``. It is never mapped by its symbol number modulo
3, because 280 is not a multiple of 3.

.. list-table::
   :header-rows: 1

   * - Distance
     - Outcome
   * - 1
     - Accepted until the cutoff, late after it
   * - 2
     - Accepted
   * - 3 to 139
     - Early
   * - 0, and 140 to 279
     - Late

Before the first strobe that the core honours after a core reset, every
well-formed section is dropped as early. The first symbol after a reset is
therefore empty. The first honoured strobe opens the windows of both following
symbols.

The readout reads the buffer under readout four REs a cycle, in the order of
the section LVDS output, and clears every word one cycle after reading it. It
starts a few cycles after the core takes the strobe and ends ``N`` cycles
later, well before the next strobe can be taken, so the buffer is empty when
it next receives sections.

Cutoff
~~~~~~

A section is accepted only if its header is parsed at least ``T_GUARD`` core
cycles before the readout of its symbol can start. Because the next strobe has
not yet arrived, the cutoff is a fixed count after the previous honoured strobe.
A section of distance 1 is late when its header is parsed
``MIN_INTERVAL_CORE - T_GUARD`` or more core cycles after the core took the
last honoured strobe. ``MIN_INTERVAL_CORE`` is 1,731 cycles, the shortest time
between two strobes as the core takes them (5,200 sclk cycles are 1,733.3 core
cycles, and the two synchronizations into ``core_clk`` can bring the strobes up
to two cycles closer). At the reset value of ``T_GUARD`` the cutoff is 731
cycles after the strobe.

A section for symbol ``s`` can therefore be accepted from the honoured strobe
that starts the readout of ``s - 2`` until the cutoff after the strobe that
starts the readout of ``s - 1``, which is 2,517 cycles (1.4 symbols) at the
nominal interval and the reset value of ``T_GUARD``.

``T_GUARD`` bounds the time from the header of an accepted section to its last
write into the grid store. Its reset value is 1,000 cycles. A write below
1,000 sets it to 1,000, and a write above 1,700 sets it to 1,700. The section
Guard time derives the bound. A write that reaches a buffer while that buffer
is being read out is a design fault. It is counted in ``STORE_OVERRUN`` and
checked as zero by every testbench case.

Symbol timer
------------

The strobe pin is sampled by two flip-flops in ``lvds_sclk`` (150 MHz). A rising
edge is taken on the first cycle at which the second flip-flop is high after a
cycle at which it was low.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Minimum strobe width
     - 2 sclk cycles (13.3 ns). A narrower pulse may be missed.
   * - Minimum interval
     - 5,200 sclk cycles (34.67 us) between honoured strobes
   * - Nominal interval
     - 5,357.1 sclk cycles (35.71 us, 28,000 symbols a second)
   * - Latency
     - 760 sclk cycles from the sampling edge that first sees the strobe high
       to the first bit of the symbol header at the lane pins

An edge that comes fewer than 5,200 cycles after the last honoured edge is
ignored and counted in ``STROBE_IGNORED``. An edge exactly 5,200 cycles after it
is honoured. Each honoured strobe toggles a crossing flag and increments an
8-bit strobe sequence count, both of which the core samples. The toggle and the
count are cleared only by the power-on reset, so an lvds reset alone never makes
the core see a strobe. Both change two sclk cycles after the decision that
honours an edge, from one flip-flop that copies the decision and that the
lvds reset does not clear, so that the reset can drop a strobe that it meets
but never change the toggle or the count alone. The core takes a strobe when it sees the toggle change,
and ignores it (counting ``STROBE_DURING_CLEAR``) while the grid store is still
being cleared after a core reset.

An lvds reset also clears the interval count, so the first edge after its
release is honoured. If that strobe reaches the core sooner than
``MIN_INTERVAL_CORE`` after the strobe that the core last took, the core does
not take it and counts it in ``STROBE_IGNORED``, because the cutoff and the
readout of the previous symbol rely on that interval. The framer then finds no
symbol for it and sends idle.

LVDS output
-----------

Lanes and bits
~~~~~~~~~~~~~~

Fourteen pairs leave the device: twelve data lanes, a frame lane and a
forwarded clock. Each lane runs at 600 Mb/s and carries four bits per sclk cycle,
first bit first. The forwarded clock is the pattern ``1010`` per sclk cycle, a
300 MHz clock whose rising edges line up with the first bit of each pair of bits.

Data leaves in 96-bit words, one word every two sclk cycles. Lane ``i`` carries
byte ``i`` of the word, bits ``95 - 8i`` down to ``88 - 8i``, most significant
bit first, the upper four bits in the first sclk cycle.

A symbol is one header word followed by the REs of the symbol, three per word.
REs go out in RE index order, and for each index in layer order 0 to 3. An RE
is 32 bits, ``{I[15:0], Q[15:0]}``, and the first RE of a word fills bits 95 to
64. A symbol at 128 blocks has 2,048 data words and at 136 blocks 2,176.

Frame lane
~~~~~~~~~~

The frame lane carries eight bits per word. Its first bit is 1 in every word
and its last four bits are 0, so a receiver finds word boundaries at each rising
edge of the frame lane.

.. list-table::
   :header-rows: 1

   * - Word
     - Frame lane bits
     - Data lanes
   * - Idle
     - ``1000 0000``
     - All 0
   * - Symbol header
     - ``1110 0000``
     - Header fields
   * - Symbol data
     - ``1100 0000``
     - Three REs

Symbol header
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:80
     - Sync, ``0xA55A``
   * - 79:64
     - Symbol number
   * - 63:56
     - Strobe sequence count
   * - 55:48
     - Reserved, 0
   * - 47:32
     - REs per layer (1,536 or 1,632)
   * - 31:16
     - Missed symbols since the last lvds reset, saturating at 65,535
   * - 15:0
     - Reserved, 0

Word phase and misses
~~~~~~~~~~~~~~~~~~~~~

The word phase restarts at every honoured strobe, so the latency is fixed to
the sclk cycle. An idle word in progress at that moment is cut short after its
first four bits.

The framer starts a symbol only when the word at the head of the output FIFO
is the first word of a symbol and carries the expected strobe sequence count.
Otherwise it sends idle words for the whole symbol and counts a miss
(``FRAMER_MISS``). While it sends idle words it discards every FIFO word that
is not the first word of a symbol, and at a strobe it discards a symbol whose
sequence count is not the expected one. After an lvds reset in the middle of a
symbol, output therefore resumes at the next symbol that the core reads out in
full.

Output modes
~~~~~~~~~~~~

``OUTPUT_MODE`` selects what the data and frame lanes carry. The forwarded
clock never changes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Data lanes and frame lane
   * - 0
     - Normal
     - Symbols and idle words as above
   * - 1
     - Idle
     - Idle words only: frame lane ``1000 0000``, data lanes 0
   * - 2
     - Clock pattern
     - ``1010`` in every sclk cycle on every data lane and on the frame lane,
       each 1 sent with the rising edge of the forwarded clock
   * - 3
     - PRBS7
     - The same PRBS7 bit on every data lane and on the frame lane in every
       bit time

The PRBS7 sequence is that of the polynomial ``x^7 + x^6 + 1``. Bit ``n``
is ``b[n] = b[n-6] xor b[n-7]``, and the seven bits before the first are 1,
so the sequence starts ``0000001 0000011 0000101`` and repeats every 127 bits.
Bit ``b[0]`` is the first bit of the first word sent in PRBS7 mode, and the
sequence runs on without a gap, four bits per sclk cycle, until the mode
changes. A receiver can also lock to any seven received bits, since they fix
the rest of the sequence.

The framer applies a new mode at a word boundary at which no symbol is in
flight. A symbol is in flight from the sclk cycle in which its strobe is
honoured until its last word has been sent, or until the framer gives it up
as a miss. The framer honours a strobe two sclk cycles after the sampling edge
that first sees it high, and a mode that it applies reaches the pins two sclk
cycles later, so a strobe takes the mode that the pins show four sclk cycles
after that edge. A mode written while a symbol is in flight therefore waits for the
end of that symbol, and a symbol never goes out in part. A return to normal
mode also waits until no pair is moving and, unless no test mode has been
applied since an ``lvds`` reset, until every pair holds the code last written
for it (section Lane trim). ``LANE_STATUS`` shows the mode that the framer has
applied.

While the applied mode is not normal, the strobe decision, the readout and
the framer run as in normal mode. The readout reads and clears every symbol at
its strobe, so the grid store keeps its buffer cycle, and the framer takes
that symbol's words from the output FIFO and discards them. Each strobe
honoured while the applied mode is not normal counts in
``STROBES_NOT_NORMAL``. ``FRAMER_MISS`` counts as in normal mode, and
``SYMBOLS_SENT`` counts only symbols sent in normal mode. The first symbol
after a return to normal mode leaves at the latency of 760 sclk cycles and
holds only the sections of its own symbol.

Lane trim
~~~~~~~~~

Each of the fourteen pairs passes through an output delay cell between its
output DDR cell and its LVDS buffer. The cell delays its pair by a trim code
of 0 to 127 taps. Pair ``i`` is ``lvds_data[i]`` for ``i`` = 0 to 11, pair 12
is ``lvds_frame`` and pair 13 is ``lvds_clk``. Every cell starts from the
base code 64 after a board reset, so that a pair can move earlier or later
than the forwarded clock. The tap size and its range are given with the LVDS
budget in the interface document.

You write the code that pair ``i`` must reach into ``TRIM[i]``. A cell moves
only while the applied mode is not normal, because a moving cell breaks bits
on its lane. The moves start two sclk cycles after the framer applies such a
mode, once the last word of the symbol before it has left the pins. A code written while the applied mode is normal is held until
the framer next applies another mode, and then every pair moves to its
code. A code that reaches the framer's side in the same sclk cycle as a
return to normal counts as written in normal mode. The cell moves one tap at
a time and withholds the code that it reports until the tap has settled. It
counts its settle time on ``lvds_sclk``, so a move that an ``lvds`` reset
meets ends later by the time that the clock is stopped (section LVDS clocks).
``TRIM[i]`` reads back the code that the pair must
reach and the code that it has reached, and ``LANE_STATUS`` shows when every
pair has settled at its code.

To trim the lanes:

1. Write ``OUTPUT_MODE`` with 2 or 3 and wait until ``LANE_STATUS`` bits 1:0
   show that mode.
2. Write ``TRIM[i]`` for the pairs to move, and wait until ``LANE_STATUS``
   bit 4 is 1.
3. Measure the lanes, and repeat from step 2 as needed.
4. Write ``OUTPUT_MODE`` with 0. The framer returns to normal mode at a
   word boundary between symbols, once every pair has settled at its code.

A return to normal takes two word boundaries. At the first, the framer stops
the moves once every pair has settled and no code is waiting. At a later one
it applies normal, once every pair has settled again and every pair's code
equals the code last written for it. A code that arrives after the moves
have stopped, while the applied mode is still a test mode, lets the pairs
move again at the next boundary, so normal mode never starts with a code
waiting.

A trim write with a code of 128 or more is ignored, and ``TRIM[i]`` keeps its
value. Bits 31:8 of a trim write are ignored.

The codes that the cells hold are cleared only by the board reset, which
returns every pair to 64. A core reset, an ``lvds`` reset or a loss of PLL
lock moves no cell. The framer's side takes a mode and its codes eight sclk
cycles after they arrive, and drops them if a core reset shows in that time,
because the reset may have cleared some of their bits. After a core reset
``TRIM[i]`` takes the code that pair
``i`` holds or is moving to, so that no later mode change moves a pair, and
``LANE_STATUS`` bit 5 shows whether any pair has moved since the board reset.
After an ``lvds`` reset the framer sends idle words without letting any pair
start a move, so a code held before the reset stays held, and a pair that was
moving when the reset came finishes its move before normal output resumes.
The framer then applies the mode in ``OUTPUT_MODE`` under the rules above. A
request for idle mode counts as a change here and lets the pairs move.

Rates and sizes
---------------

Every rate below is at the nominal strobe interval and full line rate on every
port. Figures that depend on the grid size are given at both sizes.

Symbol time
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Per symbol (35.714 us)
   * - ``core_clk`` cycles (20 ns)
     - 1,785.7
   * - ``lvds_sclk`` cycles (6.67 ns)
     - 5,357.1
   * - Byte times at 1 Gb/s (8 ns)
     - 4,464.3

Line rate
~~~~~~~~~

A frame takes 38 bytes of line time besides its payload (preamble and SFD 8,
header 14, FCS 4, gap 12). The largest frames carry the most REs, with 4
transport bytes and one section of 12 header bytes and as many whole blocks as
fit in the remaining 1,484 bytes.

.. list-table::
   :header-rows: 1

   * - Width, all twelve positions
     - Block record
     - Blocks per frame
     - Line bytes per frame
     - REs per port per symbol
     - Four ports
   * - 9 bits
     - 28 bytes
     - 53
     - 1,538
     - 1,846
     - 7,384
   * - 6 bits
     - 19 bytes
     - 78
     - 1,536
     - 2,720
     - 10,882

Loads
~~~~~

The parser reads 32 bits a cycle, so at width ``w`` it delivers at most
``32 / (2 w)`` REs a cycle, and the expander issues at most two. A bank takes
one write a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Capacity per symbol
     - Load at 9 bits
     - Load at 6 bits
   * - Parser input, one port
     - 7,143 bytes
     - 4,464 bytes, 62.5%
     - 4,464 bytes, 62.5%
   * - Expander, one port, ``min(2, 16 / w)`` REs a cycle
     - 3,175 REs at 9 bits, 3,571 at 6 bits
     - 1,846, 58%
     - 2,720, 76%
   * - Grid store, one bank, REs spread evenly
     - 1,785.7 writes
     - 462, 26%
     - 680, 38%
   * - Grid store, one bank, short sections
     - 1,785.7 writes
     - 1,447, 81%
     - 1,737, 97%

Short sections set the worst case of a bank. A section of two blocks with two
adjacent positions at 6 bits is 20 bytes and puts the second position of its
first block and the first position of its second block into one bank, which is
0.1 writes per byte (at 9 bits the same section is 24 bytes, 1/12 of a write
per byte). Sections of three and four blocks with as many adjacent
positions (30 and 40 bytes) reach the same ratio, and a count over every width,
mask and block count finds no section above it. A frame then carries 1,490
section bytes in 1,532 bytes of line time, so a port carries 4,342 section
bytes and at most 434 writes to one bank per symbol. When all four ports load
one bank, each port queue is served a quarter of the cycles (446 a symbol), so
the 1,737 writes of four ports fit at 97%.

Grid size
~~~~~~~~~

Shares in parentheses are of the nominal interval and of the minimum
interval.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 128 blocks
     - 136 blocks
     - Limit
   * - Output REs a second, four layers
     - 172.0 M
     - 182.8 M
     -
   * - Readout cycles per symbol, four REs a cycle
     - 1,536 (86%, 89%)
     - 1,632 (91%, 94%)
     - 1,731 (``MIN_INTERVAL_CORE``)
   * - LVDS sclk cycles per symbol, ``4 N x 32 / 48`` plus a header word
     - 4,098 (77%, 79%)
     - 4,354 (81%, 84%)
     - 5,200 (minimum interval)
   * - End of a symbol at the pins, sclk cycles after the strobe
     - 4,858
     - 5,114
     - 5,200
   * - Latest first write into the output FIFO after the strobe
     - 1.67 us
     - 1.45 us
     -
   * - Output FIFO occupancy
     - 254 words at most
     - 254 words at most
     - 512 words
   * - Grid store words used per bank
     - 384
     - 432
     - 512

The readout writes four REs into the output FIFO every 20 ns (0.2 RE/ns). The
framer sends the header in the first two sclk cycles after the latency and
then takes three REs every two sclk cycles (0.225 RE/ns), starting 762 sclk
cycles (5.08 us) after the strobe. Because the framer is faster, the FIFO is
fullest when the framer starts, with at most ``0.2 x 5,080 = 1,016`` REs (254
words of four REs) even if the readout began at the strobe itself. The framer
never overtakes the readout as long as the first FIFO write comes within
``5.08 us - 2.22 N ns`` of the strobe, which gives the limits in the table.
The readout starts within a few cycles of taking the strobe, about 0.2 us
after the strobe edge, so the margin is more than 1.2 us at both sizes.

The twelve data lanes carry 7.2 Gb/s, against 5.5 Gb/s of REs at 128 blocks
(172.0 M REs of 32 bits).

Guard time
~~~~~~~~~~

``T_GUARD`` must cover the time from the header check of an accepted section to
its last write into the grid store. The derivation uses these facts:

* A frame carries at most 1,496 section bytes, so a section holds at most 936
  REs (78 blocks of twelve positions at 6 bits).
* One block puts at most one RE into any bank. Any sixteen consecutive blocks
  put at most ``m`` REs into one bank, where ``m`` is the number of positions
  in the mask. A run of ``x`` consecutive REs of a section spans at most
  ``x / m + 2`` blocks, so it holds at most
  ``x / 16 + 1.125 m <= x / 16 + 13.5`` REs of one bank.
* A port queue holds 16 entries. Its bank arbiter serves the four port queues
  of the bank round robin, so a queue that is not empty is served at least once
  in every four cycles. The bank pipeline takes three cycles from the arbiter
  to the write.
* A port stalls as a whole while a queue that its next REs target is full. The
  parser reads only committed frames, so it never waits for data, and the
  trace never stalls it.

The bound also assumes three properties of the RTL:

1. At most 32 cycles pass from a header check to the entry of the section's
   first RE into its queue.
2. When a header is checked, at most 8 REs of earlier sections of the port
   have still to enter their queues.
3. Without stalls, the expander issues ``min(2, 16 / w)`` REs a cycle over each
   block and loses at most one cycle per block.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Reason
   * - Header check to the first queue entry
     - 32
     - Assumption 1
   * - Issue of every RE without stalls
     - 570
     - Assumption 3, largest for 114 blocks of eight positions at 6 bits
       (``912 / 2 + 114``)
   * - Stalls on a full queue
     - 180
     - See below
   * - Last entry through its queue and the bank pipeline
     - 67
     - ``16 x 4 + 3``
   * - Total
     - 849
     -

Count the time ``t`` from the header check and take any queue of the port. It
holds at most 16 entries of earlier sections at ``t = 0`` and receives at most 8
more of them later (assumption 2). In ``t`` cycles the expander issues at most
``2 t`` REs of the section, of which at most ``t / 8 + 13.5`` go to this queue.
While the queue has not been empty, at least ``floor(t / 4)`` entries have left
it, so it can be full only while ``8 + 13.5 + t / 8 >= floor(t / 4)``, which
fails for every ``t`` of 180 or more. Once the queue has been empty, only the 8
late entries of earlier sections can fill it again. They arrive within the
first 32 cycles (assumption 1), and the queue can then be full only within 52
cycles of having been empty, so also before ``t = 180``. Every stall of the
section therefore falls in its first 180 cycles.

A section of distance 1 is accepted only if its header is checked within 730
cycles of the strobe, so its last write comes by ``730 + 849 = 1,579`` cycles,
152 cycles before the next strobe can be taken. A section of distance 2 has a
whole interval more. The lower limit of ``T_GUARD`` (1,000) is above the bound
at both grid sizes.

The bound is proved only under the three assumptions above, and they are
properties of the RTL that no testbench observes directly. The testbench
therefore checks ``STORE_OVERRUN = 0`` in every case, and the short-section
rate case loads one bank to 97% of its cycles.

Memories and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Organization
     - Block RAMs
   * - Frame FIFO, one per port
     - 4,096 x 32
     - 4 x 8
   * - Length FIFO, one per port
     - 512 x 11
     - 4 x 1
   * - Grid store
     - 3 buffers x 16 banks x 512 x 36
     - 48
   * - Output FIFO
     - 512 x 144
     - 4
   * - Capture FIFO
     - 4,096 words of 32 bits, written two a cycle
     - 8
   * - Trace stream FIFO
     - 512 x 32
     - 1
   * - Host command and response FIFOs
     - 2 x 512 x 9
     - 2
   * - Total
     -
     - 99 of 208

The 64 merge queues hold 16 entries of 47 bits each (buffer 2, address 9 and
the 36-bit word), 48,128 bits of distributed RAM. The phase table (28 x 32) and
the counter memory (256 x 32) are not counted above. Each takes distributed RAM
or one block RAM.

Each decompressor needs 12 multipliers: two per RE for block scaling and four
per RE for the complex gain, at two REs a cycle. The phase compensation needs
four per RE at four REs a cycle. That is 64 of the 156 multipliers. The
synthesis report is the figure of record for memories, multipliers and LUTs.

Figures of the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure in the requirements
     - Arithmetic
     - Result
   * - 172 M REs a second
     - ``4 x 1,536 x 28,000``
     - 172.0 M, agrees
   * - About 7,300 REs per symbol at 9-bit BFP
     - Four ports of largest frames, table Line rate
     - 7,384, 1% above the stated figure. The stated figure is kept as the
       requirement and the design is sized for the derived one.
   * - SDRAM 2.2 Gb/s at 70%
     - ``32 bits x 100 MHz x 0.7``
     - 2.24 Gb/s, agrees
   * - Trace at up to 1 Gb/s
     - Section Trace capture
     - 0.98 Gb/s for ordinary sections, but 1.61 Gb/s for sections of one
       block. The SDRAM figure (2.24 Gb/s) is kept as the limit, and the worst
       case fits it.
   * - 256 Mbit hold about a quarter of a second
     - ``268,435,456 bits / 0.98 Gb/s``
     - 0.27 s for ordinary sections, 0.17 s in the worst case

Link loss and rejoin
--------------------

Each receive clock drives a divide-by-16 toggle that ``core_clk`` samples. A
port whose toggle has not changed for 64 core cycles (1.28 us, against 0.26 us
for two toggle periods) is lost. A port whose in-band status has shown link
down for 64 consecutive core cycles is lost in the same way, so a PHY that keeps
``RXC`` running while its link is down is treated like one whose clock stops. A
lost port holds only its receive side in reset. Its uncommitted frame is discarded. The core side goes on reading the
frames that were committed before the loss, which are whole and good. The
committed write pointers of the speed bridge are outside the link-loss reset,
and on release the working write pointer is reloaded from the committed one.
The other ports are never stalled by a lost port. Each loss of a port that had
been seen running increments ``LINK_LOSSES``.

A port accepts a section of distance ``d`` only while its acceptance flag for
that distance is set. Each port keeps two flags, one for distance 1 and one
for distance 2, and changes them only at honoured strobes. At every honoured
strobe the distance-1 flag takes the old value of the distance-2 flag, and the
distance-2 flag is set if the port is up and cleared if it is lost. A port
that joins at the strobe sets its distance-2 flag and clears its distance-1
flag. A loss clears neither flag when it is seen, so the flags set before it
are shifted out by the next two honoured strobes. The flags that a header
check sees change in the same cycle as the symbol under readout from which its
distance is taken, so every check pairs a distance with the flags of the same
strobe.

The first honoured strobe after a core reset opens the windows of both
following symbols at once (section Buffers and symbols). It therefore sets
both flags of a port that is up and clears both flags of a port that is lost.
A port that is ready to rejoin joins at that strobe as at any other.

The flags give the outcome by port state in this table.

.. list-table::
   :header-rows: 1

   * - Port state
     - Distance 1
     - Distance 2
   * - Up
     - Accepted
     - Accepted
   * - Joined at the last honoured strobe
     - Refused
     - Accepted
   * - Lost, no honoured strobe since the loss
     - As just before the loss
     - As just before the loss
   * - Lost, one honoured strobe since the loss
     - As distance 2 just before the loss
     - Refused
   * - Lost, two or more honoured strobes since the loss
     - Refused
     - Refused
   * - Lost at the first honoured strobe after a core reset, until it joins
     - Refused
     - Refused

A section is therefore accepted only for a symbol whose acceptance window
opened while the port was up or had just joined, and before the port was
lost. A window for symbol ``s`` opens at the honoured strobe that starts the
readout of ``s - 2``, or at the first honoured strobe after a core reset for
the two symbols that follow it. A port that is lost in the symbol after it
joined refuses distance 1 and accepts distance 2 until the next honoured
strobe, then accepts distance 1 only, and then nothing, so it never delivers
part of a symbol.

A refused section is counted in ``SECTIONS_NOT_ACCEPTING``. A section that is
late or early is counted as late or early whatever the port state. A core
reset puts every port in the state Up, and a port that then shows no clock is
lost 64 cycles later without counting a loss.

In-band status
~~~~~~~~~~~~~~

Between frames (``RX_CTL`` low on both edges of ``RXC``) the PHY reports the
link on ``RXD[3:0]``, which the receive side takes on the rising edge of
``RXC``. The last value holds during a frame.

.. list-table::
   :header-rows: 1

   * - ``RXD`` bits
     - Meaning
   * - 0
     - Link up
   * - 2:1
     - Speed: 0 is 10 Mb/s, 1 is 100 Mb/s, 2 is 1000 Mb/s
   * - 3
     - Full duplex

The receiver uses bit 0 only, since every DU link runs at 1000 Mb/s full
duplex. The status sampler and the clock toggle are outside the link-loss
reset and the ``rx[p]`` reset, so that they can watch the link while the port
is held. An ``rx[p]`` reset alone is therefore never seen as a loss.

The status sampler passes the link bit to ``core_clk`` through two
flip-flops. Link down for 64 core cycles makes the port lost (section Link loss
and rejoin), and the status must then show link up for a whole symbol before
the port can rejoin. A shorter dip is ignored. The status holds its last value
during a frame, so a frame can never make a port lost. Counted from the first
idle byte with bit 0 low at the pins, the port is lost 67 or 68 core cycles
later. A port that has been released to rejoin but has not yet joined is held
again by the same rule, and the loss is counted again.

The sampler and its synchronizer reset to link up with the core, because a
frame still arriving when a core reset ends would otherwise hide the status
for up to 610 core cycles. A port whose link is down when a core reset ends is
therefore lost 64 cycles after its first idle byte, and the loss is counted
because its clock runs.

Rejoin
~~~~~~

The port is ready to rejoin when its receive clock has toggled and its in-band
link status has shown link up for a whole symbol, at least 1,786 core cycles.
The receive side is then released, and the port joins at the next honoured
strobe. A port that is lost again before that strobe does not join. The MAC
takes the first frame whose preamble begins after the release.

Disabled port
~~~~~~~~~~~~~

Clearing a port's bit in ``CONTROL`` does not hold its receive side or change
its state. The MAC drops every frame that it checks while the bit is clear and
counts it in ``FRAMES_DROPPED``. Frames already committed are still parsed and
their sections accepted by the usual rules. The receive side takes a new value
of the bit within a few cycles of the write, so a frame that ends near the
write may go either way. Because the state does not change, a port enabled in
the middle of a symbol can deliver part of that symbol, so enable a port while
its DU sends nothing.

Trace capture
-------------

The trace records what the parser of one port sees and decides, and a summary
per symbol of every port. Records pass through the capture FIFO into the
SDRAM, and you read them back through the host interface.

Setting the enable bit of ``TRACE_CONTROL`` starts a capture at SDRAM word 0
with the first record that begins after the write. The capture stops when you
clear the bit, or when the next record does not fit in the 8,388,608 words
(256 Mbit) of the SDRAM, which sets the full bit of ``TRACE_STATUS``. On a stop
the record in progress is completed and the FIFO is written out, and then the
running bit of ``TRACE_STATUS`` clears. ``TRACE_WORDS`` counts the words in the
SDRAM. The traced port is taken when the capture starts, and a new capture
starts only after the previous one has stopped.

Records
~~~~~~~

A record is a run of 32-bit words. Its first word tells its type and length,
because a malformed section's own length cannot be trusted.

.. list-table::
   :header-rows: 1

   * - Bits of the first word
     - Field
   * - 31:30
     - Type: 1 section, 2 symbol
   * - 29:28
     - Port
   * - 27:16
     - Section bytes in the record, 0 in a symbol record
   * - 15:12
     - Reserved, 0
   * - 11:0
     - Record length in words, this word included

A section record carries the traced port's section as it leaves the parser,
without Ethernet and transport headers. Its bytes follow the first word four to
a word, the first byte in bits 31:24, and the last word is padded with zero
bytes. A decision word ends the record.

.. list-table::
   :header-rows: 1

   * - Section
     - Section bytes in the record
   * - Well-formed, whatever its outcome
     - Header and payload
   * - Malformed, codes 4 to 11
     - The 12 header bytes
   * - Malformed, code 3
     - The bytes that remain, fewer than 12
   * - Frame dropped for code 1 or 2
     - None

.. list-table::
   :header-rows: 1

   * - Bits of the decision word
     - Field
   * - 31:29
     - Outcome: 0 accepted, 1 late, 2 early, 3 not accepting, 4 malformed
   * - 28:25
     - Malformed code, 0 for other outcomes
   * - 24:16
     - Symbol number under readout when the header was checked, 511 before
       the first honoured strobe after a core reset
   * - 15:0
     - Core cycles from the last honoured strobe, or from the end of the core
       reset, to the header check, saturating at 65,535

During a capture the core writes a symbol record of six words each time it
takes a strobe.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - First word, type 2, port 0, length 6
   * - 1
     - Bits 31:24 strobe sequence count, bits 8:0 symbol number now under
       readout, other bits 0
   * - 2 to 5
     - For port 0 to 3, bits 31:16 sections accepted and bits 15:0 sections
       dropped (late, early, not accepting and malformed) since the previous
       symbol record, each saturating at 65,535

The capture FIFO holds 4,096 words and takes up to two words a core cycle. A
record enters it only if the FIFO has room for the whole record when the
record starts. Otherwise the whole record is dropped and counted in
``TRACE_DROPPED``. Nothing else drops a record, and the trace never stalls the
parser. ``TRACE_RECORDS`` counts the records that enter the FIFO.

Capture rate
~~~~~~~~~~~~

A section record adds 8 bytes and the padding to the section. Sections of one
block set the worst case, and of those the 17-byte sections (one block of 5
bytes, for example two positions at 8 bits) lose the most to padding.

.. list-table::
   :header-rows: 1

   * - Traffic of the traced port
     - Sections per frame
     - Record bytes per section
     - Capture rate
   * - 53 blocks at 9 bits, 1,496 bytes
     - 1
     - 1,504
     - 0.978 Gb/s
   * - One block, 17 bytes
     - 88
     - 28
     - 1.602 Gb/s
   * - Symbol records
     -
     - 24 a symbol
     - 0.005 Gb/s

The worst case is 1.607 Gb/s, 72% of the SDRAM's 2.24 Gb/s (32 bits at 100 MHz
in bursts of eight, 3.2 Gb/s raw, at the 70% efficiency that the requirements
assume). A trace read on the host interface adds at most 0.48 Gb/s. The worst
case is 1.004 words per core cycle on average and 1.65 while the parser runs
at full speed through one-block sections, which is why the FIFO takes two
words a cycle. The 4,096 words cover 82 us of SDRAM stall at the worst rate.

The SDRAM holds 0.273 s of ordinary traffic (7,640 symbols) and 0.167 s
(4,680 symbols) in the worst case. A trace read moves at most 60 MB/s (section
Trace reads), so reading a full trace takes at least 0.56 s.

Capture control
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - What the trace does
   * - Enable bit set, no capture running
     - The capture starts in the first cycle in which the bit is seen set.
       The traced port is taken from bits 5:4 in that cycle.
   * - Enable bit set while the last capture still drains
     - The capture starts in the cycle after ``TRACE_STATUS`` bit 0 is seen
       clear.
   * - Enable bit cleared
     - Records that begin from that cycle on are not captured. Admitted
       records are completed, the FIFO is written out, and then
       ``TRACE_STATUS`` bit 0 clears.
   * - A record does not fit in the capacity
     - That record and every later one are neither written nor counted. The
       capture stops as above, and ``TRACE_STATUS`` bit 1 is set when bit 0
       clears. A new capture needs the enable bit cleared and set again.
   * - ``sdram`` domain in reset or not initialized during a capture
     - Every record that begins is dropped and counted. When ``TRACE_STATUS``
       bit 2 rises, the capture restarts at word 0 with the next record.

A record begins in the core cycle of its header check, of its frame-level
drop, or of the strobe that the core takes. When a section record and a
symbol record begin in the same cycle, the symbol record goes first. A section
whose first byte reached the parser before the capture started has no record,
even when its header is checked afterwards. Keep header checks the 150 core
cycles of the section Checked results away from a capture start.

The decision word's cycle count runs from the cycle in which the core took the
last strobe, or from the first cycle after the core reset, to a cycle two core
cycles after the header check. Its symbol number and cycle count are both
taken in that later cycle, while the cutoff and the windows are compared at
the header check, so the cutoff shows in the trace at
``MIN_INTERVAL_CORE - T_GUARD + 2`` (733 at the reset values). The symbol record's counts cover the header checks from the
start of the capture or from the last strobe taken, up to the cycle before this
strobe. A header check in the cycle of a strobe counts towards the next record.

The capacity is the top-level parameter ``TRACE_CAPACITY``, 8,388,608 words
unless a testbench builds the design with less. A record fits when the words
of all records admitted since the start, or since the restart after an
``sdram`` reset, plus its own length do not pass the capacity. A record enters
the capture FIFO when the FIFO has room for it two cycles after it begins. The
room counts the words of earlier records not yet written and the read pointer
as the core side last saw it, so it is never more than the true room.

``TRACE_WORDS`` counts the words in completed bursts, so every word below it
is in the SDRAM. It reaches ``core_clk`` as a Gray count that steps by one, so
it trails the store by a few hundred nanoseconds at most. It reads 0 from the
start of a capture until the store has started it.

Capture and resets
~~~~~~~~~~~~~~~~~~

Each side of the capture FIFO is reset by its own domain, and the reset of the
other domain clears it on its own edges through two flip-flops (section Reset
crossings). A core reset can clear the capture's word total and full flag
while the trace store in ``sdram_clk`` takes them. The store therefore uses
the total and the full flag 6 ``sdram_clk`` cycles after it sees the capture
request fall. When the read side shows the core reset, the store writes the
words that it has taken and abandons the capture (section Reset of one domain
alone).

The trace status in ``core_clk`` is reset by the board reset only, and an
``sdram`` reset clears the word count there on ``core_clk`` edges. The count
passes a third flip-flop, so that a count which the reset has partly cleared
is cleared again before you can read it.

SDRAM controller
----------------

The SDRAM is a 256 Mbit part with 32 data bits, 4 banks, 4,096 rows and 512
columns. The controller runs on ``sdram_clk`` at 100 MHz with CAS latency 3
and bursts of eight, and serves two ports, the capture writes of the trace
store and the trace reads of the host. It keeps a row open in each bank until
another row of that bank or a refresh needs the bank. READ and WRITE carry A10
low, so no command precharges by itself.

Trace word ``w`` lies at column ``w[8:0]``, bank ``w[10:9]`` and row
``w[22:11]``, so consecutive 512-word pages rotate over the four banks. Every
burst covers eight words aligned to eight. The last burst of a capture masks
its unused words with DQM.

After its reset the controller holds ``sdram_cke`` low, then high with NOP for
``INIT_CYCLES`` cycles (20,000, 200 us), and then sends PRECHARGE ALL, eight
AUTO REFRESH and LOAD MODE with 0x033 (burst length 8, sequential, CAS latency
3). ``TRACE_STATUS`` bit 2 then rises. A refresh falls due 700 cycles after the
last one and waits for one burst at most, so refreshes are never more than
about 725 cycles (7.25 us) apart.

The controller keeps these spacings, in ``sdram_clk`` cycles between commands
at the pins, with the timing of the part that the interface budget assumes.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Reason
   * - ACTIVE
     - READ or WRITE, same bank
     - 2
     - ``tRCD`` 20 ns
   * - ACTIVE
     - PRECHARGE, same bank
     - 5
     - ``tRAS`` 42 ns
   * - ACTIVE
     - ACTIVE, same bank
     - 7
     - ``tRC`` 70 ns
   * - ACTIVE
     - ACTIVE, another bank
     - 2
     - ``tRRD``
   * - PRECHARGE
     - ACTIVE or AUTO REFRESH
     - 2
     - ``tRP`` 20 ns
   * - AUTO REFRESH
     - ACTIVE, AUTO REFRESH or LOAD MODE
     - 7
     - ``tRFC`` 70 ns
   * - LOAD MODE
     - Any command
     - 2
     - ``tMRD``
   * - WRITE
     - PRECHARGE, same bank
     - 9
     - Last data word plus ``tWR``
   * - READ or WRITE
     - READ, or WRITE after WRITE
     - 8
     - One burst on the bus
   * - READ
     - WRITE
     - 13
     - The last read word has left the bus a cycle before the device drives it

When both ports ask, the direction of the last burst is kept until 8 read
bursts or 32 write bursts have been served in a row. A trace read at the full
60 MB/s of the host bus then takes 15% of the cycles, bus turnarounds and row
changes 2.1% and refresh 1.7%, which leaves 81% for the capture, 1.62 words
per core cycle. The capture FIFO fills only while the parser runs above that
rate, which it does at 1.65 words a cycle through one-block sections, or while
a write waits for a read batch and a refresh. Summed over the worst of these,
the FIFO holds about 600 of its 4,096 words. The unit test of the controller
ran 12,500 core cycles at 1.65 words a cycle with a trace read at 15 M words/s
and saw at most 639 words. Through the host bridge a trace read moves at most
the full 60 MB/s of the bus, which is the case above.

Read capture
~~~~~~~~~~~~

``sdram_clk`` leaves inverted from an I/O register, so the SDRAM registers a
command half a period after the internal edge that launched it. Take as zero
the internal rising edge three cycles after the launch of a READ. At CAS
latency 3 the first word is valid at the SDRAM pins from
5.0 - (10.0 - 5.4) = 0.4 ns to 5.0 + 3.0 = 8.0 ns, and at the FPGA input
register a round trip ``d`` later, where ``d`` is the delay of ``sdram_clk`` from
the internal clock to the SDRAM pin plus that of ``sdram_dq`` back to the input
register. Every ``sdram_dq`` pin has an IDDRX1F, and the parameter
``READ_EDGE`` selects its rising-edge or falling-edge sample.

.. list-table::
   :header-rows: 1

   * - ``READ_EDGE``
     - Sampling edge
     - Setup margin, ns
     - Hold margin, ns
     - Round trip that works, ns
   * - ``"rise"``
     - Next internal rising edge, 10.0
     - 9.6 - ``d_max`` - ``t_su``
     - ``d_min`` - 2.0 - ``t_h``
     - 2.5 to 9.1
   * - ``"fall"``
     - Internal falling edge, 5.0
     - 4.6 - ``d_max`` - ``t_su``
     - ``d_min`` + 3.0 - ``t_h``
     - Up to 4.1

The input register's setup ``t_su`` and hold ``t_h`` are taken as 0.5 ns each.
The round trip is 4.65 ns with a spread of 1.0 ns, of which 0.15 ns is routed
and measured and the rest assumed: about 2.5 ns from the internal clock
through the ODDRX1F and the output buffer, 0.5 ns of board to the SDRAM and
0.5 ns back, and 1.0 ns through the input buffer. The pin-level interface
description gives the terms and their sources in its section SDR SDRAM. The
rising edge then leaves 3.95 ns of setup margin and 1.65 ns of hold margin,
while the falling edge fails setup by 1.05 ns, so the design uses ``"rise"``.
The read latency is then 9 cycles from the READ decision to ``rd_data``.

Trace reads
~~~~~~~~~~~

The host bridge answers command 0xA3 with status 1 while the ``sdram`` domain
is in reset or not initialized, and with status 3 when the first word plus the
count passes 8,388,608. Status 1 is checked first. Otherwise it sends the
header and asks the read engine for the words, which it fetches in batches of
eight bursts into a stream FIFO of 512 words, only when the FIFO has room for
a whole batch. The first and last bursts of a range mask the words outside it
with DQM, so a trace read never reads a word outside the range that you ask
for. A new trace read starts only when the previous one has ended.
The bridge sends the header, the words and the trailer as one stream of bytes,
one byte on every ``usb_clk`` edge at which the bridge takes one (section Host
interface). A trace read therefore runs at 60 MB/s at most, four bytes a word
at 16.67 ns a byte, and reading all 8,388,608 words of the SDRAM takes
33,554,432 bytes x 16.67 ns = 0.56 s at least. Each stretch of ``usb_txe_n``
high costs the stream its own length and one or two edges more. Within the
stretch limits of the section Command time, a word can take 32 cycles
(533.3 ns), when every stretch lasts 6 cycles and every low run 2, because
such a stretch and its low run move one byte. The reference model holds the
bus for 533.3 ns a word and 5 us more for the command, the header and the
trailer.

An ``sdram`` or a ``usb`` reset during a trace read never lets a partly cleared
word or range through. Each side of the stream FIFO is cleared at once by its
own domain's reset and, through two flip-flops, on its own edges by the other
domain's reset, and it shows no word once it has seen an ``sdram`` reset. The
FIFO writes its RAM from a stage whose enable the write side's reset clears
within the cycle, so a word that the reset meets is written whole or not at
all. The read engine takes the first word and the count when it sees the
request, and starts no burst until four ``sdram_clk`` cycles later. If the stream FIFO's
write side has meanwhile been cleared by the ``usb`` reset, the engine drops
the range and reads nothing.

Status frames
-------------

Each port sends its DU one status frame for every strobe that the core takes,
including the first one after a core reset. The frame tells the DU which symbol
the receiver has started to send and what became of that port's sections since
the previous status frame. The four ports send at the same time on the local
125 MHz transmit clock (``tx_clk``).

The frame is an ordinary Ethernet II frame of 64 bytes, sent after seven
preamble bytes of ``0x55`` and the SFD ``0xD5``. At least 12 idle bytes
separate two frames. ``TX_CTL`` carries ``TX_EN`` on both edges, since the
transmitter never signals an error.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - Destination address
     - ``FF:FF:FF:FF:FF:FF``
   * - 6 to 11
     - Source address
     - ``UNIT_ADDRESS``
   * - 12 to 13
     - Ethertype
     - ``88B5``
   * - 14
     - Version and type
     - ``0x21``, version 2 and type 1 (status). Section frames carry version
       1, so a DU tells them apart by this byte.
   * - 15
     - Status sequence
     - Counts the strobes taken since the core reset, modulo 256, starting
       at 0. A frame lost in a ``tx`` reset leaves a gap.
   * - 16 to 17
     - Port
     - Port number, 0 to 3
   * - 18 to 19
     - Symbol
     - Symbol number whose readout the strobe starts, as in its symbol header
   * - 20
     - Strobe sequence count
     - As in the symbol header
   * - 21
     - Reserved
     - 0
   * - 22 to 23
     - Accepted
     - Sections of this port accepted
   * - 24 to 25
     - Late
     - Sections of this port dropped as late
   * - 26 to 27
     - Early
     - Sections of this port dropped as early
   * - 28 to 29
     - Refused
     - Sections of this port refused as not accepting
   * - 30 to 31
     - Malformed
     - Sections and frames of this port dropped as malformed, codes 1 to 11
   * - 32 to 59
     - Padding
     - 0
   * - 60 to 63
     - FCS
     - IEEE 802.3 CRC-32 of bytes 0 to 59

The five counts cover the header checks from the previous taken strobe, or
from the end of the core reset, up to this one, and saturate at 65,535. They
cover the same interval as the symbol record of the trace.

The core takes the counts and the symbol number at the strobe and hands them to
``tx_clk`` with a request and acknowledge handshake. A frame takes 0.67 us on
the wire, far less than the minimum strobe interval, so a frame always ends
before the next one is requested.

The transmit side keeps each snapshot in a stage for eight ``tx_clk`` cycles
(64 ns) before it queues the frame. It drops the snapshot if the core reset
state, which reaches ``tx_clk`` through two flip-flops, falls in that time, so
a snapshot that a core reset meets as it is taken never goes out with some
fields cleared (section Reset crossings). The reset can reach the core state
up to one core cycle (20 ns) after the first field, and the synchronizer adds
up to three ``tx_clk`` cycles (24 ns), one of them for metastability. The
stage starts at least two cycles after the snapshot is taken, because the
request also crosses through two flip-flops, so it covers reset routes up to
48 ns apart. A core reset that asserts less than 100 ns after the core takes
the snapshot can drop the frame of that strobe, and the frame is then not sent
at all.

PHY management
--------------

One MDC and MDIO bus serves the four PHYs, each at the address that its board
strapping gives. ``MDIO_COMMAND`` starts one clause 22 frame of IEEE 802.3,
and ``MDIO_STATUS`` shows when it has ended and what a read returned.

MDC runs at ``core_clk`` divided by 24 (2.08 MHz, 480 ns period, high and low
for 240 ns each), only while a frame is sent, and is low otherwise. The master
changes MDIO on the falling edge of MDC, 240 ns before the rising edge at which
the PHY samples it, and samples the PHY's read data on the rising edge of MDC.
A PHY drives its data 0 to 300 ns after the rising edge, so the sample sees the
bit that the PHY put out one MDC period earlier, stable for at least 180 ns.

A frame is 32 preamble bits of 1, the start code 01, the op code (10 read, 01
write), five bits of PHY address, five bits of register address, the
turnaround and 16 data bits, most significant bit first. On a write the master
drives the turnaround as 10. On a read it releases MDIO from the turnaround on,
and the PHY drives 0 in the second turnaround bit and then the data. MDIO is
released whenever the master does not drive it, and the board pulls it up. One
frame takes 64 MDC periods (30.7 us).

``PHY_CONTROL`` bit 0 holds ``phy_rst_n`` low while it is set. The board reset
also holds it low. A core reset clears the bit, cuts a frame in progress,
releases MDIO and stops MDC low.

Host interface
--------------

A USB bridge chip of the FT232H or FT2232H kind, in synchronous FIFO mode,
joins the host to the register bus and the SDRAM. It drives ``usb_clkout``
(60 MHz), and every other bus signal is sampled and driven on the rising edge
of that clock in the ``usb`` domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Use
   * - ``usb_data[7:0]``
     - In and out
     - Data byte
   * - ``usb_rxf_n``
     - In
     - Low while the bridge holds a byte from the host
   * - ``usb_txe_n``
     - In
     - Low while the bridge can take a byte for the host
   * - ``usb_oe_n``
     - Out
     - Low to make the bridge drive ``usb_data``
   * - ``usb_rd_n``
     - Out
     - Low to read
   * - ``usb_wr_n``
     - Out
     - Low to write

A byte moves from the bridge on every rising edge at which ``usb_rxf_n``,
``usb_oe_n`` and ``usb_rd_n`` are all low. ``usb_oe_n`` goes low at least one
cycle before ``usb_rd_n``. A byte moves to the bridge on every rising edge at
which ``usb_txe_n`` and ``usb_wr_n`` are both low. The device drives
``usb_data`` only while ``usb_oe_n`` is high, and leaves one cycle with neither
``usb_oe_n`` nor ``usb_wr_n`` low whenever it turns the bus round.

Every bus signal leaves from an I/O output register and enters through an I/O
input register, so the device learns whether a byte moved two edges after it
presented the byte. It does not wait for that. While it has bytes to send it
holds ``usb_wr_n`` low and presents the next byte at every edge, and a byte
that the bridge refused (``usb_txe_n`` high at its edge) is presented again,
followed by the bytes after it. The byte behind a refused one is already on
the pins when the refusal becomes known, so the device relies on this
property of the bridge, which is *assumed* for an FT232H-style part: once
``usb_txe_n`` is high at a rising edge, it stays high at the next rising edge
as well. To keep that property sufficient, the device presents a byte right
behind another only when ``usb_txe_n`` was low at the edge before the other
byte, and otherwise leaves one edge with ``usb_wr_n`` high. The bytes then
move in order, each exactly once, at one byte on every edge at which
``usb_txe_n`` stays low.

A bridge that takes a byte while an earlier one is still refused breaks that
order. The device detects it as a byte moving that is not the first one still
owed, sets bit 9 of ``STATUS``, which only a board reset clears, and sets bit 1
of the stream status in the trailer of a trace read that was streaming.

Commands
~~~~~~~~

The host sends commands of eight bytes, most significant byte first in every
field. A zero byte where a command would start is skipped, so you can pad with
zero bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Read register
     - Write register
     - Read trace
   * - 0
     - ``0xA1``
     - ``0xA2``
     - ``0xA3``
   * - 1
     - Tag
     - Tag
     - Tag
   * - 2
     - Address bits 15:8
     - Address bits 15:8
     - First SDRAM word, bits 23:16
   * - 3
     - Address bits 7:0
     - Address bits 7:0
     - First SDRAM word, bits 15:8
   * - 4
     - Any value
     - Data bits 31:24
     - First SDRAM word, bits 7:0
   * - 5 to 7
     - Any value
     - Data bits 23:0
     - Number of words, 24 bits

Every command gets one response header of eight bytes, in the order of the
commands. The device executes one command at a time.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Command byte plus ``0x10`` (``0xB1``, ``0xB2``, ``0xB3``), or ``0xB0``
       for an unknown command
   * - 1
     - Tag of the command
   * - 2
     - Status
   * - 3
     - 0, or the unknown command byte
   * - 4 to 7
     - Read data, the number of words that follow for a trace read, or 0

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - The domain that serves the command is in reset: ``core`` for register
       commands, ``sdram`` for trace reads (also until the SDRAM is
       initialized)
   * - 2
     - Unknown command byte. The eight bytes are consumed.
   * - 3
     - Trace range beyond word 8,388,608. No words follow.

The response to a register command is ready to send within 32 ``usb_clk``
cycles of the command's last byte, whether the core is running or in reset, so
it never waits for a domain to leave reset. Only ``usb_txe_n`` can hold it
back. A read of an
unused address returns 0, and a write to an unused or read-only address is
ignored, both with status 0.

A trace read with status 0 is followed by the words, most significant byte
first, and then by four trailer bytes: ``0xBF``, the tag, the stream status and
0. Bit 0 of the stream status is set when the ``sdram`` domain was reset during
the stream and the remaining words were sent as zero. Bit 1 is set when the
bridge took a byte out of order during the stream (section Host interface). You can read the trace while a capture runs.
Words below ``TRACE_WORDS`` are final.

Command time
~~~~~~~~~~~~

A register command holds the bus from the time the host hands its first byte
to the bridge until the bridge takes the last byte of the response. The
longest such time is the command time, 120 ``usb_clk`` cycles (2.00 us). The
reference model refuses a case whose host commands come closer together than
that, and the top-level testbench fails every register command that takes
longer.

The figure holds for a bridge that keeps ``usb_rxf_n`` or ``usb_txe_n`` high
for at most 6 cycles at a time and then low for at least 2 cycles
(*assumed*, the limits of the testbench's bridge model). A real bridge holds
``usb_txe_n`` high for as long as the host leaves its buffer full, and the
command takes that much longer. The 2 low cycles are needed because the
device asks for the last command byte only at every second edge, and during
a stretch of ``usb_txe_n`` it presents the refused byte again only at every
second edge. With single low cycles between stretches, every one of those
edges could fall inside a stretch, and the time would have no bound.

.. list-table::
   :header-rows: 1
   :widths: 18 11 8 63

   * - Leg
     - Without stretches
     - Worst
     - Steps
   * - Hand-over
     - 1
     - 1
     - The bridge offers the first byte from the first edge after the host
       hands it over
   * - Turnaround
     - 3
     - 3
     - A command handed over on the edge that takes the last byte of the
       previous response finds the device still sending. The device sees that
       byte move one edge later, opens the bus and drives ``usb_oe_n`` and then
       ``usb_rd_n`` low, so the first byte moves 3 edges later than on an idle
       bus
   * - Command bytes
     - 8
     - 32
     - ``usb_rd_n`` stays low while the device waits for a command, so a
       byte moves at every edge with ``usb_rxf_n`` low. Every low run after a
       stretch moves two bytes, or the last one, so at most four stretches of
       6 cycles fall within the eight bytes
   * - Decode and request
     - 4
     - 4
     - After the edge of the last byte, the byte is counted, the command
       decoded and the request issued, and the flip-flop that samples the
       issue sets the request toggle
   * - Crossing to ``core_clk`` and back
     - 14
     - 14
     - At most 11 ``core_clk`` cycles (220 ns) from the request toggle to the
       acknowledge toggle: the first synchronizer edge (up to one cycle),
       the second synchronizer flip-flop, the start of the access,
       ``reg_ready`` (one cycle, two for a counter), one cycle to see it,
       four settling cycles (section Reset of one domain alone) and the
       acknowledge. With up to one ``usb_clk`` cycle to the first edge that
       samples the acknowledge, that edge comes at most 236.7 ns, so 14
       cycles, after the request toggle
   * - Response start
     - 4
     - 4
     - The second synchronizer flip-flop of the acknowledge, the response
       loaded, ``usb_wr_n`` driven low, and the edge of the first attempt
   * - Response bytes
     - 7
     - 62
     - A byte follows another on the next edge only when ``usb_txe_n`` was
       low at the edge before the other (section Host interface). After a
       stretch the first low edge takes a byte and the second carries none, so
       a stretch of 6 cycles and 2 low cycles move one byte. The first byte
       moves at most 6 cycles after the first attempt and each later byte at
       most 8 cycles after the one before
   * - Total
     - 41
     - 120
     - 2.00 us at 60 MHz

Decode and request, the crossing and the response start give 22 cycles from
the last command byte to the first attempt, within the 32 cycles of the
section Commands. Each zero byte of padding ahead of a command adds at most 7
cycles, one stretch and its own edge.

A search over every stretch pattern within these limits, with the device
stepped edge by edge as the RTL has it, gives the same worst case: 117 cycles
on an idle bus and 120 right behind another command, with every leg as in the
table. Replayed on the RTL, the longest path takes exactly 120 cycles.

Registers
---------

The register bus is 32 bits wide with byte addresses, in ``core_clk``. An
address that is not a multiple of four is unused. Every
register resets with the core, except ``TRACE_STATUS`` and ``TRACE_WORDS``,
which show state kept in ``sdram_clk``, and ``LANE_STATUS`` and the trim
codes, which show state kept in ``lvds_sclk`` (section Lane trim).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x444C5258
     - Identifies the design
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000080 or 0x00000088
     - Blocks per layer
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000000F
     - Bits 3:0 enable ports 0 to 3
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - Bits 3:0 port not lost (up or joined), bit 8 grid store ready, bit 9
       the USB bridge took a byte out of order (section Host interface)
   * - 0x010
     - ``T_GUARD``
     - RW
     - 1,000
     - Cutoff guard in core cycles, held within 1,000 to 1,700
   * - 0x014
     - ``SYMBOL_NEXT``
     - RW
     - 0
     - Symbol number of the next honoured strobe, 0 to 279. A write is
       ignored when it is 280 or more, or while symbols run (section Buffers
       and symbols).
   * - 0x018
     - ``UNIT_ADDRESS_HIGH``
     - RW
     - 0x0000_0244
     - Bytes 0 and 1 of the unit address
   * - 0x01C
     - ``UNIT_ADDRESS_LOW``
     - RW
     - 0x4C52_5800
     - Bytes 2 to 5 of the unit address
   * - 0x020
     - ``DOMAIN_RESET``
     - WO, reads 0
     - 0
     - Writing 1 to a bit resets one domain for 64 core cycles, starting 17
       cycles after the write: bits 3:0 ``rx[p]``, bit 4 ``tx``, bit 5
       ``lvds``, bit 6 ``sdram``, bit 8 ``core``. Bit 7 has no use.
   * - 0x024
     - ``TRACE_CONTROL``
     - RW
     - 0
     - Bit 0 capture enable, bits 5:4 traced port
   * - 0x028
     - ``TRACE_STATUS``
     - RO
     - 
     - Bit 0 capture running, bit 1 SDRAM full, bit 2 SDRAM ready
   * - 0x02C
     - ``TRACE_WORDS``
     - RO
     - 0
     - Words of the current or last capture in the SDRAM
   * - 0x030
     - ``MDIO_COMMAND``
     - RW
     - 0
     - A write starts one management frame, unless a frame is running, which
       ignores the write. Bit 28 read (1) or write (0), bits 25:21 PHY
       address, bits 20:16 register address, bits 15:0 write data. Reads the
       last command that started a frame.
   * - 0x034
     - ``MDIO_STATUS``
     - RO
     - 0
     - Bit 31 busy, bit 30 read data valid (set when a read frame ends,
       cleared when a frame starts), bits 15:0 the data of the last read
   * - 0x038
     - ``PHY_CONTROL``
     - RW
     - 0
     - Bit 0 holds ``phy_rst_n`` low
   * - 0x03C
     - ``OUTPUT_MODE``
     - RW
     - 0
     - Bits 1:0 the output mode that the framer must apply (section Output
       modes)
   * - 0x040 + 16p + 4L
     - ``GAIN[p][L]``
     - RW
     - 0x4000_0000
     - Bits 31:16 ``gi``, bits 15:0 ``gq``
   * - 0x080
     - ``LANE_STATUS``
     - RO
     - 
     - Bits 1:0 the output mode that the framer has applied, bit 4 every pair
       settled at the code in ``TRIM``, bit 5 a pair has moved since the
       board reset
   * - 0x0C0 + 4i
     - ``TRIM[i]``, i = 0 to 13
     - RW
     - 0x0040_0040 after a board reset
     - Bits 6:0 the code that pair ``i`` must reach, bits 22:16 the code that
       it has reached (read only). A write of 128 or more is ignored.
       A core reset loads bits 6:0 with the code that the pair holds or is
       moving to (section Lane trim).
   * - 0x100 + 4i
     - ``PHASE[i]``, i = 0 to 27
     - RW
     - 0x4000_0000
     - Bits 31:16 ``c``, bits 15:0 ``d``
   * - 0x200 + 128p + 4j
     - Port counters
     - RO
     - 0
     - See below
   * - 0x400 + 4j
     - Global counters
     - RO
     - 0
     - See below

The registers at 0x020 to 0x02C and the global counters 6 and 7 serve the
domain resets and the trace, and those at 0x030 to 0x038 the PHY management.

Counters are 32 bits, saturate at the top and clear with the core reset. They
are kept in a memory that collects events in the background, so a read can
miss the events of the last 256 core cycles. Read a counter at least 256 cycles
(5.12 us) after the last event that you want it to include.

.. list-table::
   :header-rows: 1

   * - Port counter ``j``
     - Name
     - Counts
   * - 0
     - ``FRAMES_GOOD``
     - Frames committed to the speed bridge
   * - 1
     - ``FRAMES_DROPPED``
     - Frames dropped by the MAC (FCS, ``RX_ER``, address, Ethertype, length,
       port disabled)
   * - 2
     - ``FRAMES_OVERFLOW``
     - Frames that pass every MAC check and are dropped because the speed
       bridge had no room
   * - 3
     - ``SEQUENCE_GAPS``
     - Frames whose sequence number is not one more than that of the
       previous frame that the parser read (the first frame after a core reset
       is not compared)
   * - 4
     - ``SECTIONS_ACCEPTED``
     -
   * - 5
     - ``SECTIONS_LATE``
     -
   * - 6
     - ``SECTIONS_EARLY``
     -
   * - 7
     - ``SECTIONS_NOT_ACCEPTING``
     - Sections refused by the port state (lost or joined)
   * - 8
     - ``SECTIONS_MALFORMED``
     - Codes 1 to 11 together
   * - 9
     - ``OVERLAPS``
     - Writes that meet a stored word of equal rank
   * - 10
     - ``LINK_LOSSES``
     -
   * - 11
     - ``RES_WRITTEN``
     - REs of accepted sections sent to the grid store, whether they win or
       not
   * - 11 + code
     - ``MALFORMED[code]``
     - Code 1 to 11, one counter per reason

.. list-table::
   :header-rows: 1

   * - Global counter ``j``
     - Name
     - Counts
   * - 0
     - ``STROBES_HONOURED``
     - Honoured strobes that the core sees while out of reset, taken or not
   * - 1
     - ``STROBE_IGNORED``
     - Edges inside the minimum interval, and strobes that the core does not
       take because they come too soon after an lvds reset
   * - 2
     - ``STROBE_DURING_CLEAR``
     - Strobes seen while the grid store is cleared after a core reset
   * - 3
     - ``FRAMER_MISS``
     - Honoured strobes for which the framer sends idle
   * - 4
     - ``STORE_OVERRUN``
     - Writes that reach a buffer under readout
   * - 5
     - ``SYMBOLS_SENT``
     - Symbols sent whole in normal mode. A symbol that an ``lvds`` reset cuts
       is not counted.
   * - 6
     - ``TRACE_RECORDS``
     - Trace records written into the capture FIFO
   * - 7
     - ``TRACE_DROPPED``
     - Trace records dropped because the capture FIFO had no room
   * - 8
     - ``OUTPUT_FIFO_OVERFLOW``
     - Words the readout could not write into the output FIFO. Never
       nonzero in a design that meets its rates.
   * - 9
     - ``STROBES_NOT_NORMAL``
     - Honoured strobes whose symbol the framer discards because the applied
       output mode is not normal

Clock and reset plan
--------------------

The oscillator pin (``clk125_osc``, U16) is the dedicated input of the
lower-right PLL. The PLL divides it by 5 and, with CLKOP as its feedback,
runs its VCO at 600 MHz, from which it makes the core, SDRAM and edge clocks.
Nine clocks reach the fabric through a global buffer each, and the edge clock
of the LVDS banks has its own network. The pin and bank plan gives the global
network that each buffer takes in its section Floorplan.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Distribution
   * - ``rx_clk[p]``
     - 125 MHz
     - Pin ``rgmii_rxc[p]`` (a ``PCLKT`` pin), from the DU's own oscillator
       within 100 ppm
     - Global buffer
   * - ``tx_clk`` (net ``osc_clk``)
     - 125 MHz
     - Pin ``clk125_osc``, the local oscillator
     - Global buffer, reached over general routing, because U16 is a PLL input
       and not a ``PCLK`` pin
   * - ``core_clk``
     - 50 MHz
     - PLL CLKOS2, VCO divided by 12
     - Global buffer
   * - ``sdram_clk`` (net ``sdram_clk_pll``)
     - 100 MHz
     - PLL CLKOS, VCO divided by 6
     - Global buffer. The pin ``sdram_clk`` leaves inverted from an ODDRX1F.
   * - ``lvds_eclk``
     - 300 MHz
     - PLL CLKOP, VCO divided by 2, through ECLKBRIDGECS and ECLKSYNCB
     - Edge clock buffers of banks 2 and 3, no global buffer
   * - ``lvds_sclk``
     - 150 MHz
     - CLKDIVF, ``lvds_eclk`` divided by 2
     - Global buffer
   * - ``usb_clk``
     - 60 MHz
     - Pin ``usb_clkout`` (``PCLKT0_0``), CLKOUT of the USB FIFO bridge
     - Global buffer

``tx_clk`` clocks the RGMII transmit side and also the logic that must run
without the PLL: the filter of the board reset, the synchronizer of the PLL
lock, the LVDS clock sequencer and the monitor of ``usb_clkout``.

Every domain has its own reset, asserted asynchronously and released on its
own clock through two flip-flops. The MAC of each receive port is the
exception: its own reset and the loss of its port clear it on ``rx_clk``
edges (section Reset crossings). The board reset pin resets every domain and
the crossing flags (power-on reset).

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset by
     - Released through
   * - ``rx[p]``, the MAC and the working write pointer of the speed bridge
     - Asynchronously a core reset, which the board reset and a loss of PLL
       lock also make. On ``rx_clk[p]`` edges ``DOMAIN_RESET`` bit ``p`` and
       the loss of port ``p`` (held while it is lost).
     - Two flip-flops on ``rx_clk[p]``
   * - ``rx[p]``, the committed pointers of the speed bridge, the
       configuration copy, the clock toggle and the status sampler
     - A core reset only, which the board reset and a loss of PLL lock also
       make
     - Two flip-flops on ``rx_clk[p]``
   * - ``tx``
     - Board reset, ``DOMAIN_RESET`` bit 4
     - Two flip-flops on ``tx_clk``
   * - ``core``
     - Board reset, loss of PLL lock, ``DOMAIN_RESET`` bit 8
     - Two flip-flops on ``core_clk``, then two local stages in each unit
   * - ``lvds``
     - Board reset, loss of PLL lock, ``DOMAIN_RESET`` bit 5
     - The clock sequence of section LVDS clocks, two flip-flops on
       ``lvds_sclk`` and two local stages in each unit
   * - ``sdram``
     - Board reset, loss of PLL lock, ``DOMAIN_RESET`` bit 6
     - Two flip-flops on ``sdram_clk``
   * - ``usb``
     - Board reset, loss of ``usb_clkout`` (held while it is missing)
     - The clock monitor, then two flip-flops on ``usb_clk``
   * - Oscillator logic (reset filter, PLL lock synchronizer, LVDS clock
       sequencer, ``usb_clkout`` monitor)
     - Board reset only
     - The filter, once ``rst_btn_n`` has been high for 65,536 ``tx_clk``
       cycles behind two flip-flops

After a board reset the ``tx`` domain leaves reset first, because it needs
only the oscillator. The ``rx``, ``core`` and ``sdram`` domains follow once the
PLL lock has passed its synchronizer, the ``lvds`` domain once the clock
sequence has run, and the ``usb`` domain once the monitor has seen
``usb_clkout`` run. A loss of PLL lock resets the PLL's domains and the
receive sides, but not ``tx`` or ``usb``.

A write to ``DOMAIN_RESET`` raises the reset request of each domain whose bit
is set 17 core cycles after the write is on the register bus, and holds it for
64 core cycles (1.28 us). Each domain then releases as the table gives. The
write always gets status 0, also when it resets the core, because the core
acknowledges the access 6 cycles after it, well before the pulse. A
``DOMAIN_RESET`` write that reaches the register bus within 80 core cycles of
an accepted one, before that pulse has ended, is ignored and also gets status
0. This holds for a write of zero too, which resets nothing. Bits 7 and 31:9
have no effect. The pulse generator is reset by the board only, so a core
reset that it makes does not cut it short.

The ``usb`` domain has no bit, because a write that reset it would lose its own
response. On the board it is reset alone when the bridge chip stops
``usb_clkout``, which the FT232H does while the USB bus is suspended and while
its own ``RESET#`` is held (section Loss of the USB clock).

Each unit of the core (each receive port's core side, parser, gain table and
decompressor, the merge store, the phase table, the output path's core side,
the status transmitter, the MDIO master, the trace capture, the trace store's
core side, the host bridge's register port and the register block) takes the
core reset through two local stages of its own on ``core_clk``, like the
``lvds`` logic (section LVDS clocks). Every unit therefore leaves reset in the
same cycle, two ``core_clk`` cycles after the core synchronizer, and no single
net carries the release to the 8,000 reset inputs of the domain. A register
access or a frame in the first cycle after a core reset means the first cycle
after that release.

Loss of the USB clock
~~~~~~~~~~~~~~~~~~~~~

A flip-flop in the ``usb`` domain toggles on every second edge of ``usb_clk``,
and the oscillator domain samples it through two flip-flops
(``dlrx_clock_monitor``). When it has not changed for 16 oscillator cycles
(128 ns), the clock counts as lost, and the ``usb`` reset is asserted at once,
without a clock. The clock counts as running again after four changes in a
row, each within 16 cycles of the last, and the ``usb`` domain is then released
through its own two flip-flops. The monitor starts lost, so after a board reset
the ``usb`` domain also waits for the clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Detection time
     - At most 0.18 us after the last rising edge of ``usb_clkout``
     - The last toggle change (up to one 16.7 ns period before that edge), two
       synchronizer stages (up to 16 ns) and 18 oscillator cycles (144 ns)
   * - Release
     - At most 0.2 us after ``usb_clkout`` starts again
     - Half a period to the first edge and seven more to the fourth change
       (125 ns), the synchronizer and one cycle (24 ns), and two ``usb_clk``
       edges (33 ns)
   * - Pause that is not a loss
     - Up to 50 ns
     - A change at least every 83 ns, against 128 ns
   * - Clock that is never lost
     - Periods within 10% of 16.7 ns
     - A change at least every 37 ns

A host that wants the bus logic of the device in its reset state can therefore
suspend the bridge or hold its ``RESET#``. Commands in flight are lost, and the
host must drop any partial response, as section Reset of one domain alone
states.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The table
gives, for a reset of each domain while the others run, what it clears, how the
ports of that logic behave meanwhile, and what the first access after the
release sees.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - While it is asserted
     - After the release
   * - ``rx[p]``
     - The MAC and the working write pointer of the speed bridge. The
       committed pointers and the frames behind them stay.
     - Frames that arrive are not seen and not counted. The bridge takes no
       byte. The core side goes on reading the committed frames. The port
       state does not change. The MAC clears on ``rx_clk`` edges, two or three
       cycles after the reset asserts, so a frame that ends in those cycles is
       committed whole.
     - The working pointer is reloaded from the committed one, and the MAC
       takes the first frame whose preamble begins after the release.
   * - ``tx``
     - The transmit side
     - ``TX_CTL`` is low and ``TXD`` zero, with ``TXC`` running.
     - The transmit side stays idle.
   * - ``core``
     - Every register, counter, parser, queue and bank pipeline, the port
       states (to Up), both sides of every speed bridge and of the capture
       FIFO, and both sides of the output FIFO, the read side with the
       framer's landing and head registers on ``lvds_sclk`` edges (section
       Reset crossings)
     - The speed bridges take no frame and the core reads none. The output
       and capture FIFOs take no word. Register commands get status 1.
       Strobes are not taken or counted. A symbol that the framer is sending
       stops when the read side clears, and the next symbol header counts it
       as missed. A capture that is running or still draining stops without
       the full bit, and the SDRAM then holds its words from word 0 up to
       ``TRACE_WORDS``, which can end inside a record.
     - A register read in the first cycle returns the reset value. The
       receive sides take the configuration within a few cycles, and a frame
       that they check before that is dropped. The grid store is cleared
       within 512 cycles, and ``STATUS`` bit 8 then rises.
       Strobes seen during the clear are counted in ``STROBE_DURING_CLEAR``,
       and the first symbol after it is empty or missed. ``OUTPUT_MODE`` reads
       0 and is sent to the framer, and each ``TRIM[i]`` reads the code that
       pair ``i`` holds or is moving to. An access to ``OUTPUT_MODE``,
       ``TRIM`` or ``LANE_STATUS`` waits until the core has taken the codes
       from the ``lvds`` domain, at most 24 core cycles after the release,
       or after the ``lvds`` domain leaves reset if it is in reset too.
   * - ``lvds``
     - The strobe decision and its interval count, the framer, the miss count
       of the symbol header, both sides of the output FIFO, the write side on
       ``core_clk`` edges (section Reset crossings), and the LVDS output cells
       through the clock sequence below. The strobe toggle and sequence count
       keep their values.
     - The strobe is not sampled and the lanes are stopped. The output FIFO
       takes no word, so the readout discards its words and goes on reading
       and clearing the store.
     - The lanes send idle words from the second cycle. The first edge is
       honoured, subject to the core's minimum interval. The first symbol sent
       is the first that the core reads out in full after the release. The
       framer applies idle mode, then the mode of ``OUTPUT_MODE`` under the
       rules of section Output modes. No pair moves during the reset, and
       the first ``TRIM`` read after it returns the codes held before it.
   * - ``sdram``
     - The SDRAM controller, the SDRAM contents, ``TRACE_WORDS``, both sides
       of the capture FIFO and of the trace stream FIFO
     - ``sdram_cke`` is low, the command is NOP and ``sdram_dq`` is released.
       Trace records are dropped and counted. ``TRACE_WORDS`` and
       ``TRACE_STATUS`` bits 0 and 2 read 0 within four core cycles, with no
       word count between that the store did not count.
       Trace reads get status 1, and a stream in progress sends its remaining
       words as zero, with stream status 1.
     - The SDRAM is initialized (about 200 us), and ``TRACE_STATUS`` bit 2
       then rises. An enabled capture restarts at word 0 with the next record.
   * - ``usb``
     - The bus logic, the command being received, every response not yet
       sent, both sides of the trace stream FIFO and the trace read request
     - ``usb_oe_n``, ``usb_rd_n`` and ``usb_wr_n`` are high and ``usb_data``
       is released, also after ``usb_clkout`` runs again and until the
       release. A register access in flight completes in the core, and its
       response is lost.
     - The first byte read is taken as the start of a command, once any
       register access in flight has completed. A byte that the bridge
       offers at the release is read at once, with ``usb_oe_n`` low a cycle
       ahead of ``usb_rd_n``.

A command in flight when the core reset starts gets either its normal response
or status 1. A command issued within four ``usb_clk`` cycles after the core
leaves reset can still get status 1, because the ``usb`` domain sees the
release through two flip-flops. After that it is served.

The register port runs on the board reset. It answers five core cycles after
it captures the read data, and with status 1 if the core reset state, which it
takes through two flip-flops, has fallen by then. A read that a core reset
clears as it is captured therefore gets status 1, never a partly cleared
value. The five cycles cover reset routes to the register block and to the
core state up to two core cycles (40 ns) apart, with a cycle lost to
metastability in the synchronizer.

What survives a reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Cleared by
   * - Strobe toggle and sequence count, the event counts from ``lvds_sclk``
       to ``core_clk``, the handshake flags between ``usb_clk`` and
       ``core_clk``
     - Board reset only. The receiving side takes the current value when it
       leaves reset, so a reset on either side never makes an event.
   * - Committed write pointers of a speed bridge, its frame event counts,
       the configuration handshake and the receive side's copy of the
       configuration, the clock toggle and the status sampler of a port
     - Core or board reset, on both sides together
   * - Registers and counters in ``core_clk``
     - Core or board reset
   * - SDRAM contents and ``TRACE_WORDS``
     - ``sdram`` or board reset
   * - Miss count of the symbol header, the applied output mode
     - ``lvds`` or board reset
   * - Codes that the delay cells hold and their copy of the mode and codes
       written, the moved flag (``LANE_STATUS`` bit 5)
     - Board reset only. A core reset loads ``TRIM`` from them, so no pair
       moves.
   * - Reset pulse generator of ``DOMAIN_RESET``, the LVDS clock sequencer and
       the monitor of ``usb_clkout``
     - Board reset only
   * - USB order fault (``STATUS`` bit 9) in ``usb_clk``
     - Board reset only. Its copy in ``core_clk`` reads 0 during a core reset.

LVDS clocks
~~~~~~~~~~~

The ``lvds`` domain runs on ``lvds_sclk``, the output of CLKDIVF, which divides
``lvds_eclk`` by two. The strobe sampler, the framer and the read side of the
output FIFO are clocked by ``lvds_sclk`` itself. Every ODDRX2F receives
``lvds_eclk`` at ECLK and the same ``lvds_sclk`` at SCLK, and its inputs D0 to
D3 come from flip-flops on ``lvds_sclk``, with D0 sent first. No crossing lies
between the framer and the pins, and every lane has the same word phase
because one CLKDIVF serves all of them.

The phase of ``lvds_sclk`` against ``lvds_eclk`` is set again after every
board reset, loss of PLL lock or ``lvds`` reset by a sequencer on ``tx_clk``,
which runs without the PLL and while the edge clock is stopped. It sees the
``lvds`` reset request through two flip-flops, and each of its waits is 9
oscillator cycles (72 ns), a count to 8 and the cycle of the step. The
``lvds`` reset itself is asserted through one flip-flop on the oscillator,
at the first edge after the request and two edges before the edge clock
stops. After a board reset the sequencer starts at step 2 and waits
there for the PLL lock.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Then wait
   * - 1
     - STOP of ECLKSYNCB high. ``lvds_eclk`` and ``lvds_sclk`` stop.
     - 9 oscillator cycles
   * - 2
     - RST of CLKDIVF and of every ODDRX2F high
     - Until 9 oscillator cycles after the last cycle in which the sequencer
       sees the reset request or the PLL unlocked
   * - 3
     - RST of CLKDIVF and of every ODDRX2F low, with the clocks still stopped
     - 9 oscillator cycles
   * - 4
     - STOP low. The clocks start with the divider and every cell in the same
       phase.
     - 9 oscillator cycles
   * - 5
     - The request to the ``lvds`` reset synchronizer ends. The ``lvds`` logic
       leaves reset on the fourth ``lvds_sclk`` edge after it, through the two
       flip-flops of its synchronizer and two local stages beside the logic.
     -

An ``lvds`` reset from ``DOMAIN_RESET`` therefore lasts about 0.25 us longer
than its 64-cycle pulse: 8 to 16 ns in the request synchronizer, 27
oscillator cycles in steps 2 to 4 and four ``lvds_sclk`` edges.

This follows the reset synchronization of the Lattice technical note "ECP5
and ECP5-5G High-Speed I/O Interface" for x2 gearing.

The local stages are there for timing. Each asserts with the raw reset request
and releases when the synchronized reset reaches its D input, so the
synchronizer can be placed anywhere and the release never drives the reset
inputs of the lvds logic across the device. The raw request releases the
stages two ``lvds_sclk`` cycles before the synchronized reset can rise, so
they never see both change together.

Clock gate and divider cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core gates and divides clocks only through two cells of its own, so that
the chip and the FPGA build share the RTL. Lint and simulation use the chip
models, and synthesis reads the FPGA maps in their place.

.. list-table::
   :header-rows: 1

   * - Cell
     - Chip model
     - FPGA map
   * - ``dlrx_clock_gate``
     - A latch that is transparent while ``clk`` is low holds ``enable``.
       ``gated_clk`` is ``clk`` and the latch, and ``gated_enable`` is 1.
     - ``gated_clk`` is ``clk``, and ``gated_enable`` is ``enable``, which
       becomes the clock enable of every flop under the gate.
   * - ``dlrx_clock_divider``
     - One flip-flop that toggles on every rising edge of ``clk_in``.
       ``reset`` is active high and clears it at once.
     - CLKDIVF with ``DIV`` ``"2.0"``

Logic under a gate is clocked by ``gated_clk`` and loads only while
``gated_enable`` is high, so both versions load in the same cycles. The trace
capture runs under a gate that is open only while a capture is enabled or
still running. ``lvds_sclk`` comes from the divider cell. Its reset holds the
output low, also while the edge clock is stopped, and the first rising edge of
``lvds_eclk`` after the release is the first rising edge of ``lvds_sclk``,
which is what the restart sequence above relies on.

Clock crossings
---------------

Every crossing below is asynchronous, including those between clocks of one
PLL. The bound is the largest routed delay allowed from the last source
flip-flop to the first destination flip-flop. For a Gray-coded count or a
qualified bus it is the shorter of the two clock periods, so that a value is
settled before it is used.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
     - Bound
   * - Frame FIFO committed write pointer
     - ``rx_clk[p]``, ``core_clk``
     - Gray code, two flip-flops. The data is written before the pointer
       moves past it.
     - 8 ns
   * - Frame FIFO read pointer
     - ``core_clk``, ``rx_clk[p]``
     - Gray code, two flip-flops
     - 8 ns
   * - Length FIFO write and read pointers
     - Both ways
     - Gray code, two flip-flops
     - 8 ns
   * - Frame events (good, dropped, overflow)
     - ``rx_clk[p]``, ``core_clk``
     - Two-bit Gray event count, two flip-flops
     - 8 ns
   * - Clock toggle (divide by 16) and link status
     - ``rx_clk[p]``, ``core_clk``
     - Two flip-flops on a slow single bit
     - 20 ns
   * - Configuration (``UNIT_ADDRESS``, port enable)
     - ``core_clk``, ``rx_clk[p]``
     - Request and acknowledge handshake. The bus is held while the request
       is open.
     - 8 ns
   * - Core reset
     - ``core_clk``, ``rx_clk[p]``
     - Asynchronous assertion, release through two flip-flops
     - 8 ns
   * - ``rx[p]`` reset and link-loss hold
     - ``core_clk``, ``rx_clk[p]``
     - Two flip-flops on each level. The MAC clears on ``rx_clk`` edges, so
       the bridge never samples it while a reset is clearing it.
     - 8 ns
   * - Strobe toggle and sequence count
     - ``lvds_sclk``, ``core_clk``
     - Toggle through two flip-flops. The count is held for at least 5,200
       sclk cycles and is read when the toggle has changed.
     - 6.67 ns
   * - Output FIFO pointers
     - Both ways
     - Gray code, three flip-flops
     - 6.67 ns
   * - Output FIFO clear
     - ``core_clk`` and ``lvds_sclk``, both
     - Each side's reset as a level through two flip-flops into the other
       side, which it clears on that side's edges (section Reset crossings)
     - One period of the destination
   * - Counter events (ignored, miss, sent, not normal)
     - ``lvds_sclk``, ``core_clk``
     - Gray-coded event count, two flip-flops
     - 6.67 ns
   * - Output mode and trim codes
     - ``core_clk``, ``lvds_sclk``
     - Request and acknowledge handshake. The mode and the fourteen codes are
       held together while the request is open, so a trim and a mode written
       in that order arrive in that order.
     - 6.67 ns
   * - Applied mode, reached codes, settled and moved flags
     - ``lvds_sclk``, ``core_clk``
     - Request and acknowledge handshake. The snapshot is held while the
       request is open.
     - 6.67 ns
   * - Strobe pin
     - Pin, ``lvds_sclk``
     - Two flip-flops
     - None, asynchronous input
   * - MDIO read data
     - Pin, ``core_clk``
     - Two flip-flops, read as the pin was at the rising edge of MDC
       (section PHY management)
     - None, asynchronous input
   * - Register commands and responses
     - ``usb_clk``, ``core_clk`` and back
     - Request and acknowledge handshake. The command and the response are
       held while their flag is open.
     - 16.7 ns
   * - Core reset state
     - ``core_clk``, ``usb_clk``
     - Two flip-flops on a single bit
     - 16.7 ns
   * - USB order fault
     - ``usb_clk``, ``core_clk``
     - Two flip-flops on a single sticky bit
     - 20 ns
   * - Capture FIFO pointers
     - ``core_clk``, ``sdram_clk`` and back
     - Two FIFOs of 2,048 words, even and odd words, each with Gray-coded
       pointers through three flip-flops
     - 10 ns
   * - Core reset state to the capture FIFO's read side
     - ``core_clk``, ``sdram_clk``
     - Two flip-flops on a single bit. It clears the read side on
       ``sdram_clk`` edges (section Capture and resets).
     - 10 ns
   * - ``sdram`` reset state
     - ``sdram_clk``, ``core_clk``
     - Two flip-flops on a single bit. It clears the capture FIFO's write side
       and the word count below on ``core_clk`` edges.
     - 20 ns
   * - Capture request
     - ``core_clk``, ``sdram_clk``
     - Level through two flip-flops, acknowledged by the running bit
     - 10 ns
   * - Capture word total and full flag
     - ``core_clk``, ``sdram_clk``
     - Qualified bus, set before the request falls, loaded when the falling
       request is seen and used later (section Capture and resets)
     - 10 ns
   * - ``TRACE_STATUS`` bits 0 to 2
     - ``sdram_clk``, ``core_clk``
     - Single bits through two flip-flops
     - 20 ns
   * - ``TRACE_WORDS``
     - ``sdram_clk``, ``core_clk``
     - 24-bit Gray-coded count through three flip-flops, stepping by one
     - 10 ns
   * - Trace read request
     - ``usb_clk``, ``sdram_clk``
     - Level through two flip-flops, held until the stream has ended or been
       cut
     - 10 ns
   * - Trace read first word and count
     - ``usb_clk``, ``sdram_clk``
     - Bus held while the request is high, loaded when the synchronized
       request is seen, and dropped if the ``usb`` reset shows before the
       first burst (section Trace reads)
     - 10 ns
   * - Read engine busy, SDRAM ready
     - ``sdram_clk``, ``usb_clk``
     - Single bits through two flip-flops
     - 16.7 ns
   * - Stream FIFO pointers
     - ``sdram_clk``, ``usb_clk`` and back
     - Gray code, three flip-flops
     - 10 ns
   * - ``sdram`` reset to the stream FIFO's read side
     - ``sdram_clk``, ``usb_clk``
     - Two flip-flops, which clear the read side on ``usb_clk`` edges
     - 16.7 ns
   * - ``usb`` reset to the stream FIFO's write side and the read engine
     - ``usb_clk``, ``sdram_clk``
     - Two flip-flops, which clear the write side on ``sdram_clk`` edges and
       stop the read engine
     - 10 ns
   * - ``DOMAIN_RESET`` pulses except ``rx[p]``, PLL lock, board reset, loss
       of ``usb_clkout``
     - Any, every domain
     - Asynchronous assertion, release through two flip-flops
     - One period of the destination
   * - Core reset state to the framer's side of the lane trim
     - ``core_clk``, ``lvds_sclk``
     - Two flip-flops on a single bit. A mode and codes wait eight sclk cycles
       and are dropped if the core reset shows meanwhile (section Lane trim).
     - 6.67 ns
   * - Toggle of the ``usb_clkout`` monitor
     - ``usb_clk``, ``tx_clk`` (oscillator)
     - Two flip-flops on a bit that changes every second ``usb_clk`` edge
     - 8 ns
   * - ``lvds`` reset request to the clock sequencer
     - ``core_clk``, ``tx_clk``
     - Two flip-flops on a level held for 64 core cycles
     - 8 ns
   * - Edge clock stop, divider and gearing cell reset
     - ``tx_clk``, ECLKSYNCB, CLKDIVF and the ODDRX2F cells
     - The resets change only while the edge clock is stopped, 9 oscillator
       cycles from any change of STOP (section LVDS clocks)
     - 8 ns
   * - Raw reset request into a local reset stage
     - Any, ``lvds_sclk`` or ``core_clk``
     - Asynchronous assertion. The stage releases from the synchronized reset
       on its D input.
     - Two periods of the destination
   * - Status frame snapshot (symbol, counts)
     - ``core_clk``, ``tx_clk``
     - Request and acknowledge handshake. The snapshot is held while the
       request is open.
     - 8 ns
   * - Core reset state to the status transmitter
     - ``core_clk``, ``tx_clk``
     - Two flip-flops on a single bit. A snapshot waits eight ``tx_clk``
       cycles and is dropped if the core reset shows meanwhile (section
       Status frames).
     - 8 ns

The RGMII inputs, the RGMII outputs, the SDRAM bus and the USB bus are
synchronous to their own interface clocks and are budgeted with the pins, not
as crossings.

Reset crossings
~~~~~~~~~~~~~~~

A reset that asserts between two clock edges clears its flip-flops one by one,
each through a route of its own. A flip-flop outside that reset that samples
them, on the same clock or another, can then take some bits cleared and others
not, and keep a value that neither the old nor the cleared state gives. Each
such path takes one of the forms below. The reset crossing check of the
interface document finds every such path in the synthesized design and gives
its form.

.. list-table::
   :header-rows: 1

   * - Form
     - Rule
     - Used by
   * - Clear on edges
     - The reset reaches the logic through two flip-flops of its clock and
       clears it synchronously. A bus that crosses into the cleared logic
       takes one flip-flop more than the clear, so a value that the reset
       splits arrives while the logic is cleared.
     - The MAC of each receive port (``rx[p]`` reset, link-loss hold), which
       therefore leaves no path into the speed bridge. The Gray pointers of
       the output, capture and stream FIFOs, and the words that each FIFO
       hands on through its block RAM (into the framer's landing and head
       registers, the trace store's SDRAM write data and the host bridge), on
       the other domain's reset. The trace word count into ``TRACE_WORDS`` on
       an ``sdram`` reset.
   * - Staged and dropped
     - The sample waits until the synchronized state of the reset has caught
       up with it, and is dropped if the reset shows.
     - The held mode and codes of the lane trim and their valid bit (eight
       sclk cycles), the status frame snapshot and its request (eight
       ``tx_clk`` cycles), the register port's answer (five core cycles,
       status 1 in place of the read data), the trace read range (four
       ``sdram_clk`` cycles), the capture word total and full flag (six
       ``sdram_clk`` cycles, section Capture and resets)
   * - One flip-flop
     - A single flag enters one flip-flop that the reset does not clear, and
       the logic behind takes only that flip-flop, so the reset can drop the
       flag but never split it.
     - The strobe toggle and count and the event counts of the ``lvds``
       domain, each behind a flip-flop of its own. Every two-flop
       synchronizer of a level or toggle, among them the handshakes of the
       lane trim, the register port, the capture and the trace reads, the
       trace status bits, the core state into the status transmitter's
       stage, and the reset states that clear the sides of the three FIFOs
       and the trace word count.
   * - Falls only
     - The sampled logic can only fall while its flip-flops clear, so a partly
       cleared value is one that the reset gives a cycle later.
     - The move gate of the lane trim, the status transmitter's busy flag
       into the acknowledge of its handshake
   * - Refreshed snapshot
     - A register snapshot that the next handshake takes whole again
     - ``LANE_STATUS`` while an ``lvds`` reset asserts
   * - Cut output
     - The reset cuts the traffic that the output cells are sending, and the
       far end sees a cut frame or symbol in any case.
     - RGMII transmit cells (``tx`` reset), LVDS output cells (``lvds`` reset)
   * - Not sampled
     - The destination takes the path only in a state that excludes the reset.
     - The ``DOMAIN_RESET`` generator, which loads a write only while it is
       idle and makes a core reset only while it runs
   * - Clock stopped
     - The reset asserts only while the destination's clock is stopped.
     - The loss of ``usb_clkout`` into the ``usb`` logic on the board reset

Each side of the output, capture and stream FIFOs takes its own domain's
reset at once and the other domain's reset through two flip-flops of its own
clock, so a reset of either domain clears both sides. The far side clears on
its own edges from the third or fourth edge after the reset asserts until the
second or third edge after it ends, and the logic that takes the side's words
or flags clears with it (the framer's landing and head registers, the trace
store's read parity, the host bridge's view of the stream). Each side also
stays cleared for two edges after its own release. The write side of the
capture FIFO takes the ``sdram`` reset from a flip-flop that the reset clears
at once and that sets on the first ``sdram_clk`` edge after the release, so
that side is cleared up to one ``sdram_clk`` cycle longer.

Each Gray pointer crosses through three flip-flops, so a pointer that the far
domain's reset splits reaches the pointer logic while the side is cleared. The
side in reset must not sample the far pointer again before the far side has
cleared it, so a reset of either domain must last at least four cycles of the
slower clock. A ``DOMAIN_RESET`` pulse lasts 64 core cycles, and a ``usb``
reset after a loss of ``usb_clkout`` ends only once the clock has run again
for at least seven cycles (section Loss of the USB clock).

A FIFO writes its RAM one cycle after it takes a word, from a stage whose
enable the write side's reset clears. A reset that asserts between two edges
can split the pointer or the data that the next edge loads into the stage, but
it clears the enable before the following edge, so a word is written whole at
its own address or not at all, and no unread word is overwritten.

Verification
------------

Checked results
~~~~~~~~~~~~~~~

The top-level testbench compares what it sees at the pins and registers with
the reference model.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - Every RE of every symbol
     - The model's value, and zero where the model has none
   * - Latency of every symbol
     - 760 sclk cycles (section Symbol timer)
   * - Symbol header
     - Sync, symbol number, sequence count, REs per layer and misses as the
       model gives them
   * - Words outside symbols
     - Idle
   * - Symbols sent as idle
     - Exactly those the model marks as missed
   * - Every counter at the end of a case
     - The model's value, read at least 256 core cycles after the last event
   * - Time of every register command through the USB pins
     - At most the command time, 120 ``usb_clk`` cycles (section Command
       time)
   * - ``STORE_OVERRUN``
     - 0 in every case
   * - Full-length rate runs (four ports at line rate at 6-bit BFP, 8-bit
       mu-law and short sections)
     - No late section and no ``FRAMES_OVERFLOW``
   * - Each domain reset alone in mid-traffic, and an access in the first
       cycle after its release
     - The outcome of the section Clock and reset plan
   * - Control outputs after reset in the four-state run
     - No unknown value

Some times are not fixed to the cycle: when a header is parsed, when a loss is
seen, when the receive side takes a new configuration and when a register
write lands. The model schedules every section at least 150 core cycles away
from a cutoff or a window edge, and keeps losses, rejoins, register writes and
resets at least as far from the events they could reorder.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - The same RE from two ports in one cycle
     - Both go to the same bank through two port queues, and the arbiter
       serves them in either order. The stored word is the larger, so the
       order is free.
   * - The same RE from two sections of one port
     - They pass one queue in order. The bank pipeline compares each with the
       newest in-flight write to the same buffer and address, so the larger
       word stays.
   * - ``OVERLAPS`` when a higher rank also writes the RE
     - A write of equal rank is counted only if it meets the equal word
       before the higher one arrives, so the count depends on the order. The
       model expects an exact count only where no higher rank writes the RE.
   * - The same RE for ``s + 1`` and ``s + 2`` back to back
     - Different buffers at the same bank address. The bypass matches buffer
       and address, so each buffer keeps its own maximum.
   * - Read and clear of the buffer under readout
     - Each word is read once per symbol and cleared one cycle later through
       the other port. No merge write goes to that buffer, so the clear never
       meets a write.
   * - Two REs of one port in one cycle to one bank
     - Issued in two cycles, in RE order
   * - A strobe and a register write in the same cycle
     - A ``SYMBOL_NEXT`` write in the cycle in which the core takes the
       first strobe after a core reset is ignored, like every later write. A
       ``PHASE`` entry is read once per symbol, when the readout starts, so a
       write that lands later applies to the next symbol that uses the entry.
   * - A ``GAIN`` write during a section of that port and layer
     - The section keeps the gain that it took at its header check. The new
       value applies from the next section whose header is checked after the
       write lands.
   * - A ``T_GUARD`` or ``CONTROL`` write near a header or a frame
     - The new value applies to headers checked, and frames checked, after
       it lands. The order is free within a few cycles.
   * - A counter read and an event of that counter
     - The read includes every event at least 256 core cycles older than the
       read. Later events may or may not be included, so their order is free.
   * - A register command and a core reset
     - Normal response or status 1. A register command decoded while the
       core is in reset gets status 1, and one decoded up to four ``usb_clk``
       cycles after the release can still get it (section Reset of one domain
       alone).
   * - An edge 5,199 or 5,200 sclk cycles after the last honoured edge
     - Ignored and counted, or honoured
   * - A toggle change in the cycle in which the core leaves reset
     - Not taken and not counted
   * - A link loss at the end of a frame
     - The frame is committed whole or discarded whole.
   * - A loss and a strobe close together
     - The loss counts before or after the strobe. The model keeps them
       apart.
   * - A trace record and a full capture FIFO
     - The whole record is dropped and counted
   * - A trace read of a word that the capture is writing
     - The old or the new value. Words below ``TRACE_WORDS`` are final.
   * - Two register commands, to one register or to two
     - The device executes one command at a time, in the order in which the
       bridge hands the bytes over, and the access is done before its
       response is sent. A second write to a register leaves its value, and a
       read after a write returns the register as the write left it (section
       Registers gives the writes that are clamped or ignored).
   * - Any command while a trace read streams, including another trace read
     - The device reads no byte of it until the bridge has taken the
       trailer. A second trace read then starts once the read engine has let
       go of the first, which can wait for the words of a stream cut by a
       ``usb`` reset to be discarded.
   * - Two ``DOMAIN_RESET`` writes
     - The second is ignored, with status 0, when it reaches the register bus
       within 80 core cycles of an accepted one (section Clock and reset plan).
   * - A ``DOMAIN_RESET`` write and traffic of the domains that it resets
     - Each domain's ports behave as the section Reset of one domain alone
       gives, from 17 core cycles after the write. The write itself gets
       status 0.
   * - A write to ``MDIO_COMMAND`` while a frame runs
     - Ignored, with status 0. ``MDIO_COMMAND`` still reads the command of
       the running frame, so you can tell whether the write started one. A
       core reset cuts a running frame (section PHY management).
   * - A trace read and a capture
     - Both run. The SDRAM controller keeps the direction of its last burst
       for up to 8 read or 32 write bursts while the other port waits, and the
       capture FIFO covers the wait (section SDRAM controller).
   * - A trace read and an ``sdram`` reset or an SDRAM not yet initialized
     - Status 1 at the start. A stream in progress sends its remaining words
       as zero and sets bit 0 of the stream status.
   * - A register command or a trace read and a ``usb`` reset
     - The command being received and every response not yet sent are lost.
       A register access in flight completes in the core. A stream stops, and
       the words that the read engine still fetches are discarded.
   * - A ``TRACE_CONTROL`` write and a running capture
     - As the section Capture control gives for each bit change
   * - Two bytes for the host, the second taken by the bridge while the
       first is refused
     - The bridge broke the property of section Host interface. The bytes
       reach the host out of order, and ``STATUS`` bit 9 is set. In a trace
       read bit 1 of the stream status is set as well, unless the byte is
       among roughly the last 16 bytes of the stream, which are already in the
       send buffer when the trailer is built.
