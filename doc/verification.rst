===============================
Merula-EDEC verification plan
===============================

The block is verified against the Merula-EDEC interface specification by a
self-checking top-level testbench, by the block's own assertions, by a few
scripts of the project and by the ``signoff`` command. The testbench is
written from the specification by an engineer who does not write the RTL. It
encodes its own random symbol streams with an arithmetic encoder of its own,
so the expected symbols are known by construction, and it checks every saved
context set against its own CDF adaptation. It sees the block only at its
ports and registers, and it measures latencies at the ports.

A reference model of the block, written from the specification before the
RTL, decodes every thread, forwards by row, holds the CDF store and the
context sets, and produces the result stream. It has its own short tests.


1 Testbench
===========

1.1 Rules
---------

The testbench runs in Verilator. It has at most twelve runs, all of them
together take less than 40 s, and every run has a watchdog that fails it when
the block stops making progress. A run passes when its last line is
``BENCH PASS`` and it printed no ``BENCH FAIL``, raised no error and failed no
assertion. The testbench does not override parameters, reach inside the
design, use DPI or write files. It drives ``NUM_BANKS`` at its default.

Every run checks each result word against the bench's own model, in order for
each thread, and each saved set against the bench's own copy of that thread's
CDFs. The assertions of the specification, section 10, are active in every
run.

1.2 Runs
--------

The runs and what each checks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Checks
     - Figures printed
   * - workload
     - Four streams with tiles of 8,192 to 24,576 symbols per thread and at
       least two switches of every thread in the measured window. Row reuse
       at distances one to five, AV1-like alphabet sizes, and adaptive, fixed
       and literal modes. All-adaptive stretches. Tiles trimmed to 8n bytes.
       Refused reads, refused writes and switch cycles are read from the
       counters and printed by cause. The run gives the activity for power.
     - ``FIGURE symbols_per_cycle``
   * - latency
     - One uncontended read to every bank, each the first symbol of a thread
       after a context command. The read latency of each bank is taken at
       the ports as in the interface specification, section 7.3, and printed
       bank by bank. The run fails if any bank differs from 5 cycles.
     - ``FIGURE read_latency_cycles`` (largest),
       ``FIGURE read_latency_spread_cycles`` (largest less smallest)
   * - hazards
     - Two packed CDFs of one row used alternately. One row at distances one
       to five with literals and fixed symbols between, with writes delayed
       by conflicts. Symbols on different slots of one row. One row across a
       context command. Both lanes reading one bank. Save and restore against
       in-flight writes of other threads. One thread's tile data stalled
       while the others decode, in mixed traffic and as the exact stall of
       section 1.4, and a switch of one thread while its partner decodes.
       Overlapping switches on both lanes with a context command behind
       queued symbols, checking ``sr_save_thread`` and ``sr_rest_thread``.
       ``sr_save_ready`` held low while restore beats are offered. The next
       tile's beats queued before the context command. A tile-data source
       with a lag of two cycles. A write refused once by a read of its bank,
       with the same row read five commands later and every result timed to
       the cycle (section 1.8). A write refused three times and granted in
       the cycle in which the sixth symbol after it takes its row slot
       (section 1.10).
     - Results of each thread in the stall window
   * - resets
     - Each domain's reset alone in mid-traffic, and both together, at the
       minimum length of the interface specification, section 10.5, from a
       random start state. A transfer offered in the first cycle after each
       reset ends. An AHB read in flight when the core reset asserts. An AHB
       reset during a core-side write and a core reset during a core-side
       read, in each cycle of the handshake. Results, saved sets and register
       values after each reset. Every counter after the power-on reset and
       before any traffic. A core reset 300 ps before an edge at which every
       port offers a transfer, during a restore, during a save and with four
       threads decoding (section 1.9).
     -
   * - errors
     - Every error code on adaptive, fixed and literal commands, the lowest
       code of a command with several faults, the unchanged state of the
       thread after an error, the ``ERROR`` bits and their clearing, and the
       AHB ERROR response to an unmapped address, a write to a read-only
       register and a size other than a word. An ``ERROR`` event and a
       counter event in the core cycle of their clear (section 1.3).
     - The offsets at which reads and clears change outcome
   * - restart
     - Every thread ends a tile and restarts on a tile whose beats are all
       held. Each context-complete word must come within 2,000 cycles while
       the beats are held, and every result must be correct once they are
       sent.
     -
   * - switch_state
     - Twelve context commands of known shape on all four threads, among
       them save alone, restore alone, restart alone, no flag, a restore
       held by the fabric and a switch that waits for the busy engine.
       ``SWITCH_CYCLES0`` to ``SWITCH_CYCLES3`` are read between switches and
       each step is compared with the switching window taken at the ports.
       ``THREAD_STATE`` is read over AHB throughout (section 1.7).
     - Table of the switches, cycles at the ports against the counter

The runs with random traffic are repeated with different seeds as long as the
total stays within the limits above.

1.3 Events in the core cycle of their clear
-------------------------------------------

The interface specification, section 8, keeps an ``ERROR`` bit set when its
error meets a write of one to it, and leaves a counter at 0 when its event
meets a counter clear. The ports do not show the core cycle in which a
register access is handled, so the errors run finds it with pairs of sweeps.

Every trial starts at the same phase of both clocks, since 8 core periods
make 5 AHB periods, and starts its AHB transfer 24 core cycles later. The
core therefore handles the access in the same core cycle of every trial.
Only the event moves, one core cycle a step, over 40 steps. A read sweep
finds the first event offset that the read no longer sees, which is the
event of the read's own cycle. A clear sweep finds the first offset that
outlives the clear. Each sweep must change its outcome once, with a trial at
every offset on both sides.

