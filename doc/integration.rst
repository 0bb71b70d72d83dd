===================================
Merula-EDEC integration notes
===================================

The block ``edec`` is delivered to the chip top as one flat hard macro in
ASAP7. Its die is 384.426 x 321.030 um, with a core of 380.106 x 316.710 um
inside margins of 2.16 um. Signals are routed on M2 to M7, M8 and M9 carry the
supplies, and the supply pins are on M9. The chip top owns one third of the M7
tracks over the whole block.

Every figure below names the run that measured it. Run full-17 is the routed
design (commit 2eba71c), and its sign-off run is the whole ``signoff run``
made on full-17's build folder at commit e2e7260. Figures that rest on an
estimate are marked as such and are collected in section 9. The design is not
signed off. Full-17 misses setup and hold, and routing, DRC and LVS fail at
the router's markers in the middle band, as the run records in ``runs/``
state.

What is seen at the ports and registers is specified in the Merula-EDEC
interface specification. These notes give what the chip top needs to place,
feed, clock, reset and test the block.


1 Hand-off views
================

1.1 Views
---------

The views are built by ``make views`` into ``build/flow/edec/handoff/``. The
recipe is the section "Hand-off views" of ``flow/flow.mk``, and it needs the
final database of ``make finish`` and the GDS of ``make gds``. The views are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - Content
     - Made by
   * - ``edec.gds``
     - Layout, standard cells merged, SRAMs empty
     - Copy of ``6_final.gds``
   * - ``edec.lef``
     - Abstract with pins, obstructions and the open M7 tracks of the top
     - ``flow/abstract.tcl``
   * - ``edec_ss.lib``, ``edec_ff.lib``
     - Timing models at SS and FF, functional mode
     - ``flow/timing_model.tcl``, one session a corner
   * - ``edec.v``
     - Routed netlist without fill, decap and tap cells
     - Copy of ``6_final.v``
   * - ``edec.spef``
     - Extracted parasitics of the routed block
     - Copy of ``6_final.spef``
   * - ``edec_func.sdc``, ``edec_shift.sdc``
     - Constraints of the functional and scan shift modes
     - Copies of ``constraints/``

1.2 How the views are made
--------------------------

The abstract is written from the final database after the M7 reservation
blockages are deleted in that session only, so that the chip top sees its
tracks open. Obstructions are merged with a bloat factor of 3, since the
default of 10 would close the 0.512 um groups of reserved tracks.

Each timing model is written from its own OpenROAD session, with the
corner's cell libraries, the SRAM's typical library, the SPEF of the finish
stage and ``edec_func.sdc`` with propagated clocks. The SDC's driving cells
are skipped while the model is written, because ``write_timing_model`` would
otherwise count about 25 ps of driver delay into every arc. The models
cover the functional mode only. Scan shift is timed at the top from the
netlist, the SPEF and ``edec_shift.sdc``.

Both SDC files source ``/opt/signoff/sdc.tcl`` of the installed ``signoff``
command for ``at_mean_arrival`` (section 3.2). A tool at the chip top that
reads them needs that file at that path.

1.3 What was not made
---------------------

``make views`` was not run on full-17, and its build folder holds no
``handoff`` folder. No abstract or timing model of the routed block exists,
so none has been checked against the layout or against flat timing. The
GDS, netlist, SPEF and constraints that the views copy are those of full-17.


2 Pins
======

2.1 Pins by edge and layer
--------------------------

