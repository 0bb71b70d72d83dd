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

![Global route demand over capacity per gcell, summed over M2 to M7, of run full-30's first global route, with the bank outlines](doc/edec_congestion.png)

The design is not signed off. The last whole sign-off run, on run full-25,
ended in SIGNOFF FAIL with 17 checks passing (runs/routing-closure.rst,
section 11.5). Run full-25 was built from the RTL and constraints before the
three changes listed under RTL. Runs full-27 to full-30 build the current
RTL and constraints (commit 8961d01). Full-27's detailed route stood at 106
violations after nine passes and was stopped unsaved (section 13). Full-30,
with fan-out trees at placement and useful skew at the tree stage, met
setup and hold at the end of its tree stage and ended global route 4.4 ps
short of setup, with its route over capacity in the middle band. Its
detailed route fell to 60 violations after eight passes, most of them on one
corner of bank 5, and was still running unsaved when the record was written
(section 14). No routed database of the current RTL exists.
Every open item is listed under Status and in `signoff/pending`.

## RTL

The RTL is the full-size design at 14 banks. The core is frozen at
380.106 x 316.710 um (die 384.426 x 321.030 um), 48% utilization at about
1.2:1, in `flow/settings.tcl` (run full-14b). A change to the RTL needs a
reason from a report, a review or a failing test. Synthesis of the current
RTL gives 140,258 cells, 56,995 um2 and 24,500 flops (run full-27).

The layout runs up to full-26 were built from the RTL before the following
three changes, which full-27 is the first to carry.

| Change | Commit | Test |
|---|---|---|
| A symbol whose row waits for a queued write of its thread leaves the queue in the cycle in which that write is granted, and a slot whose write is granted in that cycle can be reused in it (Merula-EDEC specification, sections 3.5 and 4.3) | fb90118 | hazards run, doc/verification.rst, sections 1.8 and 1.10 |
| The handshake outputs of the core ports are gated by the port enable, a third stage of the core reset synchronizer that `core_rst_n` clears asynchronously, so no port takes a transfer at the first edge of a core reset (interface specification, sections 1.1 and 10.1) | 8961d01 | resets run, doc/verification.rst, section 1.9 |
| `scan_in[0]` is budgeted against `ahb_clk`'s mean arrival in both modes, since chain 0 starts with the `ahb_clk` flops (integration notes, sections 3.2 and 3.3) | 6f9c9fa | sign-off's timing of the next whole run |

## Targets and results

The targets of the Merula-EDEC specification are given against the measured
results below. Every figure names the run that made it, and the runs are
recorded in `runs/` (run table in runs/runs.rst). Run full-25 was made at
commit 9e5fe17 on full-24's tree, its timing stage at 2840998, its detailed
route at 8d8cb49 and its repair after routing at 869eab6, and its whole
sign-off run at commit b24ae38. Run full-17 was made at commit 2eba71c and
signed off at e2e7260.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns, setup slack not negative | +8.3 ps in sign-off at every corner; -4.4 ps (TNS -5.2 ps) at the end of the global route timing stage of the current RTL, in the lane search (missed); -63.7 ps placed and +6.8 ps after the tree stage | full-25; full-30 (placed: full-29) |
| Hold at FF | slack not negative | -28.3 ps in sign-off on port paths whose nets had no wires (missed), +5.1 ps on the same route with every wire kept, in sign-off's order; +4.7 ps at the end of the global route timing stage of the current RTL | full-25 and probe eco-25; full-30 |
| Sustained throughput | at least 1.75 symbols a cycle | 1.871 symbols a cycle on the RTL | signoff bench, commit 952d7df |
| Uncontended read latency | at most 5 cycles, equal for every bank | 5 cycles on all 14 banks, spread 0 | signoff bench, commit 952d7df |
| Post-route read latency | as on the RTL | 5 cycles on all 14 banks, RTL and routed netlist | read-latency on full-25 |
| Cells | about 50,000 (estimate), at most 150,000 | 140,258 at synthesis | full-27 (`make synth`, commit 8961d01) |
| SLVT share | at most 25% of cells | 16.0% of 167,757 cells, routed | check-layout on full-25 |
| Outline | about 1.2:1 at 48% | 380.106 x 316.710 um core, 1.20:1, 48.0% | full-14b |
| Pin sides, M7 reservation | east, west, south; 8 of 24 M7 tracks | pins pass; no signal shape on the 2,007 owned M7 tracks | check-layout on full-25 |
| Clock insertion delay at SS | at most 400 ps | 147.7 to 512.4 ps routed and extracted (missed); best of three attempts 302.4 to 411.7 ps | check-clock-tree on full-25; probe cts-3 |
| Flop-to-flop skew at SS | at most 50 ps | 364.7 ps with the reset synchroniser's intended lead, routed and extracted (missed); best of three attempts 90.6 ps | check-clock-tree on full-25; probe cts-3 |
| SRAM clock lead at FF | at least 50 ps | 46.8 ps on bank 7 and 48.4 ps on bank 11 (missed), 54.2 to 73.2 ps on the other 12, routed and extracted; 56.0 to 80.1 ps on all 14 banks on the tree's placement estimate | check-clock-tree on full-25; full-27's tree stage |
| Routing | no overflow, no DRC | no router marker after eight passes; sign-off's routing check fails 5 of 6 items on the 15 nets that the repair after routing left without wires (missed); 85 gcell edges of overflow on the first global route and 135 on the timing stage's new route of the current RTL; 106 detailed route violations after nine passes of the current RTL, stopped unsaved; 110 gcell edges of overflow on the first global route and 126 on the timing stage's new route, 60 detailed route violations after eight passes, unsaved | full-25; full-27; full-30 |
| Static IR drop | 3% per rail | 2.66% on VDD, 2.46% on VSS, at the 48 bump points of each rail; not measured on full-25, whose power check stopped | signoff ir on full-17 |
| Coverage | 90% of lines and branches | 100% of 954 lines and 422 branches | signoff, commit 952d7df |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff, commit 952d7df |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks pass; failed: gatesim, equiv, rtl, routing, power, ir, lvs, parasitics, slack and constrained; electrical open on 6 slew pins | full-25, sign-off at commit b24ae38 |

## Status

Closed: the specification, interface specification and review table, the
reference model, the full-size RTL at 14 banks with its assertions, the
self-checking bench with coverage and mutants, the constraints of both
modes, and the flow from synthesis to GDS with scan, run end to end in
full-25. The project's own checks of the floorplan, the layout, the clock
tree, scan shift, four-state reset and gate-level read latency are written,
and each was seen to fail on a bad input. The hand-off views build from
full-17's final files and pass their checks, but no release has been made.

Open, each listed in `signoff/pending` with full-25's whole-run figures:
equiv, rtl, gatesim, power and ir, from a port register tap above a clock
gate that clocked save/restore entry 2 ungated; routing, lvs, parasitics and
slack, from 15 nets that the repair after routing left without wires;
constrained, from the shift constraints of the resets; and electrical, on 6
slew pins. Each cause is fixed in the flow or the constraints, and the fixes
were checked by probes and the early run, but no whole sign-off run has
judged them yet. Full-25 missed the SRAM clock lead at FF on banks 7 and 11.
The clock tree misses its insertion delay and skew targets after three
attempts (runs/routing.rst).

Run full-27, the first layout of the current RTL, placed at -122.7 ps of
setup against -24.2 ps in full-20, full-23 and full-24, and its first global
route had 85 gcell edges of overflow against full-26's 10 (runs/routing-
closure.rst, section 13). Its detailed route fell to 106 violations after
nine passes, almost all around the crossbar band, and was stopped unsaved.

