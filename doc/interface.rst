======================================
Merula-EDEC interface specification
======================================

The block ``edec`` decodes AV1 multi-symbol arithmetic coded tiles for four
threads at once. The syntax parser sends symbol commands to two lanes and
receives one result word per command. Tile data arrives on one AXI4-Stream
input tagged by thread. Context sets move to and from the memory fabric over
two 128-bit ports at tile boundaries, and an AHB-Lite slave gives access to
configuration, status and counters. This document specifies what is seen at
these ports, and it is the reference for the testbench. The block's internal
structure and the AV1 arithmetic are given in the Merula-EDEC specification.

Lane l (0 or 1) serves global threads 2l and 2l + 1. Thread t always uses
context set t. ``NUM_BANKS`` is a parameter of ``edec`` and
``SET_ROWS`` = 64 x ``NUM_BANKS`` is the number of rows in one context set
(1,024 at the planned 16 banks, 896 at 14).


1 Ports
=======

1.1 Port list
-------------

The block has the ports in the following table. Every data and handshake
input is registered next to its pins, and every output is driven from a
register. The handshake outputs ``cmd0_ready``, ``cmd1_ready``,
``td_tready``, ``td_space``, ``sym0_valid``, ``sym1_valid``,
``sr_save_valid``, ``sr_rest_request`` and ``sr_rest_ready`` are each their
register ANDed with the port enable, a third stage of the core reset
synchronizer. ``core_rst_n`` clears the port enable asynchronously, and it
rises at the first ``core_clk`` edge after the synchronized reset releases
(section 10.1).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``ahb_clk``
     - in
     - 1
     -
     - AHB clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - in
     - 1
     -
     - AHB reset, active low, asserted asynchronously
   * - ``cmd0_valid``
     - in
     - 1
     - core
     - Lane 0 command valid
   * - ``cmd0_ready``
     - out
     - 1
     - core
     - Lane 0 command ready
   * - ``cmd0_data``
     - in
     - 32
     - core
     - Lane 0 command word (section 2)
   * - ``cmd1_valid``, ``cmd1_ready``, ``cmd1_data``
     - 
     - 
     - core
     - Lane 1 command port, as for lane 0
   * - ``sym0_valid``
     - out
     - 1
     - core
     - Lane 0 result valid
   * - ``sym0_ready``
     - in
     - 1
     - core
     - Lane 0 result ready
   * - ``sym0_data``
     - out
     - 16
     - core
     - Lane 0 result word (section 3)
   * - ``sym1_valid``, ``sym1_ready``, ``sym1_data``
     -
     -
     - core
     - Lane 1 result port, as for lane 0
   * - ``td_tvalid``
     - in
     - 1
     - core
     - Tile data valid
   * - ``td_tready``
     - out
     - 1
     - core
     - Tile data ready, shared by the four threads
   * - ``td_tdata``
     - in
     - 64
     - core
     - Tile data beat
   * - ``td_tdest``
     - in
     - 2
     - core
     - Global thread of the beat
   * - ``td_tlast``
     - in
     - 1
     - core
     - Last beat of a tile
   * - ``td_space``
     - out
     - 4
     - core
     - Bit t is high while the FIFO of thread t has room (section 5.2)
   * - ``sr_save_valid``
     - out
     - 1
     - core
     - Save beat valid
   * - ``sr_save_ready``
     - in
     - 1
     - core
     - Save beat ready
   * - ``sr_save_data``
     - out
     - 128
     - core
     - Save beat
   * - ``sr_save_thread``
     - out
     - 2
     - core
     - Thread whose set the save beat belongs to, valid with ``sr_save_valid``
   * - ``sr_rest_request``
     - out
     - 1
     - core
     - A restore of the set of ``sr_rest_thread`` is in progress
       (section 6.2)
   * - ``sr_rest_thread``
     - out
     - 2
     - core
     - Thread whose set is restored, valid while ``sr_rest_request`` is high
   * - ``sr_rest_valid``
     - in
     - 1
     - core
     - Restore beat valid
   * - ``sr_rest_ready``
     - out
     - 1
     - core
     - Restore beat ready
   * - ``sr_rest_data``
     - in
     - 128
     - core
     - Restore beat
   * - ``ahb_hsel``
     - in
     - 1
     - ahb
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ahb
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ahb
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ahb
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ahb
     - Transfer size, 2 (word) is the only legal value
   * - ``ahb_hwdata``
     - in
     - 32
     - ahb
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ahb
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ahb
     - Transfer done
   * - ``ahb_hrdata``
     - out
     - 32
     - ahb
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - ahb
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode
   * - ``scan_in``
     - in
     - 8
     - core, bit 0 ahb
     - Scan chain inputs (section 11)
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The parser ports are on the east edge, the tile-data and save/restore ports on
the west edge, and the AHB, test, clock and reset pins on the south edge.