Signal pins on the east and west edges are on M4 and those on the south edge
on M5 (``flow/settings.tcl``). The north edge has no pin. The port groups,
their edges and layers, their counts and the span that their pins take along
the edge in full-17 are given in the following table. The span is in y for
the east and west edges and in x for the south edge, in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 22 22

   * - Ports
     - Edge
     - Layer
     - Pins
     - Window of the script (um)
     - Span in full-17 (um)
   * - ``cmd0_*``
     - East
     - M4
     - 34
     - 88.160 to 232.870
     - 89.868 to 192.492
   * - ``cmd1_*``
     - East
     - M4
     - 34
     - 88.160 to 232.870
     - 91.020 to 228.396
   * - ``sym0_*``
     - East
     - M4
     - 18
     - 88.160 to 232.870
     - 88.332 to 186.444
   * - ``sym1_*``
     - East
     - M4
     - 18
     - 88.160 to 232.870
     - 88.236 to 195.276
   * - ``td_*``
     - West
     - M4
     - 73
     - 88.160 to 232.870
     - 190.284 to 215.532
   * - ``sr_save_*``
     - West
     - M4
     - 132
     - 88.160 to 232.870
     - 171.948 to 232.812
   * - ``sr_rest_*``
     - West
     - M4
     - 133
     - 88.160 to 232.870
     - 94.284 to 177.132
   * - ``ahb_h*``
     - South
     - M5
     - 86
     - 2.160 to 186.213
     - 2.220 to 186.156
   * - ``core_clk``, ``core_rst_n``, ``ahb_clk``, ``ahb_rst_n``
     - South
     - M5
     - 4
     - 188.213 to 196.213
     - 188.268 to 196.140
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - South
     - M5
     - 10
     - 198.213 to 382.266
     - 198.252 to 199.116
   * - ``scan_out``
     - South
     - M5
     - 8
     - 198.213 to 382.266
     - 372.972 to 373.644
   * - Total
     -
     -
     - 550
     -
     -

The east and west windows are the middle band between the bank rows, 2 um
inside each row, where the port registers stand. The south edge holds the
clocks and resets within 4 um of the die's centre line (x = 192.213 um), the
AHB-Lite pins west of them and the test pins east of them
(``flow/pins.tcl``). Every pin is 0.084 um long into the die and 0.024 um
wide, and pins stand at least two tracks apart (0.096 um on the east edge in
full-17).

2.2 Pin order
-------------

The order of pins within a window is not fixed by name. The floorplan places
the pins once, global placement runs a first pass without them, and
``place_pins`` then places them again next to the logic that they serve
(``flow/global_place.tcl``). Bits that the block does not read, such as
``cmd0_data[11:0]`` and ``ahb_haddr[1:0]``, or drives constant, such as
``sym0_data[11:4]``, end up at the ends of their windows (for example
``ahb_haddr[0]`` at x = 2.220 um in full-17). A new placement can reorder
the pins inside their windows, so the chip top takes pin positions from the
abstract of the delivered run and never from this table or from an earlier
run. The edges, layers and windows are fixed by the scripts.

2.3 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M9. Each is a set of vertical straps, 1.6 um
wide and 316.728 um long (y = 2.151 to 318.879 um), on a pitch of 24.576 um
for each rail, with the two rails 12.288 um apart. In full-17 ``VDD`` has 15
straps, from x = 16.448 to 360.512 um, and ``VSS`` has 16, from x = 4.160 to
372.800 um (centres).


3 Clocks
========

3.1 Clock pins and trees
------------------------

``core_clk`` enters at x = 188.268 um and ``ahb_clk`` at x = 196.044 um on the
south edge (run full-17). Each has its own tree. In functional mode
``core_clk`` has a period of 1.25 ns and ``ahb_clk`` 2.0 ns, and they are
asynchronous. The clock structure is described in the Merula-EDEC floorplan
note, section 7.

The insertion delay of ``core_clk`` from its pin to the flops at SS, measured
by ``scripts/check_clock_tree.tcl`` on the extracted full-17 layout without
derates, is 184.1 to 571.4 ps with a mean of 491.1 ps. The target of at most
400 ps is missed (Merula-EDEC specification, section 9.4). The earliest flops
are those of the core reset synchronizer, which are clocked about 300 ps
ahead on purpose.

3.2 Port budgets and the mean arrival
-------------------------------------

Every data and handshake port is registered next to its pins. The nine
handshake outputs of the core ports are their register ANDed with the port
enable, a third stage of the core reset synchronizer that ``core_rst_n``
clears asynchronously (interface specification, section 1.1). The port
enable is a port register of both the east and the west windows, and its
clear from ``core_rst_n`` is bounded as the synchronizer's (section 4.1). The external
delays of the constraints count from the mean clock arrival at the block's
registers and not from the clock pin. Each SDC calls ``at_mean_arrival`` for
each clock. Once the tree exists and the clocks are propagated, it returns the
register whose clock pin lies nearest the mean arrival at every corner, and
each input and output delay takes that register as its ``-reference_pin``.
Before the tree exists the delays count from the ideal clock.