Runs full-28 to full-30 took full-27's synthesis and floorplan (section 14).
Removing every synthesis buffer before global placement (full-28) gave a
shorter placed wire but a worse placement, -193.8 ps, and a tree stage that
did not converge. Rebuilding only the synthesis buffer chains of four or
more as buffer trees (full-29) placed at -63.7 ps (TNS -1,724.1 ps). Its
tree stage ended at -37.3 ps, every miss from lane 0's `search_range`
registers, which the tree clocked about 100 ps after the search registers
they feed, and its global route timing stage ended at -40.1 ps (TNS
-300.0 ps) on the same paths. Full-30 moves such capture registers behind short buffer chains
on their own leaf nets, and its tree stage met setup at +6.8 ps and hold at
+3.9 ps. Its first global route had 110 gcell edges of overflow, most on M4
and M6 in the middle band around the column stations' write data, and read
-186.4 ps of setup on the route estimate. Its timing stage's route had 126
edges over, and the stage ended at -4.4 ps of setup (TNS -5.2 ps) and
+4.7 ps of hold, its two misses again from `search_range[13]`. Its
detailed route left 61 violations after seven passes, against full-27's
177, and 57 of them lie on the south-east corner of bank 5, where the gap
between the second and third bank pairs of the north row opens into the
middle band. From then on one router thread worked alone on that corner
for most of each pass. The eighth pass took 22 minutes and removed one
marker, and the stage was still running, with nothing saved, when the
record was written.
Placement alone does not set the overflow: full-29's placement routed
globally with 92 edges over, against full-27's 138, yet full-29's first
global route after its tree had 81 and full-30's 110. Its cause in the
middle band is not found.

