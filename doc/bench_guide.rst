Bench guide
===========

The bench tools let you drive the receiver on a board, or its top-level
simulation, through the same pins and bytes. The host program speaks the
command protocol of the specification's section Host interface through the
USB FIFO bridge. It reads and writes registers by name, dumps the counters,
resets domains, trims the LVDS lanes and captures and reads the trace. It has
two transports with the same command and response bytes: the bridge chip on
the board through libftdi, and a pipe to the Verilator testbench, which runs
in lock step with the program.

.. contents::
   :local:
   :depth: 1

Installing and running
----------------------

The tools are the Python package ``dlrx_bench`` in ``bench/``. It needs
Python 3.11 or later and its standard library only, and it does not import
the reference model, so you can copy ``bench/`` to a bench machine alone. The
board transport also needs the shared library of libftdi1, which Debian ships
as the package ``libftdi1-2``.

Run the host program from a checkout as::

    PYTHONPATH=bench python3 -m dlrx_bench [--sim PIPE_IN PIPE_OUT | --ftdi [DEVICE]] [--log FILE] COMMAND ...

or install the package with ``pip install ./bench`` and run ``dlrx-bench``
with the same arguments. Without ``--sim`` the program opens the board's
bridge. Each run opens the transport, carries out one command and closes it
again, so a session on the board or in simulation is a sequence of runs.
``--log FILE`` appends every byte that moves, each with its ``usb_clk`` cycle,
to ``FILE``.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - What it does
   * - ``read NAME``
     - Reads a register, a field or a counter and prints its value, with the
       fields of a whole register
   * - ``write NAME VALUE``
     - Writes a register, or a field after reading its register. ``VALUE`` is
       decimal or ``0x`` hex.
   * - ``dump [--json OUT]``
     - Reads ``STATUS``, ``TRACE_STATUS``, ``TRACE_WORDS``, ``LANE_STATUS``,
       ``OUTPUT_MODE`` and every port and global counter
   * - ``reset DOMAIN...``
     - Resets ``core``, ``lvds``, ``sdram``, ``tx`` or ``rx0`` to ``rx3``
       with one ``DOMAIN_RESET`` write, and returns when they are back
   * - ``trim [--mode 2|3] PAIR=CODE ...``
     - Runs the lane trim procedure with the clock pattern (2, the default)
       or PRBS7 (3) and returns in normal mode
   * - ``trace setup [--port P]``
     - Checks that the SDRAM is ready and no capture runs, and selects the
       traced port with the capture disabled
   * - ``trace start``, ``trace stop``
     - Sets or clears the capture enable. ``stop`` waits until the capture
       has drained and prints ``TRACE_WORDS``.
   * - ``trace read FIRST COUNT [--json OUT] [--chunk N]``
     - Streams ``COUNT`` words from word ``FIRST`` (``all`` reads up to
       ``TRACE_WORDS``) and prints the decoded records
   * - ``run SCRIPT``
     - Runs a host-program script
   * - ``finish``
     - Ends a simulation session. The testbench runs its final checks and
       stops.

Every command reports its progress on standard output as it runs, and an
error as one line on standard error.

Register names
~~~~~~~~~~~~~~

Registers and counters take the names of the specification's section
Registers, and arrays take their indexes in brackets: ``TRIM[3]``,
``GAIN[0][1]``, ``PHASE[27]``. A port counter takes its port last, so
``SECTIONS_ACCEPTED[2]`` is port 2 and ``MALFORMED[3][1]`` is code 3 of port
1 (``MALFORMED_3[1]`` is accepted as well). Global counters take no index
(``FRAMER_MISS``). A field follows the register after a dot.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Fields, with their bits
   * - ``CONTROL``
     - ``port_enable`` 3:0
   * - ``STATUS``
     - ``port_up`` 3:0, ``store_ready`` 8, ``usb_order_fault`` 9
   * - ``DOMAIN_RESET``
     - ``rx`` 3:0, ``tx`` 4, ``lvds`` 5, ``sdram`` 6, ``core`` 8
   * - ``TRACE_CONTROL``
     - ``enable`` 0, ``port`` 5:4
   * - ``TRACE_STATUS``
     - ``running`` 0, ``full`` 1, ``ready`` 2
   * - ``MDIO_COMMAND``
     - ``read`` 28, ``phy`` 25:21, ``register`` 20:16, ``data`` 15:0
   * - ``MDIO_STATUS``
     - ``busy`` 31, ``valid`` 30, ``data`` 15:0
   * - ``PHY_CONTROL``
     - ``reset`` 0
   * - ``OUTPUT_MODE``
     - ``mode`` 1:0
   * - ``GAIN[p][L]``
     - ``gi`` 31:16, ``gq`` 15:0
   * - ``LANE_STATUS``
     - ``mode`` 1:0, ``settled`` 4, ``moved`` 5
   * - ``TRIM[i]``
     - ``code`` 6:0, ``reached`` 22:16 (read only)
   * - ``PHASE[i]``
     - ``c`` 31:16, ``d`` 15:0