The ``ERROR`` event is a size fault of thread 0 or thread 1 of lane 0. Its
offset is its dequeue edge, taken from its accept edge and the thread's
phase as in the interface specification, section 7.2, and the two threads
give both parities. The counter event is one symbol transfer on lane 0,
whose results wait at the port until the bench opens ``sym0_ready`` for one
chosen edge, against a read of ``SYMBOLS0`` or a clear. The specified
outcomes give the spacings in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Register
     - Clear flip less read flip, as specified
     - Seen, seeds 1 and 2
   * - ``ERROR``
     - 0, an error of the clear's cycle is kept
     - read flip 21, clear flip 21
   * - ``SYMBOLS0``
     - 1, an event of the clear's cycle is not counted
     - read flip 28, clear flip 29

The check takes a read and a clear of one trial as handled in one core
cycle, which the interface specification does not state. The two registers
confirm it together, since no other handshake offset gives spacings of 0 and
1 with outcomes that each register can have. A scratch copy of the RTL in
which the clear wins on ``ERROR`` and a clear counts the event of its cycle
failed both checks, with spacings of 1 and 0. The older ``ERROR`` sweep of
the same run, which checks only that the outcome changes once, passed on that
copy. The counter clear with freeze while both result ports transfer in every
cycle, and while switches count, also failed on it.

1.4 Exact tile-data stall
-------------------------

The hazards run holds one thread's tile data twice. In mixed traffic the
parser goes on sending the held thread's commands, its queue fills and the
shared command port holds back its partner, as the interface specification,
section 8, allows. That stall therefore only checks that some other thread
decodes at least 200 symbols in 3,000 cycles.

The exact stall takes every random stall, gap and conflict away. Thread 1
starts a tile of which the source sends two beats and holds the rest. The
parser keeps one command of thread 1 outstanding at a time, so its waiting
command never holds the port. Threads 0, 2 and 3 decode literals and fixed
symbols on banks of their own lane, so no read meets another lane's read
and no write is made. Once thread 1 has used up its two beats, taken as
100 cycles without a result while a command is outstanding, a window of
1,000 cycles opens. In it every result of threads 0, 2 and 3 must come
exactly two edges after that thread's previous one, which is the rate of the
interface specification, section 7.2, and thread 1 must return none. The
source then sends the rest of thread 1's tile and the parser stops holding
its commands. After 100 cycles a window of 500 cycles opens, in which all
four threads must keep that rate. In all four seeds each of threads 0, 2 and
3 returned 500 results in the first window and each thread 250 in the second.
A scratch copy of the RTL in which a thread waits whenever either thread of
its lane lacks bits failed the exact stall, with no result of thread 0 in the
window. The mixed-traffic stall passed on that copy, with progress of 0, 186,
0 and 1,237 symbols on the four threads.

The interface specification does not give the size of a thread's command
queue, so the check assumes only that it holds one command. It does not
bound the time from the release to thread 1's next result, which the
specification does not fix either (13 cycles in all four seeds). The bit FIFO
of the RTL reports ready from 75 bits held until the ``td_tlast`` beat is
taken, so a thread waits with bits that its next symbol may not need. The
specification, section 5.3, speaks only of a symbol that needs bits the FIFO
does not hold. This is not tested, and stands as an open question on the RTL.

1.5 Restart run
---------------

The run ``+test=restart`` ends a tile on all four threads and restarts each
on a tile whose beats are all held. The interface specification, section
2.3, says that the context-complete word does not wait for the next tile's
data, so the run fails when a thread returns no word in 2,000 cycles while
its beats are held. It then sends the beats and checks every result.

Up to commit 96821f7 the lane loaded the decoder from the new tile's first
15 bits before it returned the word. No word came on any of the four
threads, and the run was kept out of the signoff list. A source that sends
the next tile only after the word would have deadlocked the thread. Since
commit a3b21ee the word follows the switch and the discard of the old tile,
and the decoder is loaded once the new tile's bits are in, before the
thread's next symbol. The run passes there and is one of the twelve runs of
the signoff list, so it counts for coverage and mutants. Seeds 2 to 5 of the
run also pass. A scratch copy of the run that puts a second context command
behind the restart (a second restart, a command with no flag, a save alone,
or a restart after one literal of the held tile) passed in seeds 1 and 2.

1.6 Surviving mutants
---------------------

``signoff`` draws 30 mutants over all modules and 20 in control logic. On
the RTL of commit 8961d01 with the tests of sections 1.8 and 1.9 it catches
29 of 30 and 17 of 20, and mutants 17, 98, 103 and 110 survive. Each survivor changes no result or transfer at any port,
for the reasons in the following table, so no test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port can see it
   * - 17
     - Bit 59 of the reset value of return station 2's ``read_data`` set
     - Reader 2 is the save/restore engine. Its row buffer takes the bit
       during the reset, but ``sr_save_data`` loads a row only after a
       granted save read has written it, so the bit never reaches a beat.
   * - 98
     - Reset of ``queue_bank`` in lane 0's command queue lost
     - An entry is read at the head only while the queue holds it, after the
       write that filled it. The head's bank leaves the lane in the read
       request register, which the bank arbiter and the column stations use
       only with its valid, and enters the history only on a dequeue.
   * - 103
     - Reset of the engine's ``write_request_bank`` lost
     - The restore write request is valid only during a restore, and each
       switch the engine accepts sets the bank to 0 before its first restore
       write. The arbiter uses the bank only with the valid, which keeps its
       reset.
   * - 110
     - ``stage_valid[1]`` stuck at 1 in lane 0's ``retry``
     - ``retry`` is ``stage_valid[1] && stage_read[1] && !stage_granted``.
       ``stage_read[0]`` is loaded high only with ``stage_valid[0]`` high, both
       on a dequeue and on a retry, both reset to 0, and ``stage_read[1]`` and
       ``stage_valid[1]`` copy them, so ``stage_read[1]`` implies
       ``stage_valid[1]``.


