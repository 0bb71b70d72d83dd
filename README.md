# Merula-EDEC

Merula-EDEC is the AV1 multi-symbol entropy decoder of a cloud video decode
chip, built as one flat ASAP7 block, `edec`. Two decoder lanes each
interleave two threads, so four tiles are decoded at once, and each lane
returns one symbol a cycle at 800 MHz. Fourteen 256 x 256 SRAM banks hold four
context sets of CDF rows and sit in two rows around a crossbar of four column
stations and three return stations. A save/restore engine moves context sets
at tile boundaries, and AHB-Lite registers give status and counters.

![Placed edec, run full-14b, cells coloured by unit](doc/edec_placed.png)

![Routed edec of run full-17 before fill: banks dark grey, cells in their unit's colour as in the placed picture, signal wires M2 to M7 by layer](doc/edec_routed.png)

![Global route demand over capacity per gcell, summed over M2 to M7, of run full-17, with the bank outlines](doc/edec_congestion.png)

The design is not signed off. Run full-17 took the RTL frozen at commit
991852d from a clean checkout to a routed GDS, with 1,082 router markers left and
setup missed by 119.4 ps. Its whole sign-off run ended in SIGNOFF FAIL on a
stale pending row alone, and reads SIGNOFF OPEN without it: routing, drc,
lvs, slack, clocks and electrical are open (runs/signoff-run.rst). Two RTL
fixes have landed since (RTL freeze, below), and no routed run carries them
yet.

## RTL freeze

The RTL is frozen at commit 991852d. Its synthesis gave 140,927 cells
(140,910 as `signoff` counts them) and 57,168 um2, and the floorplan counts
57,744 um2 of cells and SRAMs. At 48% utilization and about 1.2:1 this gives
the frozen core of 380.106 x 316.710 um (die 384.426 x 321.030 um), set in
`flow/settings.tcl` (run full-14b). A later RTL change needs a reason from a
report, a review or a failing test. Since commit d83351b synthesis maps
the RTL's arrays to flops before its generic passes, which gives 139,921
cells and 56,976 um2 from the same RTL (run full-15). Commit a3b21ee changed
the lane for the bench's restart run, which failed because the
context-complete word of a restart waited for the next tile's data. The word
no longer waits, and the run is in the bench list (doc/verification.rst,
section 1.5). Synthesis at commit a2f7ebe gave 138,769 cells and
56,814 um2 with the same 24,475 flops, against 139,921 cells and 56,976 um2
at 96821f7 (`make synth` at each commit). No routed run has this change yet.
Commit 96328c7 makes a thread's switching state and `SWITCH_CYCLES` follow
the interface specification, section 9.3, which the RTL missed by 7 or 8
cycles a switch (doc/verification.rst, section 4). It adds 24 flops, and
synthesis gave 140,862 cells and 57,076 um2 with 24,499 flops. Most of the
2,093 added cells come from a different mapping of the whole block. A scratch
copy of commit a2f7ebe with the 8 added state flops alone gave 139,939 cells.

## Targets and results

The targets of the Merula-EDEC specification are given against the measured
results below. Every figure names the run that made it. Runs are recorded in
`runs/`. Run full-14b was made at commit 991852d, run full-16 at commit
5a3d369 run full-17 at commit 2eba71c, whose stages up to global route
are those of 5a3d369, run full-22 at commit 0e092a5 and run full-23 at
commit 046a74a, its tree and global route at e511bda, and run full-24 at
commit 43cfec8, its global route timing stage at ed51896, and run full-25
on full-24's tree at commit 9e5fe17, its timing stage at 2840998, its
detailed route at 8d8cb49 and its repair after routing at 869eab6.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack not negative | -119.4 ps in sign-off and in the finish stage's report, 1,419 endpoints (missed); -47.5 ps after repair at global route; +1.7 ps at global route, TNS 0.0 ps; +23.9 ps routed and extracted before the repair after routing, not judged by sign-off; +9.5 ps at global route, TNS 0.0 ps; +34.1 ps routed and extracted before the repair after routing, not judged by sign-off; +26.2 ps at global route, -4.2 ps routed and extracted, met in sign-off at every corner after threshold voltage swaps | full-17; full-23; full-24; full-25 |
| Hold at FF | slack not negative | -9.9 ps in sign-off, 20 endpoints (missed); +14.3 ps at global route; +10.0 ps at global route, -6.1 ps routed and extracted before the repair after routing; +10.0 ps at global route, -4.7 ps routed and extracted before the repair after routing; +7.6 ps at global route, +1.3 ps routed and extracted, -28.3 ps in sign-off on port paths whose nets the repair had left without wires, +5.1 ps at FF and +22.3 ps at SS on the repair with whole wires in sign-off's order | full-17; full-23; full-24; full-25 and probe eco-25 |
| Sustained throughput | at least 1.75 symbols a cycle | 1.862 symbols a cycle on the RTL | signoff bench, commit 96328c7 |
| Uncontended read latency | at most 5 cycles, equal for every bank | 5 cycles on all 14 banks, spread 0, RTL and clock-tree netlist | signoff bench; read-latency on full-14 |
| Post-route read latency | as on the RTL | 5 cycles on all 14 banks, RTL and routed netlist | read-latency on full-17 and on full-25 |
| Cells | about 50,000 (estimate), at most 150,000 | 140,910 at synthesis (signoff size, commit 991852d); 140,862 from `make synth` at commit 0ed82c5 | signoff size; full-20 |
| SLVT share | at most 25% of cells | 15.2% of 156,423 cells, routed; 16.0% of 167,757 cells, routed | check-layout on full-17; on full-25 |
| Outline | about 1.2:1 at 48% | 380.106 x 316.710 um core, 1.20:1, 48.0% | full-14b |
| Pin sides, M7 reservation | east, west, south; 8 of 24 M7 tracks | pins pass; no signal shape on the 2,007 owned M7 tracks | check-layout on full-17 |
| Clock insertion delay at SS | at most 400 ps | 184.1 to 571.4 ps routed and extracted (missed); best of three attempts 302.4 to 411.7 ps | check-clock-tree on full-17 and probe cts-3 |
| Flop-to-flop skew at SS | at most 50 ps | 374.7 ps with the reset synchroniser's intended lead, routed and extracted (missed); best of three attempts 90.6 ps | check-clock-tree on full-17 and probe cts-3 |
| SRAM clock lead at FF | at least 50 ps | 55.2 to 80.4 ps on all 14 banks, routed and extracted; 51.2 to 76.9 ps on the tree's placement estimate; 46.8 ps on bank 7 and 48.4 ps on bank 11 (missed), 54.2 to 73.2 ps on the other 12, routed and extracted | check-clock-tree on full-17, on full-23's tree and on full-25 |
| Routing | no overflow, no DRC | global route without overflow; 1,082 router markers after four detailed route passes (missed); the same global route routed again with no router marker after nine passes, not judged by sign-off; no router marker after eight passes on the current flow in full-23, full-24 and full-25; sign-off's routing check fails on full-25's final database, 5 of 6 items, on the 15 nets that its repair after routing left without wires (missed) | full-17; drt-17; full-23; full-24; full-25 |
| Static IR drop | 3% per rail | 2.66% on VDD, 2.46% on VSS, at the 48 bump points of each rail | signoff ir on full-17 |
| Coverage | 90% of lines and branches | 100% of 948 lines and 418 branches | signoff, commit e6bf56d |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff, commit e6bf56d |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the stale record row alone, OPEN without it; routing, drc, lvs, slack, clocks and electrical open, 22 checks pass; not signed off: equiv, rtl, gatesim, routing, lvs, parasitics, slack and constrained fail, power and ir stop, electrical open on 6 slew pins, while drc, clocks, crossings, grid, placement, macros, corners, exceptions, sdc and the function checks pass | full-17, sign-off at commit e2e7260; full-25, sign-off at commit b24ae38 |

## Status

Closed: the specification, interface specification and review table, the
reference model, the full-size RTL at 14 banks with its assertions, the
self-checking bench, coverage and mutants, the constraints of both modes,
and the flow from synthesis to GDS with scan (eight chains, a lockup latch
on chain 0, restitched by clock leaf after the tree), clock trees with the
SRAM clock lead, timing repair at two corners, global and detailed route,
fill and the GDS merge, run end to end in full-17. The project's own
checks of the layout, the clock tree, scan shift, four-state reset and
gate-level latency are written and each was seen to fail on a bad input.
On the routed full-17, `signoff` passes 22 checks, among them equiv, rtl,
gatesim, crossings, exceptions, sdc, grid, power and ir.

Since full-17 the flow buffers every switching port at its pin and every
SRAM output in its pin channel, keeps one site of padding beside each cell,
estimates wires with resistance and capacitance calibrated against
full-17's extraction, and repairs at global route in three stages. The
first splits nets of more than 32 loads and repairs slew 20% under the
limit over the route's own parasitics. The second repairs slew again,
setup with 30 ps of margin and hold with 10 ps, and slew once more. The
third puts a repeater half way along each net still over the slew limit
on the route estimate. The clock tree has leaf clusters of 20 within 30 um,
and late port-register leaves are fed by taps placed towards them from a
branch high enough to bring them near the mean arrival. The repair after
routing reads the routed extraction and first swaps threshold voltages,
faster for slew and setup and slower for hold, which keeps every wire.
Only what sign-off would fail after that gets sizing or buffers, with the
old cells locked, and only the changed nets are routed again
(runs/routing-closure.rst, runs/eco.rst). Unit fences from the data flow
were tried and routed globally worse than the free placement, and the
crossbar's own demand fits the band at every cut, so the units stay free
and the crossbar is kept (Merula-EDEC floorplan note, section 8). A
stricter set of global route adjustments was tried and withdrawn, since
full-17's router had been stopped after four passes while its markers
still fell. Removing ABC's buffers before placement made placed setup far
worse (-391.2 against -24.2 ps) and was not adopted.

Run drt-17 routed full-17's global route again with the router's passes no
longer capped. It repeated full-17's first four passes exactly and ended
with no marker after nine, in 2 hours 1 minute (runs/routing-closure.rst,
section 6.5). Run full-20 (commit 0ed82c5, `FLOW_THREADS=6`), the first
with the current RTL, placed at -24.2 ps, built its clock tree at -98.2 ps
and +11.3 ps of hold, routed globally with 20 gcell edges of overflow and
ended setup repair at global route at -36.2 ps on 69 endpoints. It was
stopped before detailed route, because its tree left 175 port registers
outside sign-off's 62.5 ps window at SS, up to 96.3 ps late at the west
edge (section 7.1). With the taps placed towards their leaves, the same
placement left one register outside at SS and none at FF, and the tree
stage met setup (+0.9 ps, probe cts-21). Hold repair on the global route
estimate ran for more than 90 minutes at full-20's first pass, and on the
placement estimate in a few minutes (section 7.3). Run full-21 took these
changes from the tree stage on, on full-20's placement. Its tree had every
port register within the window at SS and FF on the estimate, but its hold
repair on the placement estimate put buffers on the reset distribution and
setup on the global route estimate fell to -129.3 ps (section 7.5). Run
full-22 (commit 0e092a5) repaired setup and hold on the global route
estimate instead and ended global route at +12.0 ps of setup, TNS 0.0 ps,
and -13.5 ps of hold at one endpoint, with 2 hold buffers where full-21
had 7,792 (section 8.4). Its detailed route left 18,330 violations after
two passes (drt-17: 20,697) and was lost with the machine in its third.
Run full-23 rebuilt the block from synthesis. Its tree feeds each SRAM
clock lead buffer from the nearest early-enough net of the register
tree, through a relay half way on feeds over 60 um, where climbing the
station's branch had left bank 12's lead buffer at the end of a 161 um
wire with 389.1 ps of slew in full-22 (section 9). Its global route
repaired slew before setup and hold and ended at +1.7 ps of setup, TNS
0.0 ps, and +10.0 ps of hold on the global route estimate, and its
detailed route ended with no violation after eight passes in 1 hour 27
minutes (section 9.7). On its extraction setup was met at +23.9 ps and
hold was -6.1 ps before the repair after routing, which added 334 cells
(section 9.8). Its finish and sign-off have not run, and its build folder
was lost with the machine. Its slew repair on the global route estimate
took 2 hours 46 minutes, since each repeater updates the route over the
whole grid. Both global route stages now repair slew 20% under the limit
over the route's own parasitics, read back as SPEF, which takes minutes
a round (probe grt-24f, section 10.2), after a repair with 25% margin on
the placement estimate (section 9.5). Run full-24 rebuilt the block from
a clean clone and ended global route at +9.5 ps of setup, TNS 0.0 ps, and
+10.0 ps of hold, with 9 pins over the slew limit on the estimate against
full-23's 55 (section 10.3). Its detailed route ended with no violation
after eight passes in 2 hours 11 minutes (section 10.4). On its extraction
setup was met at +34.1 ps, hold was -4.7 ps and 111 pins were over the
slew limit, against full-23's 604. The repair after routing now swaps the
driver of each slew miss to a faster threshold voltage before it inserts
a buffer. On full-24 it added 9 cells and left 87 slew pins over the
limit, and 18 nets lost their wires (section 10.5). The incremental
detailed route of those nets went from 1,236 violations to 749 in two
passes and stopped in its third with DRT-1231, a pin 84 um from any new
cell left with no access point, so the repair saved no database
(section 10.6). Probe full-24r took the routed database without repair
to GDS and ran the sign-off checks routing, drc, lvs, electrical, clocks,
slack and antenna on it. Drc, lvs and clocks found nothing, so their
pending rows are removed. Setup in func passed at every corner. Open are one hold
endpoint at -4.7 ps, 83 slew pins at SS on the scan enable distribution,
and shift setup and recovery from `core_rst_n`, whose 4,000 ps input delay
exceeds its 1,250 ps bound in the shift constraints (section 10.7).
Its routing check, run alone afterwards, passed but for its stale pending
row, which is removed too.

The causes of full-24's misses were then found on its database (section
11.1). The scan enable nets of 80 or more loads read under 150 ps on the
global route estimate and up to 405.1 ps routed, since the router joins
dense SE pins by long chains on M2 and M3, so the first global route stage
now limits fanout to 32, which splits only those nets. The shift
constraints now give the resets the 4.0 ns budget of the other inputs
with no 1,250 ps bound, and the project's own timing of full-24 in shift
then met setup by 4,462.9 ps. A swap of the launching flop to RVT took the
one hold miss from -4.7 to +4.8 ps. Run full-25 took full-24's tree into
a clean clone with these changes and ended global route at +26.2 ps of
setup, TNS 0.0 ps, and +7.6 ps of hold, with no pin over the slew limit on
the estimate after the new route slew stage (section 11.2). Its detailed
route ended with no violation after eight passes in 2 hours 8 minutes, and
its repair after routing, now by threshold voltage swaps alone, ended at
+16.5 ps of setup and +5.1 ps of hold with 6 slew pins over the limit
(sections 11.3 and 11.4). Its whole sign-off run found three faults of the
flow (section 11.5). A port register tap of the tree stage had climbed
above a clock gate and clocked entry 2 of the save/restore buffer ungated,
which failed equiv, rtl and gatesim and stopped power and ir. The repair
after routing had swapped cells while the global router's incremental
mode was open, whose close left 15 nets without wires, which failed lvs,
routing and parasitics and the hold of the port paths on them. The changed shift
constraints failed constrained. Each is fixed in the flow or the
constraints, and probe eco-25 repaired full-25's route with every wire
kept, with hold met at SS and FF in sign-off's order (section 11.6). Run
full-26 takes these fixes from the tree stage on. Its global route timing
stage ended at -24.4 ps of setup on port paths from `sr_save_ready`, whose
input delay counted from a clock pin that the budget helper had picked
with no parasitics, 123.3 ps after the capturing register at SS, so that
stage now reads its constraints again over its route estimate. On the
saved stage that alone gives +13.3 ps of setup and +6.6 ps of hold (probe
reread-26), and no run of the stage has made it yet (section 12).
On drt-17 the repair after routing took setup from -119.3 to -69.3 ps, hold from -10.0 to
+5.0 ps and slew misses from 2,977 to 30, but its 3,933 rerouted nets drove
the router's first pass to 22,082 markers at 30%, and it was stopped
(runs/eco.rst, section 4).

