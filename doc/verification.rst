Verification
============

The receiver is verified at its pins. One self-checking testbench,
``tests/tb/tb_top.sv``, wraps the FPGA top level ``dlrx_top`` with the
simulation models of the ECP5 primitives in ``rtl/sim``. It runs one case at a
time. A case is a folder that ``model/gen_cases.py`` writes from a recipe in
``tests/cases``, with the RGMII byte streams of the four ports, the strobe
times, the host commands and domain resets, and what the reference model
expects at the LVDS pins, at the RGMII transmit pins, in the registers and
counters and in the trace. The runner
``tests/tb/run_cases.py`` builds the testbench with Verilator, runs a set of
cases in parallel and prints one line per case.

Testbench
---------

Stimulus
~~~~~~~~

The oscillator pin runs at exactly 125 MHz, and the board reset button is
released after 1 us. The testbench sets ``DEBOUNCE_CYCLES`` to 4, so the
internal board reset is released a few oscillator cycles later. Every time in
a case file counts from that release (``board_rst_n`` rising in ``dlrx_top``).

Each RGMII port has its own receive clock. Its rising edge ``n`` lies at
``(1 + a) (exp(8 ns s n) - 1) / s`` after the release, where ``a`` is the
starting offset and ``s`` the slope that takes the offset linearly from the
first to the second ``PPM`` figure over the case. This is the clock that the
model assumes, and the testbench fails a case if a frame, link or clock line
does not fall within 10 ps of one of its edges. The low nibble of a byte goes
with the rising edge and the high nibble with the falling edge. ``RX_CTL`` is
``RX_DV`` on the rising edge and ``RX_DV`` xor ``RX_ER`` on the falling edge.
Data changes a quarter period before each edge. Between frames, ``RXD`` carries
the in-band status (``1101`` while the link is up, ``1100`` while it is down).
``STOP`` holds the clock low and ``START`` lets it run again.

At the end of a case the testbench prints, for each port, the RXC cycles with
``RX_DV`` high against all RXC cycles of the running clock. A ``WINDOW`` line
in the port file, which the line-rate recipes get, sets the span over which
they are counted. Without one the span runs from the first frame to the end of
the last.

A strobe for sclk cycle ``c`` rises on the first falling edge of
``lvds_sclk`` at or after ``c x 20/3 ns`` from the release and stays high for the given number
of sclk cycles, so the sampling edge is always half a period away. If
``lvds_sclk`` is stopped at that time (an ``lvds`` reset), the strobe rises at
the nominal time and the testbench says so.

Every register access goes through the USB FIFO pins, as the host would make
it (sections USB FIFO bridge and Host commands). Domain resets are made as on
the board (section Domain resets): a ``DOMAIN_RESET`` line writes the register
through the USB pins, and a ``USB_STOP`` line stops ``usb_clkout``. A
``RESET`` line forces the reset request of the top level instead, which the
cases use only where a write cannot make the reset: one longer than the 64
core cycles of a ``DOMAIN_RESET`` pulse, or a core reset that a command must
be in flight to meet. A request vector is forced only while a ``RESET`` line
holds one of its bits, so that a write to ``DOMAIN_RESET`` reaches the design
at other times. When the line ends, its bit is forced low at once and the
vector is handed back to the design after the next core clock edge, because a
released variable keeps its forced value until the design assigns it again.

.. list-table::
   :header-rows: 1

   * - Hook in ``dlrx_top``
     - Use
   * - ``board_rst_n``
     - Time origin of the case
   * - ``lvds_sclk``
     - Strobe alignment and the sampling edge of every strobe
   * - ``core_clk``
     - Hand-back of the reset requests, sampling of the ``DOMAIN_RESET`` pulses
   * - ``domain_reset_req``
     - Watched for each ``DOMAIN_RESET`` line and forced for each ``RESET``
       line: bit 0 core, 1 lvds, 2 to 5 rx0 to rx3, 6 tx, 7 sdram
   * - ``usb_rst_n``
     - Reset state of the ``usb`` domain around a stop of ``usb_clkout``
   * - ``tx_rst_n``, ``osc_clk``, ``u_core.u_status_transmit.take``
     - First status snapshot after a ``tx`` reset
   * - ``rx_rst_n``, ``rx_clk``, ``gmii_rx_dv``
     - First cycle in which the MAC sees ``RX_DV`` after an rx reset
   * - ``u_core.u_output_path.decision_rst_n``
     - First cycle in which the strobe decision samples the strobe after an
       ``lvds`` reset
   * - ``usb_data_tristate``
     - Tells the bridge model when the device drives ``usb_data``
   * - ``u_core.mdio_rst_n``, ``sdram_rst_n``
     - Reset state for the PHY management model (the MDIO master's own local
       reset) and the SDRAM model
   * - ``u_core.u_output_path.applied_mode``, ``trim_code``, ``trim_reached``
     - The framer's applied mode and the code and reached code of every delay
       cell, for the trim assertion (see Output modes and lane trim)
   * - ``trim_cell_por_n``, ``g_pair_delay[i].u_delay``
     - The reset of the delay cells and, with the FPGA map of the cell, each
       sequencer's reached code and its DELAYF model's tap count
   * - ``u_core.ev_overrun``
     - Watched in every core cycle, because a core reset clears the counter
   * - ``u_pll`` counters
     - Deposited at time 0, see Four-state run

``run_cases.py`` reads the width of ``domain_reset_req`` from the top level and
passes it to the testbench as ``TB_RESET_BITS``. A ``RESET`` line for a domain
beyond that width fails the case.

The RGMII transmit monitor (``rgmii_tx_monitor.sv``, one per port), the SDRAM
model (``sdram_model.sv``) and the PHY management model (``mdio_phy_model.sv``)
are compiled and instantiated when their files are in ``tests/tb``. Each checks
its own interface, and its errors count in the verdict.

USB FIFO bridge
~~~~~~~~~~~~~~~

``tests/tb/usb_bridge_model.sv`` plays the bridge chip in synchronous FIFO mode.
It drives ``usb_clkout`` at 60 MHz, and can hold it low for a given time in
place of its next rising edge, with ``usb_rxf_n`` and ``usb_txe_n`` high, as
the bridge chip does in suspend. After every rising edge it sets
``usb_rxf_n``, ``usb_txe_n`` and the byte it offers on ``usb_data`` after one
delay drawn between 1.0 and 7.15 ns, the clock-to-out range of the interface
budget. It drives ``usb_data`` from the same kind of delay after ``usb_oe_n``
falls until the same kind of delay after it rises. While it has no byte for the
device it drives a random byte, so that a device which takes a byte while
``usb_rxf_n`` is high corrupts its own command.

The bridge also holds ``usb_rxf_n`` high for stretches of 1 to 6 cycles and
``usb_txe_n`` for stretches of 2 to 6 cycles, each starting with a chance of 1
in 24 at every edge, and keeps the flag low for at least 2 cycles after each
stretch. These are the limits that the command time of the specification
assumes. Stretches of ``usb_txe_n`` shorter than two edges would break the
property that the device assumes of the bridge (specification, section Host
interface), so the model makes none and checks for them at its pins. The
random numbers come from a seed that the testbench derives from the case name
and prints. ``+usb_seed=N`` sets another seed, and ``+usb_worst_stalls`` makes
every stretch 6 cycles long and starts it as soon as the 2 low cycles allow. A
command that the testbench places after a reset is offered without a stretch
until its last byte has moved.

A byte moves from the bridge at every rising edge at which ``usb_rxf_n``,
``usb_oe_n`` and ``usb_rd_n`` are all low, and to the bridge at every rising edge
at which ``usb_txe_n`` and ``usb_wr_n`` are both low. The bridge checks the
following rules at its pins.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - What it can and cannot see in RTL simulation
   * - Launch
     - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, and ``usb_data`` while the
       device alone drives it, change only at a rising edge of ``usb_clkout``,
       except while ``usb_clkout`` is stopped. The limit
       ``LAUNCH_MAX_PS`` is 0, and the change must leave the 8.0 ns setup and
       0 ns hold of the bridge.
     - RTL has no clock-to-out, so every output launched by a ``usb_clk`` flip-flop
       changes exactly at the edge. The check finds an output that changes
       between edges (logic from another clock, an asynchronous path, a
       latch). It cannot see the 1.5 to 6.0 ns clock-to-out of the I/O
       register, the board flight or the 1.67 ns setup margin of the
       interface budget, which the budget alone covers.
   * - Known strobes
     - ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are 0 or 1 at every edge
     - Unknown values only in the four-state run, because Verilator has two states
   * - Output enable before read
     - An edge with ``usb_rd_n`` low has ``usb_oe_n`` low at that edge and at
       the edge before
     -
   * - Turnaround
     - ``usb_oe_n`` is never low at an edge at which the device holds
       ``usb_wr_n`` low or drives ``usb_data``, and one edge with neither lies
       between the two uses of the bus, either way
     - The device's drive comes from the ``usb_data_tristate`` hook. In a pins-only
       build the model infers it from ``usb_wr_n``, and sees a drive while
       ``usb_oe_n`` is low only through the readback below
   * - Readback
     - While the bridge drives ``usb_data``, the pins read what it drives
     - Verilator resolves two drivers as their OR, so a device byte whose ones
       are all ones of the bridge's byte is not seen. Icarus shows the
       conflict as unknown bits
   * - Write data
     - At every edge with ``usb_wr_n`` low the device drives a known byte. After
       an edge at which a byte did not move (``usb_txe_n`` high), the next byte
       that moves is that byte. The bytes between may differ, since the device
       presents a byte at every edge
     - The order of all bytes is checked again by the host commands and trace
       reads against their expected content
   * - Refusal length
     - Every stretch of ``usb_txe_n`` high at the model's own pins lasts two
       edges at least
     - Fails if the stretch limits of the model are set below the property
       that the device assumes
   * - Reset
     - From a stop of ``usb_clkout`` until ``usb_rst_n`` rises again, no edge
       sees ``usb_oe_n``, ``usb_rd_n`` or ``usb_wr_n`` low or the device
       driving ``usb_data``
     - The end of the reset is taken from the design
   * - Response time
     - A register command's response starts (first edge with ``usb_wr_n`` low)
       at most 33 edges after the edge that took its last byte: the 32 cycles
       of the specification and the cycle in which the device presents the
       byte ahead of ``usb_wr_n``
     - Checked by the host commands, from the edges that the bridge records.
       A stretch of ``usb_txe_n`` does not delay the first attempt, so it is
       not subtracted

