========================================
Run record: repair after routing
========================================

1 Run
=====

Runs eco-17 and eco-17b start from full-17's routed database
(``5_2_route.odb``, commit 2eba71c) and run the repair stage
``flow/eco.tcl`` and the route stage ``flow/eco_route.tcl`` on 14
threads, eco-17 on 6 for its repair. Eco-17 had no port buffers and was
stopped in its router. Eco-17b is the stage as committed in cf6245f with
the port buffers, and its route stage was tried three times. The scripts
ran from a copy of the repository's ``flow`` and ``constraints`` folders,
since OpenROAD reads a script as it runs, and an edit to ``eco.tcl`` under
way ended the first attempt of eco-17 after its global route.

2 Cause and fix
===============

2.1 Slew and setup after routing
--------------------------------

Full-17's sign-off found 2,968 slew misses at SS, up to 641 ps on the banks'
read data and the stations' read-data registers, and setup at -119.4 ps
where global route had left -47.5 ps. The detours of the middle band cost
the difference, and the flow had no repair after routing. The repair stage
extracts the routed layout, reads the parasitics at both corners and runs
``repair_design`` and setup and hold repair, with margins of 10 and 12 ps.

2.2 Port buffers
----------------

The sign-off electrical check found 150 ports that reach logic with no
buffer. The stage now gives a ``BUFx4_ASAP7_75t_L`` to every port whose net
reaches a cell other than a buffer, clock ports and tied outputs aside. It
buffered 317 ports, more than sign-off counts, since it also counts ports
that reach a buffer and logic together. With them the repair reached
-20.2 ps of setup, against -65.1 ps without, on the same worst endpoint.

2.3 Wires kept through the repair
---------------------------------

The kit's three threshold voltages share each cell's layout apart from the
implant, so a swap between them keeps its place and wires. Only new and
resized cells move in legalisation, and only nets whose pins changed or
moved lose their wires. This took the touched nets from 7,189 to 4,166 in
eco-17. Global route of the touched nets then ran incrementally and ended
with congestion in the middle band (GRT-0115).

2.4 The router over kept wires
------------------------------

The router was first given the database with the untouched nets' wires.
It assigned tracks for every net of the block and reached 2.1 million
markers by a fifth of its first pass and 4.7 million by a third, at 46 GB.
With the guides of the wired nets removed, it still reached 2.1 million by
a fifth. The markers thus come from the kept wires as the router reads
them back, not from the nets it routes. Both attempts were stopped. The
route stage now removes every signal wire and routes the block again from
the repaired global route.

3 Results
=========

The repair's figures are given in the following table, from the stage's
log. Slack after repair is estimated: the new nets have no extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eco-17 before
     - Eco-17 after
     - Eco-17b before
     - Eco-17b after
   * - Setup WNS at SS (ps)
     - -119.4
     - -65.1
     - -119.4
     - -20.2
   * - Setup endpoints missing
     - 1,730
     - 8
     - 1,623
     - 3
   * - Hold WNS at FF (ps)
     - -9.9
     - +12.0
     - -18.8
     - +12.0
   * - Slew nets repaired
     - 
     - 937
     - 
     - 929
   * - Buffers inserted, slew and hold
     - 
     - 1,136 and 181
     - 
     - 1,130 and 402
   * - Cells resized, of them Vt swaps
     - 
     - 2,258, 1,540
     - 
     - 2,038, 1,367
   * - Nets touched, wires removed
     - 
     - 4,166, 2,792
     - 
     - 4,955, 3,053

The worst path after repair in both runs ends at
``u_save_restore.row_released``. Eco-17b's repair stage took 40 minutes on
14 threads, of which the incremental global route took about 15.

::

    [INFO RSZ-0051] Resized 2038 instances: 671 up, 0 up match, 0 down, 1367 VT
    [INFO RSZ-0032] Inserted 402 hold buffers.
    eco: 4955 nets touched, 3053 wires removed
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

3.1 Route and finish of the repaired block
------------------------------------------

The third route attempt removed the wires of 160,656 nets and routed the
block again on 14 threads with ``ROUTE_PASSES=4``, beside a CI check run at
low priority, in 2 hours 49 minutes (47.3 GB peak). The finish stage of
the repository (commit d6853e9) then placed the fill and extracted it. The
results are given in the following table against full-17, from the stages'
logs and reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full-17
     - Eco-17b
   * - Router markers after passes 0 to 3
     - 89,251, 20,697, 17,166, 1,082
     - 105,458, 25,319, 19,449, 1,122
   * - Setup WNS / TNS at SS, extracted (ps)
     - -119.4 / -46,048.5
     - -2,004.4 / -590,983.9
   * - Hold WNS at FF, extracted (ps)
     - -9.9
     - -0.2
   * - Slew and capacitance misses at SS
     - 2,968 and 1
     - 1,264 and 54
   * - Design area (um2)
     - 62,664
     - 62,838

Of eco-17b's markers 1,114 lie in the middle band, 462 end-of-line
keep-out, 261 metal spacing, 228 shorts and 106 end-of-line spacing.