1.2 Handshake rules
-------------------

Every valid/ready port follows the AXI4-Stream handshake. A transfer takes
place at a rising edge of ``core_clk`` at which valid and ready are both high.
A sender never makes valid depend on ready, and once it asserts valid it holds
valid and the data unchanged until the transfer. The block's own outputs obey
the same rule, except that a core reset drops ``sym0_valid``,
``sym1_valid`` and ``sr_save_valid`` without a transfer (section 10.1).

In this document edge c means the rising edge of ``core_clk`` at which a
transfer or register load takes place, and cycle c + 1 is the clock period
that follows it.


2 Commands
==========

2.1 Command word
----------------

A lane takes one 32-bit command word per transfer. Its fields are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Values
   * - 31:30
     - mode
     - 0 adaptive, 1 fixed, 2 literal bit, 3 context
   * - 29
     - thread
     - Thread within the lane. The global thread is 2 x lane + bit 29.
   * - 28:25
     - size
     - Alphabet size N minus 1, so N is 2 to 16. The value 0 is an error.
   * - 24:22
     - slot
     - Index of the CDF within its row, 0 to 4. Flags of a context command.
   * - 21:12
     - row
     - CDF row within the thread's context set, 0 to ``SET_ROWS`` - 1, and
       at most 1,023. Rows from 1,024 on, at 17 and 18 banks, are moved only
       by save and restore.
   * - 11:0
     - reserved
     - Sent as zero and ignored by the block

2.2 Modes
---------

An adaptive command (mode 0) decodes one symbol of alphabet size N with the
CDF held at the given slot of the given row, then adapts that CDF and its count
and writes the whole row back.

A fixed command (mode 1) decodes one symbol in the same way with the stored
CDF, but neither adapts the CDF nor changes its count, and the row is not
written.

A literal command (mode 2) decodes one bit with the fixed two-symbol CDF of
inverse probability 16,384, as AV1's ``read_literal`` does for each bit. It
uses no row and adapts nothing. The size, slot and row fields are ignored. The
result is a symbol result with value 0 or 1.

Symbols, literal bits and the adaptation are computed exactly as in the
Merula-EDEC specification, section 5.

2.3 Context command
-------------------

A context command (mode 3) ends a thread's tile or starts its first one. Bits
24:22 are flags, and the size, row and reserved fields are ignored. The flags
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Flag
     - Action
   * - 22
     - save
     - Send all ``SET_ROWS`` rows of the thread's set out on the save port
   * - 23
     - restore
     - Write all ``SET_ROWS`` rows of the thread's set from the restore port
   * - 24
     - restart
     - Discard the rest of the current tile and start the decoder on the
       next tile

Every context command clears the thread's history, so the first symbol after
it reads its row from the bank. The context command waits until every earlier
command of its thread has left the lane and every write of the thread has been
granted. A save or restore then goes to the save/restore engine (section
6.4), and the lane returns one context-complete result word (section 3) when
the save, the restore and the restart that it asked for are all complete. A
context command with no flag set completes without moving data and still
clears the history.

Restart discards the thread's tile data up to and including the ``td_tlast``
beat of the current tile. If that beat has not arrived yet, the restart waits
for it and drops every beat of the thread that arrives before it. The first
restart of a thread after a core reset discards nothing. The decoder is then
initialized on the next tile with range 32,768 and a window made from that
tile's first 15 bits, as in the Merula-EDEC specification, section 5.1. The
context-complete word does not wait for the next tile's data to arrive.