1.7 Switch state run
--------------------

The interface specification, section 9.3, makes a thread switching from the
edge at which its context command leaves the queue until its
context-complete word is presented, and ``SWITCH_CYCLESt`` counts the cycles
that thread t spends switching (section 9.2). The run ``+test=switch_state``
checks both registers against that window. The end of the window is the
edge p at which the word is presented on the result port, which the bench
sees exactly because ``symN_ready`` stays high throughout the run.

The exit from the queue is internal. Section 7.2 puts it at the first edge
of the command's thread at or after c + 2, which is e = c + 2 + w with the
phase wait w of that section, for a command accepted at edge c. This holds
exactly only when the command has nothing to wait for, so the run sends most
of its context commands to a drained thread. Such a command is the thread's
first after the core reset, or it is sent with no command of its thread
outstanding and after every thread has been idle for 8 cycles, when the last
write has been made (section 7.2, edge e + 9). The count of such a switch
must be p - e exactly, and a switch that waits for the engine counts the
wait. Behind commands of its own thread, section 2.3 says that the context
command waits for them, but not whether it waits in the queue or after
leaving it. The exit then lies between c + 2 + w and two edges after the
thread's last earlier result, and the count is checked against that range.
Those threads run alone, so no other lane's read can hold back their
writes.

The run sends the groups of the following table one after the other. Each
group starts when every thread is idle. ``SWITCH_CYCLES0`` to
``SWITCH_CYCLES3`` are read over AHB between groups, when no thread
switches, so each step of a counter belongs to one switch and the read's
crossing into the core domain does not affect it.

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 56

   * - Group
     - Threads
     - Flags
     - Shape
   * - 0
     - 0 to 3
     - restore, restart
     - Sent together, so three of the four restores wait for the engine
   * - 1
     - 0
     - save
     - Drained thread
   * - 2
     - 1
     - restart
     - Drained thread
   * - 3
     - 2
     - none
     - Drained thread
   * - 4
     - 3
     - restore
     - The fabric holds the restore beats for 400 cycles after the request
   * - 5
     - 0 and 2
     - save, restore, restart
     - Accepted at one edge, so thread 2 waits for lane 0's switch
   * - 6
     - 1
     - none
     - Behind 21 symbols of the thread, bounded
   * - 7
     - 3
     - save, restore, restart
     - Behind 21 symbols of the thread, bounded

``THREAD_STATE`` is read back to back over AHB from before the first context
command to the end of the run, about 1,380 reads. The core handles a read in
some core cycle between the edges at which the bench starts and ends the
transfer, and section 9.1 fixes no number of wait states, so the bench does
not know that cycle. A read is therefore judged for a thread only when its
whole window, widened by 2 core cycles on each side, lies inside one switch
(it must read 2) or clear of every switch (0 before the thread's first
restart completes, 1 after). Reads that meet a boundary are not judged. In
seed 1 this judged 30 thread states stopped, 3,182 running and 2,273
switching. The run also requires ``ENGINE_WAIT`` to be above 0.

The run's results at the RTL of commit 6b591b4 and at commit 96328c7, which
changes the lane's switching state, are given for seed 1 in the following
table. The exit and word edges are those of commit 96328c7. In seeds 2 and
3 no switch took more than two cycles longer or shorter than in seed 1.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 12 12 16 15 15

   * - Group
     - Thread
     - Flags
     - Exit edge
     - Word edge
     - Cycles at the ports
     - Counted at 6b591b4
     - Counted at 96328c7
   * - 0
     - 0
     - restore, restart
     - 185
     - 1,995
     - 1,810
     - 1,802
     - 1,810
   * - 0
     - 1
     - restore, restart
     - 186
     - 3,790
     - 3,604
     - 3,596
     - 3,604
   * - 0
     - 2
     - restore, restart
     - 185
     - 5,587
     - 5,402
     - 5,394
     - 5,402
   * - 0
     - 3
     - restore, restart
     - 186
     - 7,382
     - 7,196
     - 7,188
     - 7,196
   * - 1
     - 0
     - save
     - 7,535
     - 9,349
     - 1,814
     - 1,806
     - 1,814
   * - 2
     - 1
     - restart
     - 9,506
     - 9,520
     - 14
     - 6
     - 14
   * - 3
     - 2
     - none
     - 9,673
     - 9,685
     - 12
     - 3 (of 10)
     - 12
   * - 4
     - 3
     - restore
     - 9,840
     - 12,050
     - 2,210
     - 2,203
     - 2,210
   * - 5
     - 0
     - save, restore, restart
     - 12,207
     - 14,021
     - 1,814
     - 1,806
     - 1,814
   * - 5
     - 2
     - save, restore, restart
     - 12,207
     - 15,821
     - 3,614
     - 3,606
     - 3,614
   * - 6
     - 1
     - none
     - 16,008 to 16,020
     - 16,028
     - 8 to 20
     - 9
     - 16
   * - 7
     - 3
     - save, restore, restart
     - 16,174 to 16,186
     - 17,998
     - 1,812 to 1,824
     - 1,813
     - 1,820

