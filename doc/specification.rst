================================
Merula-EDEC specification
================================

Merula-EDEC is the AV1 multi-symbol entropy decoder of a cloud video decode
chip. It is built in ASAP7 as one flat block, ``edec``, of about 132,000
standard cells at synthesis and fourteen 256 x 256 single-port SRAM banks, and it
runs at 800 MHz at the slow corner (SS, 0.63 V, 100 C). Two decoder lanes each
interleave two threads, so four tiles of four streams are decoded at once.
Each lane returns one symbol per cycle, which is 1.6 G symbols/s for the
block. The chip carries four of these blocks.

What is seen at the ports and registers is specified in the Merula-EDEC
interface specification. This document gives the design behind it, the AV1
arithmetic, the sizes and the floorplan.


1 Design
========

1.1 Data flow
-------------

The syntax parser sends symbol commands to the two lanes over one 32-bit
valid/ready port per lane. A command names the thread, the CDF row, the slot
of the CDF within the row, the alphabet size and the mode. The lane reads the
row from the CDF store, or takes it from its own history when the thread has
just used it. It searches the CDF, updates range and window, renormalizes from
the thread's bit FIFO, adapts the CDF and its count, writes the whole row back
and returns the symbol on a 16-bit result port.

The CDF store holds four context sets, one for each thread, striped across all
banks. A crossbar joins the banks to three readers (the two lanes and the
save/restore engine) and five writers (the four threads and the engine), and a
bank arbiter grants one access a bank a cycle. The bit FIFOs are filled from a
64-bit AXI4-Stream tile-data input tagged by thread. At a tile boundary the
save/restore engine moves a thread's set, counts included, over a 128-bit port
in each direction. AHB-Lite registers give configuration, status and counters.

1.2 Parameters
--------------

The design is sized by the parameters in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_BANKS``
     - 14
     - SRAM banks, 14 to 18 allowed, set after the first synthesis
   * - ``SET_ROWS``
     - 64 x ``NUM_BANKS``
     - Rows in one context set, 1,024 at 16 banks and 896 at 14
   * - ``ROW_BITS``
     - 256
     - Bits in a CDF row
   * - ``NUM_STATIONS``
     - 4
     - Column stations
   * - Threads
     - 4
     - Thread t is served by lane t div 2 and always uses context set t

The block has one level. The level, its sign-off configuration and its top
module are all named ``edec``.


2 Units
=======

Every unit is built at full size from the first synthesis, one module per
file. The cell counts in the following table are estimates and are replaced by
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 8 48 20

   * - Unit
     - Copies
     - Function
     - Cells (estimate)
   * - Decoder lane
     - 2
     - Command queues, history and forwarding, search, renormalization,
       adaptation, result port
     - 12,000 each
   * - Column station
     - 4
     - Request and write-data registers of its banks, write select among five
       writers, read select for three readers
     - 5,900 each
   * - Return station
     - 3
     - One read-data register per reader
     - 520 each
   * - Bank arbiter
     - 1
     - One grant a bank a cycle among eight requesters
     - 1,500
   * - Bank wrapper
     - 16
     - ``fakeram7_256x256`` behind a wrapper
     - 0
   * - Tile-data input and bit FIFOs
     - 1 + 4
     - AXI4-Stream input stage, one FIFO of 8 beats per thread
     - 2,500
   * - Save/restore engine
     - 1
     - Moves one context set in each direction
     - 1,500
   * - AHB-Lite registers and crossings
     - 1
     - Configuration, status, counters, handshakes to the core
     - 1,500
   * - Wrappers
     - many
     - Clock gate (``ICGx1``), two-flop synchronizer, reset synchronizer,
       SRAM
     -
   * - Buffers, clock tree, hold
     -
     - Long crossbar wires and tree
     - 8,000

The estimates in the table are those of the plan, about 64,000 cells at 16
banks. The requirements estimate 50,000 cells. The first synthesis of the full
RTL gave 132,245 cells at 14 banks, 138,092 at 16 and 143,323 at 18, with
about 23,600 flip-flops (runs synth-14, synth-16 and synth-18 of the run
record on the bank count). ``NUM_BANKS`` is therefore 14, the count nearest
50,000 cells. The planned size of the block is corrected to about 132,000
cells at synthesis. Unit syntheses put each lane at about 29,700 cells, a
column station of four banks at about 6,700, the save/restore engine at about
5,600 and the tile-data input at about 8,100 (generic mapping, estimate).
Nothing was padded or cut to reach a size. The
two-row floorplan of section 8 holds 14 to 18 banks. A count of 19 or 20 needs
narrower pin channels and a new review before it is used.


3 CDF store
===========

3.1 Banks and address map
-------------------------