After a core reset every thread is stopped. A context command with the restart
flag starts it, and the thread then stays running. A context command without
the restart flag leaves the thread's range, window and bit position unchanged,
and a stopped thread stays stopped.

The SRAM banks are not cleared by any reset. After power-up the first context
command of each thread must therefore carry the restore flag together with
restart.

2.4 Errors
----------

A command with one of the faults in the following table is not decoded. The
thread's range, window, bit position and CDFs are left unchanged and no bank is
read or written. The command takes a history entry with no row, and an error
result word carrying the code is returned in order with the thread's other
results. The error also sets the sticky bit of its thread and code in the
``ERROR`` register (section 9).

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Code
     - Fault
     - Applies to
   * - 1
     - size field is 0 (N = 1)
     - adaptive and fixed commands
   * - 2
     - slot out of range (section 4)
     - adaptive and fixed commands
   * - 3
     - row at or above ``SET_ROWS`` (below 16 banks only)
     - adaptive and fixed commands
   * - 4
     - thread is stopped
     - adaptive, fixed and literal commands

When a command has more than one fault, the lowest code is reported. A context
command never causes an error.


3 Results
=========

3.1 Result word
---------------

A lane returns one 16-bit result word for every command. Its fields are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:14
     - Kind. 0 symbol, 1 context complete, 2 error. The value 3 is never sent.
   * - 13:12
     - Global thread
   * - 11:4
     - Zero
   * - 3:0
     - Symbol value 0 to N - 1 (kind 0). Flags of the context command in bits
       2:0 as {restart, restore, save} with bit 3 zero (kind 1). Error code 1
       to 4 (kind 2).

3.2 Order
---------

The results of one thread leave in the order of its commands, errors and
context-complete words included. The results of the two threads of a lane
interleave in any order, and the thread field tells them apart.

While ``symN_ready`` is low the lane keeps its results in order and stops
taking commands from its queues before a result could be lost. No result is
dropped or reordered by back-pressure. The latencies of section 7 hold while
``symN_ready`` is high.


4 CDF rows
==========

A CDF row is 256 bits. It holds fifteen 15-bit probability fields and five
6-bit count fields, and the packed CDFs of the row share them by slot. The
fields are placed as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Field
     - Bits
     - Content
   * - Probability k, k = 0 to 14
     - 15k + 14 : 15k
     - Inverse cumulative probability, 0 to 32,767
   * - Count j, j = 0 to 4
     - 225 + 6j + 5 : 225 + 6j
     - Adaptation count of the CDF at slot j, 0 to 32
   * - Bit 255
     - 255
     - Zero

A CDF of N symbols at slot s uses probability fields s(N - 1) to
s(N - 1) + N - 2 as its p(0) to p(N - 2), with p(N - 1) = 0 implied, and count
field s. A slot is in range when s is at most 4 and (s + 1)(N - 1) is at most
15. A 16-symbol CDF therefore fills slot 0 alone, and up to five CDFs of two,
three or four symbols share one row. Because a write always carries the whole
row, symbols on different slots of one row never lose each other's
adaptation.

Rows are stored and restored exactly as given. Fields that no CDF uses and bit
255 are not interpreted. A count above 32 is kept as it is, because AV1 only
increments counts below 32, and it adapts at the slowest rate. The block
never clears or presets a count at a tile start. The rows restored for a new
tile carry the counts with which AV1 begins that tile.


5 Tile data
===========

5.1 Tiles and bit order
-----------------------

A tile of thread t is the sequence of beats with ``td_tdest`` = t up to and
including the next beat with ``td_tlast`` high. Byte k of a beat is
``td_tdata[8k+7:8k]``, byte 0 comes first, and the bits of a byte are taken
most significant first. All eight bytes of every beat belong to the tile, so a
tile whose length is not a multiple of eight bytes is padded with zero bytes by
the source. This changes no symbol, because AV1 reads bits past the end of a
tile as zero.

