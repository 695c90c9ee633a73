Protocol models
===============

Two parts of the receiver keep state that many requests meet on: the life
cycle of the three grid buffers, and the read-modify-write pipeline of one
grid store bank. Each has a small Murphi model in ``model/murphi/``, checked
exhaustively with Rumur. The models were written before the merge RTL, and
each counterexample they produced is a testbench case.

You run both models, and every planted fault, with::

   make model

The target writes its verifiers under ``$(BUILD)/murphi`` (by default
``/var/cache/dlrx-build/murphi``). It fails when a model reports an error, does
not finish its exploration, or runs for more than five minutes, and when a
planted fault is not caught for its expected reason. Each line of its output
gives the state count and run time, or the fault caught and the length of its
trace. The verifiers are compiled with ``cc -O2 -mcx16``. The model is not run
in CI.

Buffer life cycle
-----------------

``buffer_life.m`` follows the three buffers and two ports from a core reset
through the store clear, the first honoured strobe and any number of symbols.
Every event can happen at any time that the timing assumptions below allow.

.. list-table::
   :header-rows: 1

   * - Event
     - What the model does
   * - Clear
     - Clears one buffer after the reset or behind the readout
   * - Strobe
     - Steps the buffer pointer modulo 3 and the symbol number modulo the
       range, hands the buffer of ``r + 1`` to the readout and opens the
       buffer freed by the readout for ``r + 2``, and steps the port states
   * - Parse
     - Decides the outcome of a section for any symbol number by its distance
       ``d = (s - r) mod range``, the cutoff and the port state, and queues an
       accepted section with its buffer ``(pointer + d) mod 3``
   * - Write
     - Writes the oldest queued section of a port into its buffer
   * - Cutoff
     - Closes distance 1 for the rest of the symbol
   * - Read
     - Reads the RE of the symbol under readout
   * - Link lost, ready, lost again
     - Moves a port through the states of the link loss and rejoin table
   * - SYMBOL_NEXT write
     - Writes any symbol number

The link events stand for any cause of a loss. In-band link down held for 64
core cycles takes the same path as a stopped receive clock (specification,
section Link loss and rejoin), so it adds no event and the model was not
changed for it.

Each section carries a single RE, tagged with its symbol number and port. The
checks are:

* Ownership. While symbols run, one buffer is under readout and the other two
  are filling for ``r + 1`` and ``r + 2``. A write into any other buffer is an
  error, and so is a strobe that finds a buffer in an unexpected state.
* Data. The RE read out for ``r`` is present exactly when a section for ``r``
  was accepted, carries the tag ``r``, and comes from the lowest accepted port.
* Order. No write reaches a buffer after its readout started (the
  ``STORE_OVERRUN`` condition), and every accepted section is written before
  its symbol is read.
* Window rule. A port accepts a section only for a symbol whose acceptance
  window opened while the port was up, in its current up period. The model
  tracks this separately from the port state table and checks one against the
  other.
* Progress. From every state, buffer 0 is read again with no section in
  flight (a Rumur liveness property), and no state is a deadlock.

Two timing facts are assumed rather than modelled. The readout and clear of a
symbol end before the next honoured strobe, because 1,536 (1,632) readout
cycles fit in ``MIN_INTERVAL_CORE``. Every section accepted before the cutoff
of its symbol has drained before the strobe that starts that symbol's
readout, because ``T_GUARD`` bounds the drain. A section accepted after the
cutoff is not covered by the second assumption, so a missing cutoff shows up
as a store overrun.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Stands for
   * - Symbol range
     - 5 (distance 3 early, 4 and 0 late)
     - 280 (3 to 139 early, 140 to 279 and 0 late)
   * - Ports
     - 2
     - 4
   * - Accepted sections in flight per port
     - 2
     - the merge queues
   * - REs per symbol
     - 1
     - 6,144 or 6,528

The model leaves out the REs' values and ranks beyond the port tie (the bank
model covers the merge), the counters, ``T_GUARD`` writes, disabled ports,
core resets after the start state (a core reset returns every part of the
model to its start state), and the length of the backlog of a lost port,
which may deliver sections at any time.

Bank pipeline
-------------

``bank_pipeline.m`` follows one bank, cycle by cycle, with the two filling
buffers that share its pipeline.

.. list-table::
   :header-rows: 1

   * - Stage or table
     - Content
   * - Port queues
     - Four, one per port, two entries each. An entry written at an edge can
       be granted in the next cycle. A full queue stalls only its own port.
   * - Arbiter
     - Round robin. It grants the first queue at or after its pointer that
       holds an entry, and moves the pointer past the granted port.
   * - Read stage
     - Reads buffer and address. The word arrives in the compare stage.
   * - Compare-and-write stage
     - Compares the incoming word with the stored word and writes the
       incoming word only when it is greater
   * - Bypass register
     - The buffer, address and word written at the previous edge. The
       compare stage takes its word as the stored word when both the buffer
       and the address match.
   * - Memory
     - Two buffers by two addresses. A read of the address that is written
       at the same edge returns any word, the old one included.