At commit 6b591b4 the run fails with ten mismatches in each of seeds 1 to 3,
one for every exact switch, such as ``SWITCH_CYCLES1 counted 6 for the
switch (flags 100) accepted at edge 9504, the ports give 14 from queue exit
at edge 9506 to the context-complete word at edge 9520``. Each count is 8
short when the command meets its thread's phase and 7 short when it waits a
cycle for it, because the RTL counted from c + 2 and stopped when the lane
took the command at the end of the switch, eight edges before the word. The
two bounded switches lie inside their ranges there. No ``THREAD_STATE``
read was judged wrong in these seeds, because a read window of about 13 core
cycles is judged only when it ends two cycles before the word, and the state
was wrong only in the last eight. An earlier draft of the run with other
timing saw one or two such reads (``thread 3 reads 1, expected 2``). A
scratch copy of commit 96328c7 whose ``THREAD_STATE`` reads a switching
thread as running failed the run in seed 1 on all 2,273 judged switching
states, first with ``THREAD_STATE read between edges 197 and 210: thread 0
reads 1, expected 2``. At commit 96328c7 the run passes in seeds
1 to 5, with every exact switch counted to the cycle. The no-flag switch of
group 3 there ends two edges later than at commit 6b591b4 (word at 9,685
against 9,683), as its command now waits for its thread's phase.

The run cannot see the exit edge of a context command behind commands of
its thread, nor the core cycle in which a register read is handled, so those
two are bounded as above. It does not check ``THREAD_STATE`` in the last two
cycles of a switch or the first two after it, ``ENGINE_WAIT`` beyond being
above 0, a switch while ``symN_ready`` holds the word, or a core reset during
a switch. The signoff list holds twelve runs, the most the bench may have,
so the run takes the place of the fourth seed of the hazards run once the
RTL of commit 96328c7 is in. That seed still passes outside the list.


1.8 Hold rule against a late write
----------------------------------

The Merula-EDEC specification, section 4.3, keeps four history entries, which
covers a write granted at once and a write that waits one cycle. A symbol
whose row is older than the history waits until the write of that row is
granted (interface specification, section 8). When the grant comes in the
cycle in which the symbol leaves the queue, the write reaches the SRAM before
the symbol's read, so the symbol must not wait. The hazards run ends with a
test of that case on thread 1, after a context command with restore and
restart, and with no other traffic but one read of thread 3 in the second
variant. Its commands are given in the following table, where c is the accept
edge of S0 and bank b is drawn from the seed.

.. list-table::
   :header-rows: 1
   :widths: 12 22 38 28

   * - Command
     - Mode
     - Row
     - Accepted at edge
   * - S0
     - adaptive
     - Row A of bank b
     - c
   * - S1
     - fixed
     - A row of bank b + 1
     - c + 2
   * - S2, S3
     - literal
     -
     - c + 4, c + 6
   * - S4
     - fixed
     - Row B of bank b, or a row of bank b + 2 in the second variant
     - c + 8
   * - S5
     - fixed
     - Row A
     - c + 10
   * - S6
     - adaptive
     - Row A
     - c + 12
   * - S7 to S9
     - literal
     -
     - c + 14 to c + 18

Each command leaves the queue two cycles after the one before. S0 leaves it
at edge e = c + 2 + w, and its write first asks for bank b in the cycle in
which a read loaded at e + 8 is arbitrated. In the first variant that read is
S4 on row B, and S0 meets its thread's phase (w = 0). In the second it is a fixed symbol of thread 3 on
bank b, accepted at c + 8 on lane 1, and S0 waits one cycle for its phase
(w = 1). The write is refused once and granted in the cycle in which S5
leaves the queue. The bench checks that every command was accepted at its
planned edge and that every result, thread 3's included, is presented at
c + 10 + w of its own command with ``symN_ready`` high (interface
specification, section 7.3). It checks each result against its own model,
then saves the set and compares every row. ``WRITE_REFUSED1`` must read 1,
and the other refusal counters 0, which shows that the stimulus made the
refusal.

On the RTL of commit 5b061d8 the test fails in all three seeds of the run,
and the refusal counters read as expected. S5 is held two cycles and every
later result of the thread comes two cycles late, as in the following lines
of seed 1.

.. code-block:: text

   MISMATCH hold rule, write refused by S4 on row B: thread 1 command S5
   accepted at edge 58748 presented its result at edge 58760, c + 10 + w
   gives 58758
   MISMATCH hold rule, write refused by a read of thread 3: thread 1
   command S5 accepted at edge 62763 presented its result at edge 62776,
   c + 10 + w gives 62774

From commit fb90118 on the test passes in all three seeds, with S5 at
c + 10 + w. The RTL of commit fb90118 passes it and fails the test of
section 1.9, so each test sees its own fault. The test alone, run at 18
banks from a scratch copy of the bench and the RTL outside the signoff list,
failed on the RTL of commit 5b061d8 and passed at commit 6f9c9fa in seeds 1
to 3. It takes about 8,000 core cycles, and the hazards run now ends at about
81 us against 71 us before. The other effect of the same fault, a row slot
that held back its next symbol in the cycle in which its write was granted,
is tested as in section 1.10.

1.9 Core reset before an edge
-----------------------------

The synchronized core reset asserts with ``core_rst_n``, so every ready and
valid output must fall at once and no transfer may complete at the next edge
(interface specification, sections 1.2 and 10.1). The resets run ends with
three core resets, each from a fresh start of all four threads. The bench
holds results at both ports and searches for a falling edge of ``core_clk``
after which both command ports, the tile-data input and both result ports
would transfer at the next rising edge E. It then raises ``sym0_ready`` and
``sym1_ready`` for E and drops ``core_rst_n`` 300 ps before E. The outputs
are checked 50 ps after the fall and 10 ps before E, and no valid and ready
pair may be high at E. The three shapes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Shape
     - Further transfer offered at E
   * - Restore in progress
     - A restore beat, with ``sr_rest_request`` and ``sr_rest_ready`` high
   * - Save in progress
     - A save beat, with ``sr_save_ready`` high
   * - Four threads decoding
     - None, every thread has completed its first context command

Every run also checks the nine outputs 50 ps after each fall of
``core_rst_n``, the power-on reset included. Before this check the bench
looked at the outputs only from the second core edge of a reset.

On the RTL of commit 5b061d8 every seed of the resets run fails, first at
the power-on reset from a random start in seeds 1 and 2 and at the core reset
in mid-traffic in seed 3. Each shape gives lines like the following, from
seed 1.