The host side of the model is a set of tasks. ``send_byte`` and
``send_command`` queue bytes for the device, ``receive`` waits for a number of
bytes from it and fails on a time-out, ``purge`` drops everything queued either
way (as a host does after it resets the device's bus logic), and
``reset_asserted`` and ``reset_released`` mark a ``usb`` reset for the reset
rule and the launch check.

Host commands
~~~~~~~~~~~~~

The testbench sends each command of the case at its time, one command at a
time and in time order. A command that comes while another is in progress
waits for it. Register commands carry an incrementing tag, random bytes in the
unused bytes of a read, and one or two zero bytes ahead of one command in
eight. Commands of the case are not padded, and nor is a command that a
command of the case is due to follow before the padded command could end. Every response header is checked: the command byte plus ``0x10``,
the tag, status 0 or 1, a zero fourth byte, and zero data for a write or for
status 1. A command that gets no complete response within 5 us fails the case.

Every register command, and every raw command that gets a response, must take
at most the command time of 120 ``usb_clk`` cycles (specification, section
Command time). It is measured from the time at which the bridge model holds
the first command byte, which is when the host hands it over or, after zero
bytes, the edge that takes the last of them, to the edge that takes the last
response byte. A command offered while the ``usb`` domain is in reset is
measured from the release. A longer command fails the case with the case name,
the command and its time.

The model refuses a recipe in which a host command comes before the command
ahead of it can have ended. A register command can hold the bus for the
command time, a raw command for the command time and 7 cycles for each zero
byte ahead of it, a trace read for 533.3 ns a word and 5 us more
(specification, section Trace reads), and an MDIO access
for two command times, its write and the testbench's first poll of
``MDIO_STATUS``. A ``DOMAIN_RESET`` write is a register command of the case.
The testbench's own commands count as well: the read after each ``core`` reset
and ``usb_clkout`` stop, the reads before and during a reset where the
testbench sends them (see below), and the poll of ``MDIO_STATUS`` and read of
``MDIO_COMMAND`` that follow each management frame from 30.72 us after the
access, for three command times. ``gen_cases.py`` reports such a case as
refused and names the two events that meet.

The figure itself comes from ``scripts/command_time.py``, which steps the
host bridge's ``usb_clk`` side edge by edge as the RTL has it, against the two
stretch machines of the bridge model, and tries every stretch that their
limits allow. It prints each leg of the longest register command, the longest
command with zero bytes ahead, and the longest time of a trace word. The unit
test ``tests/unit/command_time`` runs it, then replays the longest paths and
20 random scripts on the RTL of the host bridge and compares every byte that
moves, edge by edge, with the script's model. A longest path runs the core
clock at a phase that gives its request toggle the longest crossing. The path
right behind another command moves the phase between the two commands,
because their toggles lie 65 edges apart and no single phase gives both the
longest crossing. The test fails if a byte differs, if a register command
takes longer than the figure on the RTL, if a replayed longest path does not
reach the figure, or if the reference model or the testbench uses another
figure.

A command placed after the release of a written reset or a ``usb_clkout`` stop
goes out anywhere within the window of that release (section Domain resets).
The model therefore takes it as due from the earliest time of the window and
as holding the bus until a command time after the latest. Commands placed
after the same release move together, so between them only their offsets
count. The read after a ``usb_clkout`` stop is offered from the restart and is
taken up at the release, so it holds the bus until a command time after the
latest release.

.. list-table::
   :header-rows: 1

   * - Line in ``events.txt``
     - What the testbench does
   * - ``WRITE <t> <address> <data>``
     - A register write, which must get status 0
   * - ``READ <t> <address> <expected> <mask>``
     - A register read with status 0, compared under the mask
   * - ``COMMAND <t> <bytes>`` and ``RESPONSE <header> ...``
     - Sends the bytes as they are. The response header must equal one of
       those listed. ``RESPONSE NONE`` marks a command cut short: no byte may
       come back within 64 cycles, and the testbench adds no read of its own
       until the next ``usb`` reset
   * - ``MDIO_WRITE <t> <phy> <register> <data>``, ``MDIO_READ <t> <phy> <register> <expected>``
     - Writes ``MDIO_COMMAND``. ``MDIO_STATUS`` must show busy at once, and must
       show idle within 33 us, with bit 30 set for a read and clear for a
       write, bits 29:16 clear, and the expected data for a read.
       ``MDIO_COMMAND`` then reads back the command. The polls run beside the
       other commands of the case
   * - ``TRACE_READ <t> <first> <count> <tag>``
     - A trace read. The header must carry status 3 when the range passes
       8,388,608 words and status 0 with the count otherwise. The words are
       compared with ``expected_trace.txt`` from word ``first``: ``W`` lines
       exactly, ``D`` lines in bits 31:16 with bits 15:0 in the given range.
       The trailer must carry the tag and the stream status of the ``STATUS``
       line of that read (the n-th ``STATUS`` line for the n-th read, 0 where
       there is none). After stream status 1 the words from some point on are
       zero
   * - ``DOMAIN_RESET <n> <t> <bits> <earliest> <latest>``
     - A placed write of ``DOMAIN_RESET`` with status 0, and a check of its
       pulse (section Domain resets)
   * - ``USB_STOP <n> <t> <length>``
     - Stops ``usb_clkout`` for the length, which resets the ``usb`` domain
   * - ``RESET <domain> <start> <length>``
     - Forces the request bit of the domain
   * - ``POLL <t> <address> <expected> <mask> <limit>``
     - Reads the register every 0.5 us after the answer to the last read, until
       its value under the mask is the expected one. The case fails if that
       takes more than the limit in us. A poll of ``LANE_STATUS`` that waits
       for bit 4 set ends the moves open before it
   * - ``MOVES <t> <pairs>``
     - The pairs of the mask (bit ``i`` for pair ``i``) may move from the time
       on, until the next poll that sees every pair settled
   * - ``STALL_WRITES <start> <length>``
     - Holds every SDRAM write burst, while refreshes go on, by forcing the
       write choice of the SDRAM controller low (see Dropped trace records)

A ``DOMAIN_RESET`` line of a core reset can end in a register address, a
value and a mask. The testbench then reads that register, rather than
``T_GUARD``, in the first ``usb_clk`` cycle after the release, and compares it
when the answer has status 0.

Numbers with ``0x`` are hex. Without it, addresses, data, masks and expected
values are hex, and times, PHY and register numbers, word counts and tags are
decimal. The time of a command line can be ``<t>@<n>+<d>``, for a command
placed ``d`` ns after the release of reset ``n`` (section Domain resets).

Dropped trace records
~~~~~~~~~~~~~~~~~~~~~

A pin-level case cannot fill the capture FIFO, because the SDRAM drains it
faster than the parser fills it. The case ``trace_fifo_overflow`` therefore
holds the drain with a ``STALL_WRITES`` line while port 0 is traced at line
rate, and the FIFO fills. The model cannot tell which records are dropped, so
``expected_trace.txt`` lists every record that a capture without the stall
would hold, and a ``DROPS_ALLOWED`` line. The testbench then asks the
trace read for the number of words that the ``TRACE_WORDS`` read before it
returned. Those words must split into whole records, each equal to the next
matching record of the list (decision words within their range), with no word
left over. ``TRACE_RECORDS`` must equal the number of records found,
``TRACE_RECORDS`` plus ``TRACE_DROPPED`` the sum of the two counter values of
the model, and ``TRACE_DROPPED`` must be at least 1. These checks replace the
word compare and the exact compare of the two counters and of
``TRACE_WORDS``. Note that the forced write choice equals the controller's own
value outside the stall, but inside it a read request that the arbiter would
put behind a waiting write also waits, so the case reads the trace only after
the stall.

The model lets a register write land up to 2 us after it is issued. A command
of the case must therefore be answered within 2 us of its time, or of the
answer to the command of the case before it when that comes later.

Around every ``core`` reset and ``usb_clkout`` stop the testbench adds reads of its own.

.. list-table::
   :header-rows: 1

   * - Read
     - When
     - Outcome required
   * - ``ID``, before a ``core`` reset
     - Sent 10 cycles before the reset, so that it is in flight when the reset starts
     - Status 0 with the ID, or status 1
   * - ``ID``, during a ``core`` reset of at least 800 ns
     - Sent 150 ns after the reset starts
     - Status 1 when the answer comes before the reset ends, else status 0 with
       the ID or status 1
   * - ``T_GUARD``, after a ``core`` reset
     - Offered by the bridge from the first ``usb_clk`` edge after the request
       ends
     - Status 0 with the reset value 1,000, or status 1
   * - ``ID``, before a ``usb_clkout`` stop
     - Sent 4 cycles before the stop, so that the stop cuts it after a few
       bytes. The host then drops the rest of it and any response bytes
     - No response, or a whole correct one if the device was quicker
   * - ``ID``, after a ``usb_clkout`` stop
     - Offered from the restart of the clock, so that the bridge offers it
       while the device is still in reset and at the first edge after the
       release
     - Status 0 with the ID (status 1 while a ``core`` reset is held), and no
       byte of an earlier response before it

For a ``core`` reset written to ``DOMAIN_RESET`` the read during it is sent
150 ns after the latest rise of the pulse and the read after it from the first
``usb_clk`` edge after the request falls. There is no read before it, because
the write holds the bus until after its pulse has started, so the write is the
command in flight at the assertion. A read before or during a reset is left out when
another command is still in progress at its time, and the log says so. The
model counts such a read as holding the bus from its time all the same, since
the command ahead of it can end early. The reads before and during a ``core`` reset are
also left out when a command of the case, a ``DOMAIN_RESET`` write included, is
due within 3 us after them, because they would delay it. The read that a ``usb`` reset cuts holds the bus only
until the reset. The read after a reset always goes out, and the log says when
it had to wait for a command in progress.

Domain resets
~~~~~~~~~~~~~

A ``DOMAIN_RESET`` line is sent as a placed command at its time, with no zero
padding and no stretch of ``usb_rxf_n``, and it must find the bus free. The
testbench then watches ``domain_reset_req``. Every bit that the write selects
must rise in one core cycle, between the earliest and the latest time of the
line, and fall 64 core cycles later, with no other bit, or the case fails. The
model puts the rise 560 to 700 ns after the command is sent: the eight command
bytes, the crossing into ``core_clk``, the register write and the 17 cycles of
the pulse generator. The window leaves room for an extra register on the USB
pins.

An access that a case places after one of these resets is timed from the
release that the testbench sees: the fall of the request for a
``DOMAIN_RESET`` pulse, the rise of ``usb_rst_n`` for a stop of
``usb_clkout``. The model expects the access near its nominal time, within the
window of the pulse. Because a pulse lasts exactly 64 core cycles, its release
is known once it rises, so an offset may be negative. Such an access is a
command with a time ``t@n+d``, a frame on an ``FR n d t`` line, which starts
on the first rising edge of RXC at or after the release plus ``d``, or a
strobe on an ``S`` line with ``n d``, which rises on the first falling edge of
``lvds_sclk`` at or after that time.

For every reset the testbench prints the first access after the release, in
cycles of the domain's clock counted from the first edge at which its logic is
out of reset. Where a case places a frame or a strobe after an rx, ``tx`` or
``lvds`` reset, that access must come in cycle 1, or the case fails.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - Access placed after the release
     - Where it lands
   * - ``core``, bit 8
     - ``core_reset_mid_traffic``
     - A read of ``T_GUARD`` offered from the first ``usb_clk`` edge after the
       request falls. A frame on port 0 or 1 26 ns after it
     - The reset value or status 1, as the reset table allows
   * - ``lvds``, bit 5
     - ``lvds_reset_mid_traffic``
     - Strobe 3, 251.3 ns after the request falls
     - Sampled high by the strobe decision in ``lvds_sclk`` cycle 1, low at
       the release
   * - ``rx3``, bit 3
     - ``rx_reset_mid_traffic``
     - A frame from the last RXC edge before the request falls
     - ``RX_DV`` at the MAC in receive cycle 1, the input registers having no
       reset
   * - ``tx``, bit 4
     - ``tx_reset_mid_frame``
     - Strobe 2, 90 ns before the request falls
     - Its status snapshot taken in ``tx_clk`` cycle 1
   * - ``sdram``, bit 6
     - ``sdram_reset_mid_capture``, ``trace_overflow``
     - A trace read 60 ns after the request falls
     - Status 1, because the SDRAM is being initialized
   * - ``usb``, ``usb_clkout`` stopped
     - ``host_commands``
     - A read of ``ID`` offered from the restart of the clock
     - Read from the first cycles out of reset (``usb_oe_n`` goes low a
       cycle ahead of ``usb_rd_n``), status 0

For a ``USB_STOP`` line the testbench requires the ``usb`` domain in reset
within 180 ns of the last edge of ``usb_clkout`` and out of it within 200 ns of
the restart (specification, section Loss of the USB clock).

LVDS receiver
~~~~~~~~~~~~~

The testbench samples the twelve data lanes, the frame lane and the forwarded
clock ``lvds_clk`` in the middle of every bit, half a bit after each edge of
the forwarded clock. A moving delay cell on the clock pair inverts
``lvds_clk`` in Verilator, which removes an edge at the start and the end of
the move. The sampler therefore keeps the bit phase across one missing edge
and takes that bit half a bit after the place where the edge should have
been. A bit with no edge at its start or its end comes after the clock has
stopped (an ``lvds`` reset) and is dropped. Every bit goes to the checker of
the output mode that the framer must have applied, and normal output goes to
the word decoder.

The word decoder starts a word at each rising edge of the frame lane. A word
has eight bits, and lane ``i`` gives byte ``i`` of the 96-bit word, most
significant bit first. The frame bits classify the word as idle
(``1000 0000``), header (``1110 0000``) or data (``1100 0000``). Any other
pattern, or a word cut short, is an error, except an idle word cut after its
first four bits by a strobe. Each word must start in the bit after the word
before it, from an ``lvds`` reset request until the clock stops and restarts
excepted, and an idle word must carry zero on every data lane. A pulse of the
forwarded clock shorter than one bit is an error too, except while the clock
pair may move.

Checks
~~~~~~

Each slot of ``expected.txt`` belongs to one honoured strobe, whose sclk cycle
``meta.json`` gives. The slot starts 760 sclk cycles after the edge that first
sampled that strobe high and lasts until the next slot starts.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Latency
     - The first bit of the header leaves within an eighth of an sclk cycle of
       760 cycles after the sampling edge
   * - Header
     - Sync ``0xA55A``, symbol number and sequence count of the slot, REs per
       layer, the missed-symbol count where ``meta.json`` gives one, reserved
       bits zero
   * - Data words
     - Exactly ``4 N / 3`` data words follow the header without a gap. Every
       RE equals the model's value, and every RE that ``expected.txt`` does not
       list is zero. Values are compared as four-state patterns, so an unknown
       bit is a mismatch
   * - Outside symbols
     - Idle words only, before the first slot and after each symbol
   * - ``MISS`` slot
     - Idle words for the whole slot
   * - ``DISCARD`` slot
     - The strobe is honoured while the applied mode is not normal, so no
       symbol leaves. Where normal output returns inside the slot, only idle
       words
   * - ``DONTCARE`` slot
     - Not compared
   * - Counters
     - Read through the USB pins 300 core cycles after the case ends, the last
       symbol has left and the last command of the case is answered. Each
       ``COUNTER`` line must match, and ``STORE_OVERRUN`` (0x410) must read 0
   * - Registers
     - From 1 us after the reset release, ``ID``, ``CONFIG``, ``SYMBOL_NEXT``
       and the 52 configuration registers (``CONTROL``, ``T_GUARD``,
       ``UNIT_ADDRESS``, ``TRACE_CONTROL``, ``MDIO_COMMAND``,
       ``PHY_CONTROL``, ``GAIN``, ``PHASE``, ``OUTPUT_MODE``) read their reset
       values, then ``LANE_STATUS`` 0x10 and every ``TRIM`` 0x0040_0040, as
       many of them as surely end before the first event. At the end, the
       configuration registers read what the case wrote (a core reset restores
       the reset values, ``T_GUARD`` is held within 1,000 to 1,700, and a write
       to ``MDIO_COMMAND`` during a frame is ignored), and ``STATUS`` shows
       the grid store ready
   * - Status frames
     - The frames of each port's transmit monitor match the lines of
       ``expected_tx.txt`` for that port, in order. A ``FRAME`` line gives the
       bytes from the destination to the FCS exactly. A ``FRAMERANGE`` line
       adds a low and a high bound for each of the five counts (bytes 22 to
       31), and the other bytes must match with a valid FCS. At a ``TXCUT``
       line one frame without a valid FCS, or none, is accepted. A missing or
       extra frame is an error
   * - Board models
     - No error from the bridge, transmit, SDRAM or PHY management model
   * - Overrun
     - The core's overrun event never fires

The testbench prints the grid size that it was built with as its first line,
every command of the case with its outcome, every domain reset and the reads
around it, every strobe that finds ``lvds_sclk`` stopped, and every slot as it
closes, with the REs decoded from the lanes (``4 N`` for a whole symbol), the
REs that are not zero, the model's count of those and the latency. After the
counters it prints the value read from ``STORE_OVERRUN`` and the line
occupancy of each port. Before the verdict
it prints the byte counts and stretches of the bridge, the longest response
time and the longest register command with its time. It ends with
``tb: PASS`` or ``tb: FAIL <n> mismatches`` and a non-zero exit code on
failure. At most ten errors are printed per slot, and all of them are counted.

Output modes and lane trim
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gives each change of the applied output mode as a ``MODE`` line of
``expected.txt``: the new mode and the window in which the pins must show it.
A window opens when the ``OUTPUT_MODE`` write can first land, or at the end of
the symbol in flight, and closes when the write has surely reached the framer
and been applied at the next word boundary. A return to normal also waits for
the pairs' moves. The model refuses a recipe in which a mode may reach the
framer within 30 sclk cycles of a strobe's honour, or during a missed symbol
or one that a reset meets, because the outcome would then depend on timing
that the specification leaves open.

The testbench keeps the bits of a window and then looks for the earliest word
boundary in it from which the bits are the new mode up to the end of the
window. Where the window opens inside a symbol, the search starts after the
rest of that symbol, so that a moving frame pair cannot make the last data
word look like the first idle word. The bits before the boundary go to the
checker of the old mode, those from it on to the checker of the new one. A
window with no such boundary fails, and so does a change that cuts a word or
a symbol. The word phase is taken from the sampling edge of the latest
honoured strobe, or from a word start that the lanes show 20 sclk cycles or
more after it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Checker
   * - Normal
     - The word decoder and the symbol checks above. Inside a window only idle
       words can follow the change
   * - Idle
     - Frame lane ``1000 0000`` and every data lane 0, word by word from the
       change. A word cut after four bits by a strobe starts a new one
   * - Clock pattern
     - Every data lane and the frame lane equal the forwarded clock in each bit,
       1 after a rising edge and 0 after a falling one. While the clock pair
       may move, the lanes are held to ``1010`` counted from the change
   * - PRBS7
     - Every lane carries ``b[n] = b[n-6] xor b[n-7]``, with the seven bits
       before ``b[0]`` at 1 and ``b[0]`` the first bit of the change, in every
       bit time on every lane. Bit times in which the lanes differ count as
       lock-step errors as well

Each checker counts its errors per lane and prints the first three of each
lane with the time and the expected and received bit. The end of the case
prints, for each lane, the errors counted and the errors excused.

A pair may move only inside the windows that the case declares. The model
writes a ``MOVES`` line for each move, from the earliest time at which the
pair may start: the landing of its ``TRIM`` write in a mode other than
normal, or the earliest pin time of the change that leaves normal mode for a
code held in normal mode. The testbench excuses errors on that pair's lane,
and a short pulse of ``lvds_clk`` for the clock pair, until a ``LANE_STATUS``
poll sees every pair settled. A move that no such poll closes fails the case.
A strobe can restart the word phase while the frame pair moves, so after a
move of that pair the idle checker takes the phase again from the first frame
bit within eight bits, and fails the lane if none comes.
The word decoder excuses nothing, and neither does the search for a return to
normal, so a pair that moves during normal output breaks the symbols or the
idle words, because both versions of the delay cell break their lane while it
moves.

The plusarg ``moves_late_ns`` opens every ``MOVES`` window that many ns late.
``tests/tb/moves_window_check.sh``, which ``make sim`` runs after the short
set, runs ``lane_trim_delayf_map`` (the DELAYF model) and
``lane_trims_each_mode`` (the chip model) as generated and with the windows
2 us late. Each must pass as generated and fail late on a pattern error of a
moving lane or a short ``lvds_clk`` pulse.

An ``lvds`` reset gives the framer idle mode with the trims closed, and after
the release it applies the requested mode again (specification, section Reset
of one domain alone). The model keeps no ``MODE`` line for that idle mode. If
the testbench's current mode is not normal when the request rises, it drops
the bits from the request until the first idle word after the clock restarts,
takes that word as the new word phase, and checks idle words from it until
the ``MODE`` line of the mode applied again, PRBS7 starting once more from
``b[0]``. No idle word after the reset fails the case. In normal mode the
reset is checked as before, because idle words look the same in both modes.

The model counts a move in ``lvds_sclk`` edges. An ``lvds`` reset stops the
clock from 8 to 40 ns after its request rises until 145 to 180 ns after the
request falls, and the ``lvds`` logic leaves reset 228 to 298 ns after the
fall, each bound widened by the 70 ns spread of a ``DOMAIN_RESET`` write. A
move that the stop surely meets ends later by the stop, 1,385 to 1,452 ns for
a pulse of 64 core cycles. The testbench prints each stop of ``lvds_clk``,
and each of the seven ``lvds`` resets of the short set stops it for
1,425.0 ns. The model refuses a recipe
in which the stop may come at the start or the end of a move, a mode change
may reach the framer just before the request, or a trim may land during the
reset in a mode other than normal. The handshakes of ``lane_trim`` are stopped
with the clock, so ``LANE_STATUS`` and the reached codes may show the values
from before the stop until they run again, and the applied mode in
``LANE_STATUS`` is open from the request until the mode is applied again.

Independently of the pins, the testbench samples the code at every delay
cell's input and the framer's applied mode on each falling edge of
``lvds_sclk``. A code that changes between two samples of which either was in
normal mode, or a cell whose reached code differs from its code while the
mode is normal, fails the case. The same rules are proved for every input
sequence on ``lane_trim`` and the framer (section Lane trim gating).

A recipe can name FPGA maps of core cells that its build takes in place of
their chip models (``"cell_maps"``). With the map of ``dlrx_lane_delay``, the
testbench also compares each DELAYF model's tap count with the reached code
of its sequencer on every falling edge of ``lvds_sclk``, where they may
differ by the step under way, and at the end of the case with the code of its
pair. The DELAYF model reports each broken spacing of its control pins with
``$error``, which stops the run. It breaks its lane from the rise of MOVE
until the step has settled 40 ns after MOVE falls, inverted in Verilator and
unknown in Icarus, so the map's case sees every step on the moving lane.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``smoke``, ``smoke_b128``
     - Two ports, 9-bit block floating point, a few sections per symbol
   * - ``methods_widths``
     - Every method at widths 6, 7, 8, 9, 12, 15 and 16 from all four ports,
       with saturating parameters
   * - ``gains_phase``
     - Layer gains and phase entries written through the register bus
   * - ``overlaps``
     - Overlaps across ports and priorities, ties by port and same-port
       overlaps
   * - ``same_re_next_two``
     - The same REs for symbols ``s + 1`` and ``s + 2`` back to back
   * - ``bank_hammer``
     - All four ports send the same hot-bank pattern in step
   * - ``short_sections``
     - Four-block sections with positions 0 to 3 and 8 to 11 at line rate
   * - ``stalls``
     - Line-rate hot-bank traffic that fills the merge queues and stalls the
       expanders
   * - ``late_early``
     - Late and early sections, distance 0 and the far future
   * - ``cutoff_edges``, ``cutoff_edges_b128``
     - Sections either side of the cutoff at three ``T_GUARD`` settings, a
       section that ends on the last block of the grid and one that passes it
       by a block
   * - ``wrap_symbol``
     - The symbol number crosses 279 to 0
   * - ``symbol_next_running``
     - A ``SYMBOL_NEXT`` write while symbols run is ignored
   * - ``malformed``
     - Each malformed code 1 to 11 and every MAC drop, a disabled port. Code 7
       is a section one block past the end of the grid, behind an accepted
       section that ends on its last block
   * - ``strobe_interval_edges``
     - Strobes 5,199, 5,200 and 5,201 sclk cycles after the last honoured one
   * - ``strobe_min_width``
     - Every strobe two sclk cycles wide
   * - ``link_loss_committed``
     - RXC stops while the parser is inside a long committed section
   * - ``rejoin``
     - A port is lost and rejoins at a symbol boundary
   * - ``rejoin_then_loss``
     - A port joins and is lost again before the next strobe
   * - ``loss_before_first_strobe``
     - Ports lost before the first strobe
   * - ``core_reset_mid_traffic``
     - Core resets written to ``DOMAIN_RESET`` in mid-traffic, with a read and
       a frame just after each, and writes of ``SYMBOL_NEXT`` and a gain
       after the first
   * - ``lvds_reset_mid_symbol``
     - An ``lvds`` reset written to ``DOMAIN_RESET`` in the middle of a symbol
   * - ``lvds_reset_mid_traffic``
     - An ``lvds`` reset written to ``DOMAIN_RESET`` between symbols, with a
       strobe sampled in the first cycle after it
   * - ``rx_reset_mid_traffic``
     - An rx reset of port 3 written to ``DOMAIN_RESET`` between frames, with
       a frame that the MAC sees in its first cycle after it
   * - ``re85_re1536_b136``
     - 136 blocks per layer, with RE 85 and RE 1,536 of layer 0
   * - ``inband_link_down``
     - A PHY keeps RXC running with its in-band link down for several
       symbols, then up in mid-symbol
   * - ``gain_mid_section``
     - A ``GAIN`` write in the middle of a long section of that port and layer
   * - ``gain_phase_saturation``
     - Layer gain and phase rotation at both saturation limits and at the
       rounding corners of the worked examples
   * - ``tx_reset_mid_frame``
     - ``tx`` resets written to ``DOMAIN_RESET``, one while status frames are
       sent and one that ends as a snapshot arrives, taken in the first cycle,
       and a forced one over a strobe
   * - ``host_commands``
     - Unknown command bytes, an out-of-range trace read, zero padding, a stop
       of ``usb_clkout`` in mid-command and a forced core reset during a
       command, each with a command in the first cycle after it
   * - ``mdio_access``
     - Reads and writes of every PHY, and the PHY reset through
       ``PHY_CONTROL``
   * - ``mdio_core_reset``
     - A core reset written to ``DOMAIN_RESET`` after a read frame, with
       ``MDIO_STATUS`` and ``MDIO_COMMAND`` read before it (read data valid
       and the data) and after it (0), then a read frame that sets read data
       valid again
   * - ``trace_outcomes``
     - A record of each outcome and each malformed code, symbol records, a
       trace read compared word for word
   * - ``trace_short_payloads``
     - Records of 15-byte sections (a 3-byte payload) whose headers start at
       each byte of a word. The one that ends its header in byte 0 of a word
       ends its payload with that word, and a section, 6 bytes of malformed
       code 3 or the end of the frame follows it. A trace read compared word
       for word
   * - ``trace_full``
     - A capture that stops full at a capacity of 2,048 words
   * - ``trace_overflow``
     - Records dropped and counted while the ``sdram`` domain is reset through
       ``DOMAIN_RESET``
   * - ``trace_fifo_overflow``
     - SDRAM writes held until the capture FIFO fills, whole records dropped
       and counted
   * - ``sdram_reset_mid_capture``, ``sdram_reset_mid_read``
     - The ``sdram`` domain reset alone in mid-capture through
       ``DOMAIN_RESET``, and forced for 40 us in mid-read, each with a trace
       read in the first cycles after it ends
   * - ``rate_bfp9``, ``rate_bfp6``, ``rate_mulaw8``, ``rate_short_sections``
     - Runs of 31 symbols, four ports at line rate (the rate set)
   * - ``output_modes_mid_symbol``
     - ``OUTPUT_MODE`` written in the middle of symbols into idle, the clock
       pattern and PRBS7, and back to normal after each. Each change waits for
       the end of the symbol in flight
   * - ``output_modes_between_symbols``
     - Mode changes written between symbols: PRBS7, clock pattern and idle in
       turn, back to normal, and into each pattern and back once more, with
       polls of ``LANE_STATUS`` for the applied mode
   * - ``output_modes_strobes_discarded``
     - Three strobes honoured and one ignored in PRBS7 mode with sections for
       every symbol, then normal symbols at the latency of 760 with only their
       own sections, and ``STROBES_NOT_NORMAL``, ``SYMBOLS_SENT`` and
       ``FRAMER_MISS``
   * - ``mode_then_trim_mid_symbol``
     - PRBS7 written at sclk 1,000 of a symbol and a trim of ``lvds_data[8]``
       right behind it. The trim is held until PRBS7 is applied, and the
       symbol in flight leaves exact (design review L1)
   * - ``lane_trims_each_mode``
     - A trim held in normal mode with no lane disturbed, trims in idle, clock
       pattern and PRBS7 mode, codes 0 and 127, the frame and clock pairs,
       and writes of 128 and more ignored
   * - ``lane_trim_lvds_reset``, ``lane_trim_core_reset``
     - An ``lvds`` reset and a core reset with pairs trimmed, each in
       mid-traffic, with ``TRIM`` read in the first access after it. After
       the core reset a mode change moves no pair (design review L3)
   * - ``lane_trim_delayf_map``
     - Trims moved in PRBS7 mode through the FPGA map of the delay cell and the
       DELAYF model, read back, then normal output (design review L5)
   * - ``lane_trim_lvds_reset_prbs``
     - An ``lvds`` reset 17.1 us into a symbol discarded in PRBS7 mode, with
       two pairs trimmed. ``LANE_STATUS``, ``OUTPUT_MODE`` and ``TRIM[13]``
       read in the first accesses after it, PRBS7 applied again from
       ``b[0]``, and a strobe 20 us after the last one taken, which the core
       drops and the framer misses in PRBS7 mode: ``FRAMER_MISS`` and
       ``STROBE_IGNORED`` read 1, and the first normal symbol's header
       carries a missed count of 1
   * - ``lane_trim_lvds_reset_mid_move``
     - An ``lvds`` reset about 2.8 us into two moves of 127 taps to codes held
       in normal mode, with a return to normal waiting for them.
       ``LANE_STATUS``, ``TRIM[5]`` and ``OUTPUT_MODE`` read in the first
       accesses after it. The moves end about 1.4 us later than in wall time,
       after the release, and normal output resumes only then
   * - ``lane_trim_lvds_reset_held``
     - An ``lvds`` reset in mid-symbol while codes written in normal mode are
       held. ``OUTPUT_MODE``, ``TRIM[12]`` and ``LANE_STATUS`` read in the
       first accesses after it, the symbols after it exact with no lane
       disturbed, and the held codes moved only when idle mode is applied
   * - ``lane_trim_delayf_lvds_reset``
     - The recipe of ``lane_trim_lvds_reset_mid_move`` through the FPGA map of
       the delay cell and the DELAYF model, a tap every 13 to 14 cycles, with
       lvds_sclk stopped in the middle of a step
   * - ``lane_trim_one_interval``
     - PRBS7 written in mid-symbol with a trim of ``lvds_data[3]`` right
       behind it, the frame pair trimmed in PRBS7 mode, and normal output
       again before the next strobe, so that no strobe is honoured while the
       output is not normal (the trim case of the four-state and netlist runs)
   * - ``trace_rate_one_block``
     - The trace at its worst case with a trace read running, 31 symbols
       (the rate set, design review R5)

The short set is every recipe without ``"long": true``. The rate set is the
five long recipes. The faults set is ``smoke`` and ``overlaps``, which run in a
few seconds. A planted fault runs them first and then the rest of the short
set until a case fails.

Grid size
~~~~~~~~~

A case runs at the grid size of the build, the ``BLOCKS`` of the Makefile
(136 unless you set it). ``gen_cases.py --blocks N`` generates every recipe
that has no ``"blocks"`` key at ``N`` blocks, and ``run_cases.py --blocks N``
fails a case whose ``meta.json`` gives another size. A recipe that must run at
one size whatever the build keeps a ``"blocks"`` key, and its name ends in
``_b`` and that size. The generator refuses a recipe whose key and name
disagree. A pinned copy of another case names it under ``"base"`` and takes
all of its keys but the title and notes.

Positions in a recipe can follow the size. A block number or count may be
written ``"B"``, ``"B-n"`` or ``"B+n"``, where ``B`` is the case's blocks per
layer, and a malformed frame of code 7 takes the start and count of its bad
section from ``"bad"``. ``cutoff_edges``, ``malformed`` and ``overlaps`` use
these to reach the last block of the grid at either size.

.. list-table::
   :header-rows: 1

   * - Cases
     - Blocks per layer
   * - Every short case and every rate case but the three below
     - The build's (136 in ``make test`` and ``make full``)
   * - ``smoke_b128``, ``cutoff_edges_b128``
     - 128, so that continuous integration keeps running the first grid size
   * - ``re85_re1536_b136``
     - 136, since RE 1,536 exists only in the wide grid

The runner prints the size of each build, of every case in its result line,
and the cases that are pinned by name. The four-state and netlist runs convert
or synthesize the design at the build's size, build the testbench at the same
size, and fail if either of their cases was generated at another.

Running
-------

Generate the cases, then run a set. Each grid size is built once, in the
models folder (``--models``, else ``DLRX_MODELS`` from the environment, else
the build folder that you give), and so is each other build that a case asks
for in ``meta.json``: ``trace_capacity`` sets the top-level parameter
``TRACE_CAPACITY``, and ``sdram_init_cycles`` the SDRAM power-up wait of the
top level (``SDRAM_INIT_CYCLES`` or ``INIT_CYCLES``, whichever it has) and of
the SDRAM model, and ``cell_maps`` the FPGA maps that the build reads in place
of chip models, one build for each set of maps. A case whose capacity the top
level cannot take, or whose map ``rtl/fpga/map`` lacks, fails without a
build. Where the top level has no power-up parameter, every build keeps the
default of 20,000 cycles, and a case that expects another value fails if it
uses the SDRAM.

.. code-block:: sh

   python3 model/gen_cases.py --out build/cases --blocks 136
   python3 tests/tb/run_cases.py --build build/sim --cases build/cases --blocks 136 --set short

``--generate`` writes the case folders of the chosen set before the run, which
the rate set needs because ``gen_cases.py`` writes the rate cases only with
``--all``. You can name cases instead of a set. A missing case folder, a build
failure, a crash and a run without a verdict line all count as failures. The
runner prints each case's wall and processor time, ends with the line
``N passed, M failed`` and returns 1 if any case failed. The log of each case
is in ``<build>/logs``, and the runner prints the longest register command of
the run. ``--plusarg usb_worst_stalls`` passes that plusarg to every case and
keeps the logs in ``<build>/logs-usb_worst_stalls``.

``--jobs`` sets how many cases run at once (8 unless you give it), and the
builds that run side by side share the same number of compiler jobs. A full
run starts the longest cases first, so that none of them is left running alone
at the end. Models for the short set are compiled at ``-O1``, which halves the
compile time and costs little in these short cases, and models for the long
recipes at ``-O2``.

The short cases and the bench tests share one models folder, ``build/tb``,
which ``make testbench``, ``make sim`` and ``make bench`` name. ``make test``
builds every model of the short set in its third lane first (the
``testbench`` step, ``--build-only``), while the unit tests run in the
second, and the steps after it reuse those models. The runs that the planted
faults and ``make release-sims`` make keep their own folders.

.. list-table::
   :header-rows: 1

   * - Model in ``build/tb``
     - Used by
   * - ``obj_b136_i2000``
     - 46 short cases, the host session, seven trace cases and the output
       check's captures
   * - ``obj_b136_t2048_i2000``
     - ``trace_full``, in the short set and in the trace decoder's tests
   * - ``obj_b136_i2000_map_dlrx_lane_delay``
     - ``lane_trim_delayf_map`` and ``lane_trim_delayf_lvds_reset``
   * - ``obj_b128_i2000``
     - ``smoke_b128`` and ``cutoff_edges_b128``
   * - ``obj_b136_replay``
     - The replays of bench exports, built at ``-O2`` without the transmit
       monitor, because an export holds no status frames

A model is reused when its sources have the same content, its Verilator
command the same words apart from the job count, and Verilator the same
version. The dates of the files play no part. Each model folder has its own
lock (``build.lock``), so a process that needs a model while another builds
it waits and then takes the result, and two runs never build into one folder
at once. A failed build leaves no stamp, and the next run that needs the
model builds it again, so each step that needs a model that does not build
fails. ``tests/tb/test_model_builds.py`` runs with a stand-in for Verilator at
the start of the ``testbench`` step and checks the reuse, the rebuild after a
change of content or of Verilator's version, a failed build and the wait. Each
of its checks was seen to fail on a broken copy of the runner: the wait with
the lock taken out, the reuse and the rebuilds with a date compare in place of
the content, and the failed build with the stamp written before the build.

``--stop-on-fail`` runs the faults set first, then the rest of that build
shortest first, then each other build, and builds a model only when its cases
are reached. At the first failing case it kills the cases still running, and
those and the cases never started count as not run. ``--results`` writes the
outcome of each case to a JSON file, with whether the case ran to its end.
``scripts/plant_faults.py`` runs each planted RTL fault this way and counts it
as caught only when a case ran to its end and failed. A build failure, a case
that was refused or timed out, and a run in which every case passed are
misses.

.. code-block:: sh

   python3 tests/tb/run_cases.py --build build/cov --cases build/cases --blocks 136 --coverage
   python3 tests/tb/run_cases.py --build build/sim --cases build/cases --blocks 136 --icarus
   python3 tests/tb/run_cases.py --build build/sim --cases build/cases --blocks 136 --netlist

``--coverage`` builds with line coverage of the design only (the ``rtl/sim``
models and the testbench are excluded), merges the data of all cases with
``verilator_coverage``, prints the line coverage of every file of ``rtl/core``
and writes annotated sources to ``<build>/coverage/annotated``. It fails if
``rtl/core`` is below 90%.

``flow/rate_summary.py <cases> <logs>`` summarizes the rate set after its run
(``make full`` runs it). For each case it gives the grid size from the log,
the symbols, the REs offered and the REs decoded per symbol, the sections
accepted and dropped, the latency, ``STORE_OVERRUN``, the ``RX_DV``
occupancy of each port and the frames that the model put off. It fails a case
whose log gives another size than ``meta.json``, a symbol with other than
``4 x 12 x BLOCKS`` REs decoded, a latency other than the one of
``expected.txt``, a ``STORE_OVERRUN`` other than 0, any section or frame that
the model counts as dropped, a missing figure, or a testbench failure.

Four-state run
~~~~~~~~~~~~~~

Icarus cannot read the RTL, so ``--icarus`` first converts it with Yosys
(``read_slang``, ``hierarchy``, ``proc``, ``opt_clean``, ``bwmuxmap``,
``write_verilog -noattr``). ``bwmuxmap`` is needed because ``write_verilog``
leaves ``$bwmux`` cells as instances. The converted netlist keeps the RTL's
four-state behaviour, including unknown results of out-of-range selects, and
takes the chip models of the cells. The testbench is built with
``TB_PINS_ONLY``, which uses no hook except the PLL deposit, and runs two cases
whole with ``+xcheck``:

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds to the check
   * - ``smoke``
     - Two ports, a gain and a phase written through the USB pins
   * - ``lane_trim_one_interval``
     - PRBS7 applied at the end of a symbol, a held trim of ``lvds_data[3]``
       and a trim of the frame pair moved in PRBS7 mode, and normal output
       again before the next strobe

``+xcheck`` checks the 69 output pins and the 41 bidirectional pins (with
pull-ups, as on the board) on every change from the reset release to the end
of the case, and every other check of the case runs as it does in Verilator.
The register commands go through the USB pins, so the bridge model checks the
host bridge's pins in four states as well.

An unknown value on any of these pins fails the run, with one exception. The
chip model of the delay cell drives an unknown on its lane while it settles,
and the DELAYF model while it steps, so the lane of a pair may be unknown from
the time of a ``MOVES`` line that names the pair until the response to the
``LANE_STATUS`` poll that sees every pair settled (bit 4 set). Every other
pin, and that lane at every other time, stays strict. The testbench counts
the pin changes with an unknown inside a window, and the runner fails the trim
case if there are none, since the windows would then be untried.

``+plant_unknown_pair=N +plant_unknown_us=T`` plants an unknown on pair N
(0 to 11 for the data lanes, 12 for the frame, 13 for the clock) for a quarter
bit from the first edge of ``lvds_clk`` at or after T us from the reset
release. It ends before the middle of the bit, where the lanes are sampled, so
only the unknown check can see it. A Verilator build fails a run that asks for
a plant. Once both cases pass, the runner takes the first move window of the
trim case from its ``MOVES`` lines and the log, and runs the case four more
times, each with one plant.

.. list-table::
   :header-rows: 1

   * - Plant
     - Required outcome
   * - On the moving pair, 2 us before its window opens
     - Fails
   * - On the moving pair, 2 us after the poll that closes its window
     - Fails
   * - On the lowest data pair that never moves, in the middle of the window
     - Fails
   * - On the moving pair, in the middle of its window
     - Passes

A run that must fail counts only when the plant is reported at its time and
every error of the run is the unknown on the planted pin at that time.

vvp crashes at time 0 when the transmit monitor is built with the design, so
the monitor is left out and the cases run from copies of their folders
without ``expected_tx.txt``. Status frames are not compared in this run.

The testbench cannot see when ``lvds_sclk`` samples a strobe in a pins-only
build, so it takes the word phase from the words on the lanes. A strobe
honoured while the output is not normal restarts the phase unseen, and when
it comes an odd number of sclk cycles after the strobe of the last symbol
seen, the return to normal output fails its window, because the phase has
moved by half a word. ``mode_then_trim_mid_symbol`` fails in this way in both runs,
so the trim case of the four-state and netlist runs returns to normal before
the next strobe.

A converted or synthesized netlist has its parameters applied, so the
four-state and netlist runs set ``INIT_CYCLES`` and ``TRACE_CAPACITY`` from
the cases' ``meta.json`` when they make the netlist, and fail if the two
cases ask for different values.

The PLL model counts reference edges in integer variables that a four-state
simulator starts unknown, and the PLL has no reset in this design, so it would
never lock. The testbench deposits zero into these counters at time 0.

Netlist run
~~~~~~~~~~~

``--netlist`` synthesizes the top level with ``synth_ecp5 -nowidelut`` at the
``BLOCKS`` of the run and ``DEBOUNCE_CYCLES=4``, from the sources that
``flow/sources.sh`` lists (the core cells through their FPGA maps, as in the
synthesis flow), writes it with ``write_verilog``, and runs ``smoke`` and
``lane_trim_one_interval`` on it in Verilator with the Yosys ECP5 cell models.
The cell models that ``rtl/sim`` also defines are removed from the Yosys set,
and ``tests/tb/netlist_cells.sv`` adds the combinational ``MULT18X18D`` that
the Yosys set lacks. The netlist run checks every symbol, header and latency,
the output modes and their windows, and through the USB pins it makes the
writes, reads and polls of the cases and reads the counters and configuration
registers at the end. Each pair of the netlist moves through its DELAYF and
the map's sequencer, more slowly than the chip model's 8 cycles a tap, which
the polls wait for. The DELAYF model inverts its lane while it steps, and the
pattern checkers excuse that only inside the pair's move windows, as in the
other builds. ``--reuse-netlist`` skips the
synthesis when the netlist is newer than every RTL source. Without the sclk
hook, strobes rise on falling edges of the forwarded clock, which lie a
quarter period from any sclk edge, and the sampling edge is found from the
phase of the header. A pins-only build cannot force or watch resets, so a case
with ``RESET``, ``DOMAIN_RESET`` or ``USB_STOP`` lines fails there.

SDRAM ready flags
-----------------

The SDRAM controller decides each command from eight ready flags. Each flag
is a register that is loaded a cycle ahead and must equal its expression in
every cycle. The unit test of the controller proves this with SymbiYosys for
every input sequence after a reset, before its Verilator runs. The checker
``tests/unit/sdram/sdram_flags_formal.sv`` instantiates the controller with
its default parameters and reads its registers by hierarchical reference.

.. list-table::
   :header-rows: 1

   * - Flag
     - Must equal
   * - ``hit_ready``
     - ``bank_open[burst_bank]`` and ``bank_row[burst_bank] == burst_row``
   * - ``open_ready``
     - ``bank_open[burst_bank]``
   * - ``precharge_ready``
     - ``precharge_wait[burst_bank] == 0``
   * - ``activate_ready``
     - ``activate_wait[burst_bank] == 0``
   * - ``all_ready``
     - ``precharge_wait`` of every bank zero
   * - ``read_ready``, ``write_ready``, ``sequence_ready``
     - ``read_wait``, ``write_wait``, ``sequence_wait`` zero

Reset is asserted in the first cycle and is free after it, so a reset in the
middle of a burst is covered. Every other input is free. The properties hold
in reset cycles too. The power-up count, the count of power-up refreshes and
``refresh_due`` are made free in every cycle (Yosys ``cutpoint``). This adds
behaviour and removes none, so the proof holds for every ``INIT_CYCLES`` and
``REFRESH_INTERVAL``, and the first burst comes about 15 cycles after reset.
The controller's own simulation assertions are left out by defining
``SYNTHESIS``.

The proof is by k-induction with yices (``smtbmc``). Induction closes at depth
2, and the base case runs to depth 20. An undecided induction, an error or a
time-out fails the test. ``abc pdr`` proved the same properties with the same
cut points once, in 156 s, which is too long for the unit test. The same check
then runs on three broken copies of the controller made in the build folder,
and each must end in a counterexample from reset for its property.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Counterexample
   * - ``keep_hit``
     - The hit flag is cleared whenever no burst is taken
     - ``hit_ready`` at step 16
   * - ``precharge_stage``
     - ``precharge_ready`` and ``all_ready`` miss a load from the command stage
     - ``precharge_ready`` and ``all_ready`` at step 15
   * - ``open_take``
     - ``open_ready`` follows the old bank when a burst is taken
     - ``open_ready`` at step 17

You can run it alone with ``sh tests/unit/sdram/formal.sh`` and
``sh tests/unit/sdram/formal.sh --mutant``, which take a build folder as their
argument. In the release run of commit 3be62e2 the proof took 4 s, each
broken copy 3 to 4 s, and the whole SDRAM unit test 54 s. The check covers
``READ_EDGE`` rise only, since no flag reads the read data path. The command
spacings of the specification (section SDRAM controller) are checked in
simulation by the unit's SDRAM model, not formally.

Speed bridge Gray conversion
----------------------------

On its receive side the speed bridge converts each synchronized read pointer
from Gray code to binary in two registered steps instead of the one step of
``from_gray``. The first step (``group_parity``) takes the parity of each bit
up to the top of its group of four bits, and the second (``add_groups``) adds
the parities of the groups above. The frame FIFO's read pointer is converted
at 13 bits (``AW`` + 1 for 4,096 words) and the length FIFO's read pointer at
10 bits (``LW`` + 1 for 512 entries), the latter through the same 13-bit
functions with its upper bits zero. The bridge has no parameter, and every
port instantiates it alike at 128 and at 136 blocks, so these are the only
widths in the design. The core side converts the write pointers in one step
and is not part of this check.

Each side also sends the Gray code of its own next pointer. The length
queue's pointers are 10 bits wide, and their next values wrap at that width
before ``to_gray`` takes them. Taken at 13 bits and cut to 10, the code of
the 1,024th entry came out as 512 instead of 0, so the core side did not see
the 1,024th frame of a port until the next one was committed. Seed 1001 of
generator version 2, which runs 280 symbols at line rate, found it
(``runs/regression.md``).

The unit test ``tests/unit/bridge_gray`` proves with SymbiYosys that each
two-step pointer equals the bridge's own one-step conversion of the
synchronized value two cycles earlier. The checker
``tests/unit/bridge_gray/bridge_gray_formal.sv`` instantiates ``rx_bridge.sv``
unchanged, reads its registers by hierarchical reference and calls its
``from_gray`` and ``to_gray`` the same way.

.. list-table::
   :header-rows: 1

   * - Property
     - Must hold in every cycle
   * - ``check_frame``
     - ``read_pointer_at_write`` equals ``from_gray`` of ``read_gray_at_write``
       two cycles earlier
   * - ``check_length``
     - ``length_read_pointer_at_write`` equals the low 10 bits of ``from_gray``
       of ``length_read_gray_at_write`` two cycles earlier
   * - ``check_frame_gray``, ``check_length_gray``
     - ``to_gray`` of each pointer equals that Gray value
   * - ``sent_frame_gray``, ``sent_length_write_gray``,
       ``sent_length_read_gray``
     - Each Gray code that a side sends (``read_gray``,
       ``length_write_gray``, ``length_read_gray``) is the code of its
       pointer at the pointer's own width

The two synchronizer outputs are made free in every cycle (Yosys
``cutpoint``), so the pipeline sees every sequence of values, a new value in
consecutive cycles and a change of several bits included. No value is assumed
stable. Both resets are asserted in the first cycle and are free after it,
and the checker's history resets with the pipeline, so a reset counts as a
zero value. Both clocks of the bridge are tied to one clock, because the core side
reaches the check only through the synchronizers, which are cut. The proof
therefore shows that the two-step result equals the one-step result with a
latency of exactly two ``rx_clk`` cycles. Each step reads only the register
of the step before it, so both steps always work on the same sample. The
``to_gray`` properties show that the one-step reference inverts the encoding.
The script stops with an error if either pointer changes width, and the
checker's widths must then follow. The result does not depend on the group
size, since copies with ``GROUP`` set to 2, 3, 5 and 13 are proved as well.

The proof is by k-induction with yices (``smtbmc``). Induction closes at
depth 2, and the base case runs to depth 8 and goes on after a failed
property. An undecided induction, an error or a time-out fails the test. The
same check then runs on four broken copies of the bridge made in the build
folder, and each must give a counterexample from reset for every property
listed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Counterexample
   * - ``group_boundary``
     - Each group parity ends one bit below the top of its group
     - All four properties at step 3
   * - ``top_group``
     - ``add_groups`` leaves out the top group, which only the 13-bit frame
       pointer has
     - ``check_frame`` and ``check_frame_gray`` at step 3, none for the
       length pointer
   * - ``length_stage``
     - The length pointer's second step reads the synchronized value in place
       of the group parities
     - ``check_length`` and ``check_length_gray`` at step 2
   * - ``one_cycle``
     - The frame pointer is converted in one cycle, so it is right a cycle
       early
     - ``check_frame`` and ``check_frame_gray`` at step 2

A fifth copy, ``wide_increment``, takes the length queue's write code at 13
bits and cuts it, as before the fix. Its wrap lies 1,024 commits after reset,
beyond the base case, so this copy must fail the induction step on
``sent_length_write_gray`` and must not be proved, and the test checks both.

The ``one_cycle`` copy fails only because the synchronized value changes in
consecutive cycles (from 0 to ``1100000000000`` and back in its trace), so it
shows that the check is not limited to stable values. You can run the unit
test alone with ``sh tests/unit/bridge_gray/run.sh``, which takes a build
folder as its argument. The proof takes under a second and the whole test
about 3 s.

Receive reset skew
------------------

A receive reset alone must leave the committed frames whole and every later
frame aligned (specification, section Reset of one domain alone, row
``rx[p]``). In a zero-delay simulation every flip-flop of the MAC clears in the
same instant, so the bridge samples either the whole result of a frame or none
of it. On the device each flip-flop's reset arrives through its own route. A
reset that lands in the cycle after the MAC's ``CHECK`` state can leave
``frame_done`` and ``frame_ok`` set while some bits of ``payload_length`` are
already cleared, and the bridge then commits the frame with a wrong length.

The unit test ``tests/unit/reset_skew`` therefore runs on a netlist. Yosys
reads the sources of the receive port's unit test, flattens ``rx_port``, keeps
the memories as arrays and maps every flip-flop to a single-bit cell.
``skew_resets.py`` then gives each asynchronous reset, set or load of each
flip-flop its own copy of the control net, delayed by a continuous assignment.
The delay is drawn uniformly from a seeded generator, between 0 and 0.85 of the
period of the flip-flop's own clock. The bound keeps the release of every
synchronized reset ahead of the next edge, as the recovery check of place and
route does. The script stops at any line of the netlist that it does not know,
and the test fails unless it delays exactly as many flip-flops as Yosys counts
with an asynchronous control (670). It must also refuse the
netlist with a latch added.

The Icarus testbench ``tb_reset_skew.sv`` sees only the ports of ``rx_port``.
For each sweep point it sends one frame, then the target frame, then frames
at line rate until two have begun at least 4 ``rx_clk`` cycles after the
release. ``rx_arst_n`` falls at the point's offset from the falling edge of
``RX_DV`` at the end of the target frame.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``rx_clk``, ``core_clk``
     - 8 ns, 19.993 ns (the phase moves from one point to the next)
   * - ``rx_arst_n`` low
     - 64 core cycles, as a ``DOMAIN_RESET`` pulse
   * - Offsets
     - -24 ns to +48 ns in steps of 0.5 ns, 145 points
   * - Runs
     - Every delay 0, then seeds 1 to 4
   * - Payload of frame ``n``
     - 46 + (37 ``n`` mod 64) bytes. Each word holds the low 16 bits of
       ``n``, the word's index and a check byte.

Every frame that the core side reads must equal, length and every byte, the
next frame sent. It may skip only frames that the reset may have dropped, which
are those whose ``RX_DV`` falls less than 40 ns before the reset and which
begin less than 32 ns after the release. The RTL commits a frame 28 ns after the
fall, so the margin allows a design one more cycle. A point
fails on any difference, or if a frame that must be read is not read within 600
core cycles. The testbench then resets the core, which clears both sides of the
bridge, and goes on with the next point. Each run reports its points and failed
points, and the test fails unless every run passes.

Every run passes on the current RTL, whose MAC clears on ``rx_clk`` edges:
145 of 145 points with every delay 0 and on each of seeds 1 to 4. The MAC of
release 1.4 (43a70ce), which cleared at once, fails seeds 1, 3 and 4 at 6, 1
and 4 points, with frames committed at a cut length and the frames after them
read from the wrong word. A copy of that MAC with a byte of value ``3C``
changed fails every run (29 to 32 points a run). The five runs take about
2.8 min of processor time.

You can run this part alone with ``sh tests/unit/reset_skew/run.sh receive``,
and each part of the sections that follow in the same way under the name that
its section gives. Without a name the script runs every part, and ``make
unit`` runs each part as a job of its own. The results on the current RTL in
these sections are those of ``make test`` in the release run of 3025a0a, and
the run record Reset crossings keeps the runs on the RTL before each mend.
These settings change a run:

.. list-table::
   :header-rows: 1

   * - Variable
     - Effect
   * - ``UNIT_BUILD``
     - Build folder, ``build/unit/reset_skew`` by default
   * - ``SKEW_SEEDS``
     - Seeds, in place of those of each part
   * - ``SKEW_RTL``
     - Folder whose files replace the sources of the same name, so that you
       can run a part on an older copy of a module
   * - ``SKEW_PEER_CLEAR=0``
     - Builds the framer part with the FIFO resets of release 1.5 (section
       Framer reset skew)

Only the asynchronous controls are delayed. Data and clock paths have no
delay, so the test shows nothing of setup or hold. Only ``rx_arst_n`` is
swept. The link-loss hold clears the MAC on ``rx_clk`` edges in the same way
and is not swept, and neither is the core reset.

Lane trim reset skew
--------------------

A core reset must move no cell (specification, section Lane trim). The core
side of ``lane_trim`` holds the mode and the fourteen codes in
``control_held`` while a request is open, and the core reset clears that bus
between two ``lvds_sclk`` edges. A load on the framer's side can then take
some bits cleared and others not, and a pair would be sent to a code that
nobody wrote. The framer's side therefore stages each load for eight sclk
cycles and drops it if the synchronized core reset state falls meanwhile
(specification, section Reset crossings, form staged and dropped).

The trim part of ``tests/unit/reset_skew`` synthesizes ``lane_trim`` with 14
pairs as the receive part does ``rx_port``, and ``skew_resets.py`` delays its
resets with the periods of ``core_clk`` and ``lvds_sclk``. The Icarus
testbench ``tb_trim_skew.sv`` drives the ports as the register block and the
framer would. The framer applies each requested mode in the next cycle and
opens the moves a cycle later, and each cell reaches its code 6 sclk cycles
after it is given. Every write has mode 3 and one of two sets of codes. In set
A pair ``i`` gets 1 + (23 ``i`` + 5) mod 62, and in set B the complement of
that code in bits 0 to 5. A code with some of its bits cleared is therefore
neither of the two, nor 64, nor zero.

For each sweep point the cells have settled at one set, and the other set is
written at a falling ``core_clk`` edge. ``core_rst_n`` falls at the point's
offset from that write, as the core reset asserts, and rises 1 ns after the
eighth rising ``core_clk`` edge that follows. ``cfg_valid`` is low from the
assertion until 24 core cycles after the release, as the register block keeps
it until it has taken the cells' codes, and the new set is then written again.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``core_clk``, ``lvds_sclk``
     - 19.993 ns, 6.667 ns (the phase moves from one point to the next)
   * - ``core_rst_n`` low
     - 8 core cycles
   * - Offsets
     - 0 to 240 ns in steps of 0.5 ns, 481 points
   * - Runs
     - Every delay 0, then seeds 1 to 8

At every rising ``lvds_sclk`` edge each ``cell_code`` must be 64 or the
pair's code in set A or B, and ``mode_request`` must be 0 before the first
load and 3 after it. 24 core cycles after the release the cells must hold one
set whole, and they must reach the new set within 200 core cycles of the
second write. A run fails unless the new set landed before the reset at some
points and was dropped at others, so that the sweep is seen to cross the
load.

Every run passes on the current RTL, 481 of 481 points each, and the new set
lands before the reset at 142 to 174 points of a run, so every run crosses the
load. The ``lane_trim`` of release 1.4, which loads the bus in the cycle in
which the request arrives, fails every seed (48 to 130 points), with a pair
given a part of its held code. The ``lane_trim`` of 7a13525, whose stage
lasts four cycles, fails seeds 5 and 8 at 15 and 2 points. There the core
reset reaches ``core_running`` 16.2 and 14.2 ns after some bits of the bus
have cleared, and the synchronized state falls only after the shorter stage
has applied a load taken with those bits. The stage of eight cycles covers
routes that differ by up to a core cycle, and the model allows 17 ns. The nine
runs take about 3.7 min of processor time.

Strobe reset skew
-----------------

An ``lvds`` reset clears the strobe decision but not the strobe toggle and
sequence count, so the core must never see a strobe that was not honoured
(specification, section Reset of one domain alone, row ``lvds``). The reset
clears the synchronizer, ``strobe_last``, the interval count and
``honoured`` each through its own route, and logic that samples them as they
clear can honour an edge that was already honoured, or change the toggle
while ``honoured`` is already cleared. The current RTL loads toggle and count
from one flip-flop that copies ``honoured`` and that only the power-on reset
clears (specification, section Reset crossings, form one flip-flop).

The strobe part synthesizes ``strobe_decision`` and delays its resets with the
period of ``lvds_sclk``. ``por_n`` stays high and ``rst_n`` is the ``lvds``
reset. The Icarus testbench ``tb_strobe_skew.sv`` raises the strobe pin 2 ns
after a rising clock edge and holds it for 4 cycles. Each sweep point sends
the first strobe 64 cycles after the last release, a second one 100 cycles
after it, which is too soon, and a third 5,201 cycles after the first, at the
minimum interval. ``rst_n`` falls at the point's offset from the rising edge
of the third strobe and rises 0.1 ns after the 24th rising edge that follows,
when the pin is low again.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``lvds_sclk``
     - 6.667 ns, with every strobe at the same phase, so that the offset
       moves the reset against the sampling edges in exact steps
   * - ``rst_n`` low
     - 24 sclk cycles
   * - Offsets
     - -8 to +48 ns in steps of 0.25 ns, 225 points
   * - Runs
     - Every delay 0, then seeds 1 to 4

At every rising edge the testbench takes ``toggle``, ``count`` and
``honoured`` as the flip-flops behind them would sample them. A change of
``toggle`` must come with ``count`` one higher, and ``count`` must never
change alone. ``honoured`` must have been high within the three cycles before
the change. It counts at any time and not only at an edge, because the reset
can clear it in the cycle after a correct decision, before any edge samples
it. Each change of ``toggle`` must also take a pin edge of its own that rose
1 to 7 cycles earlier. The strobe that is too soon must never be taken, and
the first strobe of each point must be. The reset may drop the third strobe
if it falls less than 7 cycles after its edge. A run fails with fewer toggle
changes than points.

Every run passes on the current RTL, 225 of 225 points each. The
``strobe_decision`` of release 1.4 fails seeds 1 and 3 at 1 and 20 points. Its
toggle changes with ``honoured`` cleared when the reset reaches ``honoured``
before the edge that takes the strobe but reaches the second synchronizer
flip-flop after it. In seed 3 the reset also clears ``strobe_last`` and sets
the interval count while the synchronizer still holds the pin high, and the
toggle changes again for a strobe that was honoured already. Seeds 2 and 4
reach ``honoured`` later than the synchronizer, so neither can happen there. A
larger spread scales every delay of a seed alike and keeps that order, so it
does not help. The five runs take about 1.8 min of processor time.

The same sweep cannot show the fault that ``strobe_event_sync`` had, in which
one event flag enabled every bit of its count. With delays only on the
asynchronous controls the flag reaches every count flip-flop at the same
instant, so the count cannot split in this simulation.

The failures of each check were seen with copies of the modules that
``SKEW_RTL`` names, every delay 0.

.. list-table::
   :header-rows: 1

   * - Copy
     - Check that failed
   * - ``strobe_decision`` with the count stepping by 2
     - Toggle change with the count not one higher (225 of 225 points)
   * - ``strobe_decision`` that changes the toggle only at even counts
     - Count change alone, a strobe never honoured, too few toggle changes
   * - ``strobe_decision`` without the interval rule
     - A strobe too soon taken (225 of 225 points)
   * - ``strobe_decision`` whose toggle never changes
     - A strobe never honoured, too few toggle changes
   * - ``lane_trim`` that loads the last pair at once and not through the
       stage
     - Cells holding neither set whole after the reset
   * - ``lane_trim`` that clears bit 0 of the mode
     - Mode request 2 where 3 was written, at the first write
   * - ``lane_trim`` that applies only its first load
     - Cells that never reach the set written after the reset

Status frame reset skew
-----------------------

A core reset may drop the status frame of the strobe that it meets, but it
must never send a frame whose fields come from different states (specification,
sections Status frames and Reset of one domain alone). One edge after the core
takes a strobe, ``status_transmit`` loads its held snapshot from the unit
address, the symbol, the strobe count and the window counts, and raises the
request to ``tx_clk``. The snapshot has no reset, but its sources, the status
sequence and the request clear with the core reset, each through its own
route. A reset that reaches some of them before that edge and others after it
leaves bits of the snapshot cleared to their reset values while the request
still rises. The transmit side therefore keeps each snapshot in a stage for
eight ``tx_clk`` cycles and drops it if the core reset state falls meanwhile
(specification, section Status frames).

The status part synthesizes ``status_unit``, a wrapper in the test folder,
as one netlist with ``status_transmit``. The wrapper holds the sources as the
core does, each on the core reset: ``cfg_unit_address`` and the next symbol as
in ``reg_block``, and the take of the strobe toggle with ``strobe_taken``,
``taken_count`` and ``ctx_symbol`` as in ``symbol_sequencer``. It leaves out
the minimum strobe interval, so that the second strobe of a point can follow
the first frame after 2 us, and a run takes under 30 s in place of 3 min.
``skew_resets.py`` delays the resets with the periods of ``core_clk`` and
``tx_clk``. This netlist declares wires with a value for the byte select of
the FCS, which the script takes as continuous assignments.

For each sweep point the Icarus testbench ``tb_status_skew.sv`` writes
``UNIT_ADDRESS`` A1:B2:C3:D4:E5:F6 and ``SYMBOL_NEXT`` 217 after the release
of the core reset, and toggles the strobe with count ``0xA4``. It then counts
37 accepted sections on every port, and 100 core cycles after the first strobe
it toggles the strobe again with count ``0xA5``. The core takes the second
strobe, symbol 218, at the rising edge E, the third after the toggle.
``core_rst_n`` falls at the point's offset after E and rises 1 ns after the
eighth rising edge that follows. ``tx_rst_n`` stays high.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``core_clk``, ``tx_clk``
     - 19.993 ns, 8 ns (the phase moves from one point to the next)
   * - ``core_rst_n`` low
     - 8 core cycles
   * - Offsets
     - 0 to 24 ns after E in steps of 0.25 ns (97 points), then 28 to 160 ns
       in steps of 4 ns (34 points)
   * - Runs
     - Every delay 0, then seeds 1 to 8

The testbench decodes every frame of the four ports from ``tx_enable``,
``tx_data_rise`` (the low nibble) and ``tx_data_fall``, and checks its length
of 72 bytes, the preamble, the SFD and the FCS. Every port must send the first
frame of each point whole: source A1:B2:C3:D4:E5:F6, status sequence 0,
symbol 217, strobe count ``0xA4`` and every count 0. It may then send the
frame of the second strobe, and only whole: status sequence 1, symbol 218,
strobe count ``0xA5``, 37 accepted sections and every other count 0. Any other
frame fails the point. A run also fails unless the second frame is sent at
some points and dropped at others, so that the sweep crosses the stage.

Every run passes on the current RTL, 131 of 131 points each. The second frame
is dropped at every point from 0 to 24 ns, and sent whole at 19 to 22 of the
34 points from 28 to 160 ns, where the core reset shows only after the stage
has ended. The nine runs take about 5 min of processor time.

The ``status_transmit`` of release 1.5, which loads the snapshot without a
stage, fails seeds 1 to 8 at 3, 19, 13, 11, 6, 2, 2 and 1 points through
``SKEW_RTL``. Every failed point lies in the core cycle after E, where the
reset reaches some sources before the loading edge, and all four ports then
send a frame with a good FCS whose fields are partly cleared. The seeds draw
the delays in the order of the flip-flops in the netlist, so a change of the
sources that renames cells moves the failed points.

The failures of the other checks were seen with copies of the modules that
``SKEW_RTL`` names, every delay 0. A ``status_frame`` that sends the FCS
without its inversion fails on the FCS, one whose SFD is ``D4`` on the
preamble, a ``status_transmit`` that ends the frame a byte early on its
length, one that adds 1 to the held status sequence on the fields of the
first frame, and one that never hands a snapshot over on the first frame of
every port.

Register port reset skew
------------------------

A command in flight when the core reset starts must get either its normal
response or status 1 (specification, section Reset of one domain alone).
``host_register_port`` runs on the board reset and captures the read data in
``response_data`` from ``reg_read_data``, which the register block loads and
the core reset clears. A reset that reaches some bits of the register before
the capture edge and ``reg_ready`` after it gives a captured value that was
never written. The port therefore answers five cycles after the capture, and
with status 1 if its synchronized core state ``core_running`` has fallen
meanwhile (specification, section Reset of one domain alone). The test delays
each reset route by at most 17 ns, less than a core cycle, so ``core_up`` has
cleared by the edge after the capture and ``core_running`` falls before the
answer. The two cycles beyond the three that this needs are for a cycle of
metastability in the synchronizer, which the simulation does not show, and for
routes up to 40 ns apart.

The register part synthesizes ``register_unit``, a wrapper in the test folder
with ``host_register_port`` and the low word of ``cfg_unit_address``, written
and read at ``0x01C`` as in the register block. ``reg_ready`` and
``reg_read_data`` load in the cycle after ``reg_valid`` and clear with the core
reset, as in ``reg_block``. ``core_por_n`` stays high. The Icarus testbench
``tb_register_skew.sv`` gives each request as the ``usb`` side does. It
changes the request toggle and the bus together at a ``usb_clk`` edge at least
1 ns from every core edge, and takes the answer when the acknowledge toggle
has crossed two ``usb_clk`` flip-flops. A read before the sweep must show the
data captured at the fourth rising core edge after the one that first samples
the toggle. For each sweep point the testbench writes ``C3D4E5F6`` to
``0x01C``, which must be served, and reads it back with ``core_rst_n`` falling
at the point's offset from the capture edge. The reset is released after 8
core cycles, and the next point starts 40 core cycles later.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``core_clk``, ``usb_clk``
     - 19.993 ns, 16.667 ns
   * - ``core_rst_n`` low
     - 8 core cycles
   * - Offsets
     - -40 to +120 ns from the capture edge in steps of 0.25 ns, 641 points
   * - Runs
     - Every delay 0 and seeds 1 to 8, then seeds 1 to 8 on the copy below

A read with ``response_served`` high must return ``C3D4E5F6``, and one with it
low counts as status 1. The check is made on the port's answer. The bridge also
gives status 1 once it sees the core reset through its own synchronizer, which
the testbench leaves out, so that the port is checked alone. A run fails unless
some reads are served and some get status 1.

The part then makes a copy of ``host_register_port`` with ``sed`` at run time,
in the folder ``early_answer`` of the build folder, that captures on
``reg_ready`` and answers in the next cycle. It runs seeds 1 to 8 on that copy
through ``SKEW_RTL`` and fails unless at least one of them fails, or if
``sed`` does not change exactly two lines.

Every run passes on the current RTL, 641 of 641 points each, with 241 to 301
reads served and the others answered with status 1. A reset that reaches
``core_up`` less than about 60 ns after the capture shows in ``core_running``
before the answer at 100 ns. The copy that answers a cycle after the capture
fails seeds 1, 3, 5, 6, 7 and 8 at 65, 54, 49, 61, 53 and 49 points and
passes seeds 2 and 4. It fails between 16.25 ns and 0.25 ns
before the capture edge, with values such as ``00400000`` served, where the
reset has reached some bits of the register before the capture and
``reg_ready`` after it. The three-cycle answer of release 1.5 also passes
this sweep, because the two cycles that the mend adds are for metastability
and wider routes, which the simulation does not show, so the copy is the
evidence that the part can fail. The 17 runs take about 1 min.

The failures of the other checks were seen with copies of
``host_register_port``, every delay 0. A port that captures a cycle late fails
the check of the capture edge, one that never serves fails on the write of the
old value, and one that never toggles its acknowledge fails on an answer that
never comes.

Framer reset skew
-----------------

A core reset alone must not put anything on the lanes that the core did not
write (specification, sections Reset of one domain alone and Word phase and
misses). The framer runs on ``lvds_sclk`` under the ``lvds`` reset, but it
reads the output FIFO, whose write side the core reset clears. A core reset
that also cleared the FIFO's read side and the framer's landing and head
registers at once, as in release 1.5, would clear those flip-flops one by one
between two sclk edges, and the framer could send a data word with some bits
cleared, or a header with a symbol number that no symbol had. Each side of the
FIFO therefore takes only the reset of its own domain. The core reset reaches
the read side through two flip-flops and clears it on sclk edges, and the
framer clears its landing and head registers on the same edges while
``read_cleared`` is high (specification, section Reset crossings, form clear
on edges).

The framer part synthesizes ``framer_skew_unit``, a module of the test folder
that holds the output FIFO as the output path has it (512 words of 144 bits,
registered RAM output) and ``framer_lvds`` at one block per layer, in normal
mode with no trim. ``skew_resets.py`` delays its resets with the periods of
``core_clk`` and ``lvds_sclk``. The unit gives the framer a pin latency of 635
cycles, which cuts its countdown from 754 to 120 sclk cycles with the same
parity and shortens each point about fourfold. The Icarus testbench
``tb_framer_skew.sv`` honours a strobe every 220 sclk cycles as the strobe
decision does, with a one-cycle ``strobe_honoured`` and the strobe's count on
``strobe_count``, which then steps. That interval is far below the minimum
interval, which the framer does not rely on. Slot ``n``, the slot of the
``n``-th strobe, has symbol number (37 ``n`` + 11) mod 280 and the low six bits
of its strobe count as sequence count. A writer in ``core_clk`` writes the 12
FIFO words of the symbol, one a cycle, from 29 core cycles after the strobe,
so that the last word is written about when the header starts on the lanes,
as at the full grid, where the readout writes while the symbol is sent. Each
word's data is drawn from the symbol number and the word's index, so a word
with bits cleared, a word of another symbol or a word out of place matches
nothing that the lanes may carry.

A first slot without a reset gives the edge at which the header starts on the
lanes, 122 sclk cycles after the edge that takes the strobe. Each sweep point
then has two slots. In the first, ``core_rst_n`` falls at the point's offset
from that edge and rises 1 ns after the eighth rising ``core_clk`` edge that
follows, and the writer stops at the reset as the readout does. The second
slot has no reset.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``core_clk``, ``lvds_sclk``
     - 19.993 ns, 6.667 ns (the phase moves from one point to the next)
   * - ``core_rst_n`` low
     - 8 core cycles
   * - Symbol
     - One block per layer, a header and 16 data words (34 sclk cycles)
   * - Offsets
     - -60 to +240 ns from the start of the header in steps of 0.5 ns, 601
       points
   * - Runs
     - Every delay 0, then seeds 1 to 4

At every rising ``lvds_sclk`` edge the testbench reads the lanes as a
receiver does. A word starts where the frame lane rises (``1110`` a header,
``1100`` data, ``1000`` idle), and a header or data word takes two cycles. An
idle word has all data lanes 0 and may end after its first cycle. Every word
belongs to the slot of the last strobe, and in each slot these rules hold:

* There is at most one header. Its sync is ``0xA55A``, its symbol number and
  strobe count are those of the symbol written for the slot, REs per layer is
  12 and the reserved fields are 0.
* Data words come only after the header and before any idle word that follows
  it, at most 16 of them. Data word ``k`` equals bits ``96k`` to ``96k + 95``
  of the data of the slot's FIFO words, counted from bit 127 of the first word.
* The slot is sent whole (a header and 16 data words), cut (a header and fewer
  data words) or missed (no header). A slot without a reset must be sent
  whole.
* The miss count of each header equals that of the previous header, or 0 for
  the first header, plus one for every missed slot from the previous header's
  slot to the slot before this one, plus zero or one for every cut slot among
  them. A cut symbol is sent in part, and the specification counts a miss for
  a symbol that the framer sends as idle, so the check allows either count
  for it.

A run fails unless some swept slots were sent whole, some cut and some
missed, so that the sweep is seen to cross the symbol.

Every run passes on the current RTL, 601 of 601 points each, and sends 147
swept symbols whole, cuts 400 and misses 54. The five runs take about
9.3 min of processor time.

``SKEW_PEER_CLEAR=0`` builds the unit with the wiring of release 1.5. Both
sides of the FIFO and the framer's landing registers are then reset by the
AND of the two resets through a reset synchronizer in each clock, the peer
resets are tied to 1 and ``fifo_cleared`` to 0. With the current FIFO that
wiring passes seed 1 and fails seeds 2, 3 and 4 at 53, 51 and 87 points. The
failed points lie in short windows spread over the whole symbol and show data
words with some bits cleared, and at a few points a header whose symbol number
has bits cleared. The miss counts are right at every point.

Only the core reset is swept, and only across the sending of one symbol. At
one block a symbol has 12 FIFO words, so the FIFO never holds more than one
symbol, and the sweep meets only about the last three writes of the symbol.

The checks were seen to fail on these inputs.

.. list-table::
   :header-rows: 1

   * - Copy
     - Check that failed
   * - Wiring of release 1.5 (``SKEW_PEER_CLEAR=0``), seeds 2 to 4
     - Data words and headers that were not written
   * - ``framer_lvds`` that also counts a miss for every symbol sent whole,
       every delay 0
     - Miss count of the header (601 of 601 points)
   * - ``dlrx_async_fifo`` whose read side ignores ``read_cleared``, every
       delay 0
     - Slot without a reset sent as idle, unknown frame bits (601 of 601
       points)
   * - Offsets 200 to 240 ns only, every delay 0
     - The sweep does not cross the symbol

Trace capture reset skew
------------------------

A core or sdram reset alone must leave the trace in the SDRAM as whole
records in their order, and the trace status in ``core_clk`` must show only
values that the store had (specification, sections Reset of one domain alone
and Capture control). Each side of the capture FIFO takes the reset of its
own domain at once and the other domain's reset on its own edges, and the
trace status in ``core_clk`` runs on the board reset, with the sdram reset
clearing its word count on ``core_clk`` edges behind a third flip-flop
(specification, section Capture and resets). The sweep checks that a reset
that clears its flip-flops one by one while the other domain runs on leaves
no mark in the SDRAM or the status.

The capture part of ``tests/unit/reset_skew`` synthesizes the wrapper
``trace_capture_unit.sv``. It holds ``trace_capture`` and ``trace_store``
with the synchronizers of the board, core and sdram resets and the two local
stages of the core reset, 1,808 flip-flops with an asynchronous control. No
frame reaches the capture, so every record is a symbol record of six words.
Record ``n`` carries ``n`` in its strobe count and symbol number, and the
section decisions that the testbench gives all four ports between two strobes
fill its counts. The Icarus testbench ``tb_capture_skew.sv`` models the write port
of the SDRAM controller. It accepts a burst 2 to 8 cycles after the last one
and pulls its eight words 3 to 10 cycles later. An sdram reset stops it at
once, and it is ready again 100 cycles after the release.

Each point gives 9 strobes, 6 core cycles apart, and asserts the reset at the
point's offset after the edge that takes the ninth. A core reset clears the
enable, which is written again at the release, so the new capture must wait
until the store has ended the one that the reset cut. After an sdram reset
the strobes go on until the SDRAM is ready again. Once ``TRACE_STATUS`` bit 2
is set, 6 more strobes follow. Each point ends by clearing the enable and
setting it again 2 cycles later, while the store still drains, so that every
capture but the first waits for the last one to stop.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``core_clk``, ``sdram_clk``
     - 19.993 ns, 10 ns (the phase moves from one point to the next)
   * - Reset low
     - Core reset 8 core cycles, sdram reset 64 core cycles
   * - Offsets
     - 0 to 40 ns in steps of 0.5 ns, 81 points with each reset
   * - Runs
     - Every delay 0, then seeds 1 to 4

Every word pulled must be the word of its address in a run that starts at
word 0 with the first record of the capture. After an sdram reset that is the
first record that begins once bit 2 is set again, and at least 10 records
must have been dropped meanwhile. When ``TRACE_STATUS`` bit 0 falls after a
stop, the SDRAM must hold every record of the capture, and the records and
dropped records counted must add up to the strobes. At every ``core_clk``
edge the word count of the store and ``TRACE_WORDS`` may only rise, to at
most the words of the bursts completed, or return to 0. Both must read 0 from
four core cycles after an sdram reset asserts until the next run starts, and
``TRACE_WORDS`` must read 0 from the start of a capture until the store has
started it. Bits 0 and 2 must be clear from four core cycles after an sdram
reset asserts until the SDRAM is ready, the full bits must stay clear, and a
capture may start only after bit 0 was seen clear.

Every run passes on the current RTL, 81 of 81 points with each reset, and
every capture after a reset reaches the SDRAM whole. The five runs take about
3.2 min of processor time. On the RTL of 8ee6507, where either reset cleared
both sides of the capture FIFO and the sdram reset cleared the status
synchronizers at once, the part as first written (a core reset of 2 core
cycles) failed on both resets. The core reset failed seeds 1 and 4 at 9 and 1
points, with a word of the other FIFO bank written at the next address, and
the sdram reset failed seeds 1 to 4 at 23, 31, 39 and 23 points, with word
counts such as 17 after 24 that the store never had.

Trace stream reset skew
-----------------------

An sdram reset alone must end a trace read in progress with zero words and
stream status 1 (specification, section Reset of one domain alone, row
``sdram``). It clears the write side of the stream FIFO at once and the read
side on ``usb_clk`` edges through two flip-flops, while the host bridge goes
on taking words. The read side shows no word once it has seen the reset
(specification, section Trace reads).

The stream part synthesizes the wrapper ``trace_read_unit.sv``. It holds
``host_bridge`` and ``trace_reader`` with the top level's reset
synchronizers, 680 flip-flops with an asynchronous control. The testbench
``tb_stream_skew.sv`` models the USB bridge chip, which takes a byte at every
edge, and the read port of the SDRAM controller, which returns a burst 9
cycles after it accepts it. Every SDRAM word holds its address and
a check byte, so no word read is zero. Each point sends a trace read of 96
words and asserts the sdram reset for 64 core cycles at the point's offset
after the edge at which the last byte of word 24, 25 or 26 moved, in turn,
so that the reset meets each of the three head positions of the FIFO's read
side.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``usb_clk``, ``sdram_clk``
     - 16.667 ns, 10 ns
   * - Offsets
     - 0 to 70 ns in steps of 0.25 ns, 281 points
   * - Runs
     - Every delay 0, then seeds 1 to 4

The header must give status 0 and 96 words. Every word before the cut must
be the SDRAM word of its address, every word after it must be zero, and the
cut must fall after the words sent before the reset and before the last
word. The trailer must give stream status 1, and no byte may follow it.
Every burst that the read engine reads must lie inside the range asked for.

Every run passes on the current RTL, 281 of 281 points each, with every
stream cut at word 28 to 31. The five runs take about 4.1 min of processor
time. On the RTL of 8ee6507, where the sdram reset cleared the read side at
once, seeds 1 to 4 fail at 16, 18, 12 and 10 points. There the reset clears
the head position of the read side before its word count, and the host
receives the word of the next address or of the one after it where the word
due was expected.

Trace read request reset skew
-----------------------------

A loss of ``usb_clkout`` asserts the ``usb`` reset between 128 ns and
0.18 us after the last edge of ``usb_clk`` (specification, section Loss of the
USB clock). The reset clears the trace read request, the first word and the
count one flip-flop at a time, and the read engine takes them in
``sdram_clk``. The engine must never read a word outside the range of a trace
read that was sent, so it starts no burst until four ``sdram_clk`` cycles
after it takes the range and drops the range if the ``usb`` reset has shown
meanwhile (specification, section Trace reads).

The readrequest part runs on the netlist of the stream part. The testbench
``tb_request_skew.sv`` sends a trace read whose first word and count have
many bits set and change from point to point, stops ``usb_clkout`` after the
edge at which the request rises, and raises the clock monitor's flag at the
point's offset after that edge. The clock runs again 400 ns after its last
edge, and the flag falls at its fourth edge.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``usb_clk``, ``sdram_clk``
     - 16.667 ns, 10 ns
   * - Offsets
     - 128 to 184 ns in steps of 0.25 ns, 225 points
   * - Runs
     - Every delay 0, then seeds 1 to 4

Every burst that the engine reads must lie inside the range of the last
trace read sent. No byte of the lost response may follow the release, and a
trace read of 16 words sent after it must come back whole with status 0. A
run fails unless the engine has read bursts of a lost request at some
points, so that the request is seen to cross before the loss.

Every run passes on the current RTL, 225 of 225 points each, and the engine
reads 533 to 559 bursts of the lost requests in a run. The five runs take
about 1.2 min of processor time. The RTL of 8ee6507, which took the range two
or three ``sdram_clk`` cycles after the request rose and had no stage, passes
as well, because a loss clears the range long after the engine has taken it.
A copy of that ``trace_reader`` that takes the range 15 cycles after it sees
the request, about 170 ns after the request rises, fails seeds 2, 3 and 4 at
4, 37 and 18 points, where it reads words below the first word asked for.

The failures of the other checks of these three parts were seen with the
following copies of the RTL of 8ee6507, every delay 0.

.. list-table::
   :header-rows: 1

   * - Copy
     - Check that failed
   * - ``trace_store`` whose word count follows the words popped, not those
       written
     - Word count above the words of the bursts completed
   * - ``trace_store`` whose status synchronizers the core reset clears
     - Word count not 0 after an sdram reset
   * - ``trace_store`` that sets the full bit at every stop
     - Full bit set
   * - ``trace_store`` that keeps its addresses from one capture to the next
     - A word written out of order
   * - ``trace_store`` whose first burst is burst 1
     - A word written before word 0
   * - ``trace_store`` that writes eight words in every burst
     - A word past the last record
   * - ``trace_store`` that stops once its last burst is asked for
     - SDRAM without every record of the capture when bit 0 falls
   * - ``trace_store`` that shows bit 2 always, or bit 0 while the SDRAM is
       not ready
     - Bit 2, or bit 0, set after an sdram reset
   * - ``trace_store`` that shows bit 2 only while it is idle, or never
     - Bit 2 not set once the SDRAM is ready
   * - ``trace_capture`` that starts while bit 0 is set
     - Capture started while bit 0 was set
   * - ``trace_capture`` that starts only while bit 0 is set
     - Capture never started
   * - ``trace_capture`` that shows the store's count at once
     - ``TRACE_WORDS`` not 0 before the store started the capture
   * - ``trace_capture`` that opens its window only once the store runs
     - Run that starts with a later record
   * - ``trace_capture`` that admits records while the SDRAM is not ready
     - Capture never stopped
   * - ``trace_capture`` that never counts a dropped record
     - Records and dropped records that do not add up to the strobes, too
       few records dropped during an sdram reset
   * - ``host_bridge`` that never cuts a stream
     - A word after the cut
   * - ``host_bridge`` that sends ones in place of the zero words
     - A word that is no SDRAM word
   * - ``host_bridge`` that keeps the cut of the last stream
     - A stream cut before the words sent before the reset, a run with a
       stream that its reset did not cut
   * - ``host_bridge`` whose trailer never shows the cut, or always does
     - Trailer of the stream, or of the read after the release
   * - ``host_bridge`` that sends the trailer again and again
     - Bytes after the trailer
   * - ``host_bridge`` with a wrong byte in the header of a trace read
     - Header
   * - ``host_bridge`` that takes no word from the stream FIFO
     - Stream that stops before the reset
   * - ``host_bridge`` whose bus logic, or whose stream logic, only the
       board reset clears
     - Bytes of the lost response, or a read after the release that never
       ends
   * - ``host_bridge`` that never raises the read request
     - Request never raised
   * - ``trace_reader`` that takes a range 31 cycles after it sees the
       request
     - No lost request read at any point


Lane trim gating
----------------

A pair may move only while the framer's applied mode is not normal, and a
return to normal waits for the pairs and for every code written to them
(specification, sections Output modes and Lane trim). The framer's mode
control is the module ``framer_mode``, which ``framer_lvds`` instantiates. It
opens the trims when it applies a test mode, closes them once every pair has
settled and no code is pending, and applies normal at a later word boundary
once every pair has settled again and still no code is pending. A code that
lands after the trims have closed opens them again at the next boundary.
``lane_trim`` gives a pair a pending code only while the framer lets the pairs
move.

The wait for the codes and the second opening apply only to a return from a
test mode that the framer has applied since the last ``lvds`` reset, which
its flag ``test_applied`` records. After an ``lvds`` reset the framer sends
idle with the trims closed, and with a request for normal it applies normal
once every pair has settled, so a code held before the reset stays held and
a pair that was moving finishes first. This is a rule of the design, since
the reset itself must move no pair (specification, section Lane trim, and
design review, row L3).

lane_trim's ``trims_pending`` lags a load of the codes by two cycles, so
lane_trim also raises ``codes_landing`` for those two cycles after every
load, and the framer applies normal only with both low. The flag does not
compare the codes, because the compare of fourteen codes ahead of the mode
decision made lvds_sclk miss out of context, so a load that changes no code
can put off the return to normal by one word boundary. A code that lands at
the edge that applies normal is held like a code written in normal mode.

The decision is registered, except for ``codes_landing``. framer_mode takes
the next values of the request, of the settled reduction over the fourteen
pairs and of the pending flag from lane_trim (``mode_request_next``,
``pairs_settled_next`` and ``trims_pending_next``), combines them with its own
mode state and registers the terms of the apply, the close and the second
opening a cycle ahead. The mode state changes only at a word boundary, and
the cycle after a boundary is never one, so every registered term equals its
unregistered form at each boundary and the decision is the same as before in
every cycle. ``codes_landing`` stays an unregistered input, so a code that
arrives in the current cycle or the one before still defers the return to
the next boundary. Before this change the path from ``applied_mode`` through
the decision into the enable of ``trims_opened`` missed lvds_sclk out of
context on one seed in four (``runs/ooc.md``).

lane_trim also keeps a settled and a pending flop for each group of four
pairs. A group flop loads from the same next values as the flags of its
pairs, so it equals their AND or OR in every cycle, and ``pairs_settled_next``
and ``trims_pending_next`` reduce four group flops instead of fourteen flags.
The framer sees the same values in every cycle. With the reduction of the
fourteen flags, the registered decision was six LUT levels behind the
pending flags and missed lvds_sclk out of context on two seeds in four
(``runs/ooc.md``).

The unit test ``tests/unit/trim_gating`` proves with SymbiYosys that these
rules hold for every input sequence after the board reset. The checker
``tests/unit/trim_gating/trim_gating_formal.sv`` instantiates
``framer_lvds.sv``, ``framer_mode.sv`` and ``lane_trim.sv`` unchanged, with
fourteen pairs and a stage of four cycles in place of the design's eight, and
reads lane_trim's requested codes, ``update``,
``moves_allowed`` and ``trims_pending`` and the framer's ``trims_opened`` and
``test_applied`` by hierarchical reference. Each property is checked in every
``lvds_sclk`` cycle. The properties and assumptions are those of release 1.3,
unchanged by the registered decision. The checker only connects the three new
ports and reads ``trims_pending`` by reference, since lane_trim no longer has
it as a port. The shorter stage keeps a test mode, a move and a return to
normal within the base case of 24 cycles. With eight cycles the broken copies
ran out of depth and gave no counterexample. The properties concern the loads
that the framer's side applies, and a shorter stage only lets those loads
follow each other sooner. This is an argument, not part of the proof.

.. list-table::
   :header-rows: 1

   * - Property
     - Must hold
   * - ``code_steady``
     - No pair's code changes at an edge before or after which the applied
       mode is normal
   * - ``reached_steady``
     - No cell's reported code changes at such an edge
   * - ``normal_settled``
     - While the applied mode is normal, every cell reports its code
   * - ``normal_not_pending``
     - When the framer applies normal after the trims have opened since the
       last ``lvds`` reset, every pair's requested code equals its code in the
       cycle before the edge
   * - ``held_after_reset``
     - After an ``lvds`` reset, while every mode request since has been
       normal, no pair's code changes. The edge that ends the reset cycle is
       left out, since a pair may still take a code there from a decision
       made before the reset
   * - ``moves_closed``
     - Outside an ``lvds`` reset, no pair takes a code while the trims are
       closed
   * - ``normal_not_owed``
     - When the framer applies normal, no pair owes a code
   * - ``code_at_rest``
     - A pair's code changes only after its cell has reported its code in
       each of the two cycles before the change
   * - ``owed_open``, ``open_not_normal``
     - A pair owes a code only while the trims are open, and the trims are
       open only while the applied mode is not normal. These two hold the
       induction
   * - ``pending_seen``, ``landing_seen``
     - ``trims_pending`` is high while any pair's requested code of two
       cycles before differs from its code then, and ``codes_landing`` is high
       while a requested code has changed at either of the last two edges.
       They state the lag that ``normal_not_pending`` rests on
   * - ``trimmed_applied``
     - Once the trims have opened since the last ``lvds`` reset,
       ``test_applied`` is high until normal is applied. This holds the
       induction of ``normal_not_pending``

``normal_not_pending`` counts every pair whose requested code differs from its
code, whenever the code was written. A pair owes a code in the narrower sense
below. When a request for normal reaches the framer (lane_trim's
``mode_request``) while the trims are open, each pair owes the code that came
with the request, which is its requested code two cycles earlier, unless its
code has equalled its requested code since then. The debt ends once the
pair's code equals its requested code, so a code written later replaces it,
and an ``lvds`` reset ends it, because the codes are then held. For the same
reason ``normal_not_pending`` is not checked when normal follows an ``lvds``
reset with no test mode in between, and ``held_after_reset`` checks that case
instead.

Model
~~~~~

The framer, the ``lvds_sclk`` side of lane_trim and the delay cells run on one
clock. ``core_clk`` is tied to it as well, because the core side reaches the
``lvds_sclk`` side only through the output of the request synchronizer
(``control_request_at_lvds``) and the held bus (``control_held``), and both
are made free in every cycle (Yosys ``cutpoint``). The ``lvds_sclk`` side
therefore sees every sequence of loads, with any mode and any codes, a load in
every cycle and a torn load included. No rule of the handshake is assumed. The
status path back into ``core_clk`` does not reach the properties.

The check rests on these assumptions:

- The board reset is asserted in the first cycle, for lane_trim, the cells
  and the framer together, and never again.
- The framer's reset (the ``lvds`` reset), the output FIFO's read reset, its
  cleared flag (``fifo_cleared``) and the core reset are free after the first
  cycle, so an ``lvds`` reset can come in any cycle, a move included. A reset
  is asserted for whole cycles, in which the flops show their reset value,
  and a stopped ``lvds_sclk`` only removes cycles.
- Every strobe, strobe count, FIFO word and FIFO flag of the framer is free,
  so strobes closer than the minimum interval are covered too. The framer has
  its default ``PIN_LATENCY`` (1), and the proof runs at 128 and at 136
  blocks.
- Each delay cell is replaced by its reported code, a free value that is 64
  in the first cycle and changes only at an edge before which it differed
  from the cell's code. This is the cell contract, proved below for both
  versions of the cell.
- The simulation assertions of ``framer_lvds`` and ``lane_trim`` are left out
  by defining ``SYNTHESIS``.

The same test proves the cell contract on the chip model of
``dlrx_lane_delay`` and on its FPGA map, with the ``DELAYF`` as the black box of
``rtl/fpga/ecp5_cells.sv``. The checker
``tests/unit/trim_gating/cell_contract_formal.sv`` gives the cell a free code
that changes only as ``code_at_rest`` allows, and checks that the reported
code is 64 in reset (``cell_base``, checked a cycle later) and then changes
only while it differs from the code (``cell_steady``). Three invariants of the
map's sequencer (``map_code_held``, ``map_compare`` and ``map_stepping``) hold
its induction. The two checks assume each other's guarantees. This is sound,
because a guarantee in a cycle rests on the other check's assumption only in
earlier cycles, and either assumption can always be met in the current cycle
by a value that does not change.

The lvds reset between edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lvds`` reset is asserted at the first oscillator edge after the raw
request, through one flip-flop and the asynchronous inputs of the local reset
stages, while ``lvds_sclk`` still runs. The edge clock stops only once the
clock sequencer has seen the request through its two flip-flops on the 125
MHz oscillator and raised STOP at its next edge, 16 ns after the assertion
(section LVDS clocks of the specification), which is at least two
``lvds_sclk`` edges at 150 MHz. The
reset clears the framer's ``trims_opened`` and ``moves_open`` between two of
these edges, and lane_trim's code flops, which only the board reset clears,
keep being clocked. ``moves_open`` therefore reaches the update of the codes
only through ``moves_allowed``, a flop of lane_trim on the board reset, so a
reset just before an edge can upset that one flop and no code flop. Every
code flop takes the decision that ``moves_allowed`` has settled on a cycle
later, the old code or the requested one. The framer takes ``moves_open``
from its own flops alone (``trims_opened`` and the copy a cycle older), so
that the honoured strobe does not reach ``moves_allowed`` through the mode
decision. The moves start two cycles after the trims open as before, and
``moves_allowed`` falls a cycle after the edge that closes the trims. No pair
can take a code in that cycle, because the trims close only with
``trims_pending`` and ``codes_landing`` both low, and ``moves_closed`` checks
it. The check models this flop like any other, with the reset asserted for
whole cycles. A pair can therefore still take a code at the first edge of an
``lvds`` reset, while the framer already sends idle words.

The snapshot of the applied mode that lane_trim sends back to ``core_clk`` is
taken from the framer in the same way, and a reset just before an edge can
upset it. The core takes the snapshot only after the request toggle has
crossed two of its flip-flops, and the next snapshot replaces it, so this is
left as it is.

Results
~~~~~~~

The proofs are by k-induction. The gating check runs with z3 (``smtbmc``),
because yices did not finish the base case beyond step 13 within 120 s once
``normal_not_pending`` was added. The cell checks run with yices. Induction
closes at depth 4 for the gating at both grid sizes (depth 3 before the
decision was registered), at depth 1 for the chip
model and at depth 2 for the map. The base case runs to depth 24 for the
gating, which holds a test mode, a move and a return to normal from reset,
and to depth 48 for the cell, which holds the map's first two steps. A cover
run of the gating check to depth 40 must reach a return to normal after a
move (step 12), after a paid debt (step 11), after an ``lvds`` reset during a
move (step 12), after the trims opened again for a late code (step 15) and
after an ``lvds`` reset that met a held code, with that code still held
(step 8), and a code held in normal mode (step 4). An undecided induction, an
unreached cover, an error or a time-out fails the test.

The same checks then run on broken copies made with ``sed`` in the build
folder, and each must end in a counterexample from reset for the properties
listed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Counterexample
   * - ``held_release``
     - lane_trim moves a pending code whatever the framer allows, so a code
       written in normal mode moves at its register write
     - ``code_steady`` and ``normal_settled`` at step 4, ``reached_steady`` at
       step 5
   * - ``unsettled_update``
     - lane_trim gives a pair a new code before it has settled
     - ``code_at_rest`` at step 9
   * - ``normal_unsettled``
     - framer_mode applies normal without waiting for the pairs
     - ``reached_steady`` and ``normal_settled`` at step 11
   * - ``normal_pending``
     - framer_mode applies normal with a code pending, as it did before
       ``codes_landing``
     - ``normal_not_pending`` at step 9
   * - ``landing_unseen``
     - framer_mode applies normal on ``trims_pending`` alone, without
       ``codes_landing``
     - ``normal_not_pending`` at step 9
   * - ``reset_releases``
     - framer_mode waits for the codes and opens the trims a second time
       after an ``lvds`` reset too, so a held code moves in the idle after
       the reset
     - ``held_after_reset`` at step 8
   * - ``close_pending``
     - framer_mode closes the trims with a code pending
     - ``owed_open`` at step 7
   * - ``close_landing``
     - framer_mode closes the trims on ``trims_pending`` alone, so a code
       that lands at the close moves in the cycle after it
     - ``moves_closed`` at step 7
   * - ``landing_registered``
     - framer_mode takes ``codes_landing`` into the registered term of the
       apply as well, a cycle late
     - ``normal_not_pending`` at step 9
   * - ``normal_open``
     - framer_mode leaves the trims open when it applies normal
     - ``open_not_normal`` at step 4, ``code_steady`` at step 7
   * - ``reset_63``
     - The chip model resets its reported code to 63
     - ``cell_base`` at step 1
   * - ``stale_step``
     - The map steps again on its stale compare at the end of a step
     - ``cell_steady`` at step 40

``close_pending`` no longer breaks ``normal_not_owed``, because the apply of
normal now checks the codes itself and the trims open again for the owed
code. A copy of framer_mode that never opens the trims a second time breaks
no property, since the framer then stays in the test mode, but its cover run
must leave the return after the second opening unreached, and the test
checks that it does. Two other changes pass the check, because they break no
property above. The trims may close without ``pairs_settled``, since the
apply still waits for it. The moves may start as the trims open, without the
two cycles that let the last word of a symbol leave the pins, which the check
does not model.

You can run the unit test alone with ``sh tests/unit/trim_gating/run.sh``,
which takes a build folder as its argument. With the registered decision
the gating proof took 42 s at 128 blocks and 32 s at 136, each broken copy 5
to 48 s and the cell proofs under a second each, and the whole test 5 min 38
s beside four out-of-context runs.

The check leaves out the following:

- The delay itself, the lane that a moving cell breaks and every timing of
  the ``DELAYF``. The cell is seen only through its reported code.
- The two-cycle wait between the trims opening and the first move, which
  only the simulation cases check.
- A board reset after the first cycle, which returns every pair to 64 by
  design.
- The assertion of an ``lvds`` reset between two edges, which the section
  above argues for.
- The core side, the register map and the status path. Their crossing is
  checked by the crossing test (section Crossings of the lane trim) and their
  values by the simulation cases.
- Progress. The check shows that no pair moves in normal mode and that a
  return to normal waits, not that a move ends or that the framer returns to
  normal at all. The covers show only that each kind of return can happen.

Lane delay cell
---------------

Each LVDS pair has its own delay cell, ``dlrx_lane_delay``, whose chip model
settles for ``SETTLE_CYCLES`` per tap of change and whose FPGA map steps a
DELAYF one tap per MOVE pulse. ``tests/unit/lane_delay/run.sh`` drives one
cell on a 150 MHz clock and checks it against the specification, section Lane
trim. It runs the chip model at 8 and at 2 cycles per tap and the map with the
DELAYF model of ``rtl/sim``, each in Verilator and in Icarus (``run.sh
verilator`` or ``run.sh icarus`` runs one, as ``make unit`` does).

The codes are the edge codes 0, 127 and 64 with single steps and full swings,
then 200 random codes, each written one to four cycles after the cell reports
the last (one cycle is the spacing of ``lane_trim``). Four groups of codes
follow back to back, from a second code one cycle after the first to a new
code in every cycle, and the board reset comes while settled, in a move, and
with a code other than 64 held at the release.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Reported code
     - ``reached`` moves only towards a code written since the cell last
       settled, and a change of n taps comes no sooner than n times
       ``SETTLE_CYCLES`` after the previous change
   * - Settle time
     - A move of n taps, written as ``lane_trim`` writes it, ends at its code
       after exactly n times ``SETTLE_CYCLES`` cycles in the chip model and
       after at least that in the map
   * - Lane
     - ``lane_out`` equals ``lane_in`` whenever the cell has settled. While
       the chip model moves, its lane is inverted in every cycle in
       Verilator and unknown in Icarus. A move of n taps through the map
       breaks the lane in at least n cycles
   * - DELAYF
     - The model's tap count equals ``reached`` at every change of
       ``reached`` and whenever the cell has settled, and is 64 in reset. The
       model reports no spacing error (any ``$error`` fails the run)
   * - Reset and back to back
     - ``reached`` is 64 in reset and stays there after a release with code
       64. After codes back to back, the cell settles at the last one

Broken copies made with ``sed`` in the build folder must each fail: in the
chip model a code reported as it is taken, a move one cycle short, a target
reported with bit 0 inverted, a lane that passes or is 0 during a move, a
lane clean in the last cycle of a move, and a reset to 63; in the map a MOVE
pulse of one cycle (6.7 ns), a tap counted when MOVE rises, DIRECTION
inverted at the DELAYF, and LOADN high in reset; in the DELAYF model a lane
that passes during a step, a step that never breaks the lane, and a break
that never ends. Each is caught by the check that its change breaks, the MOVE
pulse by the DELAYF model's ``$error``.

The two versions differ when codes come back to back. The chip model starts
its count again from the reported code at each new code and never reports a
code in between. The map finishes the tap in progress, then steps towards the
code that it reads, one tap every 13 cycles whatever ``SETTLE_CYCLES`` is. The
DELAYF model breaks its lane only during each step, from the rise of MOVE to
40 ns after its fall, so a timed move of n taps through the map must show the
lane broken in at least n sampled cycles, and the lane must pass whenever the
cell has settled. The Verilator job takes about 63 s and the Icarus job
20 s.

``tests/unit/cells/tb_lane_delay.sv``, run by ``tests/unit/cells/run.sh``
with the other cells, is an older and narrower test of the chip model alone.
It keeps two things that the test above does not do. It changes the code at
random points of a move, back to the reported code among them, and compares
``reached`` after every edge with a reference of the chip model's rule (the
count starts again from the reported code at each new code). It also asserts
the board reset at a random point of the half period in a move and checks
that ``reached`` is 64 at once. It does not run the map, the DELAYF model or
any broken copy, and it does not time whole moves as ``lane_trim`` writes
them.