For the chip top this means that the neighbour's registers must see the
clock at the same time as the block's mean register, so the top's tree must
reach the block's clock pin earlier by the block's mean insertion delay.
The mean arrivals measured by the sign-off run of full-17 are given in the
following table. They are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 491.6
     - 375.5
     - 310.5
   * - ``ahb_clk``
     - 66.0
     - 49.7
     - 40.6

The port budgets themselves, 500 ps on the parser ports, 625 ps on tile
data, 680 ps on save and restore and 1.0 ns on AHB-Lite, are given in the
Merula-EDEC specification, section 9.3. In functional mode ``core_rst_n`` and
the test ports take 500 ps against ``core_clk``, except ``scan_in[0]``, which
takes 500 ps against ``ahb_clk`` as ``ahb_rst_n`` does, because chain 0
begins with the ``ahb_clk`` flops (section 7.2).

Sign-off holds the port registers of each clock within 5% of its period of
the mean at every corner, 62.5 ps for ``core_clk``. The sign-off run of
full-17 finds 112 of 1,000 ``core_clk`` port registers outside that window
at SS, the worst 80.2 ps from the mean, so the reference register's arrival
is not yet a safe stand-in for every port. ``ahb_clk`` port registers lie
within 4.0 ps of their mean.

3.3 Scan shift
--------------

In scan shift mode both clocks run at 10 ns (100 MHz) from one tester edge
and are timed as one synchronous pair with no exception between them
(``constraints/edec_shift.sdc``). Every port but the two resets, which are
held high, takes a 4.0 ns budget against its clock's mean arrival in that
mode, ``scan_in[0]`` against ``ahb_clk``'s and the other seven scan inputs
against ``core_clk``'s.


4 Resets
========

4.1 Reset pins
--------------

``core_rst_n`` enters at x = 192.972 um and ``ahb_rst_n`` at x = 196.140 um
on the south edge (run full-17). Both are active low, assert asynchronously
and are released through a two-flop reset synchronizer in their own domain.
In functional mode their release is bounded by one core period (1.25 ns)
from the pin, with no hold check. The top must release them clear of the
clock edge, as the interface specification, section 10.4, requires.

4.2 What each reset does alone
------------------------------

The effects of each reset, its release and its minimum length are specified
in the Merula-EDEC interface specification, section 10. They are summarized
for the chip top in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Effect alone
   * - ``core_rst_n``
     - 16 ``ahb_clk`` cycles (32 ns)
     - Every core register is reset and every thread stopped. The ready and
       valid outputs of the core ports go low and no transfer is taken.
       Results, save beats and a save or restore in progress are dropped.
       The SRAM contents are kept but no longer describe a tile. The AHB
       side answers its own registers with OKAY and core-side registers with
       ERROR until ``STATUS`` bit 0 clears.
   * - ``ahb_rst_n``
     - 16 ``ahb_clk`` cycles (32 ns)
     - Every AHB register is reset. ``ahb_hreadyout`` is high with OKAY from
       the first ``ahb_clk`` edge. A core-side write in progress is made
       whole or not at all. Decoding, tile data, save and restore continue.

The minimum counts the clock gate's latch, the synchronizers of the
core-in-reset flag and of the handshakes, and a margin, in cycles of the
slower functional clock. In scan shift mode both resets are held high. After
``core_rst_n``, every thread starts again with a context command that
carries restart and restore.


5 Power
=======

5.1 Supply grid
---------------

The grid runs from M1 and M2 rails through M5, M6 and M7 straps to M8 and
M9 straps, and the banks' M4 supply bars are reached by the core's M5 straps
(Merula-EDEC floorplan note, section 6). The M9 straps are the supply pins of
section 2.3. The chip top lands its bumps or its own grid on them.

