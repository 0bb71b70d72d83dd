=====================================================
Run record: first two passes from RTL to global route
=====================================================

1 Runs
======

Run full-14 took the 14-bank design from synthesis to global route with the
flow of ``flow/`` at commit 7180905, on six threads from the clock tree on.
The placement (stages 1 to 3) was made at commit d7f8426 with the same
scripts. Run full-14b repeated the flow from synthesis at commit 991852d on
six threads, with vector ports, the RTL of the freeze and a placement
density of 0.40. Neither pass has been detail-routed, so no GDS and no
whole sign-off verdict exist yet. Probe runs on copies of its databases tried the clock tree stage
and the global route before they were adopted, and are named below. Probe
run quick-14 placed the same netlist without timing-driven rebuffering on
four threads to try the later stages early.

2 Cause and fix
===============

2.1 Write data from the lanes
-----------------------------

Timed with global-route parasitics, place-14 missed by 382 ps on the paths
from the lanes' six-slot write select to the far column stations. Each
thread's write queue now feeds a registered write head (specification,
section 3.5), so the long wires start at flops. The placed design of
full-14 met setup with ideal clocks, and the worst path moved to the
save/restore output registers.

::

    Startpoint: sr_save_ready (input port clocked by core_clk)
    Endpoint: u_save_restore.sr_save_data[119]$_SDFFE_PN0P_
                                 48.3   slack (MET)

2.2 Scan enable
---------------

With ``scan_en`` timed as a live input at the core period, ``repair_design``
built a chain of about 40 buffers to the scan flops. In probe run quick-14,
a placement without timing-driven rebuffering, the clock tree stage's setup
repair then chased 35,548 endpoints behind it (worst -1,984 ps) and had not
finished after 20 minutes. The enable changes only in shift, where the
shift mode times it at 10 ns, so the stages from detailed placement on
leave its setup out of repair and keep its hold
(``flow/stage_constraints.tcl``).

2.3 Clock tree
--------------

The tree builder left the clock pin of one save/restore queue gate
(``u_save_restore.g_entry[3].u_gate``) unconnected, which left 65 flops
without a clock. It did so again when repeated alone on the placed
database. The stage now joins an open gate to the clock net of the nearest
gate and stops on any other open clock pin.

The chains, stitched by placement, crossed between tree leaves at almost
every flop, so 13,703 shift paths missed hold at the fast corner and hold
repair stopped with -190.8 ps after 10,798 buffers. Restitching each chain
by leaf after the tree (``flow/scan_reorder.tcl``) left 1,956 hold misses,
which 2,304 buffers repaired. Gated and free registers arrived within
13 ps of each other on average in full-14, so no buffers were added ahead
of the gate tree. In full-14b the gated registers came 25 ps early, and one
buffer ahead of the gate tree brought them within 2 ps. The builder left no
clock pin open there.

The SRAM clock pins were taken off the tree and each was driven by a buffer
fed four to five levels above its station's leaf. The lead came out at
55.3 to 95.2 ps at the fast corner, against at least 50.

2.4 Congestion
--------------

Global routing of full-14 spent over 40 minutes in its overflow iterations.
A single pass without them (probe grtprobe) left 62,695 gcells of overflow,
34,530 on M2 and 16,165 on M4, all in a patch of the middle band about
140 um wide where the lanes and the column stations meet. The placed
picture shows why. The cells fill the free area to the placement density of
0.62 around the middle and leave the band's ends and the pin channels
empty, while cells take only about a quarter of the free area overall.

Run full-14b lowered the placement density to 0.40, which spread the cells
over the band but left the overflow at 62,278 gcells in the same single
pass, 34,012 on M2 and 18,633 on M4. Density was therefore not the cause.
The congestion report names the column stations' read-data select
(``read_data_next``, 20,803 markers) and the SRAM outputs
(``bank_read_data``, 7,285) far ahead of any other net. The hot spot lies
in the middle band under stations 1 and 2 of the north row, where each
station selects three 256-bit read buses from four banks and takes five
256-bit write buses. The plan's estimate of about 2,050 wires against
4,600 M4 and M6 tracks holds for the band as a whole but not at the
stations, where the select's inputs and outputs meet within a few tens of
microns on M2 and M4.