Open, each listed in `signoff/pending` with full-25's whole-run figures:
equiv, rtl, gatesim, power and ir (the port register tap above a clock
gate), routing, lvs, parasitics and slack (the nets left without wires), constrained
(the shift resets) and electrical (6 slew pins). Their fixes are committed
and were checked by probes and the early run, but no whole sign-off run
has judged them yet. The clock tree misses its insertion delay and skew targets
after three attempts (runs/routing.rst). The cell count is 2.8 times the
planned 50,000. The three surviving mutants are argued equivalent in
doc/verification.rst, section 1.6. The bench places an `ERROR` event and a
counter event in the core cycle of their clear and finds the specified
outcomes (section 1.3). The hand-off
views build from full-17's final files and pass their checks, but no
release has been made.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and
the ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No file
of the kit is copied into the repository.

## Test command

    .ci/run

It runs `make ci`: the reference model's tests, then two branches side by
side. The function branch runs `signoff run signoff/edec.toml --only
lock,design,bench,mutants,coverage` on 6 cores. The flow branch runs
synthesis, floorplan, power grid, scan replacement, global and detailed
placement on 8 threads, then `signoff run --early` on the placed database
beside the floorplan check, and the four-state reset check as soon as the
netlist is written. Each branch logs to `build/ci/`, both logs are printed at
the end, and CI fails when either branch fails. CI skips the routability
inflation of global placement and the setup repair after placement to save
time, so placed timing and congestion are judged on `make place`. A
clean CI run with an empty HOME took 13.3 minutes (798 s) at commit
0ed82c5, beside the global route of run full-19 on the same 15 cores,
within the 20-minute aim. The flow branch set that time. At commit
3c382d3 it took 21.4 minutes (1,282 s) beside the global route timing stage
of run full-26, over the aim, and 19.4 minutes (1,164 s) at commit 73124d4
beside full-25's sign-off run and full-26's tree stage.