Crossings of the lane trim
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing test (``tests/crossings/run.sh``, described in Pin-level
interface, section Clock crossings in the routed design) places and routes
``lane_trim`` alone, with ``core_clk`` at 50 MHz and ``lvds_sclk`` at
150 MHz. The check must pass with both request synchronizers as bus flag
synchronizers, both acknowledge synchronizers as synchronizers, and every
other endpoint of ``lane_trim`` a qualified bus within its bound: at least 100
into ``lvds_sclk`` (fourteen codes, the mode and the load flag)
and 200 back (the held and reached codes, the applied mode and two flags). Four broken copies of
``lane_trim``, made with ``sed`` in the build folder, must each fail with at
least as many endpoints unsynchronized.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``lane_trim``
     - None
     - Exit 0. 201 qualified bus endpoints into ``lvds_sclk``, worst
       2.20 ns, and 200 back, worst 1.18 ns, against 6.67 ns
   * - ``trim_codes_unqualified``
     - ``lvds_sclk`` takes the codes and mode without waiting for the request
     - Exit 1, 201 endpoints unsynchronized
   * - ``trim_codes_raw_flag``
     - The request reaches the load enable without its synchronizer
     - Exit 1, 201 endpoints unsynchronized
   * - ``trim_status_unqualified``
     - ``core_clk`` takes the snapshot in every cycle
     - Exit 1, 200 endpoints unsynchronized
   * - ``trim_status_raw_flag``
     - The snapshot request reaches the load enable without its synchronizer
     - Exit 1, 403 endpoints unsynchronized