Each bank is a 256-word by 256-bit single-port SRAM. Row r of context set s
lies in bank r mod ``NUM_BANKS`` at word address 64 s + r div ``NUM_BANKS``.
Every set is therefore striped across all banks, and set s owns words 64 s to
64 s + 63 of every bank. The address stays below 256 for every bank count from
14 to 20 as long as r is below ``SET_ROWS``, and an assertion checks every bank
address against 256. Commands with a row at or above ``SET_ROWS`` are refused
with an error before they reach the store.

Column station c serves banks c x B to c x B + B - 1, where B is
ceil(``NUM_BANKS`` / 4), so a station serves four banks at 16 banks and at most
four or five at other counts.

3.2 Packed rows
---------------

A row holds fifteen 15-bit inverse-cumulative probability fields and five
6-bit count fields. Small alphabets are packed several to a row and selected
by the command's slot. Every packed CDF keeps its own count, because AV1
adapts each CDF by its own count. The bit positions of the fields and the rule
for slot s of a CDF of N symbols are given in the interface specification,
section 4.

A CDF of N symbols needs N - 1 probability fields, so a row holds
min(5, floor(15 / (N - 1))) such CDFs. The following table gives the packing
by alphabet size.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Alphabet size N
     - Probability fields used
     - CDFs a row
   * - 2, 3, 4
     - 1, 2, 3
     - 5 (limited by the counts)
   * - 5, 6
     - 4, 5
     - 3
   * - 7, 8
     - 6, 7
     - 2
   * - 9 to 16
     - 8 to 15
     - 1

The parser assigns rows and slots. CDFs of one array are packed together in
array order, and CDFs of different arrays never share a row. Hazards and
forwarding work on whole rows.

3.3 Context set size
--------------------