Beats of one thread are taken in order. Beats of different threads interleave
in any order the source chooses.

5.2 FIFO room and ``td_space``
------------------------------

Each thread has a bit FIFO of 8 beats, and its room is the number of free
entries. An entry is taken at the edge at which a beat is accepted. It is freed
no later than the edge after the decoder has used up the beat's bits or a
restart has discarded the beat. The sideband and the ready are registered as
follows.

* ``td_space[t]`` is high in cycle m when at most three entries of thread t
  are taken after edge m - 1. Edge m - 1 counts as taking a beat of thread t
  whenever ``td_tready`` was high in cycle m - 1, and an entry freed at edge
  m - 1 still counts as taken.
* ``td_tready`` is high in cycle m when at most seven entries of every thread
  are taken after edge m - 1, counted the same way, and the core logic is out
  of reset.

Because one ``td_tready`` serves all four FIFOs and a beat cannot be
withdrawn, a beat for a full FIFO would hold back every thread. A source must
therefore present a beat for thread t at edge m only when ``td_space[t]`` was
high in cycle m - d, where its lag d is at most 2. Each cycle of lag
lets one more beat arrive after ``td_space[t]`` falls, so such a source leaves
at least one beat of room in every FIFO and ``td_tready`` never falls for lack
of room. With a lag of 3 a FIFO can reach seven beats, and ``td_tready`` is
then low in every other cycle until that thread frees an entry.

Commands and tile data of a thread that is switching are still taken, so a
switch never blocks the tile-data input.

5.3 Tile end
------------

Once the decoder has used up the ``td_tlast`` beat of its tile, every refill
supplies zero bits without waiting. The thread takes no later beat, even one
that is already in its FIFO, until a context command with the restart flag
starts the next tile. A tile may therefore end exactly at a beat boundary with
the encoder's tail trimmed, and the last symbols and the context command
behind them still complete.

A symbol that needs bits the FIFO does not yet hold waits before it is
decoded, unless the current tile's ``td_tlast`` beat has been accepted.


6 Save and restore
==================

6.1 Beat order
--------------

A context set moves as 2 x ``SET_ROWS`` beats in each direction, two beats per
row. Rows go in the order 0 to ``SET_ROWS`` - 1, and each row is sent as bits
127:0 first and bits 255:128 second. There is no last-beat marker. The
receiver counts beats. At 16 banks a set is 2,048 beats.

6.2 Thread tags
---------------

``sr_save_thread`` names the thread whose set each save beat belongs to. It is
valid whenever ``sr_save_valid`` is high and is the same for every beat of
one save.

For a restore the block raises ``sr_rest_request`` with the thread in
``sr_rest_thread``, and keeps both unchanged through the edge at which the
last restore beat of that set is accepted. ``sr_rest_request`` is still high,
with ``sr_rest_ready`` low, in the cycle after that edge, and low from the
next edge. The fabric starts a new set only after ``sr_rest_request`` has
been low. ``sr_rest_ready`` is low whenever ``sr_rest_request`` is low.
The fabric sends restore beats only for the thread named in
``sr_rest_thread``, and only while ``sr_rest_request`` is high.

6.3 Save and restore together
-----------------------------

When a context command asks for both save and restore, the two transfers run
at the same time on the same set. The restore write of row r is made only
after the save read of row r has been granted, so the saved set is exactly the
set as the old tile left it.

Restore can therefore wait for save. The fabric must accept save beats
independently of sending restore beats, and ``sr_save_ready`` must never wait
for a restore beat to be accepted. A fabric that finishes sending its restore
beats before it takes save beats deadlocks.

6.4 Order of switches
---------------------

The save/restore engine serves one switch at a time. Only a context command
with the save or restore flag goes to the engine. One without them never waits
for it. A lane passes a switch to the engine only when the thread is drained,
which is when every earlier command of that thread has left the lane and all
its writes have been granted. The engine serves switches in the order it
accepts them, and when both lanes pass a switch in the same cycle lane 0 goes
first. The order between switches of different threads is otherwise free,
since it depends on how long each thread takes to drain. The fabric must
identify every set by ``sr_save_thread`` and ``sr_rest_thread``, and never by
the order of the context commands.