The repaired block lost 1.9 ns of setup. Its worst path runs from a lane's
history write data through ``wire16819``, a BUFx2 from ``repair_design``
that drives 172 fF at a slew of 678 ps, into an OA222x2 that then takes
2.5 ns, to a station's bank write data. The repair saw the new buffers'
nets without parasitics, so it judged loads that the route made long as
free, and the whole-block route moved every wire besides. The reset port
buffer shows the same fault, with 53 fF behind it and -105 ps on the
reset's 1.25 ns bound. The repair stage therefore stays out of the chain
to ``finish``, which reads the router's database as in full-17, and
``make eco`` builds it alone until the repair estimates its new nets.

4 Repair with estimated new nets
================================

4.1 Runs eco-17e and eco-17f
----------------------------

Eco-17b judged the nets of its new buffers as free, since the repair read
extracted parasitics and had no estimate for what it built. The stage now
makes a placement estimate of every net first and reads the extraction of
the routed database over it (``flow/eco.tcl``), so that a new net is
estimated from its placement and every routed net keeps its extracted
values. Cells that were placed before the repair are locked, a resized
cell is unlocked so that it is legalized with the new ones, and only the
nets whose pins changed lose their wires. The repair runs in one window of
the global router's incremental mode, slew first, because after a timing
repair ``repair_design`` estimated every net from the global route and
stopped on a net whose route the detailed router had changed (RSZ-0074).

Runs eco-17e and eco-17f ran this stage at commit 0e5e934 with the script
of the working tree on 8 threads, on drt-17's routed database (full-17's
netlist, no router marker) with its own extraction. The repair is the same
in both. Eco-17e routed the changed nets globally with the router's
defaults, which took about 40 minutes on one thread. Eco-17f set the
flow's layer adjustments and five extra iterations, and its global route
took a few minutes. Both ended with congestion (GRT-0115). The repair's
figures are given in the following table, from the stage's log. Slack is
on the extraction with the new nets estimated.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slew misses
     - Cells
   * - before repair
     - -119.3
     - -46,120.2
     - -10.0
     - 2,977
     -
   * - slew repair
     - -119.3
     - -37,680.5
     - -10.0
     - 30
     - 1,610 buffers, 192 resized
   * - threshold voltage swaps
     - -77.3
     - -385.9
     - -10.0
     - 30
     - 1,116 swaps
   * - sizing, pin swaps, buffers
     - -69.3
     - -165.6
     - -10.0
     - 30
     - 92 buffers, 228 sized up, 48 pin swaps
   * - hold repair
     - -69.3
     - -165.6
     - +5.0
     - 30
     - 41 buffers

The repair added 1,743 cells and resized 373 whose layout changed, and
3,933 nets lost their wires. The detailed router's first three passes keep
every wired net and route only the others. Its first pass read the whole
block and grew fast in both runs, and both were stopped in that pass to
keep memory for run full-20's global route beside them.

::

    eco-17e  Completing 10% with 0 violations.      elapsed time = 00:03:58, memory = 36243.23 (MB).
    eco-17f  Completing 10% with 0 violations.      elapsed time = 00:03:22, memory = 31177.23 (MB).
    eco-17f  Completing 20% with 9697 violations.   elapsed time = 00:08:27, memory = 39330.08 (MB).
    eco-17f  Completing 30% with 22082 violations.  elapsed time = 00:11:20, memory = 40926.45 (MB).

The markers rise where the new nets cross the middle band, in which the
kept wires leave them no free track until the later passes may move those
wires. A repair of this size thus costs a detailed route of the whole
block. The slew repair is most of it (1,610 of 1,743 cells), and it comes
from full-17's flow, which had no buffers at the SRAM outputs and no
calibrated estimate at global route. The same stage on a database of the
current flow is expected to change far fewer nets. That was not run.

4.2 Run eco-17g
---------------

Eco-17g ran the same stage on drt-17's database with the slew repair and
the sizing left out, to see the router over a small change. Threshold
voltage swaps took setup to -77.3 ps, and hold repair inserted 37 buffers
at 45 endpoints, so 74 nets lost their wires. The router's first pass
found no marker in its first tenth, but it read the whole block as
before, and its memory reached 37.2 GB on 6 threads by then. A guard
stopped it when the machine had less than 5 GB left beside full-21's
global route.

::

    eco: 37 cells added, 0 resized, 74 nets to route again
        Completing 10% with 0 violations.
        elapsed time = 00:03:53, memory = 37207.38 (MB).

Memory in the first pass thus follows the block, not the change, and a
repair after routing needs the machine to itself for at least one whole
pass, about 40 minutes.

5 Not checked
=============

Eco-17b's repaired database was not signed off, and its own checks did
not run. Its figures come from the flow's finish report only. The
incremental global route's congestion was not mapped in any run. Eco-17e,
eco-17f and eco-17g were stopped in the router's first pass, so whether
the router over kept wires converges, and at what cost, was not seen.
