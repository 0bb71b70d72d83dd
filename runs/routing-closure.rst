==============================================
Run record: placement from the data flow
==============================================

1 Runs
======

Run full-17 left 1,082 router markers in the middle band, almost all at
x = 175 to 270 um and y = 95 to 225 um, although its global route showed no
overflow. The runs of this record looked for the cause with numbers,
placed the units at designed places, tightened the global route into a
gate for the detailed router, calibrated the global route estimate against
extraction, and reworked the repair after routing. Every run started from
full-17's databases (synthesized netlist and floorplan of commit 2eba71c,
whose synthesis and floorplan are unchanged since), with the scripts of
the commit given in section 4.

The runs are given in the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - What it ran
     - Section
   * - cut-17
     - ``make cut-demand`` on full-17's ``5_1_grt.odb`` and ``5_2_route.odb``
     - 2.1
   * - path-17
     - ``make path-classes`` on full-17 with the sign-off extraction and
       with the global route estimate
     - 2.5
   * - place-r2
     - global placement with the units started at their places, no fences
     - 2.2
   * - place-r3
     - lanes fenced in the band east of column 1, the bit FIFOs with the
       tile-data input, then detailed placement with port and SRAM output
       buffers
     - 2.3, 3
   * - place-r4, place-r5
     - the same with the bit FIFOs in the lanes' fences
     - 2.3
   * - place-r6
     - lanes fenced side by side east of column 0, density 0.60
     - 3
   * - place-e1 to place-e6
     - the free placement with buffers, and the variants of section 3
     - 3
   * - cong-base, cong-base2, cong-e2, cong-r3, cong-r6
     - ``flow/congestion.tcl`` at the new layer adjustments on placed
       databases
     - 2.4, 3
   * - eco-17c
     - threshold voltage, sizing and hold repair on full-17's routed
       database, then the detailed router over the kept wires
     - 2.6
   * - eco-17d
     - threshold voltage swaps alone on full-17's routed database
     - 2.6

2 Cause and fix
===============

2.1 The hot spot
----------------