The figures above are for the ``lane_trim`` that raises ``codes_landing`` on
every load. The ``lane_trim`` of commit 742dc7b had 214 endpoints into
``lvds_sclk``, worst 2.77 ns, because its fourteen flags of a changed code
each compared a held code with the requested one through three levels of
logic. The ``lane_trim`` of commit 8a0576b had 200 endpoints each way, and the
release run of release 1.2 (commit 261ae2a) gave worst 1.970 ns into
``lvds_sclk`` and 1.197 ns back. The first ``lane_trim`` (commit 3c28d73)
failed the check, because its ``moves_idle``
was a qualified bus through 8 levels of logic from ``core_clk``, 6.79 ns
against its bound of 6.67 ns, and nextpnr did not meet ``lvds_sclk`` at
150 MHz (117.1 MHz).

Bench tools
-----------

The bench tools of the bench guide (the host program, the bench export and
its replay, the output check and the trace decoder) are tested through the
top-level testbench at the same pins and bytes that a board uses. ``make
bench`` runs each folder of ``tests/bench`` in a pytest run of its own, as the
third lane of ``make test``, and ``make bench-full`` runs the tests marked
``full`` as part of ``make full``. The folders take their Verilator models from
the shared models folder of the case runner (Running), so a model that the
``testbench`` step or another folder has built is reused.

