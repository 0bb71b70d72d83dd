==========================================
Run record: routing the full-size block
==========================================

1 Runs
======

Run full-15a ran ``make signoff FLOW_THREADS=7`` in a clean clone at commit
6e3e60f, with the placement of the routability-driven flow and the new
global route adjustments. It stopped twice at detailed routing on faults of
the route stage, whose fixes (38cb4a9, 4e4bc30) were applied to the clone
before each restart from the global route database. It stopped a third time
on bank pins that the router could not reach. Probe drt15a repeated its
detailed route on a copy with the north banks moved onto the tracks, to
confirm that fix before a new pass.

Run full-15 ran ``make signoff FLOW_THREADS=7`` in a clean clone at commit
cbdc4d6, which adds the register naming of synthesis and the bank move to
the floorplan. Its results are given in section 3.

2 Cause and fix
===============

2.1 Congestion over the banks
-----------------------------

The one-pass overflow left by routability-driven placement (probe untimed,
runs/passes.rst) sat over the south-west corner of bank 5 and in the band
below it. The markers there had a capacity of six tracks, which is M6 alone,
since the banks block M1 to M4. Their nets were the write data of the bank
(7,392 marker entries) and the column station's read-data select (444). The
station's registers sit below and east of the bank's pin edge, so these
wires climb over the bank's corner on M6 to reach the pins.

The global router gave up 25% of every layer to the detailed router. M5 to
M7 carry no cell pins, so they now give up 10% and M4 15%, while M2 and M3
keep 25% (``flow/global_route.tcl``). On the clock-tree database of
full-14c a single pass then overflowed 2,030 gcells instead of 15,966, as
the following table shows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow at 0.25 (gcells)
     - Overflow layered (gcells)
   * - M2
     - 5,617
     - 656
   * - M3
     - 784
     - 225
   * - M4
     - 5,276
     - 622
   * - M5
     - 278
     - 40
   * - M6
     - 3,940
     - 474
   * - M7
     - 71
     - 13
   * - Total
     - 15,966
     - 2,030

With its overflow iterations the global route of full-15a converged to no
overflow after 9 iterations in 11.5 minutes.

2.2 Repair at global route
--------------------------

Timed with global route parasitics, full-15a missed setup by 53.7 ps and
hold by 17.6 ps, against -0.3 ps and +12.5 ps with the placement
parasitics after the tree. The stage's repair added 643 buffers for slew,
81 for setup and 1,091 for hold, and left setup at +9.3 ps and hold at
+8.4 ps.

::

    worst slack max -53.7
    worst slack min -17.6
    [INFO RSZ-0032] Inserted 1091 hold buffers.
    worst slack max 9.3
    worst slack min 8.4

2.3 Fill
--------

``filler_placement`` fills a gap only with cells of its neighbours'
implant, and stopped on the first gap beside an RVT cell (DPL-0050). The
route stage then passed fill and decap cells of all three threshold
voltages, and placed 356,838 of them. From commit b0b17cb the finish stage
places them after detailed routing (runs/signoff-run.rst).

2.4 Router options
------------------

This OpenROAD refuses ``detailed_route -bottom_routing_layer`` (DRT-0509).
The layers M2 to M7 are now set by ``set_routing_layers`` ahead of it.

2.5 Bank pins off the tracks
----------------------------

Flipping the north row (R180 and MX) put every pin of its seven banks
30 nm off the M4 tracks. The pin centres lay 42 nm above a track on a
48 nm pitch, and the pins are 24 nm tall, so no track crossed them. The
router warned of over 1,000 such pins (DRT-0418) and stopped in its first
pass after 34 pins that it could not reach (DRT-0255).

::

    [WARNING DRT-0418] Term g_bank\[0\].u_bank.u_sram.u_ram/rd_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[1176\] in worker of routeBox ( 143640 295260 ) ( 147630 299250 ).

The floorplan now moves each bank inward onto the nearest track, which is
30 nm for the north row, before the power grid is built over it. Probe
drt15a moved the banks on a copy of full-15a's database and ran the
router for 30 minutes. It gave no DRT-0418 and no DRT-0255.

2.6 Register names
------------------

The ``rtl`` check of ``signoff`` pairs netlist registers with RTL registers
by name. Yosys's memory passes treated the lanes' unpacked arrays as
memories and widened, padded and renumbered them before mapping them to
flops, so 366 netlist registers had no RTL partner. Synthesis now maps
arrays to one flop per element before its generic passes. On a floorplan
database of the new netlist the rtl check passed with every point proved,
24,868 next states and 210 outputs. The netlist has 24,475 flops, 219
fewer than before, 139,921 cells and 56,976 um2.

2.7 Clock tree targets
----------------------

Probe cts-a rebuilt the tree of full-14c from its placed database to meet
the plan's insertion and skew targets. On that database the check measured
insertion of 341.3 to 533.2 ps and skew of 156.7 ps over 20,799 pairs. The
register tree had 11 levels of BUFx4 to BUFx12 at about 35 ps each, the
gated registers ended about 67 ps ahead of the free ones, and the station
registers in the pin channels came last.

A tree of BUFx12 and BUFx16f only, 100 um between buffers, clusters of 20
within 30 um and balanced levels, with one tap for each group of clock
gates and pads on early subtrees, met skew at 44.4 ps with no pair over
50 ps and left insertion at 362.4 to 412.7 ps. Its SRAM lead buffers then
drove up to 250 um of wire to the banks, six banks lost their lead, and
hold repair added 19,327 buffers with -12.2 ps left. The change was not
adopted. A lead buffer in two stages, one beside the tree and one beside
the bank, is the next step to try.