A context set holds one copy of every adaptive CDF of an AV1 frame context.
The following table counts them by syntax element from the default CDF
tables of the AV1 Bitstream & Decoding Process Specification, section 9.4,
with the contexts by which section 8.3.2 (CDF selection process) selects
them. The coefficient CDFs are counted once, because only one of the four
quantizer-dependent default sets is loaded into a frame context. Every entry of
a default table is counted, including entries that the selection process never
reaches (for example the wedge CDFs of block sizes that allow no wedge), so
the total is an upper bound. The one count marked as an estimate could not be
checked against the tables and is taken at its largest plausible size.

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 8 10 10

   * - Syntax element
     - Contexts
     - CDFs
     - N
     - A row
     - Rows
   * - ``intra_frame_y_mode``
     - 5 x 5
     - 25
     - 13
     - 1
     - 25
   * - ``y_mode``
     - 4
     - 4
     - 13
     - 1
     - 4
   * - ``uv_mode``, CfL not allowed
     - 13
     - 13
     - 13
     - 1
     - 13
   * - ``uv_mode``, CfL allowed
     - 13
     - 13
     - 14
     - 1
     - 13
   * - ``angle_delta_y``, ``angle_delta_uv``
     - 8
     - 8
     - 7
     - 2
     - 4
   * - ``use_intrabc``
     - 1
     - 1
     - 2
     - 5
     - 1
   * - partition, 8x8 blocks
     - 4
     - 4
     - 4
     - 5
     - 1
   * - partition, 16x16 to 64x64 blocks
     - 3 x 4
     - 12
     - 10
     - 1
     - 12
   * - partition, 128x128 blocks
     - 4
     - 4
     - 8
     - 2
     - 2
   * - ``segment_id``
     - 3
     - 3
     - 8
     - 2
     - 2
   * - ``seg_id_predicted``
     - 3
     - 3
     - 2
     - 5
     - 1
   * - ``skip_mode``
     - 3
     - 3
     - 2
     - 5
     - 1
   * - skip
     - 3
     - 3
     - 2
     - 5
     - 1
   * - ``delta_q_abs``
     - 1
     - 1
     - 4
     - 5
     - 1
   * - ``delta_lf_abs``
     - 1 + 4
     - 5
     - 4
     - 5
     - 2
   * - ``tx_depth``, 8x8
     - 3
     - 3
     - 2
     - 5
     - 1
   * - ``tx_depth``, 16x16 to 64x64
     - 3 x 3
     - 9
     - 3
     - 5
     - 3
   * - ``txfm_split``
     - 21
     - 21
     - 2
     - 5
     - 5
   * - ``intra_tx_type``, set 1
     - 2 x 13
     - 26
     - 7
     - 2
     - 13
   * - ``intra_tx_type``, set 2
     - 3 x 13
     - 39
     - 5
     - 3
     - 13
   * - ``inter_tx_type``, set 1
     - 2
     - 2
     - 16
     - 1
     - 2
   * - ``inter_tx_type``, set 2
     - 1
     - 1
     - 12
     - 1
     - 1
   * - ``inter_tx_type``, set 3
     - 4
     - 4
     - 2
     - 5
     - 1
   * - ``is_inter``
     - 4
     - 4
     - 2
     - 5
     - 1
   * - ``comp_mode``
     - 5
     - 5
     - 2
     - 5
     - 1
   * - ``comp_ref_type``
     - 5
     - 5
     - 2
     - 5
     - 1
   * - ``uni_comp_ref``, ``uni_comp_ref_p1``, ``uni_comp_ref_p2``
     - 3 x 3
     - 9
     - 2
     - 5
     - 2
   * - ``comp_ref``, ``comp_ref_p1``, ``comp_ref_p2``
     - 3 x 3
     - 9
     - 2
     - 5
     - 2
   * - ``comp_bwdref``, ``comp_bwdref_p1``
     - 3 x 2
     - 6
     - 2
     - 5
     - 2
   * - ``single_ref_p1`` to ``single_ref_p6``
     - 3 x 6
     - 18
     - 2
     - 5
     - 4
   * - ``compound_mode``
     - 8
     - 8
     - 8
     - 2
     - 4
   * - ``new_mv``
     - 6
     - 6
     - 2
     - 5
     - 2
   * - ``zero_mv``
     - 2
     - 2
     - 2
     - 5
     - 1
   * - ``ref_mv``
     - 6
     - 6
     - 2
     - 5
     - 2
   * - ``drl_mode``
     - 3
     - 3
     - 2
     - 5
     - 1
   * - interintra
     - 3
     - 3
     - 2
     - 5
     - 1
   * - ``interintra_mode``
     - 3
     - 3
     - 4
     - 5
     - 1
   * - ``wedge_interintra``
     - 22
     - 22
     - 2
     - 5
     - 5
   * - ``wedge_index``
     - 22
     - 22
     - 16
     - 1
     - 22
   * - ``use_obmc``
     - 22
     - 22
     - 2
     - 5
     - 5
   * - ``motion_mode``
     - 22
     - 22
     - 3
     - 5
     - 5
   * - ``comp_group_idx``
     - 6
     - 6
     - 2
     - 5
     - 2
   * - ``compound_idx``
     - 6
     - 6
     - 2
     - 5
     - 2
   * - ``compound_type``
     - 22
     - 22 (estimate)
     - 2
     - 5
     - 5
   * - ``interp_filter``
     - 16
     - 16
     - 3
     - 5
     - 4
   * - ``mv_joint``
     - 2
     - 2
     - 4
     - 5
     - 1
   * - ``mv_class``
     - 2 x 2
     - 4
     - 11
     - 1
     - 4
   * - ``mv_class0_bit``
     - 2 x 2
     - 4
     - 2
     - 5
     - 1
   * - ``mv_class0_fr``
     - 2 x 2 x 2
     - 8
     - 4
     - 5
     - 2
   * - ``mv_class0_hp``
     - 2 x 2
     - 4
     - 2
     - 5
     - 1
   * - ``mv_sign``
     - 2 x 2
     - 4
     - 2
     - 5
     - 1
   * - ``mv_bit``
     - 2 x 2 x 10
     - 40
     - 2
     - 5
     - 8
   * - ``mv_fr``
     - 2 x 2
     - 4
     - 4
     - 5
     - 1
   * - ``mv_hp``
     - 2 x 2
     - 4
     - 2
     - 5
     - 1
   * - ``has_palette_y``
     - 7 x 3
     - 21
     - 2
     - 5
     - 5
   * - ``has_palette_uv``
     - 2
     - 2
     - 2
     - 5
     - 1
   * - ``palette_size_y_minus_2``, ``palette_size_uv_minus_2``
     - 2 x 7
     - 14
     - 7
     - 2
     - 8
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 2 colors
     - 2 x 5
     - 10
     - 2
     - 5
     - 2
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 3 colors
     - 2 x 5
     - 10
     - 3
     - 5
     - 2
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 4 colors
     - 2 x 5
     - 10
     - 4
     - 5
     - 2
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 5 colors
     - 2 x 5
     - 10
     - 5
     - 3
     - 4
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 6 colors
     - 2 x 5
     - 10
     - 6
     - 3
     - 4
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 7 colors
     - 2 x 5
     - 10
     - 7
     - 2
     - 6
   * - ``palette_color_idx_y``, ``palette_color_idx_uv``, 8 colors
     - 2 x 5
     - 10
     - 8
     - 2
     - 6
   * - ``use_filter_intra``
     - 22
     - 22
     - 2
     - 5
     - 5
   * - ``filter_intra_mode``
     - 1
     - 1
     - 5
     - 3
     - 1
   * - ``cfl_alpha_signs``
     - 1
     - 1
     - 8
     - 2
     - 1
   * - ``cfl_alpha_u``, ``cfl_alpha_v``
     - 6
     - 6
     - 16
     - 1
     - 6
   * - ``use_wiener``
     - 1
     - 1
     - 2
     - 5
     - 1
   * - ``use_sgrproj``
     - 1
     - 1
     - 2
     - 5
     - 1
   * - ``restoration_type``
     - 1
     - 1
     - 3
     - 5
     - 1
   * - ``all_zero``
     - 5 x 13
     - 65
     - 2
     - 5
     - 13
   * - ``eob_pt_16``
     - 2 x 2
     - 4
     - 5
     - 3
     - 2
   * - ``eob_pt_32``
     - 2 x 2
     - 4
     - 6
     - 3
     - 2
   * - ``eob_pt_64``
     - 2 x 2
     - 4
     - 7
     - 2
     - 2
   * - ``eob_pt_128``
     - 2 x 2
     - 4
     - 8
     - 2
     - 2
   * - ``eob_pt_256``
     - 2 x 2
     - 4
     - 9
     - 1
     - 4
   * - ``eob_pt_512``
     - 2
     - 2
     - 10
     - 1
     - 2
   * - ``eob_pt_1024``
     - 2
     - 2
     - 11
     - 1
     - 2
   * - ``eob_extra``
     - 5 x 2 x 9
     - 90
     - 2
     - 5
     - 18
   * - ``dc_sign``
     - 2 x 3
     - 6
     - 2
     - 5
     - 2
   * - ``coeff_base_eob``
     - 5 x 2 x 4
     - 40
     - 3
     - 5
     - 8
   * - ``coeff_base``
     - 5 x 2 x 42
     - 420
     - 4
     - 5
     - 84
   * - ``coeff_br``
     - 5 x 2 x 21
     - 210
     - 4
     - 5
     - 42
   * - Total
     -
     - 1,501
     -
     -
     - 456