The map lives in ``bench/dlrx_bench/registers.py`` and nowhere else in the
bench tools. The test ``tests/bench/host/test_registers.py`` reads the
register tables of the specification and fails on any difference in name,
address, array size, access, reset value, field bits or counter index.

The reference model has no register map of its own. It loads this file by
its path in the same checkout and takes every address and field from it, so
a case, its export and the host program always name the same words. If you
change the map, the model's cases change with it, and
``tests/model/test_register_map.py`` fails until the specification's tables
agree. The map must import nothing of the model, which
``tests/bench/host/test_bench_imports.py`` checks.

Lane trim
~~~~~~~~~

``trim`` follows the specification's section Lane trim. It writes
``OUTPUT_MODE`` and waits until ``LANE_STATUS.mode`` shows the test mode,
writes ``TRIM[i]`` for each pair that you name, waits until
``LANE_STATUS.settled`` is 1, reads back every pair's reached code, writes
``OUTPUT_MODE`` with 0 and waits until ``LANE_STATUS.mode`` shows normal
again. It is done only then. Pairs are 0 to 13 (12 is ``lvds_frame`` and 13
``lvds_clk``) and codes 0 to 127. To measure the lanes between moves, you run
``write OUTPUT_MODE 3``, the ``TRIM`` writes and the polls yourself, in a
script.

Trace reads
~~~~~~~~~~~

``trace read`` splits the range into reads of ``--chunk`` words (4,096 unless
you say otherwise) and gives each response to the trace decoder. Each read
after the first starts at the word after the last whole record of the one
before, so a record that a read cuts is read again whole by the next. A
record longer than the chunk is read with a chunk of 4,096 words, which holds
the longest record. The first read may start inside a record, which the
decoder reports as a leading partial record, and the last read may end inside
one, which it reports as a cut tail. A read whose trailer shows a nonzero
stream status stops the command with the trailer's reason.

``--json OUT`` writes ``first_word``, ``words``, ``reads`` (the decoder's
result for each response, in order), ``records`` (every whole record once,
in word order) and ``resume_word``.

Scripts
-------

``run SCRIPT`` takes the host-program script of the interface description's
section Host-program script: ``write``, ``read``, ``poll`` and ``wait``, one
per line, with the register and field names above. The program checks every
line before it opens the transport and then runs the actions in order. It
does not time them, so a ``before strobe`` or ``before frame`` clause is
checked for its form and otherwise left to the bench that replays an export.
A ``read`` that differs under its mask, or a ``poll`` that runs out of
cycles, stops the script with the line number.

Waits and time-outs
-------------------

Every wait and time-out of the host program is counted in ``usb_clk`` cycles
of 16.67 ns, so a procedure runs alike on both transports. In simulation a
wait of ``N`` cycles is exactly ``N`` edges of ``usb_clkout``. On the board
the program converts cycles to time at 60 MHz and adds an allowance of
240,000 cycles (4 ms) to every time-out. The allowance covers the bridge's
latency timer, which the program sets to 1 ms so that a short response
reaches the host without waiting for a full USB packet, the USB bulk transfers
each way in 125 us microframes, and the scheduling of the host's operating
system. It is an estimate for an ordinary desktop machine and has not been
measured on a board.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Wait
     - Cycles
     - Derivation
   * - Register response
     - 240
     - Twice the command time of 120 cycles (specification, section Command
       time)
   * - Trace read
     - 300 + 32 per word
     - 5 us for the command, the header and the trailer, and 533.3 ns a word
       under the bridge's stretch limits (specification, section Trace reads)
   * - Mode applied by the framer
     - 2,400
     - A mode change waits for the symbol in flight, at most 760 sclk cycles
       of latency and 2,177 words of two sclk cycles (34.1 us, 2,046
       cycles), plus the crossings and the poll reads
   * - Every pair settled
     - 900
     - A move across the whole range, 127 taps of 93.3 ns (11.9 us, 712
       cycles), and every pair moves at once
   * - ``DOMAIN_RESET`` pulse
     - 100
     - 17 + 64 core cycles (1.62 us, 98 cycles). The next ``DOMAIN_RESET``
       write is then more than 80 core cycles later, so it is never ignored.
   * - Core back after a core reset
     - 1,200
     - The store clear of 512 core cycles (614 cycles) with margin, polled
       on ``STATUS.store_ready``
   * - ``lvds`` clock sequence
     - 200
     - ``lvds_sclk`` stops for about 1.4 us (84 cycles)
   * - SDRAM initialized after an ``sdram`` reset
     - 13,000
     - 200 us of initialization (12,000 cycles) and the commands after it
   * - Capture drained after ``trace stop``
     - 3,000
     - The record in progress and the 4,096 words of the capture FIFO