The reference model takes every register address and field from the bench
tools' register map, ``bench/dlrx_bench/registers.py``. It loads that file by
its path in the model's own checkout, so the model's entry points need only
``PYTHONPATH=model`` and never pick up another installed copy of the bench
package. The bench package imports nothing of the model.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``tests/model/test_register_map.py``
     - Every address that the model gives (75 register words, 92 port and 10
       global counters) against the specification's register tables. A copy
       of the model and the map with ``TRIM`` moved from 0x0C0 to 0x0C4 must
       give the 14 ``TRIM`` words as its only differences, and its
       ``lane_trims_each_mode`` must write each trim 4 bytes further on. An
       unchanged copy must give none
   * - ``tests/bench/host/test_bench_imports.py``
     - No source of ``bench/`` names ``dlrx_model``, and every module of the
       package imports with a ``dlrx_model`` on the path that fails when it
       is imported. A copy whose ``cli.py`` imports the model must fail both

.. list-table::
   :header-rows: 1

   * - Folder
     - What it runs
   * - ``host``
     - A live session of ``host_session`` at 136 blocks over the lock-step
       pipe: a trace capture and a streamed read of four reads that decode to
       the same records as one whole read, the trim procedure in PRBS7 mode
       while symbols go out, and ``lvds``, ``sdram`` and ``core`` resets that
       keep the codes. The session runs twice and the two byte logs must be
       identical. One response at a time is broken by the testbench
       (``+host_pipe_break=N`` with a wrong command byte, a wrong tag, a short
       stream or silence), and each gives its own error and exit 3. The
       register map is compared with the register tables of the
       specification, and the comparison fails on changed copies of either.
       The board transport exits 3 with one line when no bridge is attached
       and when libftdi is missing
   * - ``trace``
     - Every case with a trace read runs with ``+usb_trace_log``, and the
       bytes of each response at the USB pins must decode to the records that
       the reference model gives for those words, the partial reads of
       ``trace_full``, the stream that ``sdram_reset_mid_read`` cuts and
       ``trace_rate_one_block`` among them. Synthetic streams are decoded
       from every start word to every end word, and corrupted records and
       malformed responses must fail
   * - ``output``
     - The testbench's lane capture of four short cases at 136 blocks must
       pass the output check, and fail with a flipped bit and a lost miss
       offset. Captures written from the model's words with the counts offset
       by 192 and 1, 300 slots and cut ends must pass, and a flipped bit, a
       dropped symbol and two swapped lanes must each fail with their report
       line. ``make bench-full`` adds the captures of ``rate_bfp9`` and
       ``rate_short_sections`` at 136 blocks
   * - ``export``
     - ``smoke``, ``strobe_interval_edges`` and ``rate_bfp9`` at 136 blocks are
       exported and replayed in the testbench from the exported files alone,
       with every RE of every slot compared. ``smoke`` also replays with every
       frame at the earliest and at the latest time of its window, and must
       fail with a write after its event or a frame outside its window.
       ``link_loss_committed`` and seven other cases must be refused with
       their reasons, and eight kinds of broken pcap must be rejected
   * - ``spec``
     - Tests written from the documents alone, apart from the tools' sources,
       with their own lane capture, record, response and
       pcap encoders: the output check, the trace decoder on synthetic streams
       and on the model's words of five trace cases, the script parser, which
       must refuse a bad line before it opens a link, the board transport
       without a bridge, and the files of the ``smoke`` export