.. code-block:: text

   MISMATCH core reset before edge 73947, save in progress: still high at
   the edge: cmd0_ready cmd1_ready td_tready td_space=0011 sym0_valid
   sym1_valid sr_save_valid
   MISMATCH core reset before edge 73947, save in progress: transfers
   complete at the edge with the core in reset: cmd0 cmd1 sym0 sym1 td
   sr_save

At commit 8961d01, where a third stage of the core reset synchronizer gates
the outputs, the three shapes pass in every seed. The three resets and their
fresh starts take about 23,000 core cycles a seed, and the resets run ends at
about 105 us against 76 us without them.

1.10 Row slot reused at its write's grant
-----------------------------------------

Every symbol takes the next of its thread's six row slots, and a slot holds
its write from edge 7 of its symbol until the edge that ends the cycle in
which the write is granted at the head (Merula-EDEC specification, section
3.5). In that cycle the next symbol can already take the slot. The hazards
run ends with a test of that case on thread 1, after the tests of section
1.8, in two variants. Its commands are given in the following table, where c
is the accept edge of S0 and bank b is drawn from the seed.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 40 24

   * - Command
     - Thread
     - Mode
     - Row
     - Accepted at edge
   * - S0
     - 1
     - adaptive
     - Row A of bank b
     - c
   * - S1 to S3
     - 1
     - fixed
     - Three rows of bank b + 1
     - c + 2 to c + 6
   * - S4, S5
     - 1
     - fixed
     - Rows B and C of bank b, or two rows of bank b + 2 in the second
       variant
     - c + 8, c + 10
   * - S6
     - 1
     - adaptive
     - A fourth row of bank b + 1
     - c + 12
   * - S7 to S9
     - 1
     - literal
     -
     - c + 14 to c + 18
   * - R1, first variant
     - 0
     - fixed
     - A row of bank b
     - c + 9
   * - R0, R1, R2, second variant
     - 3, 2, 3
     - fixed
     - Three rows of bank b
     - c + 9, c + 10, c + 11

S0 leaves the queue at edge e = c + 2 + w, with w = 0 in the first variant
and w = 1 in the second, and each later command of thread 1 leaves it two
cycles after the one before. S1 to S5 take a slot each and make no write, so
S6 is the sixth symbol after S0 and takes S0's slot when it leaves the queue
at e + 12. S0's write reaches the write head at e + 8. Reads of bank b loaded
at e + 8, e + 9 and e + 10 go before it and refuse it three times, so it is
granted in the cycle in which S6 leaves the queue. The reads are given in
the following table. Each R command meets its thread's phase (w = 0).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Read loaded at edge
     - First variant
     - Second variant
   * - e + 8
     - S4 on row B
     - R0 of thread 3
   * - e + 9
     - R1 of thread 0
     - R1 of thread 2
   * - e + 10
     - S5 on row C
     - R2 of thread 3

No other symbol of the pattern is on row A, so the hold rule of section 1.8
plays no part. The bench checks that every command, the R commands included,
was accepted at its planned edge and that every result is presented at
c + 10 + w of its own command with ``symN_ready`` high (interface
specification, section 7.3). It checks each result against its own model,
then saves thread 1's set and compares every row. ``WRITE_REFUSED1`` must
read 3, and the other refusal counters 0, which shows that the three reads
refused the write and nothing else did.

The hazards run was built by Verilator as the ``signoff`` bench builds it,
on the RTL of commit e2363ba and on scratch copies of it. With
``rtl/lane/edec_lane_history.sv`` as at commit 5b061d8, the parent of commit
fb90118, the test fails in both variants in all three seeds, and the
refusal counters read as expected. S6 is held two cycles and every later
result of the thread comes two cycles late, as in the following lines of
seed 1.

.. code-block:: text

   MISMATCH slot reuse, write refused by S4, a read of thread 0 and S5:
   thread 1 command S6 accepted at edge 66782 presented its result at edge
   66794, c + 10 + w gives 66792
   MISMATCH slot reuse, write refused by reads of threads 3, 2 and 3:
   thread 1 command S6 accepted at edge 70797 presented its result at edge
   70810, c + 10 + w gives 70808

S7 to S9 fail in the same way. In the second variant S9 is also accepted
one edge after its plan, since the held commands leave the command queue
without room at its planned edge. With ``slot_free`` alone restored to
``!slot_pending[allocate_slot]``, the tests of section 1.8 pass and this test
fails in the same way in all three seeds, so it sees the slot reuse and not
the hold rule.

On the RTL of commit e2363ba, whose history module is that of commit
fb90118, the test passes in both variants in all three seeds, with S6 at
c + 10 + w, and the whole hazards run passes. The test takes about 8,000
core cycles, and the hazards run now ends at 91 us in seeds 1 and 3 and at
98 us in seed 2, against 81 us and 87 us before.

The tests of section 1.8 and this test were also run alone at 18 banks, from
scratch copies of the bench and the RTL outside the ``signoff`` list, after
a restore on every thread. They pass on the RTL of commit e2363ba and fail
with the history module of commit 5b061d8 in seeds 1 to 3. The whole
hazards run at 18 banks, this test included, is covered in section 1.11.

1.11 Bank counts above 16
-------------------------

A command's row field holds rows 0 to 1,023 (interface specification,
section 2.1). Above 16 banks a context set has more rows than that, 1,152 at
18 banks, and the rows from 1,024 on are moved only by save and restore.
Every row that the bench puts in a command is therefore drawn below
``COMMAND_ROWS``, which is ``SET_ROWS`` up to 16 banks and 1,024 above.
``symbol_word`` stops the run with a fatal error on a row that the field
cannot hold, so no row is cut to ten bits unseen.