Known weaknesses are each written down where they are measured. The cell
count is 2.8 times the planned 50,000. Four mutants survive and are argued
equivalent at the ports (Merula-EDEC verification plan, section 1.6). The
bench runs only at 14 banks in `signoff`. Every row that it draws for a
command lies below 1,024, the end of the command's row field, at any bank
count, and at 14 banks its twelve runs give the same logs as before. From a
scratch build at 18 banks outside `signoff`, the hazards, workload, resets,
errors, restart and switch_state runs passed in seeds 1 to 3 and the latency
run passed, and none showed a fault of the RTL (Merula-EDEC verification
plan, section 1.11).

## Flow

The flow buffers every switching port at its pin and every SRAM output in
its pin channel, rebuilds each chain of four or more synthesis buffers as a
buffer tree, keeps one site of padding beside each cell, and estimates
wires with resistance and capacitance calibrated against full-17's
extraction. Scan flops replace the plain flops after synthesis, and eight
chains are stitched after global placement and restitched by clock leaf
after the tree, with a lockup latch on chain 0. The clock tree has leaf
clusters of 20 within 30 um, a clock lead buffer for each SRAM, and taps
that feed late port register leaves from below their clock gate. After the
tree's first setup repair, each register that captures a remaining miss is
clocked later through up to three buffers on its own leaf net, as far as its
output and hold slacks allow. Repair at
global route runs in three stages. The first splits nets of more than 32
loads and repairs slew 20% under the limit over the route's own
parasitics. The second reads the constraints again over its route estimate
and repairs slew, setup with 30 ps of margin and hold with 10 ps, and slew
once more. The third puts a repeater half way along each net still over
288 ps on the route estimate. The repair after routing reads the routed
extraction and swaps threshold voltages alone, so that every wire is kept
(runs/routing-closure.rst, runs/eco.rst). Unit fences routed globally worse
than the free placement, so the units stay free (Merula-EDEC floorplan
note, section 8).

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
time, so placed timing and congestion are judged on `make place`. A clean
CI run with an empty HOME took 24.4 minutes (1,465 s) at commit 1ef34a9
beside the tree stage of run full-27, and 43.0 minutes (2,578 s) at commit
3a19c9a beside the placement and tree stages of run full-29, over the
20-minute aim, which the flow branch sets.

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
| `make route` | a repeater half way along each net still over the slew limit on the route estimate, `5_1_2_grt_slew.odb`, then detailed route, `5_2_route.odb`, at most `ROUTE_PASSES` passes (30) on `ROUTE_THREADS` threads |
| `make eco` | repair of the routed layout on its own extraction (`5_2_route.spef`) by threshold voltage swaps, faster for slew and setup and slower for hold, `5_3_eco.odb`, which `make finish` reads; sizing, buffers and the reroute of changed nets only with `eco_new_cells` set in `flow/eco.tcl` |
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
the same `FLOW_THREADS`, which runs full-26 and full-27 set to 6 and runs
full-28 to full-30 to 7.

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