Errors and exit codes
---------------------

The program checks every response before it uses a value: the response byte
against the command, the tag, byte 3, the status, the number of words of a
trace read and its trailer. It never prints a value from a response that
fails a check.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Exit
     - Cause
   * - 0
     - The command completed
   * - 1
     - The device answered with an error status (a domain in reset, a trace
       range past the SDRAM), a script ``read`` differed, a ``poll`` or a
       procedure's wait ran out of cycles, a pair did not reach its code, or
       a trace stream ended with a nonzero stream status
   * - 2
     - A bad command line, register name, value, domain or script line. The
       transport is not opened.
   * - 3
     - The link failed: no bridge or no libftdi1, a missing simulation pipe,
       an unexpected response, a wrong tag, a short response or stream, or
       no response at all within its time-out

After an exit with code 3 the device may still send the rest of a response.
On the board the next run purges the bridge's buffers when it opens it. In
simulation, end the session with ``finish`` and start a new one.

Board transport
---------------

The board transport opens the first FT232H (``0403:6014``) or FT2232H
(``0403:6010``), or the device that ``--ftdi DEVICE`` names in libftdi's
device string form (for example ``s:0x0403:0x6014:SERIAL``), selects
interface A, resets the bit mode, enters synchronous FIFO mode, sets the
latency timer to 1 ms and purges the buffers. The bridge must have its
EEPROM set for a 245 FIFO, as the synchronous FIFO mode requires. The
variable ``DLRX_LIBFTDI`` names another file of the library.

The board transport cannot be run here: no board or bridge is attached to the
machines that run the tests. The tests only show that it stops with exit
code 3 and one line on standard error when no bridge is attached and when
the library is missing. Nothing of it has been run against a bridge.

Simulation transport
--------------------

In simulation the host program and the Verilator top-level testbench run in
lock step over two named pipes. The program sends command bytes and grants of
``usb_clk`` cycles, and the testbench's bridge model offers the bytes at the
pins, advances exactly the granted cycles, and returns every byte that the
device drove with the cycle at which it moved. The testbench waits for the
next line with simulated time stopped, so no time passes while the program
works or starts, and a session gives the same bytes at the same cycles under
any machine load.

To run a session, generate a case folder, which supplies the port traffic and
the strobes, create the pipes and start the testbench with them::

    PYTHONPATH=model python3 model/gen_cases.py --out build/cases --blocks 136 host_session
    python3 tests/tb/run_cases.py --build build/sim --cases build/cases --models build/tb --blocks 136 host_session
    mkfifo to_tb from_tb
    build/tb/obj_b136_i2000/tb +case=build/cases/host_session +host_pipe_in=to_tb +host_pipe_out=from_tb &
    PYTHONPATH=bench python3 -m dlrx_bench --sim to_tb from_tb read ID
    PYTHONPATH=bench python3 -m dlrx_bench --sim to_tb from_tb finish

The second line builds the testbench and runs the case once in its usual
mode, in which it passes on its own stimulus. With ``+host_pipe_in`` the testbench keeps the case's port traffic, strobes,
forced resets and write stalls, drops its host commands and ``usb_clkout``
stops, and leaves the registers to the program. It skips the reads of reset
values and the checks of the output, the output modes, the counters and the
configuration, because the program changes them, and keeps the bridge's pin
checks, the trim assertion, the store overrun watch and the board models. It
opens the pipes at 1 us after the board reset, serves one program after
another as each opens them, and ends with its verdict when a program sends
``finish``. The case ``host_session`` is made for this mode.

The pipe carries lines of text:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - From
     - Line
     - Meaning
   * - Testbench
     - ``dlrx-pipe 1 cycle C``
     - Greeting when a program opens the pipes, at edge ``C`` of
       ``usb_clkout``
   * - Program
     - ``send HH HH ...``
     - Bytes that the bridge model queues and offers from the next edge
   * - Program
     - ``run N``
     - Advance exactly ``N`` rising edges of ``usb_clkout``
   * - Testbench
     - ``out C HH``
     - A byte that the device moved at edge ``C``, one line each, during a
       run
   * - Testbench
     - ``ran C``
     - The run ended at edge ``C``
   * - Program
     - ``finish``
     - End the session
   * - Testbench
     - ``bye C``
     - The session ended at edge ``C``
   * - Testbench
     - ``error TEXT``
     - A line that it could not take, which also fails the run

The program asks for about two cycles for each byte that it still expects,
at least 16, and never past its time-out, so a register command takes a few
exchanges. To test the program's checks, the testbench breaks response ``N``
(counted from 1 over the whole session) with ``+host_pipe_break=N`` and
``+host_pipe_break_kind=KIND``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Change
   * - ``opcode``
     - Response byte 0xB1 becomes 0xB2, and any other becomes 0xB1
   * - ``tag``
     - The tag is XORed with 0x5A
   * - ``short``
     - A trace read loses the second half of its words and its trailer, and
       another response its last three bytes
   * - ``silent``
     - No byte passes from that response on