5.2 Bumps
---------

The sign-off's static drop analysis assumes a bump of each rail every 50 um
in both directions over the core (estimate). The rows of bumps are at
y = 27.160 um and then every 50 um, six rows. The ``VDD`` bumps start at
x = 14.660 um and the ``VSS`` bumps at x = 39.660 um, so the rails are offset
by half a pitch (25 um) in x, with eight ``VDD`` and seven ``VSS`` bumps a
row. Each bump feeds the M9 strap of its rail nearest to it, which gives 48
``VDD`` and 42 ``VSS`` feed points. The sign-off run of full-17 was made
with the ``VSS`` bumps at x = 27.160 um, an offset of 12.5 um, which the
script gave until commit daf2ab1. The
points are written by ``scripts/power_sources.tcl`` into
``signoff/edec_power.toml``, and the analysis feeds the grid at these points
only. A top with a coarser bump pitch or fewer bumps over the block has to
repeat the analysis.

5.3 Static IR drop
------------------

The block's share of the static IR drop is 3% of the supply on each rail,
from the bump to the cell (Merula-EDEC specification, section 8.4). The
chip's drop to the bumps adds to it and is the top's to hold. The analysis
runs at TT and 0.7 V on the power of the sustained workload, with every SRAM
at its Liberty power plus 4 mW (estimate). The sign-off run of full-17
measured the figures in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``VDD``
     - ``VSS``
     - Limit
   * - Worst static drop
     - 2.66% (18.6 mV)
     - 2.46% (17.2 mV)
     - 3%
   * - Place of the worst drop (um)
     - 86.238, 257.310
     - 86.238, 257.040
     -

The block's power on the workload is 157.8 mW, of which the fourteen SRAMs
take 92.5 mW. That is 36.5 mW from their Liberty model (2.5 to 2.9 mW each)
and 56 mW of the 4 mW added to each (estimate). Power and drop are therefore
estimates, since the SRAM's power comes from an abstract model.


6 M7 tracks of the chip top
===========================

6.1 Owned tracks
----------------

M7 runs vertically on a pitch of 0.064 um, with its first track at
x = 0.016 um from the die's west edge. Counting tracks from that first one,
the chip top owns tracks 0 to 7 of every 24, across the whole die from the
south edge to the north edge (``flow/settings.tcl``). A group of eight owned
tracks is therefore 0.512 um wide and repeats every 1.536 um. Group k runs
from x = 1.536 k - 0.016 um to x = 1.536 k + 0.496 um (half a pitch beyond
its outer tracks, clipped at the die edge). The die has 6,007 M7 tracks in
251 groups, the last one cut to seven tracks, so the top owns 2,007 tracks
(check-floorplan and check-layout on full-17).

The block keeps all its metal off these tracks. Its signal routes are held
off by routing blockages, and check-layout on full-17 found none of its
13,503 M7 signal shapes on an owned track. Its M7 supply straps are 0.544 um
wide and centred on track 15 of every fourth group, ``VSS`` and ``VDD`` in
turn, so each rail repeats every 12.288 um (first ``VSS`` strap at
x = 13.264 um and first ``VDD`` strap at x = 19.408 um in full-17). A strap
covers tracks 11 to 19 and stays inside the block's tracks 8 to 23.

6.2 What a crossing bus may use
-------------------------------

A bus of the chip top may cross the block north to south on the owned
tracks, up to 2,007 wires. Its wires have to be of minimum width (0.032 um)
and on the track grid, because the block may route on tracks 8 and 23
beside every group at the minimum spacing. The top has no other layer over
the block, since M6 and M8 belong to the block, so a bus keeps to M7 from
edge to edge and connects to nothing of the block. The block does not
reserve M8 or M9 for the top. M8 carries horizontal supply straps 1.6 um
wide on a 21.6 um pitch, and M9 the supply pins.


7 Test
======

7.1 Chains
----------