While a thread switches, the other threads keep decoding, and the engine uses
only bank cycles that lane reads and writes leave free.


7 Timing
========

7.1 Lane phase
--------------

Each lane alternates its two threads cycle by cycle. Let R be the release edge
of the core reset as defined in section 10.4. Thread j of a lane (j is command
bit 29) can take a command from its queue only at an edge k at or after R + 2
with (k - R) mod 2 = j.

7.2 Lane pipeline
-----------------

A command accepted at edge c is in the lane's input register after edge c and
in its thread's queue after edge c + 1. It leaves the queue at the earliest
edge e at or after c + 2 that belongs to its thread. The wait w = e - c - 2
is 0 when (c - R) mod 2 = j, and 1 otherwise. From edge e on, the symbol
passes the registers in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - e
     - Read request register (bank, word address), forwarding match computed
   * - e + 1
     - Bank request register in the column station, after arbitration
   * - e + 2
     - SRAM captures the read
   * - e + 3
     - Station read-data register
   * - e + 4
     - Return station register
   * - e + 5
     - Lane CDF register, with the slot's CDF from the read data or the
       history
   * - e + 6
     - Symbol register, after the search
   * - e + 7
     - Range, window and adapted row registers, after renormalization,
       refill and adaptation
   * - e + 8
     - Result register driving ``symN_valid`` and ``symN_data``. Write head
       register, when no older write of the thread waits.
   * - e + 9
     - Column station write register, when the write is granted at once
   * - e + 10
     - SRAM written

The read latency from the read request register to the lane CDF register is
5 cycles for every bank, the farthest included. The next command of the same
thread can leave the queue at e + 2, so one thread decodes one symbol every
two cycles and a lane one symbol every cycle.

7.3 Uncontended latency
-----------------------

A command is uncontended when its thread has no earlier command in the lane,
the other lane loads no read of the same bank at edge e, the read is not held
by the hold rule of section 8, the thread's FIFO holds the bits it needs, and
``symN_ready`` is high. An uncontended adaptive, fixed or literal command
accepted at edge c presents its result at edge c + 10 + w. The result is the
same whether the CDF comes from the bank or from the history, so the first
symbol after a context command, which always reads the bank, measures the read
latency of its bank. The bench takes the read latency of a bank as
(result edge - c - w) - 5 and expects 5 for every bank.

Error results and context-complete words have no fixed latency.

7.4 Slips
---------

A read refused at the bank stays in its request register and is tried again
two cycles later, so the thread keeps its phase. Each refusal, and each pair
of cycles that the hold rule waits, delays that symbol's result and every later
result of the thread by two cycles. The other thread of the lane is not
delayed.


8 Requests that meet
====================