A packed context set takes 456 rows, of which 273 hold mode and motion-vector
CDFs and 183 hold coefficient CDFs. Four sets take 1,824 rows. A set has
``SET_ROWS`` rows, 896 at 14 banks and 1,024 at 16, so four packed sets fit at
every allowed bank count, with 440 rows spare in each set at 14 banks and 568
at 16. The save/restore engine moves all ``SET_ROWS`` rows of a set, used or
not.

3.4 Read path
-------------

Every read passes the same five registers, so the uncontended read latency is
identical for every bank, the farthest included. The stages are given in the
following table, with edge 0 the lane's read request register.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Register
     - Place
   * - 0
     - Lane read request (bank, word address)
     - Lane
   * - 1
     - Bank request register, after arbitration
     - Column station
   * - 2
     - SRAM input capture
     - Bank
   * - 3
     - Read-data register of the reader, selected among the station's banks
     - Column station
   * - 4
     - Return station register, OR over the four stations
     - Between the stations and the reader
   * - 5
     - Lane CDF register, with the slot's CDF extracted
     - Lane

Each column station keeps, for each reader, a tag of the bank that the reader
read, and at edge 3 registers that bank's output in the reader's read-data
register. A station whose banks the reader did not read drives zero, so the
return station can OR the four stations. The farthest bank sets the latency
that every bank must match, and no stage can be added.

3.5 Write path
--------------

A write leaves the thread's row slot, which takes the adapted row at edge 7 of
its symbol, for the thread's write head register at edge 8 at the earliest. The
head requests the bank, the column station registers the granted row at the
next edge and the SRAM writes it one edge later. The bank request, enable and
write-data registers of every bank sit in its column station, so the SRAM pins
are driven from a few microns away.

Each thread has its own write port into the crossbar. A queue of up to six row
slots feeds a one-row head register, so the wires to the far column stations
start at flops and not at the six-slot select. A lane can therefore commit
two writes a cycle against its demand of one. With one write port per lane,
reads and the other lane's writes would refuse about 15% of the writes
(estimate) and the backlog would grow until the hold rule held back reads. A
fixed symbol or a literal makes no write.

Every symbol takes the next row slot of its thread in turn, and waits at
dequeue while that slot holds a write that is not granted. A slot holds its
write from edge 7 of its symbol until the edge that ends the cycle in which
the write is granted at the head. In that cycle the slot holds back no symbol
on its row (section 4.3), and the next symbol can already take it.

The SRAM's 50 ps hold requirement is met by clocking each SRAM ahead of its
station's registers, which saves the four thousand or so delay cells that hold
repair would otherwise put on the 4,256 SRAM inputs. The lead is set at the
fast corner to at least 50 ps, which is about 90 ps at the slow corner
(estimate), and the station-to-SRAM paths keep several hundred picoseconds of
setup slack with it.

3.6 Arbitration
---------------

The arbiter decides each bank in the cycle after edge 0 and returns the grant
to the requester in the same cycle. Its eight requesters are numbered as in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Id
     - Requester
   * - 0
     - Lane 0 read
   * - 1
     - Lane 1 read
   * - 2
     - Save/restore engine read
   * - 3 to 6
     - Thread 0 to 3 write
   * - 7
     - Save/restore engine write

Each bank grants one access a cycle, in this order of priority:

1. Lane reads, because a lost read costs its thread a symbol slot. When both
   lanes read one bank, a toggle of that bank gives the grant to the lane that
   lost the last contest there, and lane 0 wins the first after reset.
