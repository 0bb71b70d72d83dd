================================
Merula-EDEC floorplan note
================================

The block ``edec`` places its fourteen SRAM banks in two rows along the north
and south core edges and keeps the band between them for the crossbar, the
lanes and the port logic. Column station c serves the banks of facing pair c
in both rows, so each station's registers can stand between its banks. The
parser ports enter the band from the east, tile data and save/restore from
the west, and AHB-Lite, test, clocks and resets from the south.

This note gives the sizes and margins of that floorplan, how each is derived,
and the run that measured it. Run full-17 (commit 2eba71c) is the routed
design. Its outline is the one frozen from run full-14b at RTL freeze. The
scripts are ``flow/floorplan.tcl``, ``flow/pins.tcl``,
``flow/power_grid.tcl`` and ``flow/clock_tree.tcl``, with their values in
``flow/settings.tcl``. The plan behind them is the Merula-EDEC
specification, section 8.

.. figure:: edec_placed.png
   :width: 90%

   Placed ``edec`` of run full-14b (``doc/edec_placed.png``, made by ``make
   layout-image``). Banks dark grey, pin channels beige, lane 0 red, lane 1
   orange, column stations blue, return stations cyan, arbiter purple,
   save/restore engine green, tile-data input yellow-green, AHB-Lite
   registers magenta, other cells light grey. North is up. Full-14b was
   placed timing-driven, and runs from full-14c on are placed
   routability-driven, so the picture shows the floorplan and not the
   placement of full-17.


1 Outline
=========

The core is sized for 48% utilization, counted as standard-cell and SRAM
area over the core, at an aspect of 1.2 to 1. The floorplan script computes
it from the synthesized netlist, rounds the height up to whole rows and the
width up to whole sites, and the result of run full-14b is frozen in the
settings. The derivation is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Item
     - Value
     - Source
   * - SRAM area, 14 x 33.25 x 84 um
     - 39,102 um2
     - LEF of ``fakeram7_256x256``
   * - Cell and SRAM area of the frozen netlist
     - 57,744 um2
     - floorplan of full-14b
   * - Core area at 48%
     - 120,300 um2
     -
   * - Height, sqrt(120,300 / 1.2) rounded up to rows of 0.270 um
     - 316.710 um (1,173 rows)
     -
   * - Width, 1.2 x 316.710 rounded up to sites of 0.054 um
     - 380.106 um (7,039 sites)
     -
   * - Core area
     - 120,383 um2
     - sign-off of full-17
   * - Utilization
     - 48.0%
     - floorplan of full-14b
   * - Margin on each side, 8 rows
     - 2.160 um
     - ``core_margin``
   * - Die
     - 384.426 x 321.030 um
     - sign-off of full-17

The netlist of full-17 comes from the synthesis of commit d83351b, which maps
the RTL's arrays to flops before its generic passes. Its cells and SRAMs take
57,552 um2, which is 47.8% of the frozen core (floorplan of full-17). The
outline stayed frozen, and the check of the floorplan accepts 1% either side
of 48%.


2 Bank rows
===========

2.1 Facing pairs
----------------

The banks are found by query on their master and taken in dictionary order
of their names. With B = ceil(14 / 4) = 4, station c takes banks 4c to
4c + 3, and station 3 takes banks 12 and 13. The first half of a station's
banks stands in the north row and the rest in the south row. Each row
therefore holds three facing pairs and one single bank at its east end.