Up to commit 7ea8c13 four draws reached past row 1,023 at 18 banks. The
command then carried the row's low ten bits while the bench's own model
decoded the full row, so the results parted from the model and the hazards
run failed. The draws and their ranges are given in the
following table, where row k of bank b is row b + k x ``NUM_BANKS``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Draw
     - Function
     - 14 banks, before and after
     - 18 banks, after
   * - Random rows of mixed traffic
     - ``pick_row``
     - 0 to 895
     - 0 to 1,023 (was 1,151)
   * - Hot rows of mixed traffic
     - ``thread_stream::new``
     - 0 to 895
     - 0 to 1,023 (was 1,151)
   * - Distant rows of the forwarding filler
     - ``far_row``
     - Rows 40 to 60 of the bank
     - Rows 40 to 56 of banks 0 to 15, 40 to 55 of banks 16 and 17 (was
       up to 60)
   * - Lane-private rows of the exact stall
     - ``lane_private_symbol``
     - Rows 0 to 63 of the bank
     - Rows 0 to 56 of banks 0 to 15, 0 to 55 of banks 16 and 17 (was up
       to 63)

``row_on_bank`` also searches only below ``COMMAND_ROWS``, although its
rows stay far below row 1,023 at every count. The errors run sends a row at
or above ``SET_ROWS`` only below 16 banks, since from 16 banks on every row
that the field can hold lies in the set (interface specification, section
2.4).

At 14 banks ``COMMAND_ROWS`` equals ``SET_ROWS`` and every draw takes the
same range, so it takes the same values from the same random stream. The
twelve runs of the ``signoff`` list were built by Verilator as ``signoff``
builds it, once from the bench of commit 7ea8c13 and once from the changed
bench, from the same source path, and run with the list's plusargs and
``+period_ns=1.25``. All 24 runs pass, and each run's log is byte-identical
in both builds apart from the simulator's wall-clock and CPU-time lines.

The runs at 18 banks were built in the same way from a scratch copy of the
changed bench and the RTL in which ``NUM_BANKS`` was set to 18 in ``edec``
and in the bench package, and nothing else was changed. Their results are
given in the following table. Every run ended on ``BENCH PASS`` with no
mismatch, error or failed assertion.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Seeds
     - Result at 18 banks
   * - hazards
     - 1 to 3
     - Pass, ending at 105 us, 113 us and 105 us. The tests of sections 1.8
       and 1.10 give every result at c + 10 + w.
   * - workload
     - 1 to 3
     - Pass, 1.862, 1.846 and 1.868 symbols a cycle
   * - latency
     -
     - Pass, 5 cycles on each of the 18 banks for every thread, spread 0
   * - resets
     - 1 to 3
     - Pass, with the list's start-state plusargs in seeds 1 and 2
   * - errors
     - 1 to 3
     - Pass
   * - restart
     - 1 to 3
     - Pass
   * - switch_state
     - 1 to 3
     - Pass

No run at 18 banks showed a fault of the RTL. The bench of commit 7ea8c13,
built at 18 banks in the same way, fails the hazards run in seeds 1 to 3.
Each seed's first mismatch is on thread 0 in its second tile, at core cycle
10,252, 11,426 and 10,264, as in the following line of seed 1.

.. code-block:: text

   MISMATCH thread 0 command 138 (tile 1), adaptive row 53 slot 0 size 11
   (14035000), accepted at edge 10229: expected symbol 3 thread 0 (0003),
   seen symbol 0 thread 0 (0000) at edge 10251

2 Project scripts
=================

The project's own scripts cover the targets that the ``signoff`` command does
not measure. Each prints one verdict line, exits non-zero on a failure, and
fails when its input, tool or report is missing. They are given in the
following table with the bad input on which each was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Script (make target)
     - Checks
     - Seen to fail on
   * - ``scripts/check_floorplan.tcl`` (``check-floorplan``)
     - Utilization, keep-outs, pin sides, macro orientation, scan chains,
       routing layers and the M7 reservation of the placed or routed design.
     - a pin on the wrong edge, a missing database
   * - ``scripts/check_layout.tcl`` (``check-layout``)
     - The routed layout against its outline, pin sides, signal layers M2 to
       M7, the reserved M7 tracks, an SLVT share of at most 25% and the
       starting utilization of 48%.
     - planted wires on M1, M8 and a reserved track, a tightened SLVT limit,
       an unrouted database
   * - ``scripts/check_clock_tree.tcl`` (``check-clock-tree``)
     - Core clock insertion delay of at most 400 ps and flop-to-flop skew of
       at most 50 ps at the slow corner, and an SRAM clock lead of at least
       50 ps at the fast corner for every bank.
     - the placed database without a tree, a tightened lead limit
   * - ``scripts/four_state.sh`` (``four-state``)
     - A short Icarus simulation in which no control output is unknown after
       reset (design review finding R7), and every flop still unknown
       belongs to a register of ``tests/four_state/unknown_flops.txt``,
       within its width (section 2.1).
     - a control register moved behind a closed clock gate
       (``four-state-negative``), a census with one command queue flop
       added (``four-state-list-negative``)
   * - ``scripts/scan_shift.sh`` (``scan-shift``)
     - The eight chains traced in the netlist, balanced to within one flop
       and holding every scan flop once, and two patterns shifted through
       all of them in shift mode.
     - two swapped chain links, a cut chain, a clock gate's test enable tied
       low (``scan-shift-negative``)
   * - ``scripts/read_latency.sh`` (``read-latency``)
     - The latency run on the RTL and on the routed netlist, whose read
       latencies must agree bank by bank at 5 cycles.
     - a missing netlist, a station register with its clock pin tied low
   * - ``scripts/path_classes.tcl`` (``path-classes``)
     - A report rather than a target. It times one corner of a database
       under the functional constraints, with a SPEF or a global route
       estimate, and sorts the failing endpoints into path classes with the
       anatomy of each class's worst path. With ``PATHS_STRICT=1`` an
       endpoint that no class takes fails it.
     - a missing database, a missing SPEF, a strict run with the lane rules
       of ``tests/cases/path_classes_lanes_only.rules`` alone