The replay checks the LVDS output only. An export holds no status frames,
counters or trace, so the replay builds the testbench without the transmit
monitor and compares none of them. The windows of ``frames.txt`` were tried
in the testbench only for ``smoke``. The board transport has not been run with
a bridge attached, and the output check has not been run on a capture from a
board.

Results
-------

The results of each run, with the commit it ran on, are kept in
``runs/simulation.md``: every short case, the line-rate cases, the line
coverage of ``rtl/core``, the four-state run and the netlist run. In the
clean-clone run of ``make test`` on commit 688e488 (``runs/ci_time.md``), with
seven jobs on a 15-core machine at a load average near 25, the three models
of the short set built side by side in 72 s and the 36 cases then ran in
41 s. A case takes 3.5 to 9 s of processor time at ``-O1``, and
``trace_fifo_overflow`` 26 s. That is about twice what a case took when the
testbench forced the register bus, because every register access now crosses
the USB pins.

``runs/simulation.md`` gives the line coverage of ``rtl/core`` over the short
set, file by file.

An ``lvds`` reset keeps ``lvds_sclk`` stopped for a while after its request
ends (specification, section LVDS clocks). In the top level the strobe
decision leaves reset about 248 ns after the request ends, through the restart
sequence, the flip-flop of the request, its synchronizer and two local
stages, so ``lvds_reset_mid_traffic`` places its strobe 251.3 ns after the
request falls.