The left bank of a pair is mirrored, so that both banks present their pin
edges to a pin channel of 16 um between them. The north row is flipped about
x as well, so that both rows present the same pin order to the middle band.
A single bank is placed as a left bank with its channel to its east. The
place of every bank in full-17 is given in the following table, with x the
west edge of the bank.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 20 20

   * - Bank
     - Station
     - Row
     - x (um)
     - Orientation
     - Pin edge
   * - 0
     - 0
     - North
     - 2.160
     - R180
     - East
   * - 1
     - 0
     - North
     - 51.410
     - MX
     - West
   * - 2
     - 0
     - South
     - 2.160
     - MY
     - East
   * - 3
     - 0
     - South
     - 51.410
     - R0
     - West
   * - 4
     - 1
     - North
     - 112.445
     - R180
     - East
   * - 5
     - 1
     - North
     - 161.695
     - MX
     - West
   * - 6
     - 1
     - South
     - 112.445
     - MY
     - East
   * - 7
     - 1
     - South
     - 161.695
     - R0
     - West
   * - 8
     - 2
     - North
     - 222.731
     - R180
     - East
   * - 9
     - 2
     - North
     - 271.981
     - MX
     - West
   * - 10
     - 2
     - South
     - 222.731
     - MY
     - East
   * - 11
     - 2
     - South
     - 271.981
     - R0
     - West
   * - 12
     - 3
     - North
     - 333.016
     - R180
     - East
   * - 13
     - 3
     - South
     - 333.016
     - MY
     - East

The south row stands at y = 2.160 um. The north row stands at
y = 234.840 um, 0.030 um below the core's north edge. Flipping it put the
pins of its seven banks 30 nm off the M4 tracks, where the router found no
access, so the floorplan moves each bank inward onto the nearest track
(log of the floorplan of full-17).

2.2 Widths and gaps
-------------------

A pair takes 2 x 33.25 + 16 = 82.5 um and the single bank with its channel
33.25 + 16 = 49.25 um, so a row of three pairs and a single takes 296.75 um.
The remaining 83.356 um of the 380.106 um core is shared out as three equal
gaps of 27.785 um between the four units. Every gap is wider than 14 um, so
the 14-bank floorplan has no narrow-gap keep-out. A gap narrower than that
would get a hard blockage, and rows left narrower than 12 um (14 um less a
halo of 1 um on each side) are dropped by the tap insertion.

At 15 and 16 banks each station still takes four banks, and a row of four
pairs takes 4 x 82.5 = 330 um. From 17 banks on, B is 5, so each of the
first three stations puts a pair and a single in the north row. That row
then needs 444.5 um at 17 banks and 477.75 um at 18, wider than the core,
and the script stops with an error. The script therefore places 14 to 16
banks.

2.3 Middle band
---------------

The middle band lies between the top of the south row (y = 86.160 um) and
the bottom of the north row (y = 234.840 um), 148.68 um tall and 380.106 um
wide. It carries three reader buses and five writer buses of 256 bits from
west to east, 2,048 wires. The horizontal tracks across its height are
3,097 on M4 (pitch 0.048 um) and 2,323 on M6 (pitch 0.064 um). The M6 supply
straps take about 12 of every 84 M6 tracks, which leaves about 5,100 M4 and
M6 tracks for the buses. That is the band as a whole. At the column
stations the read-data select's inputs and outputs meet within a few tens of
microns, and there the demand is far higher (runs/passes.rst, section 2.4).

2.4 Pin channels
----------------

Each bank has 523 signal pins on M4 along its 84 um pin edge, so a pair
brings 1,046 pins to its channel. The banks obstruct M1 to M4 only. A wire
leaves its pin on M4 into the channel and turns up into M5 or M7 to run north
or south, in the channel or over the banks. A channel of 16 um holds 333 M5
tracks and 250 M7 tracks, of which the chip top owns one third, so about 500
vertical tracks. About half of a pair's wires therefore turn up inside the
channel, and the rest over the banks' pin edges. The 16 um is the plan's
value. In full-17 the router's markers lay in the middle band and not in the
channels (runs/signoff-run.rst, section 5.4).

The channels keep rows for the station drivers and hold buffers, under a
soft blockage that allows at most 40% cell density, so that the SRAM wires
can still turn up out of them.


3 Pins
======

The port groups, their edges, layers and counts, and their windows are given
in the Merula-EDEC integration notes, section 2. The windows follow the data
flow of the floorplan, as follows.