Tests
-----

``tests/bench/host`` runs with
``PYTHONPATH=bench:model python3 -m pytest -q tests/bench/host``. It takes
the testbench at 136 blocks from the models folder that the case runner
shares (``$DLRX_MODELS``, else ``$DLRX_BUILD/tb``, which is ``build/tb`` by
default), where it is built once if no other run has built it, and keeps its
sessions under ``$DLRX_BUILD/bench_host``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it shows
   * - ``test_registers.py``
     - The map against the specification's register tables, and a changed
       table and a changed map each seen to fail
   * - ``test_bench_imports.py``
     - No source of the package names the reference model, and the package
       imports with every import of ``dlrx_model`` made to fail. A copy that
       imports the model is seen to fail both checks
   * - ``test_protocol.py``
     - Responses, field writes, polls, the trim order, streamed reads and
       scripts against a stand-in device, with every check of a response
       seen to fail
   * - ``test_session.py``
     - A live session: a capture of port 0, a trim in PRBS7 mode while
       symbols go out, a streamed read in reads of 256 words and a whole
       read that agree with each other and with the counters, a dump, an
       ``lvds`` and ``sdram`` reset and a core reset, after which the trim
       codes stay. It runs twice with identical byte logs, and once with
       another bridge seed, whose log differs.
   * - ``test_errors.py``
     - Each broken response (unexpected response, wrong tag, short stream,
       silent link) gives exit code 3 and one line naming it
   * - ``test_ftdi.py``
     - The board transport with no bridge attached and with the library
       missing

Bench exports
-------------

The reference model can hand a case to a bench as an export: the frames of
each port as a pcap file with the time and window of every frame, the strobe
schedule, the register writes as a host-program script and the expected output
of every strobe. The files are those of the interface document's section
Bench export. A case is exported only if a traffic generator, a strobe
generator and the host program can make every event that its output depends
on. Otherwise it is refused with its reason.

Exporting a case
~~~~~~~~~~~~~~~~

Give the grid size of the bench image and the names of the recipes in
``tests/cases``::

    python3 model/export_case.py --out exports --blocks 136 smoke rate_bfp9

Each case goes to its own folder under ``--out``, and one line per case
reports its frames, strobes, script lines and narrowest window. The command
exits with 0 when every case was exported and with 1 when any was refused or
failed. A refusal is printed on stderr as ``export NAME: REFUSED:`` followed by
every reason found, and no folder is left for that case.

What the files hold
~~~~~~~~~~~~~~~~~~~

Every time is in nanoseconds from the first honoured strobe.

.. list-table::
   :header-rows: 1

   * - File
     - What you must know on the bench
   * - ``port<p>.pcap``
     - Each record runs from the destination address to the FCS as the
       generator must send it. Frames with a bad FCS, a wrong address or
       Ethertype, runts, long frames and malformed sections are kept as they
       are, so the generator must send the FCS from the file, pad nothing and
       add only the preamble and SFD.
   * - ``frames.txt``
     - The comment after each line names the decision that bounds the window
       at each end (see Windows).
   * - ``strobes.txt``
     - Every strobe edge, ignored ones included, with its width in ns. A
       ``before strobe K`` clause counts lines of this file from 0.
   * - ``registers.txt``
     - Writes in the order that the case makes them, each with the event that
       it must reach the core ahead of, and reads whose value is fixed. An
       action left out is kept as a comment with its reason.
   * - ``export.json``
     - The ``notes`` list says what the strobe generator needs and gives the
       narrowest window of a good frame.

A write names the first event that takes its new value: the first frame that
carries a section of the port and layer of a ``GAIN`` write, the strobe whose
symbol reads a ``PHASE`` entry, the first frame after a ``CONTROL`` or
``UNIT_ADDRESS`` write, the first frame whose sections a ``T_GUARD`` write
decides, and strobe 0 for ``SYMBOL_NEXT``. A write that nothing in the output
takes (``TRACE_CONTROL``, ``MDIO_COMMAND``) has no clause. A read goes in only
for ``ID``, ``CONFIG`` and the configuration registers, whose value the writes
before it fix. Counters and status bits depend on when the read runs, which a
script cannot say, so those reads are left out.

Windows
~~~~~~~

A window is the span of start times over which the model still gives the
frame's sections the outcome and target symbol of the export. The exporter
finds it by moving the frame and asking the model again, with these
allowances:

* the model keeps every header check 3 us (150 core cycles) clear of any
  decision that could change its outcome,
* the generator's clock is within 100 ppm, so a frame lasts its byte count
  times 8 ns within that tolerance,
* a frame starts up to one byte time either side of its time.