2. Thread writes, the longest waiting first. Each write request carries a
   3-bit saturating wait count, so waits are counted up to 7 cycles, and of
   equal counts the lower thread wins.
3. The engine's read.
4. The engine's write.

A refused read stays in its request register and is tried again two cycles
later, so its thread keeps its phase. A refused write stays at the head of its
queue.


4 Lanes
=======

4.1 Threads and phase
---------------------

Each lane alternates its two threads cycle by cycle under a phase register. A
thread's next symbol can start two cycles after its last, and the thread's
loop from one search to the next closes in those two cycles. Each thread has
its own command queue, history, range, window and write queue. The command
port and the result port are shared by the lane's two threads.

4.2 Pipeline
------------

A command leaves its thread's queue at edge 0 and its symbol is searched in
cycle 6, selected and renormalized in cycle 7, and the thread's next symbol is
searched in cycle 8. The work of each cycle is given in the following table.
The register edges seen at the ports are given in the interface
specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Command leaves the queue, the forwarding match is computed and the read
       request is loaded
   * - 1 to 5
     - Read through the crossbar (section 3.4). In cycle 5 the CDF of the
       slot (up to fifteen probabilities and its count) is selected from the
       read data or the history, extracted and registered.
   * - 6
     - Fifteen merged multiply-compares of the window against v(i),
       first-symbol select, symbol register
   * - 7
     - Range subtract, leading-zero count, range and window shift, refill
       from the bit FIFO. In parallel the adaptation of the row and the slot
       extraction for the thread's next symbol.
   * - 8
     - Next search of the thread. The result and the write request leave the
       lane.

The search cycle starts from a registered, already extracted CDF. Selection
and extraction happen in cycle 5 for read data and for older history entries,
and in cycle 7 of the previous symbol for a symbol on the same row as its
predecessor.

4.3 History, forwarding and the hold rule
-----------------------------------------

Every command of a thread takes one history entry, holding the row as that
command left it (adapted, or unchanged for a fixed symbol) with its row
number. A literal and an erroneous command take an entry with no row. The
history keeps the last four entries, and the forwarding match and the hold
rule use these same four entries.

The match is computed at dequeue from the rows of the four preceding
commands. The newest entry with the same row supplies the CDF, and otherwise
the read data is used. A symbol whose row is in the history issues no bank
read. Depth four covers a write granted at once, which leaves the bank stale
for the next three symbols, and a write that waits one cycle, which leaves it
stale for four.

A symbol whose row matches a write of its own thread that is still queued
and older than the history waits until the cycle in which that write is
granted, and can leave the queue at the edge that ends that cycle, because
the write reaches the SRAM one edge before the symbol's read. A longer wait at
the arbiter can therefore slow a thread but never let it read stale data. The
case needs a same-row symbol five or more commands later and a write delayed
two cycles or more, so it is rare.

A context command clears the thread's history, so the first symbol of a tile
always reads the bank and never takes the old tile's row.

4.4 Bit FIFOs and refill
------------------------

Each thread has a bit FIFO of 8 beats, filled from the tile-data input by
``td_tdest``. The FIFO presents the next 16 bits of the tile to the lane, and
the lane consumes 0 to 15 bits at most once every two cycles. One
``td_tready`` serves four FIFOs and AXI4-Stream lets no beat be withdrawn, so
the block drives ``td_space`` to tell the source which FIFOs can take the
beats it may have in flight. The rules for ``td_space``, the tile end and the
restart are given in the interface specification, section 5.

After the ``td_tlast`` beat of a tile is used up, the FIFO supplies zero bits
without waiting, which is what AV1 reads past the end of a tile. It presents
no bit of a later beat until the restart.

4.5 Context switches
--------------------

A tile ends with a context command whose flags ask for a save of the thread's
set, a restore, a restart on the next tile, or any mix of these. The lane
holds the context command until the thread is drained, with no symbol of the
thread in flight and all its writes granted, and then passes a switch with
save or restore to the save/restore engine. The engine serves one switch at a
time in the order it accepts them, lane 0 first in a tie, and tags every save
beat and restore request with the thread. For a switch with both save and
restore, the engine writes restore row r only after its save read of row r has
been granted. While a thread switches, only its decode state is clock gated.
Its command queue and bit FIFO keep taking commands and tile data, and the
other thread of the lane runs on. When the switch is complete and a restart
has discarded the old tile up to its ``td_tlast`` beat, the lane returns one
context-complete word. The word does not wait for the next tile's data. The
decoder is initialized from the new tile (section 5.1) once the discard has
ended and the thread's bit FIFO reports its bits ready, which can be after the
word. The thread's next symbol or literal waits for that initialization as any
decode waits for its bits.