The shift simulation runs in Verilator with two-state models, so it finds
broken or misordered chains but not unknowns, and shift timing is left to
static timing. The latency check sees a fault elsewhere in the netlist as a
failing bench, not as a different latency.

2.1 Flops unknown after reset
-----------------------------

The four-state run holds both resets for 16 AHB cycles, releases them, idles
32 core cycles with every input quiet and then samples the control outputs
for 32 core cycles. Each flop still unknown then prints its instance, and
``tests/four_state/unknown_flops.py`` groups the instances by register. On
the synthesized netlist of run full-17, 310 of 24,475 flops stay unknown, in
the registers of the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Register
     - Bits
     - Why unknown, and why no control output depends on it
   * - ``u_registers.u_core.counter_reg``
     - 256 of 448
     - The counters have a synchronous reset, which synthesis merged into
       the increment logic. That logic reconverges on the flop's own output,
       so the simulator keeps X where either value of the flop gives 0.
       Counters feed only the register read multiplexer. The resets run reads
       every counter as reset after a random power-on state of the RTL. The
       netlists have not yet run that check in gatesim.
   * - ``u_registers.u_core.response_data_reg``
     - 32
     - No reset by design. Loaded on a register access and read only into
       ``ahb_hrdata`` on the acknowledge.
   * - ``u_registers.u_slave.request_data_reg``
     - 16
     - No reset by design (interface specification, section 10.2). Loaded
       only while both ends of the handshake are idle, and used by the core
       only on an access.
   * - ``u_registers.u_slave.request_index_reg``
     - 5
     - As ``request_data_reg``
   * - ``u_registers.u_slave.request_write_reg``
     - 1
     - As ``request_data_reg``

The resets run reads every counter after the power-on reset, before
any traffic. CYCLES must be above 0 and at most the cycles since the release,
and the other counters 0. A scratch copy whose counters lost their reset
failed it from the random start of seed 1.

The check fails when a flop outside these registers is unknown or a register
has more unknown bits than its width. A data register whose flops were
unknown would show there. The SRAM outputs are not flops and are not
counted. That no control output depends on the listed flops is checked only
in the simulated window, with no traffic and no register access. No
structural check of their fan-out was made, since decoded data reaches
``td_tready`` through the bit FIFOs by design.


3 Sign-off
==========

The ``signoff`` command runs the testbench on the RTL and on the netlists,
measures coverage and mutants, and checks equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The
project writes no copy or wrapper of these checks. CI runs the lock, design
and bench checks on every change, the flow through global placement, the
early checks on the placed database, and the floorplan check.


4 Status
========