The decisions that bound a window are the take of a strobe (before it, a
section for two symbols ahead is early), the cutoff after a strobe (after it,
a section for the next symbol is late), a ``T_GUARD`` write, a ``GAIN`` write
that would land while the section is checked, a ``CONTROL`` or
``UNIT_ADDRESS`` write while the frame arrives, and the room in the speed
bridge.

The windows of one port hold together. The latest end of each window is found
with every earlier frame of the port at its own latest start, so the parser
backlog that a late frame leaves for the frames behind it is counted, and the
earliest end with the parser free. You can therefore place every frame
anywhere in its window at once, as long as each port sends its frames in pcap
order with at least the 12-byte gap. The windows protect the LVDS output only.
Counters, status frames and the trace may differ inside them.

In the short cases a window is 4 to 42 us wide. In ``smoke`` the first frame
of each port must come between the take of strobe 0 and the cutoff after it,
4.8 and 5.8 us, and the others have about 40 us. The
narrowest window of ``rate_bfp9`` is 9.4 us. A traffic generator and a strobe
generator started from one trigger meet these easily.

A strobe interval within 2 sclk cycles of the minimum interval of 5,200 cycles
is decided by one ``lvds_sclk`` edge. ``strobe_interval_edges`` has intervals
of 5,200, 5,201 and 5,199 cycles, so its strobe generator must count periods
of the board's own 125 MHz oscillator (``lvds_sclk`` is 6/5 of it), and
``export.json`` says so.

What is refused
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event of the case
     - Why a bench cannot make it
   * - ``RXC`` stop or restart (link or clock loss)
     - A generator behind a PHY keeps its clock running
   * - Link down in the in-band status
     - The board's PHY sends the status bits between frames, not the
       generator
   * - ``RX_ER`` at a byte
     - A pcap cannot hold it, and a generator cannot place it through a PHY
   * - A frame with its own preamble
     - The generator's MAC sends the preamble
   * - Forced reset, ``DOMAIN_RESET`` write, frame or strobe placed after a
       reset
     - The pulse lands within a window that no bench can time against the
       traffic
   * - ``usb_clkout`` stop, SDRAM write stall
     - Only the testbench's models can do them
   * - Raw host command, MDIO write, ``PHY_CONTROL`` bit 0
     - The host program sends no raw bytes, and the other two change or reset
       the PHY, which can take its link down
   * - A write that must land after an event
     - A script names only the event that a write must come before
   * - ``OUTPUT_MODE`` and ``TRIM`` writes, ``LANE_STATUS`` polls
     - The exporter does not follow mode changes and lane moves
   * - A frame with no window at the bench's tolerance
     - Its header check lies closer to a decision than the allowances
   * - A recipe setting of the testbench build (``trace_capacity``,
       ``sdram_init_cycles``, ``tap_settle_sclk``, ``cell_maps``)
     - The bench image does not have it

A frame cut in the middle of a byte cannot be exported either, because a pcap
holds whole bytes. The model makes no such frame. Trace reads and MDIO reads
do not change the output, so they are left out of the script with a comment.

Of the 49 recipes at 136 blocks, 16 are exported and 33 refused. ``malformed``
is refused for its one ``RX_ER`` frame only. ``rate_short_sections`` and
``stalls`` are refused because one frame of each has less than a nanosecond to
spare against the model's 3 us, which the 100 ppm tolerance takes.

Replaying an export on a bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Load the image of the export's grid size and release the board reset. Run
``registers.txt`` with the host program and issue each action after the one
before it and ahead of its event. Start the strobe generator and the traffic
generator from one trigger, with the first honoured strobe at time 0 and each
frame at its pcap time stamp less 1 s. Capture the LVDS lanes and compare the
capture with the export's expected output::

    python3 -m dlrx_bench.output_check expected.txt capture.txt

Replaying an export in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/bench/export/replay.py`` turns an export into a testbench case from
the exported files alone, and with ``--run`` builds the testbench and runs the
case::

    python3 tests/bench/export/replay.py exports/smoke --out replay --run