The outcome of every case in which requests meet on one address or resource is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lane reads on one bank at one edge
     - Lane reads go before every other request. The lanes alternate on each
       bank, and after a core reset lane 0 wins the first contest on every
       bank. The losing read slips as in section 7.4. Decoded values are not
       affected.
   * - A lane read and a write on one bank at one edge
     - The read goes first. The write waits in its thread's write queue.
   * - Writes of several threads on one bank at one edge
     - The write that has waited longest goes first, with waits counted up
       to 7 cycles, and of equal counts the lower thread.
   * - The save/restore engine and lane requests on one bank
     - Lane reads first, then lane writes, then the engine's read, then the
       engine's write. The engine only slows down.
   * - A read and a write of one row
     - Only one thread uses a set, so only the thread's own symbols meet on a
       row. Every command takes one history entry, and the history keeps the
       last four. A symbol whose row is in the history takes the newest such
       entry and reads no bank. A symbol whose row matches a write of its
       own thread still queued and older than the history waits until the
       cycle in which that write is granted, and can leave the queue at the
       edge that ends that cycle. The write then reaches the SRAM one edge
       before the symbol's read. Every symbol therefore sees its row exactly
       as the thread's previous symbol on that row left it, and never a stale
       copy.
   * - Symbols on different slots of one row
     - The whole row is forwarded and written, so every adaptation is kept.
   * - Literal, fixed and erroneous commands between symbols on one row
     - Each takes a history entry. A literal's and an error's entry hold no
       row, and a fixed symbol's entry holds its row unchanged. Forwarding
       distances count these entries.
   * - A context command with symbols of its thread in flight
     - The context command waits for them and for their writes. Their
       results come before the context-complete word. Later commands of the
       thread wait in its queue until the switch completes, and their first
       symbol reads the bank.
   * - The engine and lane traffic on one set
     - They never meet. A switching thread is drained first, its later
       commands wait, and every other thread uses its own set.
   * - Save and restore of one set
     - The restore write of row r follows the save read of row r (section
       6.3).
   * - Two switches at once
     - One at a time, in the order the engine accepts them, lane 0 first in
       the same cycle (section 6.4).
   * - Commands of both threads of a lane on one port
     - Taken in port order. A full queue of one thread holds back the
       other thread's commands behind it. A parser that sends a switching
       thread's next commands only after its context-complete word never
       stalls the port.
   * - Tile data of several threads on the input
     - Taken in port order, each thread's beats in order (section 5).
   * - An error event and a write-one-to-clear of the same ``ERROR`` bit
     - The bit stays set. An error is never lost.
   * - A counter event and a counter clear in the same cycle
     - The counter reads 0 after the clear and the event is not counted.


9 Registers
===========

9.1 Transfers
-------------

The AHB-Lite slave starts a transfer at a rising edge of ``ahb_clk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ).
IDLE and BUSY transfers get a zero-wait OKAY and have no effect. Registers are
32-bit words at word addresses, and ``ahb_haddr[1:0]`` is ignored. Registers
in the AHB domain answer with no wait state. A register in the core domain is
reached through a request and acknowledge handshake, and the slave inserts
wait states until the handshake returns. The number of wait states depends on
the phase of the two clocks and is not fixed.

9.2 Register map
----------------

The registers are given in the following table. Counters are 32 bits and
wrap.

.. list-table::
   :header-rows: 1
   :widths: 14 20 9 9 14 34

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - AHB
     - 0x45444543
     - Constant
   * - 0x004
     - ``STATUS``
     - RO
     - AHB
     - 0x00000001
     - Bit 0 core in reset
   * - 0x008
     - ``SCRATCH``
     - RW
     - AHB
     - 0x00000000
     - 32 bits with no function in the core
   * - 0x100
     - ``THREAD_STATE``
     - RO
     - core
     - 0x00000000
     - State of each thread
   * - 0x104
     - ``ERROR``
     - RW1C
     - core
     - 0x00000000
     - Sticky error bits
   * - 0x108
     - ``COUNTER_CONTROL``
     - RW
     - core
     - 0x00000000
     - Freeze and clear of the counters
   * - 0x110
     - ``CYCLES``
     - RO
     - core
     - 0x00000000
     - Core cycles since the counters were cleared
   * - 0x114
     - ``SYMBOLS0``
     - RO
     - core
     - 0x00000000
     - Symbol results (kind 0) of lane 0
   * - 0x118
     - ``SYMBOLS1``
     - RO
     - core
     - 0x00000000
     - Symbol results (kind 0) of lane 1
   * - 0x11C
     - ``READ_REFUSED0``
     - RO
     - core
     - 0x00000000
     - Cycles in which lane 0's read was refused
   * - 0x120
     - ``READ_REFUSED1``
     - RO
     - core
     - 0x00000000
     - Cycles in which lane 1's read was refused
   * - 0x124 + 4t
     - ``WRITE_REFUSED0`` to ``WRITE_REFUSED3``
     - RO
     - core
     - 0x00000000
     - Cycles in which a write of thread t was refused, t = 0 to 3
   * - 0x134 + 4t
     - ``SWITCH_CYCLES0`` to ``SWITCH_CYCLES3``
     - RO
     - core
     - 0x00000000
     - Cycles that thread t spent switching, t = 0 to 3
   * - 0x144
     - ``ENGINE_WAIT``
     - RO
     - core
     - 0x00000000
     - Cycles in which a switch with save or restore waited for the engine