Three probes placed the same netlist of full-14b without timing-driven
rebuffering on four threads and ran one pass of global routing straight
after global placement. They are compared by the overflow summed over the
router's congestion markers, which counts 34,620 for full-14 and 34,852 for
full-14b. The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Summed overflow
     - Markers
   * - gpl_control
     - density 0.40, no timing-driven rebuffering
     - 10,189
     - 5,676
   * - gpl_padded
     - station cells padded by two sites
     - no change, the global placer does not read instance padding
     -
   * - gpl_pad2
     - every cell padded by two sites on each side
     - 15,447
     - 6,704

Padding every cell spread the design by 10% in wire length and made the
overflow worse, so pin access is not what limits. The untimed placement
overflows a third as much as the timing-driven one with its repair, which
points at the timing-driven net weights and the buffers of the placement
repair pulling the stations' select together.

Probe untimed then ran the flow's own placement without timing-driven
rebuffering but with the setup repair after it, on six threads. It met
setup within 2.9 ps (TNS -12.8 ps) with ideal clocks, and its one-pass
global route summed 13,101 of overflow over 7,483 markers, with 4,145 gcells
on M2 and 4,638 on M4 against 34,012 and 18,633 for full-14b. The flow now
places this way (``flow/settings.tcl``), and run full-14c continues from
this placement through the clock tree and routing. Its results were not in
when this record was written.

3 Results
=========

The figures of the stages are given in the following table. Timing is at
the slow corner for setup and the fast corner for hold, with the estimated
parasitics of each stage. The clock tree targets were measured by
``scripts/check_clock_tree.tcl`` without derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-14 placed
     - full-14 tree
     - full-14b placed
     - full-14b tree
   * - Worst setup slack (ps)
     - +48.3
     - +10.7
     - +33.1
     - +16.1
   * - Total negative setup slack (ps)
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack (ps)
     - not timed
     - +6.5
     - not timed
     - +9.4
   * - Design area with the SRAMs (um2)
     - 60,457
     - 61,078
     - 60,785
     - 61,324
   * - Utilization
     - 50%
     - 51%
     - 50%
     - 51%
   * - Hold buffers
     - 0
     - 2,304
     - 0
     - 1,739
   * - SRAM clock lead at FF (ps)
     - none
     - 55.3 to 95.2
     - none
     - 51.3 to 83.7
   * - Insertion delay at SS (ps)
     - none
     - not measured
     - none
     - 401.6 to 524.5, mean 465.1
   * - Flop-to-flop skew at SS (ps)
     - none
     - not measured
     - none
     - 101.8
   * - Global route overflow, one pass (gcells)
     - 62,695
     - 62,695
     - 62,278
     - not run

The sign-off checks that need no routing were run on the sources of
commit 991852d and on the clock-tree database of full-14b, as a draft with
the final database replaced by ``4_cts.odb``. The results are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, size, coverage, mutants
     - pass; 1.862 symbols a cycle, latency 5 on every bank, 140,910
       synthesized cells, 100% of lines and branches, 29 of 30 and 17 of 20
       mutants
   * - structure, crossings, equiv
     - pass, 7, 8 and 6 items
   * - gatesim
     - pass, 22 items, every run on the synthesized and the clock-tree
       netlist
   * - rtl
     - fail: 366 registers of the netlist lost their RTL names in synthesis,
       263 RTL registers have no partner, and the cones behind them (6,535
       next states and ``sym0_data[6:4]``) are reported as different

The rtl failure is one of naming, since equiv proves the netlists equal and
every bench run passes on them. Synthesis needs to keep register names
(``rename -wire`` ahead of the flop mapping) before the check can decide.

4 Not checked
=============

The clock tree misses its own targets. In full-14b the insertion delay at the
slow corner is 401.6 to 524.5 ps against at most 400, and flop-to-flop skew
reaches 101.8 ps against at most 50, with 4,497 pairs over. The stock builder
places the gate tree and the register tree apart and spreads the register
tree's leaves over about 120 ps. The SRAM clock lead meets its target on all
14 banks.

Neither pass was detail-routed, so routing, antennas, power, IR drop, DRC,
LVS, extracted timing at both corners, the routed layout check, the scan
shift simulation, the four-state check and the latency comparison on a
routed netlist have not been run. Global route of full-14b with 20 extra
iterations was still running when this record was written. No whole
``signoff run`` has been made.