* The parser ports on the east edge and the tile-data and save/restore
  ports on the west edge lie inside the middle band, 2 um from each bank
  row, from y = 88.160 to 232.870 um. Their pins land next to the lanes and
  the port logic, and no port wire crosses a bank.
* On the south edge the clocks and resets lie within 4 um of the die's
  centre line, so that both trees start at the centre. The AHB-Lite pins lie
  west of them and the test pins east of them. Their M5 wires cross the
  south bank row over the banks, whose obstructions stop at M4.

The order inside a window is chosen by ``place_pins`` after a first pass of
global placement without the pins, so that each pin lands next to the logic
that it serves. It is not fixed by name and can change with the placement.


4 Stations, lanes and port logic
================================

4.1 Column stations
-------------------

A column station holds the bank request, enable and write-data registers of
its banks, the write select among five writers and the read select for three
readers. It is meant to stand in the middle band between its north and south
banks, so that no bank is more than one bank height from its registers. The
banks of each station and the x range of its pairs are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Station
     - Banks
     - x range of its banks (um)
   * - 0
     - 0, 1 (north), 2, 3 (south)
     - 2.160 to 84.660
   * - 1
     - 4, 5 (north), 6, 7 (south)
     - 112.445 to 194.945
   * - 2
     - 8, 9 (north), 10, 11 (south)
     - 222.731 to 305.231
   * - 3
     - 12 (north), 13 (south)
     - 333.016 to 366.266

The scripts fix the banks but not the stations. The stations, the return
stations and the lanes are placed by the global placer, led only by their
connections. Where their registers stand in full-17 is given in section 4.3.

4.2 Return stations and lanes
-----------------------------

Return station r registers the OR of the four stations' read data for reader
r (0 for lane 0, 1 for lane 1, 2 for the save/restore engine). It is meant to
stand between the stations and its reader. The lanes and their bit FIFOs are
meant for the east end of the band beside the parser ports, the tile-data
input and the save/restore engine for its west end beside their ports, the
arbiter for its centre, and the AHB-Lite registers for the south edge.

The core reset synchronizer, its scan bypass and its first buffer are held
at the centre of the core through global placement
(``flow/global_place.tcl``), so that the reset tree grows from the middle.

4.3 Placement of full-17
------------------------

The registers of each unit in the final DEF of full-17 were counted by a
short script outside the repository, which reads the units from the first
level of the instance names. Their centre and the x and y range of their
middle 80% are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Unit
     - Registers
     - Centre x, y (um)
     - x range (um)
     - y range (um)
   * - Column station 0
     - 1,857
     - 93.4, 178.8
     - 39.7 to 186.0
     - 76.1 to 264.3
   * - Column station 1
     - 1,857
     - 181.6, 171.0
     - 147.5 to 217.7
     - 71.3 to 258.7
   * - Column station 2
     - 1,857
     - 239.9, 176.9
     - 188.5 to 274.4
     - 80.5 to 249.5
   * - Column station 3
     - 1,313
     - 249.6, 182.2
     - 175.1 to 351.2
     - 72.6 to 248.9
   * - Return station 0
     - 256
     - 244.3, 194.8
     - 195.6 to 329.4
     - 173.3 to 215.2
   * - Return station 1
     - 256
     - 160.4, 178.0
     - 131.8 to 217.4
     - 164.4 to 197.9
   * - Return station 2
     - 257
     - 113.7, 244.6
     - 81.0 to 152.2
     - 219.8 to 283.2
   * - Lane 0
     - 5,792
     - 310.1, 165.0
     - 271.8 to 363.6
     - 120.7 to 203.8
   * - Lane 1
     - 5,828
     - 186.4, 125.0
     - 95.3 to 323.3
     - 93.4 to 160.1
   * - Arbiter
     - 14
     - 292.9, 121.1
     - 289.8 to 297.5
     - 117.7 to 125.3
   * - Save/restore engine
     - 2,280
     - 139.0, 197.4
     - 75.4 to 222.0
     - 96.9 to 276.5
   * - Tile-data input
     - 2,341
     - 17.4, 174.3
     - 4.2 to 30.6
     - 127.4 to 217.6
   * - AHB-Lite registers
     - 638
     - 211.6, 33.4
     - 198.4 to 220.0
     - 8.4 to 60.5