Full scan uses eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
The chains are planned after floorplan (``flow/scan.tcl``), stitched by
placement (``flow/scan_stitch.tcl``) and restitched by clock-tree leaf after
the tree (``flow/scan_reorder.tcl``). Their lengths, traced on the routed
netlist of full-17 by ``make scan-shift``, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 20 24

   * - Chain
     - Flops
     - ``ahb_clk`` flops
     - ``core_clk`` flops
     - Lockup latches
   * - 0
     - 3,059
     - 103
     - 2,956
     - 1
   * - 1 to 6
     - 3,059 each
     - 0
     - 3,059
     - 0
   * - 7
     - 3,058
     - 0
     - 3,058
     - 0

The 24,471 scan flops are the ``SDFH`` cells that replace every flop of the
netlist. The shift simulation of full-17 shifted two patterns through every
chain at 10 ns and compared 6,183 bits of chains 0 to 6 and 6,184 of chain 7
with no mismatch.

Every ``SDFH`` flop has only an inverting output, so a chain inverts its
data once per flop. Chains 0 to 6 therefore deliver their data inverted and
chain 7 delivers it true.

7.2 Lockup latch
----------------

Chain 0 holds the ``ahb_clk`` flops first and the ``core_clk`` flops after
them. Between the two groups stands ``scan_lockup_0``, a ``DLLx1`` latch
clocked by ``ahb_clk`` and open while it is low. It holds the last AHB flop's
bit through the high phase, so the first core flop takes the right bit
whichever tree arrives first, within half a shift period. No chain ends on
the first stage of a synchronizer.

7.3 Test ports and modes
------------------------

The test ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Dir
     - Function
   * - ``scan_mode``
     - in
     - High in test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - High in shift. Selects the scan input of every flop and opens every
       clock gate.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - Chain outputs

The block has the two modes given in the following table, each with its own
constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional (``edec_func.sdc``)
     - 0
     - 0
     - ``core_clk`` 1.25 ns, ``ahb_clk`` 2.0 ns, asynchronous
   * - Scan shift (``edec_shift.sdc``)
     - 1
     - 1
     - Both 10 ns, one synchronous pair

Capture, with ``scan_mode`` high and ``scan_en`` low, has no constraints of
its own and was not timed. The tester holds both resets inactive through
shift.


8 SRAM views and their limits
=============================

The fourteen banks are ``fakeram7_256x256`` macros of the ASAP7 kit, 33.25 x
84 um. Their views limit what sign-off can say about the block, as follows.

* Timing. The SRAM has only a typical Liberty view. Both SDC files give its
  cells a derate of 0.90 early and 1.10 late, twice the 5% of the other
  cells, and the same view serves the SS and FF corners. Every path into or
  out of a bank, and the hold that the SRAM clock lead guards, is therefore
  an estimate.
* Layout. The macro has a LEF abstract with pins on M4 and obstructions on
  M1 to M4, and no layout. The GDS merge leaves it empty, so DRC sees no
  shape inside it and LVS treats it as a black box taken as its LEF pins.
  The kit has no LVS deck, so sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no device.
* Power. Its power is its Liberty model's plus the 4 mW a bank added by the
  sign-off configuration (section 5.3).


9 Figures that rest on an estimate
==================================

The figures of these notes that rest on an estimate are given in the
following table with what they rest on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Rests on
   * - Static IR drop, ``VDD`` and ``VSS``
     - 2.66%, 2.46%
     - 4 mW a bank added to the SRAM's Liberty power, and bumps at an
       assumed 50 um pitch
   * - Block power on the workload
     - 157.8 mW
     - 4 mW a bank added to the SRAM's Liberty power
   * - SRAM power
     - 92.5 mW
     - SRAM Liberty power (an abstract model) and the 4 mW a bank
   * - Bump pitch and feed points
     - 50 um, 48 points a rail
     - Assumption of the block, not a chip bump map
   * - Setup and hold of paths through a bank, at every corner
     - run full-17
     - Typical-only SRAM timing with a 10% derate
   * - SRAM clock lead at FF
     - 55.2 to 80.4 ps
     - The lead is measured, but the 50 ps that it must cover is the
       typical view's hold requirement
   * - DRC and LVS inside the banks
     - not checked
     - No SRAM layout, black box