The lane keeps the context command at the head of the thread's queue until
the switch is complete and only then takes it into the pipeline, so the
context-complete word reaches the result port 8 cycles after the take at the
earliest. The thread's context step starts at the edge at which the command
leaves the queue as the interface specification, section 7.2, defines it for
any command. That is the first edge of the thread's phase with the command at
the head, no retried read of the thread and room in the result queue. The
thread then reads as switching until the edge at which the result port
register takes its context-complete word. A count of the thread's words that
are taken but not yet at the port keeps the state switching while
``symN_ready`` holds them back.

The core registers pass the thread state through two registers, as a result
transfer passes two registers on its way to ``SYMBOLS0`` or ``SYMBOLS1``. One
read therefore counts switching cycles and symbol transfers up to the same
edge, and ``THREAD_STATE`` shows the state of the cycle after that edge.


5 AV1 arithmetic
================

The lanes follow the symbol decoder of the AV1 Bitstream & Decoding Process
Specification, section 8.2, exactly. That section writes CDFs in cumulative
form, cdf(i) = 32,768 - p(i). The block holds them in inverse form, p(i), and
the formulas below give identical results. In them rng is the range, W the
window, N the alphabet size, p(i) the inverse cumulative probability with
p(N - 1) = 0, and c the CDF's count.

5.1 Decoder initialization
--------------------------

After a restart, and before the first symbol of the new tile, the lane sets
rng = 32,768 and W = 32,767 XOR b, where b is the first 15 bits of the tile as
a number, most significant bit first (section 8.2.2 of the AV1
specification).

5.2 Search
----------

For each i from 0 to N - 1 the lane computes

    v(i) = (((rng >> 8) x (p(i) >> 6)) >> 1) + 4 x (N - i - 1)

and the symbol s is the smallest i with W >= v(i). Because v(N - 1) = 0, a
symbol is always found. The lane forms each compare as the sign of one
carry-save sum of W and -v(i), so no separate adder and comparator follow the
product (section 8.2.6 of the AV1 specification).

5.3 Range update and renormalization
------------------------------------