Random regression
-----------------

Each directed case was written for one feature, so features meet only where
its author put them together. The random regression draws whole cases from a
seed in the same recipe format, and the testbench, its checks and
``run_cases.py`` treat them like any other case: every RE of every symbol, the
latency, every counter, ``STORE_OVERRUN`` and the status frames are compared
with the model.

Random cases
~~~~~~~~~~~~

``model/random_case.py`` draws the case of one seed and writes its recipe and
a report. You then expand and run it like a directed case, naming it:

.. code-block:: sh

   PYTHONPATH=model python3 model/random_case.py --seed 7 --out build/random
   python3 model/gen_cases.py --cases build/random --out build/random_cases --blocks 136 random_v4_s7
   python3 tests/tb/run_cases.py --build build/sim --cases build/random_cases --blocks 136 --jobs 2 random_v4_s7

The recipe is ``random_v4_s7.json`` and the report
``random_v4_s7.report.json``, where 4 is ``GENERATOR_VERSION`` of
``model/dlrx_model/random_case.py``. The generator prints each round of its
outcome check, the margins and how many frames and events it moved or
dropped. ``--symbols`` sets the number of strobes (31 unless you give one) and
``--blocks`` the grid size that the case is drawn for (136). The recipe
records that size, and the model refuses the case at another, because its
start blocks and counts use the whole grid. With ``--version V`` the generator
exits with status 2 and one line when ``V`` is not its own version.

Always name random cases to ``gen_cases.py`` and ``run_cases.py``. The sets of
``run_cases.py`` hold only the recipes of ``tests/cases``, and ``gen_cases.py``
without names would take the reports in the folder for recipes. A recipe is
``"long"`` when it runs at line rate or over more than 31 symbols. That key
chooses ``-O2`` only for recipes of ``tests/cases``, so a named random case is
built at ``-O1`` like the short set.

What a case holds
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Part
     - What is drawn
   * - Ports
     - Both ``PPM`` figures of each port from -100 to +100, and a load: light
       (5 to 30% of line time per port), medium (30 to 70%), heavy (70 to
       95%) or line rate on all four ports, in 15, 20, 20 and 45% of the
       seeds. In a third of the seeds that do not run at line rate one port is
       disabled through ``CONTROL`` and its frames must be dropped
   * - Settings
     - ``T_GUARD`` at its reset value in 60% of the seeds and from 1,001 to
       1,700 otherwise, ``SYMBOL_NEXT`` from 0 to 279, each written long
       before the first strobe, and a strobe width of 2 to 8 sclk cycles
   * - Sections
     - Every layer, priorities 0 to 3, every method at every width from 6 to
       16 (the 33 pairs are dealt out first), start blocks over the whole
       grid, counts from one block to the rest of the grid, and masks that
       are dense, sparse (one to three positions), striped or random. A
       quarter of the sections repeat the layer, blocks, mask and priority
       that another port sent for the same symbol, so ties across ports land
       on one RE
   * - Specials, per 31 symbols
     - One frame of each malformed code 1 to 11 and of each MAC drop (FCS,
       ``RX_ER``, address, Ethertype, runt, long). Late sections at distance 0
       and after the cutoff, early ones at distance 3 to 139, far-future ones
       at 140 to 279, and duplicates of small sections with the same payload
       from the same port or from another one
   * - Writes, per 31 symbols
     - Two to five ``GAIN`` writes and one to three ``PHASE`` writes while
       symbols run. A ``PHASE`` entry is written while neither the symbol
       under readout nor the next one uses it
   * - Link events, per 31 symbols
     - A stop of ``RXC`` with its restart and an in-band link down with its
       link up, each on an enabled port and each followed by a rejoin, and an
       in-band dip of 10 to 45 core cycles, which is not a loss
   * - Hot-bank bursts
     - One for every eight symbols, and at least two, each on every enabled
       port from 2 to 3 us after a cutoff until 8.5 us before the next take,
       at line rate on each port whatever its load. Every port waits for the
       burst's start, so that its frames start together and end inside the
       burst. The frames carry two-block sections of two adjacent positions
       at 6 bits, one of each pair in one bank, so that bank's four queues
       fill and the expanders stall. With three ports enabled the bank keeps
       up and no expander stalls

Exact outcomes
^^^^^^^^^^^^^^

No outcome in a random case may depend on timing that the model cannot
resolve. The generator expands its draft with the model at a margin of zero
and finds each frame's arrival window with the window search of the bench
export (``Export._trouble``), with every frame shifted by the margin either
way at once. A frame that has no exact outcome at its own time, or whose
window leaves less than the margin either side, is moved later until the
header checks that meet an edge are clear of it, at most twice and by at most
6 us, or else dropped. A dropped frame cannot change the outcome of another
one, and a moved frame is checked again in the next round. Once no frame is in
trouble, the outcome that the model gives each section is written into the
recipe as its ``expect``, so that ``gen_cases.py`` refuses the case if its
expansion ever differs.

The recipe key ``margin_core`` gives the margin, in core cycles, that the
model keeps between a header check and a take, a cutoff or a loss. A recipe
without the key keeps the model's own 150 cycles, so every directed case
expands exactly as before. This was checked by expanding every case of
``tests/cases`` at 136 and at 128 blocks before and after the change, and the
folders were identical.

The margin covers once more each spread that the model already keeps as an
interval, so a bound of the model that is off by as much as that spread still
gives an exact outcome.

.. list-table::
   :header-rows: 1

   * - Spread that the model does not resolve
     - Core cycles
   * - Take of a strobe, 1 to 8 cycles after its detection in ``lvds_sclk``
     - 7
   * - Commit of a frame through two flip-flops into ``core_clk``
     - 2
   * - Position of a header in the parser's 32-bit words
     - 1
   * - Start slack (8 ns) and clock tolerance (100 ppm) of the window search
     - 1
   * - Sum
     - 11
   * - Margin at the cutoff and at a window's opening
     - 12

A cutoff built from the nominal interval (1,786 core cycles) instead of the
minimum one (1,731) would accept sections in a band of 55 cycles that the
specification calls late, and a margin of 55 or more would keep every frame out
of that band. The cutoff's own spread reaches 5 cycles past its nominal time,
so with a margin of 12 a late section can be checked from 17 cycles after the
cutoff. The report counts, in ``edge_band_55``, the sections whose check
begins within 55 cycles after a cutoff (late at distance 1) and after a take
(accepted at distance 2).

The other events keep these margins:

.. list-table::
   :header-rows: 1

   * - Margin
     - Core cycles
     - Rule
   * - ``link``
     - 92
     - Every stop and restart of ``RXC`` and every in-band link change lies at
       least the margin plus the loss-detection bound from every take and
       cutoff. The bound is 80 cycles: the 64-cycle time-out, up to two toggle
       periods (0.26 us) before the last change and two flip-flops. An in-band
       loss is seen after 67 or 68 cycles
   * - ``rejoin``
     - 92
     - The good symbol of a rejoin (1,786 cycles from the restart or link up,
       and up to 1 us more) ends at least as far from every take
   * - ``stop_after_frame``
     - 22
     - A stop comes at least the model's 200 ns after the last byte of a
       frame of its port, which covers the MAC's commit latency, plus the
       margin
   * - ``hot_bank_after_cutoff``, ``hot_bank_before_take``
     - 100, 400
     - A burst starts 2 us after a cutoff and its last frame ends 8 us before
       the next take,
       so that near those edges the spread is only the crossings'
   * - ``register_write``
     - 150
     - The model's own margin between a write and the header checks that use
       the register. No section of a layer is drawn on a port from 40 us
       before a ``GAIN`` write of that port and layer until 10 us after it

A link event drawn inside its bound is moved later until it is clear, by up
to 8 us for a loss and 12 us for a restart or link up, and else dropped and
drawn again elsewhere. No frame of a port is drawn from 14 us before its loss
until 1 us after its good symbol, so the model never has to push a frame past
the loss.

The recipe leaves a counter out of the comparison only where a directed case
of the same kind does, with the same reason: ``OVERLAPS`` of every port, as in
the rate cases, when writes of one port meet writes of other ports in an order
that the arbitration decides, and ``SEQUENCE_GAPS`` of a port that sends a
frame of malformed code 1 or 2, as in ``malformed``. The generator fails on
any other counter that the model leaves open.

Report
^^^^^^

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``seed``, ``version``, ``symbols``, ``blocks``
     - What was drawn
   * - ``profile``
     - Load, enabled ports, load of each port, ``PPM`` figures, ``T_GUARD``,
       first symbol number and strobe width
   * - ``margins``
     - The margins above by name, in core cycles
   * - ``frames``
     - Frames drawn, moved and dropped, and sent in the final recipe
   * - ``events``
     - Link events and register writes drawn, moved and dropped, with a log of
       each one's drawn and placed time
   * - ``bins``
     - What the case holds, from the model's expansion of the final recipe
   * - ``edge_band_55``, ``bursts``, ``outcomes``, ``rounds``, ``seconds``
     - The sections near the edges, the hot-bank bursts, the section
       outcomes, each round of the outcome check and the time taken

The bins count accepted sections by method and width
(``method_width:bfp:9``), malformed sections by code, MAC drops by reason,
late sections by kind (distance 0, after the cutoff, far future), early ones
before the first strobe and at distance 3 to 139, sections refused by a lost
port, REs by the number of accepted sections that write them in one symbol
(``writes_per_re:1`` to ``writes_per_re:5+``), REs whose highest priority comes
from two, three or four ports (``priority_tie:``), duplicates, hot-bank
sections, masks by kind, one-block sections and sections that end on the last
block, register writes, and link events, losses and joins. They count what the
generator drew. What only the RTL's timing decides, such as writes to one
bank in one cycle, cannot be counted here.

Adding seeds
^^^^^^^^^^^^

A seed names a case only together with the generator version. Any change to
the generator that alters what some seed draws must raise
``GENERATOR_VERSION``, and ``--version`` then refuses every seed listed under
the old one. To add a seed, draw it with ``--version``, expand it and run it as
above, and list it with its version. Keep the recipe of a failing seed as it
was drawn, so that the same case runs again after the fix.

``tests/model/test_random_case.py`` draws seeds 4 (line rate) and 1 (medium
load) and checks the drawn recipes: one case per seed and version, every
bench window at least the margin wide, every link event, stop and burst clear
of its edges, every malformed code and bin reached, and a case that expands.
Each of these checks is also run on a recipe broken on purpose (a frame a few
cycles after a cutoff, a stop inside the bound, a frame ending at a stop, a
burst at a cutoff, a missing code) and must fail. One test draws an event
inside the bound and shows the placement rule refusing it and moving it clear.

Seeds run
^^^^^^^^^