Run cut-17 counted the nets across vertical cuts of the middle band of
full-17 by unit pair, against the free tracks of M2, M4 and M6 (8,406 in the
band's 148.7 um). Near the hot spot about 5,000 to 6,000 nets cross each
cut, where the crossbar's own buses need at most 2,918 at any placement
(Merula-EDEC floorplan note, section 8). At the pair edge x = 222.7 um the
router used 2,460 of the 3,098 M4 tracks and 1,639 of the 1,997 free M6
tracks, and left its markers there, while the global router had offered
2,576 and 1,748. Lane-internal nets (1,751), station-internal nets (1,361)
and the stations' write select (1,344) carried most of the cut. The lanes'
cells spanned 263 and 246 um of the band's width, and the save/restore
engine stood 157 um from its ports.

::

    Cut             x (um)   B-S  W-S  S-R  R-L  Arb   S-S   L-L   W-W   Oth  Nets
    pair edge        222.7   494  630   53    4    5  1361  1751  1344   241  5883

So the crossbar's structure is kept, and the units are placed.

2.2 Fences
----------

The placer's own region support was tried first. It takes a region's
bounding box, so a station's two pin channels and strips became one box
over the whole column, and it counts every placement blockage of the core
(the pin channels' partial blockages, 6,490 um2) against each region, so a
lane's fence read 104% full.

::

    [INFO GPL-0015] Region area:                 15701.192 um^2
    [INFO GPL-0017] Fixed instances area:         6491.366 um^2
    [INFO GPL-0018] Movable instances area:       9585.112 um^2
    [ERROR GPL-0301] Utilization 104.075 % exceeds 100%.

Run place-r2 started each unit's cells at its place without fences and
skipped the initial placement. The units gathered in the centre again and
mixed. The flow now fences single rectangles, lifts the channels' partial
blockages while the fences stand, and removes the fences before an
incremental pass with the blockages back (``flow/regions.tcl``). Numbered
cells take the unit of most of their neighbours (``flow/units.tcl``).

2.3 Bit FIFOs and divergence
----------------------------

In run place-r3 the worst placed path before repair ran from a lane's
consumed bit count into the ring registers of its thread's bit FIFO, which
sat in the tile-data input's fence 250 um away (-322.1 ps). A FIFO's pop
follows its lane in the same cycle, so each thread's FIFO now joins its
lane's fence. With them the lanes' fences were 50% full, and the fenced
routability pass inflated the cells by 36% and diverged in runs place-r4
and place-r5.

::

    [INFO GPL-1014] Final placement area: 30546.65 (+36.30%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The fenced pass now spreads by density alone, and routability inflation
runs once the fences are removed.

2.4 Global route as the gate
----------------------------

Full-17's global route offered 75% of M2 and M3, 85% of M4 and 90% of M5 to
M7, showed no overflow, and the router still failed where it used 79% of
M4 and 82% of M6. The global router now offers 50% of M2, 65% of M3, 70% of
M4 and 75% of M5 to M7 (``route_adjustments`` in ``flow/settings.tcl``), so
that a placement which routes globally without overflow at these values
can be routed in detail. The same adjustments are read by
``flow/congestion.tcl``, which routes the placed database globally without
the clock and scan enable nets. Its total overflow after two of the
router's extra iterations is the figure by which the placements of this
record are compared in section 3.

2.5 Estimate against extraction
-------------------------------

``make path-classes`` timed full-17's 200 worst setup endpoints with the
global route estimate of ``5_1_grt.odb`` and with the sign-off
extraction. Extraction took 111.0 ps of slack on average (deviation
21.1 ps), and 20.5 ps of hold slack on the 20 hold misses (at most
39.7 ps), so the repair at global route with 10 ps of setup margin left
setup at -119.4 ps after routing. A fit of the extracted nets gives the
extraction rules' resistance, and the platform's layer values overstate M2
resistance by 56% and understate M3 to M7 capacitance by 5% to 34%. Those
values alone moved the estimate by 0.1 ps. With the extraction rules'
resistance and 1.25 times the fitted capacitance the estimate matched the
extracted mean (-0.2 ps, deviation 29.9 ps). The flow now sets these
values (``flow/open.tcl``) and repairs at global route with 30 ps of setup
and 35 ps of hold margin. This calibration comes from one run and is
checked again on the next routed run.

2.6 Repair after routing
------------------------

Eco-17b had saved the repaired database after ``extract_parasitics``,
which drops the router's patches, and the router over the kept wires
then found 2.1 million markers by a fifth of its first pass. Run eco-17c
extracted in a session of its own, repaired on the untouched routed
database (threshold voltages, then sizing and pin swaps, then hold) and
touched 493 nets. Its router kept the patches, but it still worked over
the whole block: 36.4 GB at a fifth of its first pass, and 7,367 markers at
30% after 18 minutes, beside other jobs that the machine could not hold.
It was stopped.

::

    Completing 20% with 3874 violations.
    elapsed time = 00:12:45, memory = 36443.69 (MB).
    Completing 30% with 7367 violations.

The kit's threshold voltages share each cell's layout apart from the
implant, so a swap needs no new route. Run eco-17d swapped threshold
voltages alone on full-17's routed database with its own extraction. It
made 1,793 swaps and left 67 endpoints failing. The stage stops if any
cell changed footprint, place or orientation. It is the stage between
routing and finish (``flow/eco.tcl``), and sizing and buffers stay with
the stages before routing. Hold was not repaired.

::

    eco: before repair
    worst slack max -119.4
    worst slack min -9.9
    tns max -46048.5
    eco: after repair
    worst slack max -77.2
    worst slack min -9.9
    tns max -570.9

2.7 Fences against the free placement
-------------------------------------

Every fenced placement routed globally worse than the free one (section 3).
The fences packed each unit to the placer's density, where the free
placement had spread the same wires over the band, the channels and the
gaps between the pairs, and the cut counts of section 2.1 fell less than
the local demand rose. GRT-based inflation (``-routability_use_grt``) and
a lower density did not help either. The fences were removed, and global
placement is back to two passes at density 0.40. Padding of one site on
each side of every cell cost nothing at global route and stays, for the
router's pin access, which global route does not model.

3 Results
=========

Each placement below was made from full-17's floorplan with the scripts
of its run and routed globally by ``flow/congestion.tcl`` at the new layer
adjustments, with two extra iterations of the router. Placed setup is at
SS with ideal clocks after the placement stage's repair (place-e2 ran
without that repair). The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Placed setup WNS / TNS (ps)
     - Overflow (gcell edges)
     - Band / channel markers
   * - full-17 (cong-base2)
     - free, density 0.40
     - -135.3 / -33,242.8
     - 35,402
     - 7,243 / 230
   * - place-e2 (cong-e2)
     - free, port and SRAM output buffers
     - not repaired
     - 44,001
     - 7,388 / 292
   * - place-e6
     - free, buffers, one site of padding
     - -134.8 / -32,138.0
     - 44,080
     - 7,416 / 268
   * - place-e5
     - free, buffers, density 0.35
     - -202.5 / -138,497.6
     - 53,551
     - 8,052 / 436
   * - place-e4
     - free, buffers, routability inflation from global route
     - -254.8 / -311,695.7
     - 44,854
     - 709 / 498
   * - place-e1
     - save/restore and tile-data input fenced west, buffers
     - -20.9 / -599.1
     - 106,095
     - 8,399 / 1,164
   * - place-r6
     - lanes fenced side by side, density 0.60, buffers
     - -109.0 / -145.5
     - 222,471
     - 13,307 / 1,041

With ten extra iterations, run cong-base ended full-17's placement at
10,979 and run cong-r3 ended place-r3's fenced placement at 68,038,
from M2 (20,935), M4 (17,379) and M6 (13,213).

::

    M2             1449331        793206           54.73%             8 /  1 / 20935
    M4             2000160       1120576           56.02%             7 /  1 / 17379
    M6             2006753        962184           47.95%             7 /  1 / 13213

Inflation from global route (place-e4) moved the band's overflow over the
bank rows (10,068 markers outside the band, channels and mouths) at the
same total, with 16% more wire demand and setup 120 ps worse. The fenced
placements met placed setup best (place-e1 at -20.9 ps), since
the lanes' loops and the save/restore engine's ports were short, but no
placement of this record reached a global route without overflow at the
new adjustments.

Place-e6's placement was also routed globally by the same probe at two
looser sets of adjustments, to see how far the placements stand from the
gate. The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Offered share of M2, M3, M4, M5 to M7
     - Overflow (gcell edges)
     - Band markers
   * - 75%, 75%, 85%, 90% (full-17's global route)
     - 360
     - 131
   * - 60%, 70%, 78%, 82%
     - 8,678
     - 3,271
   * - 50%, 65%, 70%, 75% (the flow's)
     - 44,080
     - 7,416

At full-17's adjustments the placement routes globally almost without
overflow, as full-17's did, and the detailed router then failed at 79% of
M4 and 82% of M6. Between that and the flow's gate lies a factor of about
120 in overflow, so the gate asks for a placement or a structure that
removes a large share of the band's wire demand, which nothing tried here
did.

4 Not checked
=============

No run of this record was routed in detail, so the new layer adjustments
are not yet shown to be the ones the router meets, and the padding's
effect on the router's pin access is not measured. The calibration of the
global route estimate (section 2.5) comes from full-17 alone.
The threshold voltage repair of section 2.6 ran on full-17 only, and its
extraction is the flow's, not sign-off's. Run full-18 (commit 7659dda)
rebuilds the block from a clean checkout with every change of this record
and is the first to check them after routing.

5 Run full-18
=============

Run full-18 runs ``make signoff FLOW_THREADS=8 ROUTE_THREADS=12`` in a clean
clone at commit 7659dda, with every change of this record. Its placement
equals place-e6 (setup -134.8 ps, TNS -32,138.0 ps at the same scripts).
After the clock tree stage setup read -27.7 ps (one endpoint) and hold
+7.4 ps, with the placement estimate. ``scripts/clock_pins.tcl`` on its
``4_cts.odb`` gave the figures in the following table, against the same
script on full-17's ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Figure, placement estimate
     - full-17
     - full-18
   * - Clock pin slew at TT, worst, pins over 60 ps
     - 108.9 ps, 16
     - 51.6 ps, 0
   * - Port registers outside 62.5 ps of the mean at SS, worst
     - 97, 76.8 ps
     - 112, 82.1 ps
   * - Insertion at SS
     - 198.4 to 571.5 ps
     - 206.9 to 596.6 ps

The leaf clusters of 20 within 30 um took the worst clock pin slew below
the limit on the estimate. The port registers outside the window are all
the save/restore engine's, at the north-west corner of the band (x = 10
to 98 um, y = 230 um), 63 to 82 ps late. The tap step had measured their
leaves less than 30 ps behind the mean and left them untapped, so the
later steps of the stage moved them, which is not yet explained.

Run cts-18b built the tree again on full-18's placed database with the
port register taps moved after the SRAM clock lead and the reset clock,
whose buffers load the branches above the west leaves. The results are
given in the following table, with the same script and estimate.

.. list-table::
   :header-rows: 1

   * - Figure, placement estimate
     - full-18
     - cts-18b
   * - Port registers outside 62.5 ps of the mean at SS, worst
     - 112, 82.1 ps
     - 2, 68.9 ps
   * - Port registers outside 62.5 ps of the mean at TT, worst
     - 101, 69.5 ps
     - 0, 59.1 ps
   * - Clock pin slew at TT, worst, pins over 60 ps
     - 51.6 ps, 0
     - 51.6 ps, 0
   * - Setup and hold after the stage's repair
     - -27.7 ps, +7.4 ps
     - -12.6 ps, +9.3 ps
   * - Least SRAM clock lead at FF, at the lead step
     - 57.4 ps
     - 55.1 ps

The flow builds the tree this way from commit e1a84c1. Full-18 keeps its
own tree, since it was started at 7659dda.

Full-18's global route at the new adjustments ran its nineteen extra
iterations from 16:42 to about 18:25 without removing the overflow, then
took the non-default rules off two clock nets and started a second round,
in which it was when this record was written.

::

    [INFO GRT-0102] Start extra iteration 19/20
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_1_core_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
    [INFO GRT-0102] Start extra iteration 1/20

The global route stage now runs five extra iterations and
``flow/congestion.tcl`` two, the count by which section 3 compares the
placements, since more of them did not remove the overflow and took hours.
Full-18 has no global route result, detailed route or sign-off yet.

6 Full-17's adjustments again
=============================

6.1 Cause
---------

Section 2.4 read full-17's hot spot as the router's failure at 79% of M4
and 82% of M6. Full-17's router was held to four passes, however
(runs/signoff-run.rst, section 1), and its markers were still falling
from 17,166 to 1,082 in the last of them. It never showed full-17's
adjustments to be too loose. The stricter set of section 2.4 left about
44,000 gcell edges of overflow on every placement of section 3, and in run
full-18 nineteen extra iterations did not remove it. Commit 96821f7
therefore restores full-17's adjustments, which offer 75% of M2 and M3, 85%
of M4 and 90% of M5 to M7, and leaves the router its 30 passes. A routed
run at them decides whether the router meets them.

6.2 Run full-19
---------------

Run full-19 ran ``make signoff FLOW_THREADS=12 ROUTE_THREADS=14`` in a
clean clone at commit 96821f7, before the RTL changes of commits a3b21ee
and 96328c7. Its placement equals place-e6. The clock tree stage ended at
-45.6 ps of setup (TNS -149.3 ps) and +9.1 ps of hold, and the least SRAM
clock lead at FF was 56.7 ps. Global route at the restored adjustments left
148 gcell edges of overflow after its five extra iterations.

::

    M2             2184512        981579           44.93%             2 /  0 / 30
    M4             2493350        987587           39.61%             2 /  0 / 73
    M6             2599177        884158           34.02%             2 /  0 / 38
    Total         14622357       5452817           37.29%             7 /  3 / 148

With the calibrated layer values of section 2.5 the global route estimate
read -208.9 ps of setup (TNS -160,833.6 ps) before repair, against
-153.0 ps (TNS -43,257.4 ps) with the platform's values on full-17. The
repair found 2,146 slew and 5 capacitance misses (full-17 590 and 1) and
inserted 4,087 buffers. Setup repair then took the estimate from -173.9 ps
at 4,620 endpoints to -67.8 ps at 1,217 (TNS -10,349.8 ps), and hold repair
at 35 ps of margin found 23,480 endpoints to repair.

::

    0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -173.933 | -46217.2 | -154367.9 | 4620 | g_station[2]...bank_write_data[196]
    final | 1 | 3672 | 313 | 3 | 133 | +0.1% | -67.784 | -32078.0 | -10349.8 | 1217 | u_save_restore.row_released
    [INFO RSZ-0046] Found 23480 endpoints with hold violations.

Run full-19 was stopped in that hold repair after 75 minutes, before any
detailed route. It carries the RTL before commits a3b21ee and 96328c7, and
the question of section 6.1 is answered sooner by routing full-17's own
global route, made at the same adjustments, to the end (run drt-17, section
6.5).

6.3 Synthesis buffers
---------------------

Full-17's worst path ran from ``g_lane[1].u_lane.stage_thread[4]`` through a
chain of nine buffers, most of them BUFx2 from ABC's ``buffer -c`` with ten
loads each, and took about 860 ps before its first gate. The synthesized
netlist holds about 14,000 such buffers. Run place-b1 removed them at the
start of the floorplan stage (``remove_buffers``, 13,832 buffers), so that
the resizer would buffer from placement. It placed the current RTL from the
same synthesis as run full-20, with the same scripts otherwise and
``FLOW_THREADS=6``. The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure after ``make place``
     - full-20 (ABC buffers kept)
     - place-b1 (ABC buffers removed)
   * - Slew and capacitance misses found by the placement repair
     - 3,542 and 16
     - 3,322 and 1,713
   * - Buffers inserted by that repair
     - 6,534 in 3,542 nets
     - 25,382 in 3,323 nets
   * - Setup before timing repair, worst
     - -456.9 ps
     - -1,550.5 ps
   * - Setup after the stage, WNS / TNS
     - -24.2 / -402.7 ps
     - -391.2 / -665,983.9 ps
   * - Standard cell area
     - 22,793 um2
     - 24,472 um2

The resizer's own buffering was far worse than ABC's chains, so the
buffers stay and the flow is unchanged. Where a chain fails, it is left to
the setup repair.

6.4 Run full-20
---------------

Run full-20 runs ``make signoff FLOW_THREADS=6 ROUTE_THREADS=14`` in a
clean clone at commit 0ed82c5, the first with the restart and switching
state changes. Its synthesis gave 140,862 cells. Placement on 6 threads
came out far better than full-19's on 12 (worst setup before
repair -456.9 ps at ``g_lane[0].u_lane.adapt.raised_row[52]`` against
-983.8 ps at ``g_lane[0].u_lane.event_symbol``) and ended at -24.2 ps
(TNS -402.7 ps), against full-19's -134.8 ps (TNS -32,138.0 ps). How much of
this is the new netlist and how much the thread count was not separated.

The clock tree stage ended at -98.2 ps of setup at 8 endpoints (TNS
-459.7 ps) and +11.3 ps of hold, and the least SRAM clock lead at FF was
55.4 ps (bank 8). Its worst path enters at ``sr_save_ready``, whose budget is
referred to the mean register arrival (659.4 ps on this path), and
ends at ``u_save_restore.row_released``, whose clock arrives at 431.5 ps.
The port taps of the stage only move late port leaves earlier, so this
early leaf costs the path 228 ps.

::

    659.4  659.4   clock network delay (propagated)
    680.0 1339.4 ^ input external delay
          1750.2   data arrival time
          1681.5 ^ u_save_restore.row_released$_SDFF_PN0_/CLK
           -98.2   slack (VIOLATED)

Global route left 20 gcell edges of overflow after its five extra
iterations, with 5% less wire demand than full-19 (5,182,476 against
5,452,817). Before repair the estimate read -203.4 ps of setup (TNS
-192,404.0 ps) and -92.3 ps of hold.
The repair found 2,396 slew misses. Setup repair then took the estimate from
-179.1 ps at 4,050 endpoints to -36.2 ps at 69 endpoints (TNS -98.5 ps),
where full-19 had ended at -67.8 ps at 1,217 endpoints.

::

    0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -179.064 | -44580.2 | -159277.0 | 4050 | u_tile_input...u_next_gate
    final | 0 | 2865 | 262 | 4 | 121 | +0.1% | -36.155 | -28998.9 | -98.5 | 69 | g_lane[0].u_lane.search.symbol[0]
    [INFO RSZ-0046] Found 24390 endpoints with hold violations.

Hold repair at 35 ps of margin finds 24,390 endpoints, against 843 at
15 ps in full-17. Before full-19's hold repair the worst endpoint was a scan
input (``history.write_head_data[180]/SI``),
whose link from the chain's previous flop has almost no delay. The larger
margin probably reaches most of the 24,499 scan links, but the endpoints
were not sorted by kind. The 35 ps came from the
20 endpoints that missed hold after full-17's extraction, which lost 21 to
32 ps against the calibrated estimate. Those are the worst of all hold
paths, and section 6.6 measures the loss over every endpoint. The hold repair
of full-19 ran for 75 minutes without ending, and full-20's was running
when this record was written.

6.5 Run drt-17
--------------

Run drt-17 routes full-17's ``5_1_grt.odb`` again in detail with the
scripts of full-17's commit 2eba71c, 14 threads and all 30 passes, in a
session of its own beside full-20's global route. Its first passes repeat
full-17's counts exactly, so the router is deterministic at one thread
count, and its later passes show what full-17's run would have reached.
The passes are given in the following table, from the stage's log.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it, full-17
     - Violations after it, drt-17
     - Elapsed in drt-17 (min)
   * - 0
     - 89,251
     - 89,251
     - 27.0
   * - 1
     - 20,697
     - 20,697
     - 36.5
   * - 2
     - 17,166
     - 17,166
     - 24.2
   * - 3
     - 1,082
     - 1,082
     - 13.6
   * - 4
     - not run
     - 86
     - 4.3
   * - 5
     - not run
     - 60
     - 3.9
   * - 6
     - not run
     - 35
     - 2.3
   * - 7
     - not run
     - 35
     - 1.2
   * - 8
     - not run
     - 0
     - 7.8

The router met full-17's adjustments. It ended with no marker after nine
passes, in 2 hours 1 minute on 14 threads with a peak of 45.6 GB, where
full-17 had spent 2 hours 38 minutes on four. So the hot spot of sections 2.1
and 2.4 was a route stopped early, not a band beyond the router's reach, and
the global route overflow at these adjustments is the gate for a detailed
route. The flow's 30 passes stay.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:01:52, elapsed time = 02:00:52, memory = 33079.26 (MB), peak = 45628.89 (MB)
    [INFO ANT-0001] Found 0 pin violations.

Drt-17's routed database carries the RTL of commit 991852d and full-17's
repair, so it was not taken through finish and sign-off. Its routing, DRC
and LVS were not judged by ``signoff``.

6.6 Hold loss over every endpoint
---------------------------------

Run hold-17 timed every hold endpoint of full-17 at FF twice, once on
``5_1_grt.odb`` with the calibrated global route estimate and once with the
sign-off extraction ``FF.spef``, and matched all 77,497 endpoints by pin. The
loss is the estimated slack less the extracted slack. The results are given
in the following table, in ps.

.. list-table::
   :header-rows: 1

   * - Endpoint kind
     - Count
     - Mean loss
     - 99th percentile
     - Largest
     - Estimated slack under 35 ps
   * - Scan input (SI)
     - 24,469
     - 1.9
     - 14.7
     - 39.3
     - 20,404
   * - Data input (D)
     - 24,470
     - 5.4
     - 72.8
     - 94.0
     - 2,090
   * - SRAM input
     - 3,724
     - 14.6
     - 41.7
     - 69.4
     - 0
   * - Port
     - 201
     - 19.1
     - 59.1
     - 69.1
     - 0

The endpoints that would end under 0 ps after extraction had each estimate
been raised to a margin m are given in the following table.

.. list-table::
   :header-rows: 1

   * - Kind
     - m = 10
     - m = 15
     - m = 20
     - m = 25
     - m = 30
     - m = 35
   * - Scan input
     - 5
     - 4
     - 4
     - 3
     - 2
     - 0
   * - Data input
     - 30
     - 30
     - 30
     - 22
     - 14
     - 4

The loss on the scan inputs is almost all clock arrival (91% on the 50
worst). The estimate puts every capture clock pin later than extraction,
by 50.8 ps on average with a deviation of 11.3 ps, and that deviation
becomes skew. The four data inputs still under 0 ps at 35 ps are
``u_save_restore.g_entry[0..3].entry[8]/D``, fed from ``sr_rest_data[8]``
and losing 36.0 to 37.9 ps.

Nine in ten of the endpoints that a 35 ps margin repairs are scan inputs,
which lose little, while the data inputs that fail do so up to the largest
margin. Global route now repairs hold at 35 ps with the scan inputs set
aside and then at 15 ps on every endpoint (``flow/global_route.tcl``). On
full-17's estimate that repairs about 2,100 data inputs at 35 ps and 21
scan inputs at 15 ps, instead of about 22,500 endpoints, and leaves four
scan inputs and four data inputs predicted under 0 ps, against four data
inputs at a uniform 35 ps. Run hold-20p ran the split repair on full-20's
``4_cts.odb`` with the placement estimate, as a check of the commands. The
first pass found 3,677 endpoints and inserted 1,258 buffers, the second
found 201 and inserted 225, in about eight minutes, and hold ended at
+15.0 ps. Full-20's uniform repair at global route had run for 110 minutes
on its 24,390 endpoints by then. The change is not yet through a routed
run, and full-20 keeps the uniform margin of its commit.

::

    [INFO RSZ-0046] Found 3677 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1258 hold buffers.
    [INFO RSZ-0046] Found 201 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 225 hold buffers.
    worst slack min 15.0

6.7 Not checked
---------------

Only drt-17 finished a detailed route, and only the router judged it. Full-20's hold
repair, detailed route, repair after routing and sign-off are still to
come, so its placement, clock tree and repair at global route are not yet
checked against extraction. The hold loss of section 6.6 comes from
full-17 alone, and the split hold repair has not run. The early leaf of ``row_released`` is
understood but not repaired, and the port taps do not move early leaves.


7 Port register clocks and run full-21
=======================================

7.1 Port registers of full-20
-----------------------------

Sign-off's clock check wants every register on a port path within 5% of
the period (62.5 ps) of the mean register arrival at every corner. Probe
skew-20 timed full-20's tree database on the placement estimate, one
corner a session, and took the port registers as the endpoints that data
inputs reach and the start points that reach outputs, scan ports
included. The mean over the 24,394 core_clk registers was 563.5 ps at SS
and 352.8 ps at FF. Of 1,111 port registers, 175 were further than 62.5 ps
from it at SS and 122 at FF, all late. The latest was
``u_tile_input.beat_data_reg[40]`` at +96.3 ps, and the late ones were the
west edge's save data (100), tile-input beat data (64) and a few of their
neighbours.

The tree stage had fed these leaves from a BUFx16f tap beside the branch
buffer one level below the feed. Tap 3 sat at (63.7, 168.5) um and drove
leaf buffers down to (9.3, 96.7) um, and the 120 um net cost 123 ps from the
tap's output to the leaf's.

::

    port_clock_tap_net_3   BUFx16f_ASAP7_75t_L  at 63720 168480  out 534.4 fanout 8
    clknet_leaf_21         BUFx8_ASAP7_75t_L    at  9342  96660  out 657.6 fanout 21

Moving the three taps of the database half way and 0.8 of the way
towards their leaves (probe tap-move) took ``beat_data_reg[40]`` from
659.9 to 625.7 and 622.3 ps, still 58 to 62 ps behind the mean.

7.2 Taps towards their leaves
-----------------------------

The tree stage now groups the late leaves by the branch net two levels up,
places each group's tap 0.7 of the way from its feed towards the group's
leaf buffers, and feeds a group that is still more than 30 ps late from one
level higher, up to three times (commit a59fa1d). Leaves behind a clock
gate are handled alike, and the chains are restitched before the taps,
since the last register of a chain drives its ``scan_out`` port.

Probes cts-21 and cts-21b ran the stage on full-20's placed database with 8
threads, cts-21 before gated leaves were included and cts-21b with them,
both with the chains restitched after the taps. Their results are given in
the following table against full-20, from the stage's logs and probe
skew-20's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full-20
     - Cts-21
     - Cts-21b
   * - Taps
     - 3
     - 6
     - 11
   * - Port registers over 62.5 ps at SS
     - 175
     - 1
     - 1
   * - Port registers over 62.5 ps at FF
     - 122
     - 0
     - 0
   * - Latest port register at SS (ps behind the mean)
     - +96.3
     - +75.5
     - +76.2
   * - Setup WNS / TNS after the stage's repair (ps)
     - -98.2 / -459.7
     - +0.9 / 0.0
     - +5.4 / 0.0
   * - Hold WNS after the stage's repair (ps)
     - +11.3
     - +11.3
     - +11.3
   * - Least SRAM clock lead at FF (ps)
     - 55.4
     - 55.6
     - 60.6

The one register left over in both probes is
``u_tile_input.g_thread[1].u_fifo.window_reg[9]``, the end of a chain,
whose leaf was not yet a port leaf when the taps were placed. Commit
a59fa1d moves the restitching ahead of the taps for it. That order was
not probed and is first run in full-21.

The two probes ran the same script on the same database and thread count
up to the taps, yet their SRAM clock leads differ from the first bank on
(70.5 against 64.8 ps at FF for bank 0 at the same level). The tree stage
therefore does not repeat exactly at 8 threads. The cause was not looked
for.

7.3 Hold repair at global route
-------------------------------

Full-20's global route stage was let run past its setup repair, with its
make stopped so that detailed route would not start. Its first hold pass
(35 ps of margin, scan inputs aside) found 3,134 endpoints and had printed
no progress after 100 minutes, when it was stopped. A stack sample showed
each hold buffer starting an update of the global route that scans the
whole grid.

::

    grt::FastRouteCore::check2DEdgesUsage()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

The stage now repairs hold on the placement estimate inside one window of
the global router's incremental mode and routes the new nets once at its
end (commit 12657d3). Probe grt-20h ran that stage on full-20's tree
database with its slew and setup repair left out. The two hold passes
took a few minutes, and the global route estimate then read -7.8 ps of
hold at the worst endpoint, against +15.0 ps on the placement estimate.

::

    [INFO RSZ-0046] Found 3618 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1176 hold buffers.
    [INFO RSZ-0046] Found 165 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 187 hold buffers.
    worst slack min -7.8

The hold left on the global route estimate goes to the repair after
routing, which reads the extraction.

7.4 Run full-21
---------------

Run full-21 is ``make signoff FLOW_THREADS=6 ROUTE_THREADS=14`` in a clean
clone at commit db866f3, whose tree stage is a59fa1d's, brought to commit
12657d3 before its global route. Its synthesis, floorplan and placement
are full-20's, copied into its build folder and kept by their content
stamps, so it starts at the tree stage.

Its tree stage placed 8 taps for 142 port register leaves, and after
climbing every tapped group was within +24.4 ps of the mean. The stage
ended at +4.0 ps of setup (TNS 0.0) and +7.4 ps of hold, with the least
SRAM clock lead at FF 55.2 ps. Probe skew-20's script on full-21's tree
database found all 1,111 port registers within the window, from -51.9 to
+31.6 ps at SS and from -33.6 to +27.8 ps at FF, about means of 571.1 and
359.9 ps.

::

    port tap: port_clock_tap_6 level 4, 7 leaves, latest +11.8 ps behind the mean
    port tap: port_clock_tap_8 level 4, 1 leaves, latest +1.4 ps behind the mean
    port tap: 8 taps for 142 port register leaves
    worst slack max 4.0
    worst slack min 7.4

At TT on the placement estimate every register clock pin of full-21's
tree was under sign-off's 60 ps. Four clock gates' clock pins were over,
up to 87.9 ps at ``u_save_restore.g_row[2].u_gate``, each at the far end of
a leaf net of the gate tree that spans 58 to 127 um from its BUFx8. Full-17's
sign-off counted 24,476 clock pins, the flops and the lockup latch, so the
gates are probably not judged, but that was not checked.

Its global route left 4 gcell edges of overflow after the five extra
iterations (full-20: 20), and before repair the estimate read -240.3 ps of
setup and -44.7 ps of hold. The slew repair found 2,460 misses and
inserted 4,600 buffers in about 85 minutes on one thread. Setup repair
took the estimate to -38.9 ps at 920 endpoints (TNS -890.2 ps). The hold
repair on the placement estimate then inserted 7,540 buffers at 5,220
endpoints and 252 at 211 scan inputs, in minutes. After it the global
route estimate read -129.3 ps of setup (TNS -21,460.8 ps) and -4.5 ps of
hold.

::

    [INFO RSZ-0046] Found 5220 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7540 hold buffers.
    worst slack max -129.3
    worst slack min -4.5
    tns max -21460.8

7.5 Setup lost to hold buffers
------------------------------

The worst paths after the hold repair start at the core reset
synchroniser, whose clock leads the register mean by design
(``reset_stage2_reg`` at 269.5 ps), and run through five hold buffers on
the reset distribution's trunk to the clock gates of the tile-input
FIFOs.

::

    269.5 ^ u_core_reset_sync.reset_stage2_reg$_DFF_PN0_/CLK
    457.6 v hold11098/Y (BUFx2_ASAP7_75t_R)
    503.6 v hold11104/Y (BUFx3_ASAP7_75t_SL)
    573.7 v hold24140/Y (BUFx2_ASAP7_75t_R)
    641.6 v hold24134/Y (BUFx2_ASAP7_75t_R)
    717.9 v hold24141/Y (BUFx2_ASAP7_75t_R)
   1657.8 v u_tile_input.g_thread[1].u_fifo.u_next_gate.u_cell/ENA
    -129.3   slack (VIOLATED)

The reset's lead makes its fan-out hold-critical. On the placement
estimate its long distribution nets are faster than on the global route
estimate, so the repair saw hold misses and setup room that the global
route estimate does not, and the buffers it placed on the shared trunk
delay every reset endpoint behind it. The five worst setup paths of the
stage's timing report all start at the reset synchroniser and end at
clock gates of the tile-input FIFOs. Setup was judged
on the placement estimate during that repair with a margin of 30 ps, which
did not cover the gap between the two estimates.

The change of section 7.3 is thus not right as it stands. The repair on
the placement estimate needs the reset fan-out set aside and repaired on
the global route estimate, or a setup margin that covers the gap between
the estimates, and each needs a probe from full-21's tree database. Full-21
went on to detailed route with this database, so that the router's
convergence and the repair after routing can be judged on it, but it
cannot sign off on setup.


8 Timing repair at global route and run full-22
===============================================

8.1 Cause
---------

Full-21's hold pass on the placement estimate started from -23.6 ps at its
worst endpoint. Its 35 ps margin made 5,220 endpoints fail and called for
7,540 buffers. Some went onto the long nets of the reset distribution,
where the placement estimate timed each at a few picoseconds and the global
route estimate timed the first at 188 ps (section 7.5). The margin, not
the misses, set the buffer count. Section 6.6 shows that a margin of 10 ps
leaves 35 of full-17's endpoints under 0 ps after extraction against 4 at
35 ps, and the repair after routing takes those few.

8.2 Probe grt-22p
-----------------

Probe grt-22p opened full-21's ``5_1_grt.odb``, removed the 8,616 hold
buffers that its tree database did not hold, routed it globally again and
ran a second setup pass and a hold pass at 10 ps, all on the global route
estimate and on 4 threads. The steps are given in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Repair
     - Time
   * - Global route, hold buffers removed
     - -47.6, TNS -848.0, 647 endpoints
     - -42.9
     -
     - 5 min
   * - Setup, 30 ps margin
     - -24.0, TNS -39.8, 3 endpoints
     -
     - 109 buffers, 604 cells resized
     - 6 min
   * - Hold, 10 ps margin, 30 ps setup margin
     - -24.0
     - +10.0
     - 151 buffers at 431 endpoints
     - 8 min
   * - Legalized, incremental global route
     - -25.2, TNS -42.1
     - +9.7
     -
     - 1 min

On the global route estimate each hold buffer still starts an incremental
route, but 151 of them took 8 minutes, against more than 100 minutes for
full-20's pass at 35 ps.

The worst path left, ``g_lane[0].u_lane.renormalize.search_range[11]`` to
``g_lane[0].u_lane.search.symbol[2]``, lost 154 ps to clock skew. Its
capture register is a port register fed by ``port_clock_tap_3``, and
lane 0's search range registers sit on a late leaf. At SS the symbol
registers' clock arrived at 579.0 to 579.1 ps, lane 0's search range
registers at 663.9 to 677.4 ps on the placement estimate, and the mean register arrival is
571.1 ps.

8.3 Stages
----------

The global route stage is now two stages. ``flow/global_route.tcl`` routes
globally and repairs slew and capacitance, about 75 minutes, and saves
``5_1_1_grt_design.odb`` (commit ea20e12). ``flow/global_route_timing.tcl``
routes that database again and repairs setup in two passes, hold at
10 ps, and slew once more, and saves ``5_1_grt.odb`` (commits ea20e12,
c51d155 and 0e092a5). The timing repair can thus be rerun without the
slew repair.

8.4 Run full-22
---------------

Run full-22 is ``make route FLOW_THREADS=6 ROUTE_THREADS=14`` in a clean
clone at commit ea20e12, brought to c51d155 before its timing stage and to
0e092a5 before that stage's second run. Its synthesis, placement and tree
are full-21's, copied with their content stamps. The slew stage repeated
full-21 exactly, from -240.3 ps of setup and -44.7 ps of hold to 2,460 slew
misses repaired with 4,600 buffers, in 75 minutes.

The first run of the timing stage routed the slew-repaired database again
with 18 gcell edges of overflow and started from -194.1 ps of setup and
-28.2 ps of hold. The two setup passes ended at -12.6 ps (118 endpoints)
and +14.7 ps, and the hold pass found 399 endpoints under its margin and
inserted 2 buffers. The stage ended at +11.6 ps of setup, TNS 0.0 ps, and
+7.4 ps of hold on the global route estimate.

::

    [INFO RSZ-0094] Found 118 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 145 buffers.
    [INFO RSZ-0046] Found 399 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 11.6
    worst slack min 7.4
    tns max 0.0

But its report listed 702 slew misses at SS, up to 497.9 ps against
320 ps (full-21: 639). The violation count read 723 on the slew stage's database routed afresh,
and 789 on the first run's, so the misses come with a new route and
not with the timing repair. The detailed router follows the guides of the
last global route, so the timing stage now repairs slew once more after
hold, on those routes. Its detailed route had started and was stopped in
track assignment.

The second run repeated the first up to its hold pass, then repaired 322
slew misses with 532 buffers and 40 resized cells. It ended at +12.0 ps of
setup, TNS 0.0 ps, and -13.5 ps of hold at one endpoint, the next at
+6.1 ps. That path, ``g_lane[1].u_lane.thread[1].history.write_head_data[235]``
to ``g_station[1].u_station.bank_write_data[1003]``, runs through a buffer of
the slew repair (``wire25295``), which made it faster. The report still
lists 30 slew violators, up to 415.7 ps, among them the input of bank 12's
SRAM clock lead buffer at 389.1 ps, on a clock net that the slew repair does
not touch.

::

    [INFO RSZ-0034] Found 322 slew violations.
    [INFO RSZ-0038] Inserted 532 buffers in 322 nets.
    worst slack max 12.0
    worst slack min -13.5
    tns max 0.0

The two timing stages are compared in the following table, on the global
route estimate at the end of each stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-21
     - full-22, first run
     - full-22
   * - Setup at SS (ps), TNS (ps)
     - -129.3, -21,460.8
     - +11.6, 0.0
     - +12.0, 0.0
   * - Hold at FF (ps)
     - -4.5
     - +7.4
     - -13.5, one endpoint
   * - Hold buffers of the stage
     - 7,792
     - 2
     - 2
   * - Slew violators in the report
     - 639
     - 702
     - 30
   * - Cell area (um2)
     - 64,484
     - 63,924
     - 64,027

A slew repair between the fresh route and the setup pass, in the order of
the slew stage, would leave the hold pass last. That order was not run,
since it would have cost the timing stage again before the detailed route.

Full-22's detailed route ran on 14 threads from the second run's database.
Its first pass left 82,402 violations (drt-17: 89,251) and its second
18,330 (drt-17: 20,697), with a peak of 45.9 GB. The machine was replaced
during the third pass, and the build folder was lost with it, so full-22
has no routed database, no extraction and no sign-off verdict.


9 SRAM clock feeds and run full-23
==================================

9.1 Cause
---------

Each bank's clock pin is driven by a BUFx4 lead buffer beside the pin. Up
to commit 0e092a5 that buffer was fed from the branch of the bank's
station registers, one level higher a round until the lead at FF reached
55 ps. The branch drivers a few levels up sit far from the banks, so the
lead buffer's input hung at the end of a long wire of a branch net. On
full-22's global route estimate the input of bank 12's lead buffer had
389.1 ps of slew at SS, against 320 ps, and the slew repair leaves clock
nets alone.

9.2 First tree of full-23
-------------------------

Commit 046a74a placed a BUFx12 relay beside the feed's driver whenever
that driver was more than 40 um from the lead buffer. Run full-23 built
its tree with it, from a new synthesis and placement at commit 046a74a.
The relay's delay took part of the lead at every level, and bank 12
climbed to the clock port itself, with 49.1 ps of lead at FF. Its lead
buffer then hung on the port net, which carried 99.2 fF with 281.6 ps of
slew and 185.9 ps of delay at SS. Every register clock came that much
later, the mean register arrival at SS reached 693.9 ps, and the stage's
repair ended at -44.8 ps of setup.

::

     2   99.2  281.6  185.9  185.9 ^ core_clk (in)
     2   31.1   47.7   47.6  233.4 ^ wire10747/Y (BUFx16f_ASAP7_75t_SL)

The stage was stopped there and its global route with it.

9.3 Probes lead-23a, lead-23 and lead-23c
-----------------------------------------

Probe lead-23a fed bank 12 and bank 2 from each level of their station
branch on the first tree's database, once with the lead buffer beside the
bank's pin and once beside the feed's driver, on the placement estimate.
Bank 12 is given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Driver distance (um)
     - Lead at FF, buffer at pin (ps)
     - Lead at FF, buffer at driver (ps)
   * - 4
     - 91
     - 38.5
     - -9.8
   * - 5
     - 116
     - 54.6
     - -13.1
   * - 6
     - 161
     - 66.8
     - -41.7
   * - 7
     - 178
     - 76.5
     - -39.7

A BUFx4 beside the driver cannot drive the wire. Its slew at the SRAM pin
was 208.2 ps at level 4 and 391.8 ps at level 6. Bank 12 thus needs level
6 and a wire of about 160 um whatever the branch.

Probe lead-23 let each bank take the nearest free net of the register
tree (808 nets whose names end in ``core_clk_regs``) that arrives early
enough at FF. Near the banks only late nets run, and the chosen feeds were
still 5.5 to 177.7 um away. Probe lead-23c added a BUFx12 relay half way
along every feed longer than 60 um, whose delay the choice meets by an
earlier feed. All 14 banks met 55 ps at FF, and on the placement estimate
at SS the slew was at most 62.2 ps at a lead buffer's input, 89.5 ps at a
relay's input and 63.8 ps at an SRAM clock pin.

9.4 Run full-23
---------------

Run full-23 is ``make route FLOW_THREADS=6 ROUTE_THREADS=14`` in a clean
clone. Its synthesis, floorplan and placement ran at commit 046a74a and
repeated full-20's placement at -24.2 ps of setup. The whole flow to a
placed database took 22 minutes. Its tree stage was run again at commit
e511bda, which holds probe lead-23c's feed choice, and took 19 minutes.

The tree stage's leads are given in the following table, from its log.

.. list-table::
   :header-rows: 1

   * - Bank
     - Feed
     - Distance (um)
     - Relay
     - Lead at FF (ps)
     - Lead at SS (ps)
   * - 0
     - clknet_2_0_0
     - 128.8
     - yes
     - 85.7
     - 129.3
   * - 1
     - clknet_2_0_0
     - 112.8
     - yes
     - 81.3
     - 124.4
   * - 2
     - clknet_2_0_0
     - 177.7
     - yes
     - 69.1
     - 115.2
   * - 3
     - clknet_2_0_0
     - 161.7
     - yes
     - 79.7
     - 120.7
   * - 4
     - clknet_3_2_0
     - 25.1
     - no
     - 57.4
     - 90.3
   * - 5
     - clknet_2_1_1
     - 17.4
     - no
     - 81.4
     - 129.2
   * - 6
     - clknet_2_0_1
     - 105.1
     - yes
     - 55.3
     - 82.2
   * - 7
     - clknet_2_2_1
     - 96.4
     - yes
     - 55.5
     - 89.8
   * - 8
     - clknet_2_2_0
     - 101.2
     - yes
     - 80.3
     - 131.6
   * - 9
     - clknet_2_3_1
     - 108.7
     - yes
     - 60.9
     - 90.3
   * - 10
     - clknet_2_2_1
     - 5.7
     - no
     - 82.0
     - 127.1
   * - 11
     - clknet_3_5_0
     - 23.9
     - no
     - 56.0
     - 82.1
   * - 12
     - clknet_2_3_0
     - 162.9
     - yes
     - 61.7
     - 105.6
   * - 13
     - clknet_2_3_0
     - 113.7
     - yes
     - 82.1
     - 134.5

The mean register arrival at SS was 548.1 ps, and five port taps served
the 142 port register leaves, the latest +11.1 ps behind the mean. The
stage ended at +8.6 ps of setup, TNS 0.0 ps, and +11.3 ps of hold, with
2,971 hold buffers, and three slew misses of at most 0.4 ps over 320 ps.

::

    clock lead: g_bank\[12\].u_bank.u_sram.u_ram from clknet_2_3_0_core_clk_regs at 162.9 um, relay yes, lead 61.7 ps fast, 105.6 ps slow
    reset clock: level 9, synchroniser 201.1 ps, register mean 548.1 ps at the slow corner
    port tap: 5 taps for 142 port register leaves
    worst slack max 8.6
    worst slack min 11.3
    tns max 0.0

The project's tree check (``make check-clock-tree`` with
``CHECK_DATABASE`` set to the tree database, placement estimate) passed
the SRAM lead on all 14 banks, from 51.2 ps at FF (bank 11) up, and
failed insertion and skew as in full-17.

::

    PASS tree         1993 buffers, 75 clock gates, 24408 clock pins at 4 to 17 levels
    FAIL insertion    slow corner, 24394 flops, min 189.0 mean 512.6 max 570.9 ps against at most 400 ps
    FAIL skew         slow corner, 67781 flop pairs from 105496 path ends, largest 381.4 ps against at most 50 ps
    PASS sram_lead    g_bank[11].u_bank.u_sram.u_ram fast 51.2 ps against at least 50 ps, slow 74.5 ps