## Sign-off

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/edec.toml` whole into `build/signoff/edec`, and then the
project's own checks. Every check runs even when an earlier one fails, and
the target fails if any did. It takes hours, so it runs outside CI.
`SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`,
against which the record check holds later runs. Only SIGNOFF PASS from the
installed `signoff` command signs the design off.

## Hand-off views

`make views` builds the hand-off views in `build/flow/edec/handoff/` from the
final files alone, through `flow/views.mk`, which holds no rule of the flow.
Built from run full-17 they are the merged GDS (the SRAM abstract has no
layout, so its cell is empty), an abstract LEF with 550 signal pins on their
edges, VDD and VSS on M9 and every layer obstructed except the 2,007 M7
tracks that the chip top owns, Liberty models at SS and FF whose arcs agree
with the block's own timing to 0.01 ps and which state the mean clock
arrival that the chip top balances (core_clk 471.0 ps at SS and 302.3 ps
at FF), the netlist, one SPEF from the kit's single extraction corner, and
self-contained SDC files for each mode at SS and FF with the port budgets'
mean arrival written out. `make check-views` checks each view, and
`make check-views-negative` shows each check failing on one bad view. The
models give only the latest clock to output, so hold at the chip top on
the block's outputs is optimistic by up to 33.6 ps at SS and 18.3 ps at
FF. The Merula-EDEC integration notes (doc/integration.rst) describe the
block for the chip top.

## Make targets

| Target | Result |
|---|---|
| `make model-test` | unit tests of the reference model in `model/` |
| `make bench` | `signoff` lock, design and bench checks |
| `make mutants` | `signoff` mutant and coverage checks |
| `make synth` | `build/flow/edec/1_synth.v` |
| `make floorplan` | floorplan, power grid and scan replacement, `2_floorplan.odb` |
| `make place` | global placement, port and SRAM output buffers, repair and detailed placement, `3_place.odb` |
| `make clock-tree` | clock trees, SRAM clock lead, scan restitching and repair, `4_cts.odb` |
| `make global-route` | slew repair with margin on the placement estimate, global route and slew repair, `5_1_1_grt_design.odb`, then slew, setup and hold repair on a new global route, `5_1_grt.odb` |
| `make route` | detailed route, `5_2_route.odb`, at most `ROUTE_PASSES` passes (30) on `ROUTE_THREADS` threads |
| `make eco` | repair of the routed layout on its own extraction (`5_2_route.spef`): slew, threshold voltage swaps, sizing and hold, with the changed nets routed again, `5_3_eco.odb`, which `make finish` reads |
| `make finish` | fill, final database, netlist, DEF and SPEF, `6_final.odb` |
| `make gds` | the merged GDS, `6_final.gds` |
| `make views` | hand-off views in `build/flow/edec/handoff/` from the final files alone: GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and the SDC of each mode at SS and FF |
| `make check-views`, `make check-views-negative` | a check of each hand-off view, and each check failing on one bad view |
| `make signoff` | the whole sign-off and the own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check |
| `make check-layout` | the routed layout check |
| `make check-clock-tree` | insertion delay, skew and SRAM clock lead |
| `make four-state` | Icarus four-state reset check, `FOUR_STATE_NETLIST` to choose the netlist |
| `make scan-shift` | scan chain trace and shift simulation, `scan-shift-negative` for its bad inputs |
| `make read-latency` | bank-by-bank read latency of RTL and netlist |
| `make cut-demand` | nets across cuts of the middle band by unit pair against the tracks of each layer (`CUT_DEMAND_DB`, default `5_1_grt.odb`) |
| `make path-classes` | failing endpoints by path class at one corner, with a SPEF or a global route estimate |
| `make layout-image`, `make routed-image`, `make congestion-image` | the placed, routed and congestion pictures in `doc/` (`IMAGE_RUN` names the run in the title) |

A stage reruns only when the content of its inputs changes. `build/` holds
every result and is not part of the repository. Runs repeat exactly only at
the same `FLOW_THREADS`, which runs full-15a and full-15 set to 7.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, verification plan, integration notes, floorplan note |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and its tests |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | flow scripts from synthesis to GDS, by stage |
| `scripts/` | the project's own checks |
| `tests/` | inputs and benches of the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