Every other address in 0x000 to 0xFFC is unmapped.

9.3 Register fields
-------------------

``STATUS`` bit 0 is the core-in-reset flag, synchronized into the AHB domain.
It is 1 while the core logic is in reset and for up to three ``ahb_clk``
cycles after it leaves reset. Bits 31:1 read zero.

``THREAD_STATE`` holds two bits for each thread in bits 2t + 1 : 2t, with the
values 0 stopped, 1 running and 2 switching. A thread is switching from the
edge at which its context command leaves the queue until its context-complete
word is presented. After a core reset every thread reads 0.

``ERROR`` bit 4t + k - 1 is set by an error of code k on thread t, as in the
following table. Writing 1 to a bit clears it, and writing 0 leaves it. Bits
31:16 read zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bit
     - Code
     - Fault
   * - 4t
     - 1
     - size field 0
   * - 4t + 1
     - 2
     - slot out of range
   * - 4t + 2
     - 3
     - row at or above ``SET_ROWS``
   * - 4t + 3
     - 4
     - symbol or literal on a stopped thread

``COUNTER_CONTROL`` bit 0 freezes every counter while it is 1. Writing 1 to
bit 1 clears every counter. Bit 1 always reads 0 and bits 31:2 read zero.

A read of a core-side register returns the value at the core cycle in which
the core handles the request.

9.4 ERROR response
------------------

The slave answers with the two-cycle ERROR response, ``ahb_hreadyout`` low in
the first cycle and high in the second with ``ahb_hresp`` high in both, in the
following cases.

* An unmapped address
* A write to a read-only register
* ``ahb_hsize`` other than 2
* An access to a core-domain register that is pending when the core-in-reset
  flag sets, or that starts while it is set

An erroneous write changes nothing. Software reads ``STATUS`` and waits for bit
0 to clear before it accesses core-domain registers after a core reset.


10 Resets
=========

Each domain has its own reset, synchronized inside the block. Assertion acts
at once and release is taken at a clock edge. No port takes a transfer while
the logic behind it is in reset.

10.1 Core reset alone
---------------------

While ``core_rst_n`` is low, every core-domain register is reset. The
following are the effects at the ports and registers.

* Every thread is stopped, its queue and history are empty, and its FIFO is
  emptied. Accepted commands, tile data and results in flight are lost.
* From the moment ``core_rst_n`` falls, ``cmd0_ready``, ``cmd1_ready``,
  ``td_tready``, ``sr_rest_ready`` and ``td_space`` are low, so no transfer
  is taken.
* From the same moment ``sym0_valid``, ``sym1_valid``, ``sr_save_valid`` and
  ``sr_rest_request`` are low. A result or save beat offered when the reset
  asserts is withdrawn without a transfer, and a save or restore in progress
  is abandoned. The fabric discards a partial set.
* The bank arbiter, the stations and the save/restore engine return to idle.
  The contents of the SRAM banks are kept but no longer describe a tile in
  progress.
* ``THREAD_STATE``, ``ERROR``, ``COUNTER_CONTROL`` and the counters read their
  reset values once the core is out of reset.
* In the AHB domain ``STATUS`` bit 0 sets within three ``ahb_clk`` cycles.
  ``ID``, ``STATUS`` and ``SCRATCH`` answer OKAY and ``SCRATCH`` keeps its
  value. An access to a core-domain register ends with ERROR (section 9.4).
  A core-domain read that completed its handshake before the reset returns
  the value read with OKAY. A read never returns data changed by the reset.

After the core reset, a thread starts again with a context command carrying
restart and restore, and the source sends its tile data from a tile start.

10.2 AHB reset alone
--------------------

While ``ahb_rst_n`` is low, every AHB-domain register is reset. The
following are the effects at the ports and registers.

* From the first rising edge of ``ahb_clk`` after ``ahb_rst_n`` falls,
  ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. An address phase seen
  while the AHB logic is in reset is ignored and has no effect.
