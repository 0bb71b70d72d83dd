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
       while the others decode, and a switch of one thread while its partner
       decodes. Overlapping switches on both lanes with a context command
       behind queued symbols, checking ``sr_save_thread`` and
       ``sr_rest_thread``. ``sr_save_ready`` held low while restore beats are
       offered. The next tile's beats queued before the context command. A
       tile-data source with a lag of two cycles.
     -
   * - resets
     - Each domain's reset alone in mid-traffic, and both together, at the
       minimum length of the interface specification, section 10.5, from a
       random start state. A transfer offered in the first cycle after each
       reset ends. An AHB read in flight when the core reset asserts. An AHB
       reset during a core-side write and a core reset during a core-side
       read, in each cycle of the handshake. Results, saved sets and register
       values after each reset.
     -
   * - errors
     - Every error code on adaptive, fixed and literal commands, the lowest
       code of a command with several faults, the unchanged state of the
       thread after an error, the ``ERROR`` bits and their clearing, and the
       AHB ERROR response to an unmapped address, a write to a read-only
       register and a size other than a word.
     -

The runs with random traffic are repeated with different seeds as long as the
total stays within the limits above.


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
       reset (design review finding R7).
     - a control register moved behind a closed clock gate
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

The results below were made on the design at 14 banks. Every figure names its
run, and the runs are recorded in the run table.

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
       102 and 109 are argued equivalent at the ports by the bench's writer
       and stay listed.
     - signoff mutants, commit 991852d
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

Nothing has been run on a routed netlist, because no pass has been routed.
The bench does not test an ``ERROR`` event and its clear in one cycle, which
the ports cannot place, and checks the switching-cycle counters only as a
lower bound. Reading the RTL, the bench's writer found that a thread shows
as switching from when its context command reaches the head of its queue,
and stops about eight cycles before its completion word, where the
interface specification counts from the command leaving the queue to the
word. This is not tested and stands as an open question on the RTL.