The tile-data input stands at the west edge and the AHB-Lite registers at
the south edge, in the gap between banks 7 and 10. The other units follow
the plan less closely. Station 3's registers centre at x = 249.6 um, 84 um
west of its banks, lane 1 spreads over most of the band's width, and the
arbiter stands east of the centre. The router's hot spot of full-17
(x = 175 to 270 um, y = 95 to 225 um) lies where stations 1, 2 and 3,
lane 1, return stations 0 and 1 and the save/restore engine overlap.


5 Routing and the M7 reservation
================================

Signals are routed on M2 to M7. The global router keeps 25% of M2 and M3,
15% of M4 and 10% of M5 to M7 for the detailed router, since M5 to M7 carry
no cell pins.

The chip top owns tracks 0 to 7 of every 24 M7 tracks, counted from the
first track of the die. Each group is an M7 routing blockage from half a
pitch before its first track to half a pitch after its last, 0.512 um wide,
over the whole height of the die. The floorplan of full-17 made 251 groups,
which own 2,007 of the die's 6,007 M7 tracks. The reservation leaves the
block two thirds of M7 and is kept in the database, so every later stage
routes around it. The abstract deletes it again so that the chip top sees
the tracks open. The tracks, what a crossing bus may use and the check on
the routed layout are given in the Merula-EDEC integration notes, section 6.


6 Power grid
============

6.1 Straps
----------

The grid has the layers given in the following table, from
``flow/settings.tcl`` and ``flow/power_grid.tcl``, with the first strap
centres of full-17. Pitch is that of one rail. On M5 and M6 the other
rail's strap stands beside it, 0.192 and 0.384 um away centre to centre, and
on M7 to M9 half a pitch away.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Place
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.540
     - On the row boundaries, following the cell rails
   * - M5
     - Vertical
     - 0.120
     - 5.400
     - ``VSS`` first at x = 2.460 um
   * - M6
     - Horizontal
     - 0.288
     - 5.400
     - ``VSS`` first at y = 2.673 um
   * - M7
     - Vertical
     - 0.544
     - 12.288
     - On track 15 of every fourth group of 24, ``VSS`` first at
       x = 13.264 um
   * - M8
     - Horizontal
     - 1.600
     - 21.600
     - ``VSS`` first at y = 4.160 um
   * - M9
     - Vertical
     - 1.600
     - 24.576
     - ``VSS`` first at x = 4.160 um, the supply pins

The M7 pitch is 8 x 24 x 0.064 = 12.288 um, so that every strap lies on the
same track of its group and 6.144 um from the other rail's. Centred on track
15 and 0.544 um wide, a strap covers tracks 11 to 19 and keeps off the
chip top's tracks 0 to 7. The vias from M6 to M7 and from M8 to M9 are spread
to a cut pitch of 0.078 and 0.114 um, because the default via arrays break
the kit's cut spacing rules there. The rails reach the M5 straps through
M2 to M5 vias, with no strap on M3 or M4. Each bank's M4 supply bars are
reached by the core's M5 straps above the bank, through a bank grid with a
halo of 1 um.

6.2 Feed
--------

The grid is fed only through the M9 straps. The static drop analysis assumes
a bump of each rail every 50 um over the core (estimate), feeding the
nearest M9 strap of its rail, 48 points a rail, and carries every SRAM at
its Liberty power plus 4 mW (estimate). The bump places and the measured
drop are given in the Merula-EDEC integration notes, section 5.


7 Clock structure
=================

7.1 Register tree
-----------------

``core_clk`` has one tree, built from the pin at the centre of the south
edge with ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers, a ``BUFx16f`` root,
sink clusters of up to 30 within 50 um, and wire estimates on M5. The clock
gates of the threads get a subtree of their own from the builder, which can
reach the gated registers earlier than the free ones. Buffers are added
ahead of that subtree's root until the mean arrivals of the two kinds match
within half a buffer at the slow corner. In full-17 the two means were
508.9 and 509.3 ps before any buffer, so none was added.