The results below were made on the design at 14 banks, apart from the row
that names 18 banks. Every figure names its run, and the runs are recorded
in the run table.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Result
     - Run
   * - Testbench, 11 runs
     - All pass in ``signoff``. The workload gives 1.862 symbols a cycle and
       the latency run 5 cycles on every bank with a spread of 0.
     - signoff bench, commit 991852d
   * - Coverage
     - 100% of lines (947) and of branches (418)
     - signoff coverage, commit 991852d
   * - Mutants
     - 29 of 30 caught, and 17 of 20 in control logic. The survivors 17, 97,
       102 and 109 are equivalent at the ports (section 1.6).
     - signoff mutants, commit 991852d
   * - Testbench, 12 runs with the restart run
     - All pass in ``signoff``, 16 of 16 items. The workload gives 1.862
       symbols a cycle and the latency run 5 cycles on every bank with a
       spread of 0. Seeds 2 to 5 of the restart run, 5 to 8 of the hazards
       run, 2 and 3 of the workload, 4 and 5 of the resets, 3 and 4 of the
       errors run and seed 2 of the latency run pass outside the list.
     - signoff bench (3 jobs) and the same bench build, commit a2f7ebe
   * - Coverage and mutants with the restart run
     - Coverage 100% of 947 lines and 418 branches. Mutants 29 of 30 and 17
       of 20, survivors 31, 98, 103 and 110 (section 1.6).
     - signoff mutants and coverage (3 jobs), commit a2f7ebe
   * - Testbench, coverage and mutants with the tests of sections 1.3 to 1.5
     - Bench 15 of 15 items pass, 14.2 s of simulation. Coverage 100% of
       946 lines and 416 branches. Mutants 29 of 30 and 17 of 20, with the
       same four survivors. SIGNOFF PARTIAL, as the run left the other
       checks out.
     - signoff run of lock, design, bench, mutants and coverage (4 jobs) at
       commit 87643c8
   * - Testbench, coverage and mutants after the switching-state change
     - Bench 16 of 16 items pass. The workload gives 1.862 symbols a cycle
       and 23,673 switch cycles, against 23,580 at commit a2f7ebe, and the
       latency run 5 cycles on every bank with a spread of 0. Coverage 100% of
       948 lines and 418 branches. Mutants 29 of 30 and 17 of 20, survivors
       17, 98, 103 and 110 (section 1.6).
     - signoff bench, mutants and coverage (3 jobs), commit 96328c7
   * - Gate-level bench
     - Every run passes on the synthesized and the clock-tree netlist.
     - signoff gatesim on full-14b's clock-tree database (draft)
   * - Assertions
     - None fires on the design. Each was seen to fire on a copy with the
       fault it guards.
     - bench runs on scratch copies
   * - Floorplan and layout checks
     - Outline, pins, SLVT share (11.6%) and utilization pass. Layers and the
       M7 reservation fail for want of wires.
     - check-layout on full-14b's clock-tree database
   * - Clock tree check
     - SRAM clock lead 51.3 to 83.7 ps at FF passes. Insertion delay (max
       524.5 ps) and skew (101.8 ps) miss.
     - check-clock-tree on full-14b's clock-tree database
   * - Scan shift simulation
     - Eight chains of 3,086 to 3,087 flops, every scan flop on one chain,
       both patterns shift through.
     - scan-shift on full-14's placed and clock-tree netlists
   * - Read latency, netlist against RTL
     - 5 cycles on every bank in both.
     - read-latency on full-14's placed and clock-tree netlists
   * - Four-state simulation
     - Every control output is known after reset. 253 of 24,694 flip-flops
       stay unknown after reset and are not yet explained.
     - four-state on the synthesized netlist and full-14's clock-tree netlist
   * - Four-state simulation with the flop list
     - Every control output is known after reset. 310 of 24,475 flops stay
       unknown, all in the five registers of section 2.1, on both netlists.
     - four-state on full-17's synthesized and routed netlists
   * - Four-state simulation after the restart change
     - Every control output is known after reset. 54 of 24,475 flops stay
       unknown, all in four of the registers of section 2.1.
     - four-state on the synthesized netlist of commit a2f7ebe
   * - Restart run
     - Fails at commit 96821f7, with no context-complete word on any thread.
       Passes at commit a3b21ee (section 1.5).
     - open-runs at commit 96821f7, signoff bench at commit a3b21ee
   * - Switch state run
     - Fails at commit 6b591b4 on all ten exact switches, 7 or 8 cycles
       short each. Passes at commit 96328c7 in seeds 1 to 5 (section 1.7),
       and the signoff bench with it in the list passes 16 of 16 items.
     - Verilator build of the bench outside ``signoff`` at each commit, and
       signoff bench (3 jobs) on the RTL of commit 96328c7
   * - Coverage and mutants with the switch state run in the list
     - Coverage 100% of 948 lines and 418 branches. Mutants 29 of 30 and 18
       of 20, survivors 17, 98 and 110 (section 1.6), mutant 103 set aside
       by ``signoff``'s rule on RAM pins and redrawn.
     - signoff mutants and coverage (3 jobs) on the list of this section
       over the RTL of commit 96328c7
   * - Hold rule and core reset tests
     - Fail on the RTL of commit 5b061d8, in the three hazards runs and the
       three resets runs, and the bench passes 10 of 16 items. Pass on the
       RTL of commit 6f9c9fa, 16 of 16 items (sections 1.8 and 1.9).
     - signoff bench (6 jobs) on each RTL
   * - Testbench, coverage and mutants with the port enable
     - Bench 16 of 16 items pass. The workload gives 1.871 symbols a cycle
       and the latency run 5 cycles on every bank with a spread of 0.
       Coverage 100% of 954 lines and 422 branches. Mutants 29 of 30 and 17
       of 20, survivors 17, 98, 103 and 110 (section 1.6). The bench also
       passes on the RTL as Yosys reads it.
     - signoff run of lock, design, bench, mutants and coverage (8 jobs) at
       commit 8961d01 with the tests of sections 1.8 and 1.9
   * - Slot reuse test
     - Fails in the three hazards runs with the history module of commit
       5b061d8, S6 two cycles late in both variants. Passes on the RTL of
       commit e2363ba, and the bench passes 16 of 16 items with its twelve
       runs in 21.7 s (section 1.10). Coverage and mutants were not run
       again.
     - Verilator build of the bench outside ``signoff`` on each RTL, and
       signoff bench (2 jobs) on the RTL of commit e2363ba
   * - Random rows below 1,024 and the bench at 18 banks
     - At 14 banks the twelve runs of the list pass and give byte-identical
       logs before and after the change, wall-clock lines aside, and the
       bench passes 16 of 16 items in ``signoff``. At 18 banks
       the hazards, workload, resets, errors, restart and switch_state runs
       pass in seeds 1 to 3 and the latency run passes, with 1.846 to 1.868
       symbols a cycle and 5 cycles on all 18 banks (section 1.11).
     - Verilator build of the bench outside ``signoff`` at 14 banks on
       commit 7ea8c13 and on the change, and on a scratch copy at 18 banks.
       signoff bench (2 jobs) on the change.
   * - Coverage and mutants with both new tests
     - Coverage 100% of 954 lines and 422 branches. Mutants 29 of 30 and 17
       of 20, the same survivors as at commit 8961d01 (section 1.6).
     - signoff run of mutants and coverage (3 jobs) at commit 952d7df, 16
       minutes

The own checks of run full-17's routed netlist are recorded in
runs/signoff-run.rst.

Up to commit 6b591b4 the RTL showed a thread as switching from the edge after
its context command reached the head of its queue until the lane took the
command at the end of the switch. That began one edge before the command left
the queue whenever it waited for its thread's phase, and ended 8 edges before
the context-complete word with the result port open, so ``SWITCH_CYCLES``
counted 7 or 8 cycles a switch fewer than the interface specification,
section 9.3. Since commit 96328c7 the RTL follows that clause, as the
Merula-EDEC specification, section 4.5, describes. The switch state run of
section 1.7 checks ``SWITCH_CYCLES0`` to ``SWITCH_CYCLES3`` to the cycle and
``THREAD_STATE`` away from the switch boundaries, fails at commit 6b591b4 and
passes at commit 96328c7. The bit FIFO's wait at fewer than 75 bits (section
1.4) stays an open question on the RTL.

Not run for this plan: gatesim with the new checks, which was started on
full-17's netlists and stopped after a minute because the machine had less
than 8 GB of memory free beside a detailed route, the four-state run with
traffic or register accesses, and a structural fan-out check of the unknown
flops.