Probe cts-3 was the third attempt, on the placed database of probe rstc
(runs/reset.rst) with main's tree at commit 9b6cd47 as its baseline. It
kept cts-a's tree and led each bank's clock through a chain of a BUFx12
tap beside the station's branch, BUFx12 repeaters at most 80 um apart and
a BUFx4 2 um from the bank's pin, aiming at 60 ps at FF. The hold buffers
of cts-a were traced first. 20,120 of its 23,649 hold cells ended on SRAM
inputs, so the failed lead and not the balancing had caused them. The
script stayed on a probe branch and is not part of the flow.

The results of the baseline and the third attempt on the same database are
given in the following table, from the clock tree check and the stage log.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - cts-3
   * - Insertion at SS, min / max (ps)
     - 417.3 / 583.6
     - 302.4 / 411.7
   * - Skew at SS (ps), pairs over 50 ps
     - 152.5, 8,817
     - 90.6, 11
   * - Least SRAM lead at FF (ps)
     - 51.4
     - 60.0
   * - Setup WNS / TNS at SS (ps)
     - -133.9 / -179,470.4
     - -167.6 / -46,829.6
   * - Hold WNS (ps), hold buffers
     - +10.5, 4,192
     - +8.9, 3,789
   * - Clock buffers, levels
     - 1,415, 9 to 15
     - 2,343, 4 to 9

The attempt met the SRAM lead and kept hold repair normal, but missed
both targets. Some subtrees end early and the pads on their parents do not
reach them. Inside one history slot of lane 1 the gated registers spread
from 273.7 to 355.8 ps. The gate taps drive long wires from the root, and
wire delay does not shrink at FF as cell delay does, so branches balanced
at SS come out late at FF. Insertion rose 27 ps between the balance step
and the check. With three attempts missed, the targets stay open with the
best figures of cts-3 (runs/runs.rst). The setup figures of both columns
predate the early reset synchroniser clock of runs/reset.rst.

3 Results
=========

The stages of the two runs are compared in the following table. Setup is at
the slow corner and hold at the fast corner, with the parasitics of each
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-15a
     - full-15
   * - Synthesized cells
     - 140,927
     - 139,921
   * - Placed setup WNS / TNS (ps)
     - -2.9 / -12.8
     - -127.4 / -9,624.3
   * - Tree setup WNS / TNS (ps)
     - -0.3 / -0.3
     - -92.9 / -7,639.3
   * - Tree hold WNS (ps), hold buffers
     - +12.5, 3,042
     - +11.4, 4,911
   * - SRAM clock lead at FF (ps)
     - 56.7 to 87.9
     - 56.3 to 91.9
   * - Global route iterations, overflow left
     - 9, none
     - 20, 6 gcells
   * - Global route setup WNS / TNS (ps), before repair
     - -53.7 / -3,101.8
     - -215.5 / -165,918.4
   * - After repair at global route (ps)
     - setup +9.3, hold +8.4
     - stopped unconverged
   * - Detailed route
     - stopped at DRT-0255, off-track bank pins
     - not reached

The new netlist placed far worse than the old one. Timed with the tree and
placement parasitics of full-15, 261 of its 349 failing endpoints start at
the core reset synchroniser's second stage. That flop sits at the south
edge beside ``core_rst_n`` and is clocked 625 ps after the root, while the
clock gates it resets are clocked at 334 ps. Its synchronous reset reaches
the far registers through 17 buffers in a chain across the die, about
900 ps. The same path had 1.4 ps of slack in full-15a. Both the late
clock of that flop and the reset chain are causes to remove before the
next pass. The output ports ``sr_save_thread`` and ``sr_rest_thread`` come
next, since their register also feeds ten internal loads and is placed
away from the west edge.

::

    Startpoint: u_core_reset_sync.reset_stage2_reg$_DFF_PN0_
      624.9  clock network delay (propagated)
    Endpoint:   u_save_restore.g_row[3].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
      333.8  clock network delay (propagated)
                -86.7   slack (VIOLATED)

Probe rst placed the netlist of full-15 again with the two synchroniser
flops moved to the core's centre after global placement. It missed setup
by 237.5 ps (TNS -226,847.4 ps) with ideal clocks, against -127.4 ps. The
scan bypass of the reset (``scan_mode`` selects the raw pin) and the first
reset buffers stayed beside the pin, so the reset went from the centre to
the south edge and back across the die through 25 buffers. The move was
not adopted. The reset driver and its bypass have to move together, or the
reset needs a tree of its own, before the next pass.

::

    -237.5 u_core_reset_sync.reset_stage2_reg$_DFF_PN0_ -> g_lane[0].u_lane.event_symbol$_SDFF_PN0_
        1    2.5   29.0   92.2  188.5 ^ _126765_/Y (OA21x2_ASAP7_75t_SL)

4 Not checked
=============

Full-15's repair at global route had not converged after about two hours
and was stopped, so it has no detailed route, no GDS and no sign-off
verdict. Its cause and the fix are in runs/reset.rst. No
run of this record reached detailed routing to the end. The project's own
checks ran only on placed databases (the floorplan check of CI) and on the
synthesized netlist (four-state, 12 control outputs known, 310 of 24,475
flops unknown after reset). The ``rtl`` result of section 2.6 comes from a
draft run on a floorplan database, not from a whole run.