The routed tree of full-17 has 1,416 buffers and 75 clock gates and reaches
24,384 clock pins at 6 to 15 levels (check-clock-tree). Its insertion delay
and skew miss their targets, as the Merula-EDEC integration notes, section
3.1, and runs/routing.rst, section 2.7, record.

7.2 SRAM clock lead
-------------------

The SRAM's 50 ps hold requirement is met by clocking each bank ahead of its
station's registers. The bank clock pins are taken off the tree before it is
built. Each is then driven by its own ``BUFx4`` 2 um from the pin. The
buffer is fed from the nearest free net of the register tree whose arrival
at the fast corner leaves a lead of at least 55 ps, which is 5 ps of margin
on the specification's 50 ps. A feed more than 60 um from the buffer drives
a ``BUFx12`` relay placed half way, so that no clock wire runs much further
than 90 um from one driver. A bank short of its lead after a round asks for
an earlier feed by the amount it missed. The lead is left out of the skew
figure, which counts flop-to-flop paths.

Up to commit 0e092a5 the buffer climbed the branch of the station's
registers instead. On full-22 that left bank 12's buffer at the end of a
161 um wire, with 389.1 ps of slew at its input on the global route
estimate against 320 ps (runs/routing-closure.rst, section 9).

The leads of full-17, with the climbing feed, and of full-23's tree are
given in the following table, from the clock tree stage's estimate and from
the routed and extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Full-17, clock tree stage
     - Full-17, routed (check-clock-tree)
     - Full-23, clock tree stage
   * - Lead at FF, least to most
     - 57.1 to 92.8 ps
     - 55.2 to 80.4 ps
     - 55.3 to 85.7 ps
   * - Lead at SS, least to most
     - 95.3 to 152.1 ps
     - 88.7 to 135.5 ps
     - 82.1 to 134.5 ps
   * - Feed
     - 4 levels above the station leaf (banks 1 and 2 at 5)
     -
     - 5.7 to 177.7 um away, 10 banks through a relay

7.3 Core reset synchronizer clock
---------------------------------

The synchronized core reset crosses the whole core in one cycle and then
enters logic of up to ten levels. The two synchronizer flops are clocked
through their own ``BUFx4`` from higher up the register tree, which climbs
until they are clocked at least 300 ps ahead of the register mean at the
slow corner. In full-17 the buffer took level 8 and clocked them at
211.7 ps against a mean of 529.9 ps (clock tree stage). Hold repair covers
the short reset paths that the early launch creates.

7.4 AHB clock
-------------

``ahb_clk`` clocks 103 flops, those of the AHB-Lite slave and of the AHB-side
synchronizers at the south edge beside its pin, and the lockup latch of
chain 0. Its mean arrival is given in the Merula-EDEC integration notes,
section 3.2.


8 Cut demand and unit placement
===============================

8.1 Demand at each cut
----------------------

The crossbar's 256-bit buses are cut by every vertical line through the
middle band. Only M2, M4 and M6 cross such a line. Inside the band's
148.7 um they hold 3,311, 3,098 and 1,997 free tracks (after the M2 rails
and the M6 straps), 8,406 in all, of which the global router of full-17
offered 6,677. ``flow/cut_demand.py`` (``make cut-demand``) counts the
nets whose pins lie on both sides of a cut, by unit pair, with each
numbered cell given the unit of most of its neighbours. The cuts of run
full-17 near the hot spot are given in the following table, from the
routed database.