It finds the honoured strobes by the minimum interval and puts the first one
at ``lvds_sclk`` cycle 4,800 or later, so that every frame starts 20 us or
more after the board reset and every write fits ahead of its event. Each frame
starts on the first edge of a nominal ``RXC`` at or after its time. Each write
with a clause is sent 3 us before its event (before the earliest time of a
frame's window), as late as the actions after it allow, so that the run tests
the clause. Register names are resolved from the specification's register
tables. The testbench then checks every RE of every symbol, the header's
symbol, sequence and miss count, the latency of 760 ``lvds_sclk`` cycles and
the script's reads.

The transmit monitor is left out of this build, because an export holds no
status frames, and no counter or trace word is compared. The build goes to
``obj_b<blocks>_replay`` under ``--models`` (``DLRX_MODELS``, else
``--build``, unless you give it) and is reused while its sources keep their
content. The tests give it the shared models folder of the case runner.

The tests run with::

    PYTHONPATH=bench:model python3 -m pytest -q tests/bench/export

.. list-table::
   :header-rows: 1

   * - Replay
     - Frames
     - Strobes
     - Slots
     - Simulation
     - Result
   * - ``smoke``
     - 14
     - 5
     - 5
     - 2 s
     - every RE matches
   * - ``strobe_interval_edges``
     - 36
     - 7
     - 6
     - 4 s
     - every RE matches
   * - ``rate_bfp9`` at 136 blocks
     - 378
     - 31
     - 31
     - 11 s
     - 6,528 REs out and every RE matching in every slot
   * - ``smoke`` with every frame at the earliest, then the latest, time
       that its window and the frames around it allow
     - 14
     - 5
     - 5
     - 2 s each
     - every RE matches
   * - ``smoke`` with ``PHASE[2]`` before strobe 3
     - 14
     - 5
     - 5
     - 2 s
     - slot 2 fails, as it must
   * - ``smoke`` with its last port 0 frame 6 us past its window
     - 14
     - 5
     - 5
     - 2 s
     - slot 4 fails, as it must

The whole set of 29 tests takes about 50 s with the testbench built, and
about 130 s on an empty build folder, of which the build takes 60 to 90 s.

Output check
------------

The output check compares a capture of the LVDS lanes with the output that
the reference model expects for a case. It reads the expected output file
that the model writes beside every case (``expected_output.txt``) and a lane
capture, both in the formats of the interface document's section Bench
files, finds the symbols in the capture by the frame lane, and compares every
word of every symbol.

.. code-block:: sh

   PYTHONPATH=bench python3 -m dlrx_bench.output_check expected_output.txt lanes.capture

``--lines N`` sets how many lines of each kind of difference it prints (20
unless you give it). The check needs the Python standard library only.

.. list-table::
   :header-rows: 1

   * - Exit code
     - Meaning
   * - 0
     - Every expected symbol in the capture matches
   * - 1
     - The capture differs, and the report says where
   * - 2
     - A file cannot be read or has a line that does not parse

Capturing the lanes
~~~~~~~~~~~~~~~~~~~

On the bench, sample each data lane and the frame lane in the middle of
every bit, on both edges of ``lvds_clk``, and write the bits in the lane
capture format. The capture must take the lanes after the trim procedure,
since the check does no deskew. Start the capture before the first strobe of
the case and stop it after the last symbol has left, because a symbol that
lies wholly outside the capture cannot be told from one that the design
dropped.

In simulation, the testbench writes the same format from the pins. The
runner option ``--capture`` writes ``<case>.capture`` beside each case's log
(the plusarg is ``+lane_capture=FILE``):

.. code-block:: sh

   python3 tests/tb/run_cases.py --build build/sim --cases build/cases --blocks 136 --capture short_sections
   PYTHONPATH=bench python3 -m dlrx_bench.output_check build/cases/short_sections/expected_output.txt \
       build/sim/logs/short_sections.capture

Words and symbols
~~~~~~~~~~~~~~~~~

A word starts at every rising edge of the frame lane. A word of eight bits
whose frame bits are those of an idle, header or data word is taken as such,
and an idle word cut after four bits by a strobe is legal. Bits before the
first rising edge, other frame patterns and bits between words are counted
but not compared. A symbol is a header word with the sync ``0xA55A``, or any
header word that a data word follows, and the data words after it. A symbol
with fewer than ``4 * res_per_layer / 3`` data words is broken, unless the
capture ends inside it. A word in which every data lane carries the frame
lane's bit comes from the clock pattern or PRBS7 and never starts a symbol.

Lock and counts
~~~~~~~~~~~~~~~

The strobe sequence count of the symbol header is cleared only by the
power-on reset, and the miss count counts from the last lvds reset, so on a
bench they carry the board's history. The check therefore does not match
symbols by these counts alone. It locks on the first whole captured symbol whose header, apart from
the two counts, and data equal those of an expected symbol, and takes the
difference of the counts there as the bench's offsets. From then on:

* The sequence count of every slot is the model's count plus the sequence
  offset, modulo 256. It steps by one at every honoured strobe, including
  missed and discarded ones.
* The miss count is the model's count plus the miss offset, saturating at
  65,535. Where the model's count falls, or is known again after ``-``, an
  lvds reset of the case has cleared it, and the captured count must equal the
  model's from there. An lvds reset while the model's count stays put does
  not show in the model's file, so where the captured headers return to the
  model's own count and keep it until the next reset that the file shows,
  the offset is dropped from there, and the report says so.
* A slot whose miss count is ``-`` takes the count that it finds.

Symbols are paired with slots in order. A captured symbol goes to the next
slot whose sequence count and symbol number it carries. Failing that, it goes
to the nearer slot that one of the two names (an ``open`` slot has only its
sequence count), and otherwise to the next slot that takes a symbol, unless
the symbol after it names that slot, which makes it extra. A ``miss`` or
``discard`` slot takes no symbol, so a symbol paired with one is extra. An
``open`` slot takes a symbol, several pieces of one or nothing, and nothing
in it is compared. A data word outside every symbol is extra, unless it lies
next to an ``open`` or ``discard`` slot. Symbols before the lock are compared
with the same offsets. If no symbol locks, the counts are taken from the
first symbol paired in order.

Cut ends
~~~~~~~~

A capture may start and end at any bit.

* If the capture starts inside a symbol, the data words before the first
  header are skipped. The last slot before the first paired one that takes a
  symbol is taken to be the cut symbol and is not compared, and the symbol
  slots before it lie before the capture.
* If the capture ends inside a symbol, the words captured are compared and
  the symbol is reported as cut, not as a mismatch. Later slots lie after the
  capture.
* If the capture starts or ends between symbols, every expected symbol
  before or after it must be there, and one that is not is missing. A capture
  that ends within the first three bits of a header word counts as ending
  between symbols.

Report
~~~~~~

The report starts with the expected slots, the words found in the capture,
the cut ends and the lock with its offsets. The differences follow, grouped
by kind, and a last line gives the totals and ``PASS`` or ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``mismatch: slot K symbol S layer L RE N is (I, Q), expected (I, Q) (lanes ...)``
     - A data RE differs, with the lanes that carry the wrong bits
   * - ``mismatch: slot K symbol S header FIELD X, expected Y``
     - A header field differs, the counts with the bench's offsets applied
   * - ``symbol: slot K symbol S at bit time T: ...``
     - The REs and header fields of one symbol that differ
   * - ``broken: slot K symbol S at bit time T, after W of N data words by ...``
     - The symbol stops early, with the word that broke it
   * - ``missing: slot K symbol S sequence Q``
     - No captured symbol for an expected one
   * - ``extra: symbol S sequence Q at bit time T, where slot K expects a miss``
     - A symbol that no slot takes
   * - ``lanes: bit errors in data words: ...``
     - Bit errors of every compared data word by lane. When exchanging two
       lanes makes every data word match, a second line says that they are
       swapped
   * - ``cut: slot K symbol S ...``
     - The capture ends inside this symbol

Bit times count from 0 at the first bit time of the capture, with every
``R n`` line expanded.

Tests
~~~~~

.. code-block:: sh

   PYTHONPATH=bench:model python3 -m pytest -q -m "not full" tests/bench/output
   PYTHONPATH=bench:model python3 -m pytest -q -m full tests/bench/output

The first command runs the check on captures that the tests write from the
model's words and on the testbench's own captures of ``short_sections``,
``output_modes_strobes_discarded``, ``core_reset_mid_traffic`` and
``lvds_reset_mid_symbol`` at 136 blocks. The written captures have the counts
offset by 192 and 1, 300 slots and cut ends, and must pass. A flipped bit, a
dropped symbol, two swapped lanes, a broken frame lane, an extra symbol, a
sequence count that skips and a miss count that does not step must each fail
with its report line, and so must a flipped bit and a lost miss offset in the
testbench's capture. The second command runs ``rate_bfp9`` and
``rate_short_sections`` at line rate instead. The testbench runs go to
``$DLRX_BUILD/output_check`` and are reused while no input is newer than their
capture. ``DLRX_JOBS`` sets the jobs of the runner (2 unless you set it).

The check has not been run on a capture from a board.

Trace decoder
-------------

The trace decoder turns the bytes of one trace read response into the records
of the specification's section Records. It takes the response as it came over
the bus: the 8-byte response header, the words and the 4-byte trailer, or the
header alone when the status is not 0. Give it the first SDRAM word that the
read asked for, so that it can number the words::

   python3 -m dlrx_bench.trace read.bin --first-word 1636 --json read.json

A Python program can call ``dlrx_bench.trace.decode_read(data, first_word)``,
which returns the dictionary that ``--json`` writes, or raises ``TraceError``
with what was decoded up to the fault in its ``result``. On an error,
``--json`` still writes what was decoded, with the message under ``error``.
``--bytes`` prints every byte of each section instead of the first 32.

.. list-table::
   :header-rows: 1

   * - Exit code
     - Meaning
   * - 0
     - Every whole record in the read parsed
   * - 1
     - The response is malformed, or a record does not parse where a whole one
       is due (the message gives the SDRAM word and the reason)
   * - 2
     - The file cannot be read

What it reports
~~~~~~~~~~~~~~~

The decoder checks the response header and then the trailer, before it reads
a word, so a stream that an ``sdram`` reset cut is reported with the trailer's
reason. Every record carries ``word``, its SDRAM word index, and ``length`` in
words.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - Section
     - ``port``, ``section_bytes``, ``bytes`` (hex), ``header`` (``section_id``,
       ``symbol_number``, ``layer``, ``priority``, ``method``, ``width``,
       ``start_block``, ``block_count``, ``re_mask``, ``payload_length``, or null
       when the record holds fewer than 12 bytes), and from the decision word
       ``outcome`` (accepted, late, early, not_accepting, malformed), ``code``,
       ``symbol`` and ``cycles``
   * - Symbol
     - ``sequence``, ``symbol``, and ``accepted`` and ``dropped`` for ports 0
       to 3

Around the whole records the decoder reports:

.. list-table::
   :header-rows: 1

   * - Key
     - Content
   * - ``trailer``
     - ``stream_status`` and ``reason`` (``sdram reset``, ``byte out of order``,
       both, or null), null for a response without words
   * - ``leading_partial``
     - First word and number of words of the record that the read starts
       inside, or null
   * - ``cut_tail``
     - First word and number of words of the record that the end of the read
       cuts, or null
   * - ``zero_tail``
     - After an ``sdram`` reset (stream status bit 0), the first word and
       number of the zero words that end the stream, or null
   * - ``resume_word``
     - The SDRAM word just after the last whole record, or the first word of
       the read if it holds none

To stream a running capture, read from ``resume_word`` each time, so that a
record cut at the end of one read is read whole by the next. A record whose
words lie below ``TRACE_WORDS`` is final.

After an ``sdram`` reset the device sends the rest of the stream as zero
words. The decoder takes every word after the last nonzero one as such, and
decodes only the records that end before it. A record that ends in genuine
zero words, such as a symbol record with no section on port 3, is then
reported as the cut tail even when it was sent whole. If bit 1 of the stream
status is set, the bridge took a byte out of order and the words may not be
those in the SDRAM. The decoder still decodes them, and an error that follows
names the trailer's reason.

Finding the first record
~~~~~~~~~~~~~~~~~~~~~~~~

``TRACE_WORDS`` counts bursts, not records, so a read of the last words of a
capture, or any read that does not start at word 0, can start inside a
record. A read from word 0, or one with ``--aligned`` (as from a
``resume_word``), starts at a record. For any other read the decoder takes as
the first record the lowest word offset ``k`` below 376 at which all of these
hold:

- The word at ``k`` is a valid first word: type 1 or 2, bits 15:12 zero, and a
  length that fits, which is ``2 + ceil(section bytes / 4)`` with at most
  1,496 section bytes for a section record, and port 0, no section bytes and
  length 6 for a symbol record.
- Every record from ``k`` to the end of the read parses whole, the last one
  possibly cut by the end.

A record parses when its decision word has an outcome of 0 to 4, a malformed
code only with outcome 4 and the section bytes that the code leaves (none for
codes 1 and 2, 1 to 11 for code 3, the 12 header bytes for codes 4 to 11), a
well-formed section holds its header and the payload length that the header
gives, the padding bytes are zero, and every symbol number is below 280 or 511.
Words before ``k`` are the leading partial record. Because they are the tail
of one record, they cannot hold a whole record, so if records parse from an
earlier offset and then one fails, that failure is reported as an error. A
record is at most 376 words long, so a read of 376 words or more with no
offset that qualifies is an error. A shorter read in which no word can begin a
record is reported whole as a leading partial record.

The rule has limits that you should know:

- Words inside a section's payload that happen to form valid records up to a
  true record start would be taken as records. A boundary found this way is
  therefore strong evidence, not proof, and it weakens as the part of the read
  after it gets shorter. It can only err towards an earlier start.
- A fault in the first record after the true start cannot be told from the
  leading partial record and is taken into it, so only the records after the
  boundary are checked. A read from word 0, or one given as aligned, checks
  every word, so give a read that resumes at ``resume_word`` as aligned
  (``--aligned``, or ``aligned=True`` to ``decode_read``).

In the testbench, reads of up to 400 words from each of 6,239 start words of
the streams of five trace cases all found the record start that the model
gives.

Tests
~~~~~

``tests/bench/trace`` tests the decoder in two ways::

   PYTHONPATH=bench:model python3 -m pytest -q tests/bench/trace

The first builds streams from the reference model's record layout, decodes
them from every start word to every end word, and checks that corrupted
records and malformed responses fail. The second runs every case with a
trace read in the top-level testbench with ``+usb_trace_log=FOLDER``, which
writes each trace read response as its bytes moved at the USB pins to
``FOLDER/trace_read_N.bin``. The bytes of each response must decode to the
records that the model gives for the same words. Among them are the partial
reads of ``trace_full``, the stream of ``sdram_reset_mid_read`` that the reset
cuts, the records that remain in ``trace_fifo_overflow`` after the dropped
ones, the header-only responses of ``host_commands`` and the 1,000 words of
``trace_rate_one_block`` read while the capture runs. The runs go to
``bench_trace`` under ``DLRX_BUILD`` (``build`` unless you set it), the
testbench models come from the shared models folder, and a case runs again
only when its generated files or the testbench model have changed.