* ``SCRATCH`` reads 0 and ``STATUS`` reads 1 until the synchronized flag
  arrives, within three ``ahb_clk`` cycles after the AHB logic leaves reset.
* A core-domain write in progress is either made completely with the value
  written or not made at all. The handshake's address and data registers have
  no reset and are loaded only while both ends of the handshake are idle, so
  the core never takes a mixture of old and cleared bits.
* The core domain keeps running. Decoding, tile data, save and restore, the
  core-domain registers and counters are not affected.

10.3 Both resets
----------------

When both resets are low, the effects of sections 10.1 and 10.2 combine. The
two resets may be asserted and released in any order.

10.4 Release
------------

Let R be the first rising edge of a domain's clock at which its reset pin is
high, with the release placed clear of the edge. The domain's logic is still
in reset at edge R + 1 and leaves reset at edge R + 2.

The core ports take part in a transfer from edge R + 3 at the earliest, since
their ready outputs are registered and low until after edge R + 2. A command,
beat or restore beat offered earlier stays offered and is taken once ready
rises.

The AHB slave takes address phases from edge R + 2 of ``ahb_clk``. An address
phase at edge R or R + 1 is ignored. The AHB master's reset must therefore be
released through at least two stages of ``ahb_clk``, or the master must keep
``ahb_hsel`` low until edge R + 2. After a core reset, core-domain registers
answer with ERROR until ``STATUS`` bit 0 clears.

10.5 Minimum length
-------------------

A reset must stay low long enough to clear every clock, pipeline and handshake
that it owns. The minimum is derived from the synchronizers and clock gates as
in the following table, in cycles of ``ahb_clk``, which is the slower clock in
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core reset
     - AHB reset
   * - Own logic, through the clock gate's latch and one gated edge
     - 1
     - 1
   * - Core-in-reset flag through two synchronizer stages and a register
     - 3
     -
   * - Pending AHB request withdrawn
     - 1
     -
   * - Withdrawn request or acknowledge through the other domain's two
       synchronizer stages
     - 2
     - 2
   * - Sum
     - 7
     - 3
   * - Minimum length, with margin
     - 16
     - 16

Both resets must therefore be held low for at least 16 ``ahb_clk`` cycles
(32 ns) in functional mode. In scan shift mode both resets are held high.


11 Test ports
=============

In functional mode ``scan_en`` and ``scan_mode`` are held low. In scan shift
mode both clocks run at 10 ns, ``scan_mode`` bypasses the reset synchronizers,
and ``scan_en`` opens every clock gate and selects the scan path. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` and are balanced to within
one flop. They are stitched by the flow, so in the RTL ``scan_in`` is unused
and ``scan_out`` is tied low.

Every scan flop has only an inverting output, so each chain inverts its data
once per flop. Chain 0 holds the ``ahb_clk`` flops first and the ``core_clk``
flops after them, with a lockup latch clocked by ``ahb_clk`` between the two
groups, so both trees may arrive in either order during shift. Because chain
0 begins with the ``ahb_clk`` flops, ``scan_in[0]`` is timed against
``ahb_clk`` and the other seven scan inputs against ``core_clk``, in both
modes.


12 Integration
==============

The block is delivered as one flat hard macro with its supply pins on M9. The
chip top is expected to supply the following, which the block's sign-off
assumes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumption
   * - Supply bumps
     - A bump of each rail every 50 um in both directions over the core, the
       two rails offset by 25 um in x, each landing on the nearest M9 strap of
       its rail. The static drop analysis feeds the grid at these points only
       (``signoff/edec_power.toml``, written by ``scripts/power_sources.tcl``).
   * - M7 tracks
     - Eight of every 24 M7 tracks across the whole block belong to the top.
       The block keeps no metal on them.
   * - Port timing
     - Port budgets count from the mean clock arrival at the block's port
       registers, as given in the specification, section 9.3.
   * - Clocks
     - ``core_clk`` and ``ahb_clk`` enter at the centre of the south edge and
       are asynchronous to each other in functional mode.