.. list-table::
   :header-rows: 1

   * - Cut (um)
     - Bank to station
     - Writer to station
     - Station internal
     - Lane internal
     - All nets
     - Routed wires, M2 / M4 / M6
   * - 112.4, pair edge
     - 0
     - 284
     - 1,261
     - 2,163
     - 4,367
     - 1,509 / 2,065 / 1,073
   * - 160.0
     - 666
     - 583
     - 1,868
     - 1,620
     - 5,142
     - 1,572 / 2,175 / 1,389
   * - 194.9, pair edge
     - 252
     - 615
     - 1,738
     - 1,560
     - 5,052
     - 1,502 / 2,425 / 1,540
   * - 222.7, pair edge
     - 494
     - 630
     - 1,361
     - 1,751
     - 5,883
     - 1,718 / 2,460 / 1,639
   * - 264.0, channel centre
     - 1,136
     - 609
     - 1,127
     - 1,230
     - 4,977
     - 1,503 / 1,971 / 1,055
   * - 305.2, pair edge
     - 513
     - 17
     - 492
     - 2,123
     - 3,481
     - 1,301 / 1,653 / 462

At the pair edge x = 222.7 um the router used 79% of the free M4 tracks and
82% of the free M6 tracks, and left its markers there. The global router
had offered 85% and 88% of them and so showed no overflow.

8.2 The crossbar's own demand
-----------------------------

Every writer's 256-bit row and every requester's address reach all four
stations, and each reader's row has sources in all four columns, so every
boundary between columns carries them whatever the placement. The bound
for each boundary is given in the following table, counted from the RTL
with every unit at its designed place.

.. list-table::
   :header-rows: 1

   * - Bus
     - Boundary 0|1
     - Boundary 1|2
     - Boundary 2|3
   * - Write data, 5 writers x 256
     - 1,280
     - 1,280
     - 1,280
   * - Request address, 8 x 8
     - 64
     - 64
     - 64
   * - Read data, return stations as in the RTL at their best places
     - 1,024
     - 1,536
     - 1,280
   * - Selects, requests, grants and ages
     - 30
     - 38
     - 22
   * - Total
     - 2,398
     - 2,918
     - 2,646

The largest bound, 2,918 wires, is 44% of the global router's offer and 57%
of the free M4 and M6 tracks, so the crossbar's structure does not exceed
the band at any cut and is kept. Run full-17 carried about twice the bound
across x = 160 to 240 um, because the lanes, the stations' select logic and
the save/restore engine were spread over most of the band. In full-17 the
lanes' cells spanned x = 95 to 358 um and 60 to 306 um (10% to 90% of each
lane's cells), and the save/restore engine stood at x = 159 um, 157 um from
its ports.

8.3 Unit placement
------------------

The units were given designed places by fences during global placement:
the lanes east of column 0 (side by side, or sharing one fence), the
tile-data input stage and the save/restore engine west of it, and the
stations drawn to their banks by their connections. Each placement was
routed globally without the clock and scan enable nets at the layer
adjustments of ``flow/settings.tcl`` (50% of M2, 65% of M3, 70% of M4 and
75% of M5 to M7 offered). The total overflow after two of the router's
extra iterations is given in the following table (runs of
runs/routing-closure.rst).

.. list-table::
   :header-rows: 1

   * - Placement of full-17's netlist
     - Overflow (gcell edges)
     - Overflow in the band
   * - Free, density 0.40, as full-17
     - 35,402
     - 7,243 markers
   * - Free, with port and SRAM output buffers
     - 44,001
     - 7,388 markers
   * - Free, buffers and one site of padding
     - 44,080
     - 7,416 markers
   * - Free, buffers, density 0.35
     - 53,551
     - 8,052 markers
   * - Free, buffers, inflation from global route
     - 44,854
     - 709 markers, 10,068 over the bank rows
   * - Save/restore engine and tile-data input fenced west
     - 106,095
     - 8,399 markers
   * - Lanes fenced side by side, density 0.60
     - 222,471
     - 13,307 markers

Every fence made the global route worse. A fenced unit is packed to the
placer's density, and the wire demand inside it then exceeds what the band
offers, while the free placement spreads the same demand over the band,
the channels and the gaps between the pairs. The units therefore stay
free, and the crossbar's structure stays as it is (section 8.2). The
stations, lanes and engine of the free placement are found where section 4.3
gives them.