Seeds 1 to 14 of version 3 were drawn, expanded at 136 blocks and run one at a
time with ``run_cases.py --jobs 1`` on commit 5d35e15. Thirteen passed.
Seed 3 failed on ``OVERLAPS[3]`` (715 against 722) because the model counted
overlaps that meet a stored word of rank 0 and value zero, which the store
cannot tell from an empty one. The model was corrected in ef4acbd, and seed 3
then passed. Of the fourteen expansions only seed 3's changed with the
correction, so the other thirteen results stand for ef4acbd too.

.. list-table::
   :header-rows: 1

   * - Seed
     - Load
     - ``T_GUARD``
     - Frames drawn, moved, dropped
     - Events drawn, moved
     - Late within 55 cycles of a cutoff
     - Accepted within 55 cycles of a take
     - Draw, expand, run (s)
   * - 1
     - medium
     - 1,000
     - 337, 38, 0
     - 11, 4
     - 28
     - 29
     - 3.8, 1.1, 23.9
   * - 2
     - heavy
     - 1,000
     - 570, 52, 2
     - 11, 1
     - 36
     - 33
     - 11.5, 1.7, 24.6
   * - 3
     - light
     - 1,627
     - 103, 7, 5
     - 11, 2
     - 14
     - 1
     - 1.3, 0.4, 26.2
   * - 4
     - line rate
     - 1,000
     - 466, 53, 18
     - 13, 3
     - 25
     - 28
     - 24.6, 2.4, 21.3
   * - 5
     - line rate
     - 1,518
     - 468, 71, 45
     - 12, 2
     - 92
     - 18
     - 13.2, 1.8, 22.8
   * - 6
     - light
     - 1,000
     - 160, 19, 0
     - 9, 1
     - 7
     - 13
     - 1.4, 0.6, 22.1
   * - 7
     - light
     - 1,000
     - 146, 9, 2
     - 8, 2
     - 4
     - 11
     - 1.5, 0.4, 24.5
   * - 8
     - line rate
     - 1,620
     - 477, 69, 46
     - 11, 2
     - 105
     - 8
     - 21.4, 1.6, 26.7
   * - 9
     - line rate
     - 1,285
     - 464, 71, 25
     - 11, 2
     - 32
     - 29
     - 18.4, 1.7, 29.2
   * - 10
     - line rate
     - 1,162
     - 463, 59, 15
     - 12, 2
     - 34
     - 23
     - 20.6, 1.9, 24.6
   * - 11
     - line rate
     - 1,000
     - 464, 51, 20
     - 13, 4
     - 30
     - 27
     - 19.8, 2.1, 28.2
   * - 12
     - heavy
     - 1,000
     - 542, 54, 1
     - 9, 2
     - 39
     - 25
     - 9.2, 1.5, 26.5
   * - 13
     - light
     - 1,000
     - 111, 9, 0
     - 12, 3
     - 12
     - 2
     - 1.3, 0.3, 26.9
   * - 14
     - medium
     - 1,000
     - 436, 29, 0
     - 12, 2
     - 21
     - 24
     - 3.6, 1.2, 26.3

No event was dropped. Every bin was reached in every seed but the ties of three
or four ports in some light seeds. The draw times were taken with two other
heavy jobs of the project on the machine.

In the release run of release 1.4 (commit 904611e), ``make regress`` ran the
200 seeds of 31 symbols and the long seed of version 4 and the three
committed recipes, 204 cases, and every one passed in 805 s on 12 jobs
(``runs/regression.md``).

Two earlier versions of the generator found two more faults. Version 2's seed
10 read ``OVERLAPS[0]`` 478 against the model's 414, because the model did not
count overlaps of sections accepted for a symbol after the last strobe of the
case; the model was corrected in 674a76c. Version 1's seed 6 failed on the RTL
and is kept as ``tests/cases/random_v1_s6``, whose notes give the cause. In
the cycle after the core takes a strobe,
``ctx_symbol`` already holds the new symbol while a port's acceptance flags
still hold those of the previous strobe, because ``rx_link`` moves them on
``strobe_taken``, one cycle after the take. A header checked in that cycle
pairs the new distance with the old flags, so a port that joins at that strobe
accepts a distance-1 section that the specification refuses. The same cause
failed a 280-symbol case of version 2 (seed 2): two sections of port 1 checked
just after its join strobes were accepted, ``SECTIONS_ACCEPTED[1]`` read 7,101
against 7,100 and ``SECTIONS_NOT_ACCEPTING[1]`` 119 against 120. In that case
the model's earliest header check lay 6.6 and 10.8 core cycles after the
latest take of the join strobe, so either the take comes later or the header
check sooner than the model bounds allow, by at least 6 cycles. This was not
resolved. ``rx_link`` now gives the flags their next values in the cycle of
``strobe_taken`` (09986f4), and ``random_v1_s6`` passes since.

A 280-symbol case at line rate on four ports (seed 1 of version 1) drew in
146 s, expanded in 21 s and passed in 376 s of simulation, 3,950 frames and
26,602 accepted sections over a whole frame with the symbol number wrapping.
Seed 2 of version 2 drew in 147 s, expanded in 20 s and ran in 372 s, and failed
as described above. No 280-symbol case of version 3 was run.

A random case has no domain reset, trace capture, output mode, lane trim,
strobe off the nominal interval or register write after the first strobe
other than ``GAIN`` and ``PHASE``, so those stay with the directed cases. The
margin's parts come from the structure of the crossings and the model's
bounds, not from a measurement at the pins. A frame is only ever moved later,
and the window search uses the bench's tolerances, which are a little wider
than the testbench's exact clocks.

Running the regression
~~~~~~~~~~~~~~~~~~~~~~

``make regress`` runs every seed of ``tests/regress/seeds.tsv`` and every
committed ``random_*`` recipe of ``tests/cases`` in Verilator at the build's
grid size (``BLOCKS``, 136), ``JOBS`` cases at once (12 unless you set it). It
is not part of continuous integration. ``make regress-ci``, a step of ``make
test``, runs only the seeds marked ``ci`` and the committed recipes of 31
symbols, on the testbench model that the short cases share, and leaves a
longer committed recipe to ``make regress`` with a line that says so. The
three seeds of CI are 1, 3 and 15 of version 4: one at line rate on four
ports, one light on three and one heavy on four. A case at line rate makes
the case runner build every case of its call at ``-O2``, and the committed
``random_v1_s6`` is one, so the call builds that variant of the model once
(about 100 s on three jobs). Both call ``scripts/regress.py``,
which you can also run on a few seeds of the list:

.. code-block:: sh

   python3 scripts/regress.py --build build/regress --blocks 136 --jobs 12
   python3 scripts/regress.py --build build/regress --blocks 136 --jobs 2 --seed 17 --seed 40

Each listed seed is drawn with ``model/random_case.py`` at the symbols and
generator version of its line. The drawn recipes and the committed ones are
expanded with ``model/gen_cases.py`` in several processes side by side, and
all the cases then run in one call of ``tests/tb/run_cases.py``, so that they
share one testbench build. The script prints each case's result as it ends,
then a summary of the run:

* the count of cases passed, failed and not run, each failure and each case
  not run with its reason, and the wall time;
* the range of every margin that the reports give, in core cycles;
* the frames and link events that the generator moved or dropped, as a share
  of those drawn over the run and the largest share of one seed;
* the load profiles drawn;
* every generator bin and every testbench bin, with its total and the count
  of cases that reached it, and the bins that no case reached.

The summary is also written to ``<build>/summary.json``, next to the drawn
recipes (``drawn``), the case folders (``cases``), the case logs
(``sim/logs``) and the case runner's output (``run_cases.log``).

.. list-table::
   :header-rows: 1

   * - Result
     - When
   * - Passed
     - The case ran and passed, and its log holds every bin line.
   * - Failed
     - The generator failed or wrote an incomplete report, ``gen_cases.py``
       refused the recipe, the build failed, the case failed or timed out,
       its log lacks a bin line, or the committed recipe of a listed seed
       differs from what the seed draws now.
   * - Not run
     - The line names a generator version other than the current one, so
       the seed cannot be drawn again.

The script exits with 1 if any case failed or if no case ran. A line that was
not run does not fail the run, because it can never run again and the list keeps it. If it
failed when it was listed, its committed recipe still runs by name.

``--plant ID`` copies the tracked files into ``<build>/plant_ID/tree``,
plants one row of ``tests/faults/faults.tsv`` there as
``scripts/plant_faults.py`` does, and runs the copy's case runner, so that
the testbench is built from the planted RTL. The cases are still drawn and
expanded by the clean model. The committed random recipes and their seeds are
left out, because they are known misses of the clean design. The run lists
the cases that failed, and it exits with 0 only if at least one case ran to
its end and failed. A row of
``tests/regress/probes.tsv`` can be planted the same way. It replaces its
anchor line whole and names a bin that must then total a given value over
the run, which shows that the bin counts the design's own signal. Probe
``B01`` turns off the bypass of every bank pipeline and expects
``bypasses_taken`` to total 0.

Bins
~~~~

In every Verilator build of the RTL the testbench counts what only the
design's timing decides, from signals of the merge store, and prints one line
``tb: bin NAME COUNT`` per bin before its verdict. The four-state and netlist
runs have no such lines, because their builds have no hierarchy to reach.

.. list-table::
   :header-rows: 1

   * - Bin
     - Counted
   * - ``store_writes_N``, N from 0 to 4
     - Bank cycles in which N of the bank's four port queues take an entry
       (``queue_push`` of ``merge_store``), over all sixteen banks and every
       core cycle out of the merge store's reset
   * - ``queue_full_cycles_pP``
     - Core cycles in which the decompressor of port P holds its output
       because the queue of one of its lanes is full (``advance`` low)
   * - ``queue_full_stalls_pP``
     - Runs of such cycles, counted at their first cycle
   * - ``bypasses_taken``
     - Entries of a bank's merge stage that take the stored word from the
       write of the edge before (``bypass_select`` with ``merge_valid``)
   * - ``bypasses_deciding``
     - Bypasses taken in which the entry would be written or not the other
       way round on the word that the memory returned

A bank takes at most four writes in a cycle, one from the queue of each port,
because the expander of a port sends two REs in one cycle only to two
different banks.

The generator's bins come from the report of each drawn seed (see Random
cases). Only the drawn seeds give them, so a committed recipe adds testbench
bins alone.

Seed list
~~~~~~~~~

``tests/regress/seeds.tsv`` has a header line and one line per seed.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``seed``
     - The seed given to ``random_case.py``
   * - ``version``
     - The generator version that drew the seed when it was listed
   * - ``symbols``
     - Honoured strobes of the case, 31, or 280 for the long seed
   * - ``ci``
     - ``ci`` for the seeds that ``make regress-ci`` runs, otherwise ``-``
   * - ``note``
     - The load profile that the seed drew, and for a failing seed its cause
       and the name of its committed recipe

Because a seed is a case only together with its version (see Adding seeds),
the list only grows. No line is removed, a seed number can be listed once for
each version, and a line whose version is no longer the current one is
reported as not run. When the version changes, new lines are added at the new
version and the ``ci`` marks move to three of them, so that continuous
integration keeps running seeds that can be drawn.

To add seeds, let the current generator draw a range of seeds and print their
profiles as lines of the list, then append the lines that you choose:

.. code-block:: sh

   python3 scripts/regress.py --survey 1001 1100 --jobs 4 >> build/survey.tsv

The survey draws at 31 symbols unless you give ``--symbols``.

When a seed fails, copy its drawn recipe from ``<build>/drawn`` to
``tests/cases`` under the same name (``random_vV_sN.json``), add the key
``"set": "random"`` and add the cause to the note of its line. The key keeps
the recipe out of the short and rate sets of ``run_cases.py``, because a
random case has drops by design that the rate summary fails. The regression
then runs that recipe by name, and it fails the seed's line if the seed draws
anything else than the committed recipe without that key and its ``notes``. The miss is closed
only when that same case passes, even after the generator's version has moved
on.

Arrival order
~~~~~~~~~~~~~

The store keeps the greatest ``{rank, I, Q}`` of all writes to an RE, so the
grid must not depend on the order in which sections arrive, how the ports
interleave or which bank requests collide (specification, section Merge
rule). The order case shows this on the RTL. ``model/order_case.py`` draws
one set of sections for slot 2 from a seed and writes it in several arrival
orders, one recipe each in the format of ``tests/cases``, with every section
expected accepted for slot 2. The set of seed 1 holds 76 sections on 299 REs:

- five shapes on two layers that all four ports send on the same REs, each
  port with its own priority and values, and two or more ports tied at the
  top priority in most of them,
- two groups of six single-RE sections that every port sends and that all
  fall into one bank (24 writes into bank 8 and 24 into bank 10),
- for each port, a shape moved over one of the shared shapes at its top
  priority, and a repeat of one of its own shapes at the same priority, which
  the store resolves by value.

Of the 299 REs, 174 are named by more than one port, 133 go to their winner by
the tie order of the ports, and 128 are named twice by one port at one
priority. Every port runs at 0 ppm, because a clock offset moves a frame by
about one core cycle over its window and so reorders nothing.

.. list-table::
   :header-rows: 1

   * - Order
     - How the frames arrive
   * - ``order_aligned``
     - Every port sends three frames back to back from 9 us after the take of
       strobe 0. The frames hold the shared shapes in the same places, so the
       ports' writes to one RE reach the same bank in the same cycles
   * - ``order_reordered``
     - The same frames, in another order on each port
   * - ``order_interleaved``
     - The same frames, with the ports started in another order, each a
       quarter of the shortest frame behind the one before
   * - ``order_regrouped``
     - Each port's sections shuffled into four frames, none of which holds
       the sections of a frame of ``order_aligned``
   * - ``order_spread``
     - The frames of ``order_aligned``, with even ports starting earlier and
       odd ports later by their longest frame and 0.5 us, and every gap that
       much longer, plus 0.25 us for each port number
   * - ``order_mixed``
     - Shuffled into three other frames a port, the ports started in another
       order, and the start delays and gaps of ``order_spread`` the other way
       round
   * - ``order_planted``
     - ``order_aligned`` with the priority of one section raised by one, where
       the section then wins an RE that it lost on the tie order

No order may need a frame moved or dropped. The builder runs the model and
the bench export on every order (bench guide, section Windows) and refuses
the seed when:

- the model would start a frame one receive clock edge or more later than the
  recipe asks,
- a section has no exact outcome in the model, or is not accepted for slot 2,
- a frame starts less than 2 us after the earliest or before the latest start
  of its export window,
- a counter other than ``OVERLAPS`` is not well defined,
- the model gives slot 2 of two orders different grids.

The command then prints the order, the frame and the reason and exits 1. The
overlap counts are left out of the compare of an order whose counts the model
finds open, because a repeat within a port counts as an overlap only when no
higher rank was stored first. Of the seeds 1 to 40, seed 20 alone is refused:
in ``order_mixed`` the last section of a port 0 frame 38.9 us after the take
of strobe 0 has no exact outcome.

``tests/tb/order_check.py`` expands the recipes with ``gen_cases.py``, runs
them with ``run_cases.py --capture`` at the build's grid size, and reads each
lane capture as the output check does (bench guide, section Output check).
Every order must pass the testbench, and the header and 2,176 data words of
slot 2 in its capture must equal the model's words and those of every other
order bit for bit. The check must then fail on two planted inputs, and the
run fails if either passes: ``order_planted``, which must match its own model
and differ from the unchanged orders, and a copy of the capture of
``order_aligned`` with one bit of lane 5 flipped in slot 2. You run it with:

.. code-block:: sh

   make order ORDER_SEED=1 JOBS=2

which runs:

.. code-block:: sh

   python3 model/order_case.py --out build/order/recipes --seed 1 --blocks 136 --plant
   python3 tests/tb/order_check.py --recipes build/order/recipes --work build/order --build build/sim --blocks 136 --jobs 2

The check builds the testbench in ``build/sim``, so it takes the model that
``make sim`` built when that is up to date. ``tests/model/test_order_case.py``,
part of ``make model-test``, checks that every order holds the same sections,
that the orders differ in the ways of the table, that the planted order
changes one priority and the grid, that a start 40 us after the take, frames
that overlap and a margin of 15 us are each refused, and that the comparison
fails an encoded capture with one bit flipped or without the symbol.

.. list-table::
   :header-rows: 1

   * - ``make order JOBS=2`` at commit e17f6ca, 136 blocks
     - Result
   * - Orders
     - Six orders pass the testbench in 3.4 to 5.4 s each, and slot 2, with
       299 REs not zero, is equal in all of them and to the model
   * - ``order_planted``
     - Differs in 48 words and 820 bits, the first at layer 0 RE 805, so it is
       caught
   * - Flipped bit
     - Differs in 1 word, at layer 3 RE 139, so it is caught
   * - Wall time
     - 1 min 31 s with an empty build folder (74 s of it building the
       testbench), 19 s with the testbench built, at a load average near 9

For one run at commit e17f6ca the testbench was built with a probe bound
into ``merge_store`` that counted, for each bank and core cycle, how many
ports pushed a write. The probe is not kept in the repository. Four ports
wrote one bank in the same cycle in 168 bank cycles of ``order_aligned`` and
in none of the other orders, which met at most three ports in a bank at once
(``order_spread`` in 11 bank cycles). The case therefore shows one grid under
several serving orders of the bank arbiters, not under every order.

The case covers one symbol. Slots 0 and 1 are read out empty, the clocks have
no offset, and every frame is well inside its window, so the case says
nothing about sections near the cutoff or the opening of a window, which the
directed cutoff cases cover.

Limits
------

Verilator builds of the top level read the FPGA map of the clock gate
(``rtl/fpga/map/dlrx_clock_gate.sv``, a clock enable on the free clock) in
place of its chip model. Verilator evaluates a clock that logic derives from
another after the updates of the flops on that other clock, so flops behind
the chip model's gated clock take the new values of their inputs, one cycle
early. In ``trace_outcomes`` the trace then lost 20 of its 33 records. The
chip model runs in the unit tests of the cells and of the trace, in Verilator
and Icarus, and in the four-state run.

The netlist run covers a gain and a phase other than unity only when the smoke
case writes them.

A register command over USB takes up to 38 cycles (0.63 us) while the bridge
holds no flag high (specification, section Command time), so the counter and
register reads at the end add about 100 us of simulated time to every case.

Line coverage leaves out ``rtl/sim`` and the testbench. Verilator's line
coverage instrumentation changes the timing of the PLL model (its edges drift
by a few picoseconds per phase-detector period), which corrupts the LVDS bit
stream, so the models are built without it.

The delay cells have no delay in simulation. The chip model only inverts its
lane while it settles and the DELAYF model while it steps (unknown in
Icarus), so no case shows the lane timing that a trim changes. The trim cases
show when pairs may move, what the registers read and that normal output
stays exact. The four-state and netlist runs move a data pair and the frame
pair, never the clock pair, and honour no strobe while the output is not
normal.

The stop of ``lvds_sclk`` in the model is bounded from the clock sequence of
the top level and was measured only in the testbench's own clock models
(1,425.0 ns for a 64-cycle pulse). The testbench drops the bits of an
``lvds`` reset in a test mode from the request to the first idle word after
it, so the few words of zeros before and after the stop are not checked in
those modes.