With v(-1) = rng, the new range is rng' = v(s - 1) - v(s) and the window
becomes W' = W - v(s). The lane then renormalizes with

    d = 15 - floor(log2(rng'))

    rng'' = rng' << d

    W'' = (((W' + 1) << d) - 1) XOR n

where n is the next d bits of the tile as a number, most significant bit
first, and bits past the tile end are zero. W'' < rng'' <= 65,535, so the
window is 16 bits wide. The d bits are consumed from the thread's bit FIFO.

5.4 Adaptation
--------------

An adaptive symbol updates its CDF after the search with the rate

    rate = 3 + (c > 15) + (c > 31) + min(floor(log2(N)), 2)

taken from the count before the update. For each i from 0 to N - 2 the
probability becomes

    p(i) + ((32,768 - p(i)) >> rate) when i < s

    p(i) - (p(i) >> rate) when i >= s

and then c is incremented if it is below 32, so the count saturates at 32 and
fits its 6-bit field. A probability never reaches 32,768 by this update, so
the 15-bit fields hold every value that occurs. A fixed symbol and a literal
change neither the CDF nor the count.

5.5 Literal bits
----------------

A literal bit is AV1's ``read_literal`` bit (sections 8.2.3 and 8.2.5 of the
AV1 specification). It runs the normal search and renormalization with the
fixed two-symbol CDF p(0) = 16,384 and no row. This is not an exactly
equiprobable split of the range. At rng = 65,535, for example, v(0) = 32,644
and not 32,767, and 123 window values decode differently from an equal split.


6 Throughput
============

Peak throughput is two symbols a cycle. The losses are bank conflicts between
the two lanes' reads, which cost about 3% with reads first (estimate), and
tile switches. Writes cost no slots, since each thread's write port has twice
the capacity that the thread needs.

A switch moves ``SET_ROWS`` rows out and in at one 128-bit beat a cycle, which
is 1,792 beats each way at 14 banks and 2,048 at 16. Save and restore overlap, so with the
drain the thread is idle for about 2,100 cycles (estimate). Switches of
different threads overlap about a quarter of the time, and the later one then
waits for the engine, about 330 cycles on average (estimate). The sustained
workload has tiles of 8,192 to 24,576 symbols, with a mean of 16,384, per
thread. A thread decodes one symbol every two cycles, so a mean tile takes
32,768 cycles and the thread is then idle for about 2,430. The four threads
give

    4 x 16,384 / (32,768 + 2,100 + 330) x 0.97 = 1.81 symbols a cycle

(estimate) against the required 1.75. At 14 banks a switch moves 1,792 beats
each way and the estimate rises slightly. The workload run counts refused
reads, refused writes and switch cycles by cause, so a shortfall can be traced
before the arbiter is changed. At 14 banks the RTL workload run measured 1.872
symbols a cycle (run workload of the bench at commit 6959b20).


7 Clocks, resets and test
=========================

7.1 Clocks and modes
--------------------

The clocks and modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - One tree with per-thread gates
   * - ``ahb_clk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - Asynchronous to ``core_clk`` in functional mode. Timed with it as one
       synchronous pair in scan shift.

The setup uncertainty is 40 ps on ``core_clk`` and 60 ps on ``ahb_clk``, and
the hold uncertainty is 8 ps on both.

7.2 Clock gating
----------------

Each thread has clock gates behind the ``ICGx1`` wrapper. The gate of a
thread's decode state (range, window, history) is closed while the thread is
idle or switching. The gates of its command queue and bit FIFO open for every
write or read, so commands and tile data for a switching thread are still
taken. The synchronized core reset is ORed into every gate enable, so a
synchronous reset reaches every flop behind a gate, and ``scan_en`` drives the
gate's test enable. The minimum reset length therefore counts the gate's latch
and one gated edge.

7.3 Resets
----------

Every flop has a synchronous reset from its domain's reset synchronizer,
because no ASAP7 scan flop has an asynchronous reset. The exceptions are the
synchronizers' own flops and the address and data flops of the handshakes
between the domains. The core reset synchronizer has a third stage, the port
enable, which gates the handshake outputs of the core ports. ``core_rst_n``
clears it asynchronously, so those outputs fall as the reset asserts and no
port takes a transfer at the first edge of a reset. The flops with an
asynchronous reset are left out of the scan chains. The handshake data flops
are loaded only while both ends of the handshake are idle, so a reset of one
domain can never change data that the other domain is capturing. What each
reset does alone, its minimum length and the first transfers after it are
given in the interface specification, section 10.

7.4 Clock crossings
-------------------

The AHB domain is small and sits at the south edge. Every crossing between
the clocks is a request and acknowledge handshake with its data held stable,
through two-flop synchronizers behind the synchronizer wrapper, and each is
bounded in the constraints by one core period (1.25 ns). A core-in-reset flag
is synchronized into the AHB domain. An AHB access to a core-side register
that is pending when the flag sets, or that starts while it is set, ends with
the ERROR response, and registers held in the AHB domain answer OKAY.

7.5 Scan
--------

Full scan uses eight chains balanced to within one flop, stitched by
placement. At 14 banks a chain holds 3,058 or 3,059 flops (floorplan check of
run full-17). The AHB flops share a chain with core
flops behind one lockup latch. In scan shift the reset synchronizers are
bypassed by ``scan_mode`` and every clock gate is opened by ``scan_en``. No
chain ends on a synchronizer's first stage.


8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of about 1.2 to 1, wider than tall, at 48%
utilization, counted as standard-cell and SRAM area over the core. The
crossbar is wire-bound, which sets the low utilization. The derivation is
given in the following table. The cell area is an estimate, and
the outline is recomputed from the first synthesis and frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 16 banks
     - 14 banks
   * - Bank size
     - 33.25 x 84 um
     - 33.25 x 84 um
   * - SRAM area
     - 44,688 um2
     - 39,102 um2
   * - Standard-cell area (estimate)
     - 10,000 um2
     - 9,650 um2
   * - Core area at 48%
     - 113,900 um2
     - 101,600 um2
   * - Core at 1.2 to 1 (estimate)
     - 370 x 308 um
     - 349 x 291 um

8.2 Banks and stations
----------------------

The banks stand in two rows of eight along the north and south core edges, as
four facing pairs in each row, with the 33.25 um side along the row. The left
bank of a pair is mirrored so that its pin edge faces its partner's across a
pin channel of about 16 um. A row of eight banks with four channels is
8 x 33.25 + 4 x 16 = 330 um wide, inside the 370 um core. Column station c
sits in the middle band between pair c of the north row and pair c of the
south row, so no bank is more than one bank height from its station. The
middle band is about 130 um tall (308 - 2 x 84 = 140 um less margins) in
this estimate, and 148.7 um in the frozen outline.

The lanes and their bit FIFOs are at the east end of the band beside the
parser ports. The tile-data input stage and the save/restore engine are at
its west end beside their ports. The arbiter is at its centre. The AHB
registers are at the south edge, and the AHB and test pins cross the south
bank row over the banks on M5. The clock and reset pins are at the centre of
the south edge. Gaps narrower than 14 um beside a bank carry no rows.

At 14 to 18 banks the same two rows hold three to four facing pairs and at
most one single bank in each row. At the chosen 14 banks each row holds three
facing pairs and one single bank at the east end, and column station 3 serves
banks 12 and 13 alone. The floorplan script computes the outline from the
synthesized netlist. At 14 banks and the frozen RTL it gives 57,744 um2 of
cells and SRAMs in a core of 380.106 x 316.710 um, 48.0% utilization and
1.20 to 1 (floorplan of run full-14b), and this outline is frozen in the
flow's settings. Ten banks in a row (19 or 20 banks) need
about 412 um against a 402 um core, so those counts need narrower channels and
a new review.

The place of every bank, the gaps, the middle band and the pin channels at
the frozen outline, and where the units were placed in run full-17, are
given in the Merula-EDEC floorplan note, sections 2 to 4.

8.3 Routing
-----------

Signal routing is limited to M1 to M7, and the router uses M2 to M7. The
middle band carries three reader buses and five writer buses of 256 bits from
west to east, about 2,050 wires against about 4,600 M4 and M6 tracks
(estimate). The chip top owns one third of the M7 tracks across the whole
block for its front-end-to-reconstruction buses. They are reserved by M7
routing blockages, eight tracks in every 24, aligned to the M7 track grid, and
no block metal lies on them. The LEF abstract leaves them open. The
owned tracks by position and what a crossing bus of the chip top may use are
given in the Merula-EDEC integration notes, section 6.

The first congestion risk is the pin channels and their mouths on the middle
band, where the 1,046 SRAM pins of a pair turn from M4 into M5 and M7 over the
banks. It is judged at global route from the congestion map before any
detailed route. Channels are widened or the pairs spread if it overflows.

8.4 Power grid
--------------

The grid is M1 and M2 rails, M5 and M6 straps, M7 straps inside the block's
own M7 tracks, and M8 and M9 straps, with the supply pins on M9. The static IR
drop limit is 3% per rail. The analysis feeds each rail at points on M9 at an
assumed 50 um bump pitch, and adds 4 mW for each SRAM at 800 MHz (estimate
from an abstract model) to the SRAM's own Liberty power, which gave 92.5 mW
for the fourteen banks in the sign-off run of full-17. The strap widths,
pitches and places are given in the Merula-EDEC floorplan note, section 6,
and the bump places and the measured drop in the Merula-EDEC integration
notes, section 5.


9 Timing
========

9.1 Core clock budget
---------------------

Timing is closed at SS, 0.63 V, 100 C, with 5% OCV on cells and nets and 10% on
the SRAMs, whose only view is typical. The budget of one core cycle is given
in the following table, in which every figure marked about is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -40
   * - Scan flop clock-to-output and setup (100 to 125)
     - about -110
   * - Clock OCV
     - about -25
   * - Logic and wire, with OCV
     - about 1,075
   * - Logic and wire, nominal (1,075 / 1.05)
     - about 1,025

Scan flops take 100 to 125 ps of clock-to-output and setup, not the 70 ps
first assumed. With that figure the search cycle as first planned (select,
extract, product, adder, separate compare, select) came to about 1,030 ps
against about 1,025 ps of budget. The CDF is therefore selected and extracted
a cycle earlier, and each compare is the sign of a carry-save sum.

9.2 Critical paths
------------------

The critical paths are the search cycle (merged multiply-compare and
first-symbol select), the renormalization cycle (subtract, leading zeros and
shift, beside adaptation and extraction), the forwarding compare, and the
one-cycle hops of the read path between the farthest column and the lanes,
which cover at most half the core width each. SLVT cells are limited to 25% of
the cells. Long paths are fixed in the RTL before RTL freeze.

9.3 Port budgets
----------------

Every data and handshake port is registered next to its pins, and the
handshake outputs are gated after their register by the port enable of the
core reset synchronizer (section 7.3, interface specification, section 1.1). Port budgets count from the mean
clock arrival at the registers, so the insertion delay cancels, and what they
need of the tree is port registers near that mean. The budgets are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Edge
     - External delay
     - Uncertainty
     - Left inside
   * - ``cmd*``, ``sym*``
     - East
     - 500 ps
     - 40 ps
     - 710 ps
   * - ``td_*``
     - West
     - 625 ps
     - 40 ps
     - 585 ps
   * - ``sr_*``
     - West
     - 680 ps
     - 40 ps
     - 530 ps
   * - ``ahb_*``
     - South
     - 1.0 ns
     - 60 ps
     - 940 ps

9.4 Clock tree targets
----------------------

The targets of the clock tree are given in the following table. The project's
own scripts measure them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - Core clock skew, flop-to-flop paths
     - at most 50 ps
   * - Core clock insertion delay at the slow corner
     - at most 400 ps
   * - SRAM clock lead over its station, fast corner
     - at least 50 ps
   * - SLVT share of cells
     - at most 25%
   * - Starting utilization
     - 48%

The SRAM clock lead is left out of the skew figure, which counts flop-to-flop
paths.


10 Assertions
=============

The RTL carries the assertions in the following table. They run in every bench
run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Checks
   * - address-below-256
     - Every bank word address, 64 s + r div ``NUM_BANKS``, is below 256
   * - one-grant-per-bank
     - Each bank grants at most one request a cycle
   * - stale-read
     - A granted lane read never targets a row with a queued write of its own
       thread that is older than the history
   * - restore-after-save
     - In a switch with save and restore, the restore write of row r is
       granted only after the save read of row r
   * - switching-set
     - While a thread switches, no lane request targets its set, and the
       engine targets no other set
   * - fifo-room
     - No tile-data beat is accepted into a full bit FIFO