The environment issues three writes, each to any port, buffer and address,
with a word from 1 to 3. Three words are enough to give every order of three
writes, and the memory can also return a word (4) that beats every write. The
checks are:

* Data. After every compare, the stored word equals the maximum of the words
  applied to that address so far, whatever a colliding read returned. After
  the last write drains, every address holds the maximum of the words issued
  to it.
* No loss. Every issued write is applied exactly once.
* Order. The writes of one port are applied in the order they were issued.
* Progress. From every state all three writes can drain, and no state is a
  deadlock.

Buffers and addresses are Rumur scalarsets, so symmetric states are explored
once. The model leaves out the readout and clear of the third buffer (which
use other memories), the overlap counter and the expander's two lanes.

Results
-------

The figures below are from one run on a 15-thread machine that was shared with
other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``buffer_life.m``
     - 3,181,440
     - 44,567,220
     - 69 s
   * - ``bank_pipeline.m``
     - 1,182,071
     - 1,880,146
     - 29 s

Most of each run time goes to the liveness proof, which Rumur runs after the
exploration on fewer threads. Every planted fault is caught within 4 s, and the
whole target, with eleven verifiers to compile, took 2 min 48 s.

Decisions
---------

Writing the models needed these decisions. Each one is consistent with the
specification, and the ones marked new are not yet stated there.

.. list-table::
   :header-rows: 1

   * - Decision
     - Status
   * - A port lost in the symbol after it joined keeps refusing distance 1
       and accepts distance 2 until the next honoured strobe, then behaves as
       lost with one strobe since the loss.
     - New row of the port state table
   * - The first honoured strobe after a core reset opens the windows of both
       ``r + 1`` and ``r + 2``. A port lost before it counts as lost with two
       or more strobes since the loss, and a port ready to rejoin joins at it.
     - New
   * - A write to ``SYMBOL_NEXT`` takes effect only before the first honoured
       strobe after a core reset. Later writes are ignored, because the two
       filling buffers already hold sections mapped under the old numbering.
     - New
   * - A section that is both late (or early) and refused by its port state
       counts as late (or early).
     - New
   * - The readout and clear of a symbol end before the next honoured strobe.
     - New (follows from 1,536 or 1,632 cycles against 1,731)
   * - The bank pipeline has an arbiter stage, a read stage and a
       compare-and-write stage. The compare stage writes only when the
       incoming word is greater.
     - New
   * - The bypass takes the word written at the previous edge when its
       buffer and address both match. No other bypass or stall exists, and a
       read that meets a write to its own address is treated as undefined.
     - New
   * - The round-robin arbiter grants the first non-empty queue at or after
       its pointer and moves the pointer past the granted port.
     - New

Counterexamples
---------------

Every fault below is planted in a copy of a model by its ``FAULT`` constant,
and ``make model`` requires the check to catch it. Faults 6 and 7 of the
buffer model keep the port state table without the first two decisions above,
and their counterexamples are the reason for those decisions.

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Counterexample
     - Testbench case
   * - Buffer 1: buffers by symbol number mod 3
     - ``SYMBOL_NEXT`` is 3, so symbol 3 is read from buffer 0. A section for
       symbol 0 (distance 2 across the wrap) also maps to buffer 0 and is
       written into the buffer under readout.
     - ``wrap_symbol``
   * - Buffer 2: no cutoff
     - A distance 1 section parsed after the cutoff is accepted, the strobe
       comes before it drains, and it writes into the buffer under readout.
     - ``cutoff_edges``
   * - Buffer 3: a loss flushes the accepted sections of its port
     - Port 0 is lost with an accepted section still queued, and the RE is
       missing when its symbol is read.
     - ``link_loss_committed``
   * - Buffer 4: a joined port accepts distance 1
     - Port 0 is lost, becomes ready and joins. A section of distance 1,
       whose window opened while the port was lost, is accepted.
     - ``rejoin``
   * - Buffer 5: ``SYMBOL_NEXT`` written while symbols run
     - The next strobe reads the buffer filled for the old ``r + 1`` under
       the new symbol number.
     - ``symbol_next_running``
   * - Buffer 6: the first strobe after a reset counts as one strobe
     - Port 0 is lost before the first honoured strobe and then accepts a
       section of distance 1, whose window opened at that strobe.
     - ``loss_before_first_strobe``
   * - Buffer 7: a port lost after joining counts from the loss alone
     - Port 0 joins and is lost again before the next strobe. As lost with
       no strobe since the loss, it accepts distance 1, whose window opened
       before it joined.
     - ``rejoin_then_loss``
   * - Bank 1: the bypass matches the address only
     - Ports 0 and 1 write equal words to one address of buffer 1 and
       buffer 0 back to back. The second compare takes the first write as its
       stored word and never writes.
     - ``same_re_next_two``
   * - Bank 2: no bypass
     - Ports 0 and 1 write words 1 and 2 to one buffer and address back to
       back. The second read meets the first write and returns 2, so the
       second compare never writes and word 2 is lost.
     - ``bank_hammer``
