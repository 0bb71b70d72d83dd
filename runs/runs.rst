=============
Run table
=============

The runs that decided something are listed in the following table. Stage
reached is the last saved database. Slack is setup slack at the slow corner
with ideal clocks, 5% derates and the specification's uncertainty, estimated
from placement, with propagated clocks once the tree is built. Hold is at
the fast corner and is not timed before the clock tree. Overflow is the
global router's total overflow in gcells, after one pass without its extra
iterations where so marked. DRC is the detailed router's marker count at
its last pass. Hot-spot markers are those of them in x = 175 to 270 um and
y = 95 to 225 um, where full-17's router left most of its markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Hot-spot markers
     - Cell area (um2)
     - Record
   * - synth-14, synth-16, synth-18
     - 6959b20
     - 14, 16, 18
     - synthesis
     -
     -
     -
     -
     -
     -
     - 17,087 / 17,482 / 18,033
     - Bank count at synthesis
   * - place-16
     - working tree before c167865
     - 16
     - detailed placement, global route
     - -15.0
     - -15.6
     - not timed
     - 18
     - not routed
     - not routed
     - 21,305
     - Placement at 16 and 14 banks
   * - place-14a
     - a204e0b
     - 14
     - detailed placement
     - -62.6
     - -672.3
     - not timed
     - not run
     - not routed
     - not routed
     - 20,668
     - Placement at 16 and 14 banks
   * - place-14
     - bb51b78
     - 14
     - detailed placement, global route
     - -0.7
     - -0.7
     - not timed
     - 101
     - not routed
     - not routed
     - 20,668
     - Placement at 16 and 14 banks
   * - place-14r
     - 85ead74
     - 14
     - detailed placement
     - +2.9
     - 0.0
     - not timed
     - not run
     - not routed
     - not routed
     - 20,881
     - Placement at 16 and 14 banks
   * - full-14
     - d7f8426, 7180905
     - 14
     - clock tree; global route stopped after 80 minutes
     - +10.7 (tree)
     - 0
     - +6.5
     - 62,695 (one pass)
     - not routed
     - not routed
     - 21,976
     - First two passes to global route
   * - full-14b
     - 991852d
     - 14
     - clock tree; global route not converged
     - +16.1 (tree)
     - 0
     - +9.4
     - 62,278 (one pass)
     - not routed
     - not routed
     - 22,222
     - First two passes to global route
   * - full-14c
     - 33dfd4e
     - 14
     - clock tree; global route stopped by the session's end
     - +9.3 (tree)
     - 0
     - +12.5
     - 15,966 (one pass, tree)
     - not routed
     - not routed
     - not recorded
     - Routing the full-size block
   * - full-15a
     - 6e3e60f, 38cb4a9, 4e4bc30
     - 14
     - global route; detailed route stopped at DRT-0255
     - +9.3 (global route)
     - 0
     - +8.4
     - 0 after 9 iterations
     - not routed
     - not routed
     - 23,077
     - Routing the full-size block
   * - full-15
     - cbdc4d6
     - 14
     - clock tree; global route repair stopped unconverged after about 2 hours
     - -215.5 (global route, before repair)
     - -165,918.4
     - +11.4 (tree)
     - 6 after 20 iterations
     - not routed
     - not routed
     - 23,324 (tree)
     - Routing the full-size block
   * - full-16
     - 5a3d369
     - 14
     - global route; detailed route at 17,376 violations after its third pass
     - -12.9 (global route, after repair)
     - -30.8
     - +12.1
     - 0
     - not yet routed
     - not routed
     - 23,616 (global route)
     - Core reset distribution
   * - full-17
     - 2eba71c
     - 14
     - routed (four router passes), fill, GDS, whole sign-off run
     - -119.4 (routed, extracted)
     - -46,048.5
     - -9.9
     - 0
     - 1,082
     - 872 of 1,082
     - 23,562 (global route)
     - First whole sign-off run
   * - eco-17b
     - cf6245f on full-17's route
     - 14
     - repair, incremental global route, full detailed route (four passes), finish
     - -2,004.4 (routed, extracted; -20.2 repair estimate)
     - -590,983.9
     - -0.2
     - congestion left (GRT-0115), not counted
     - 1,122
     - 840 of 1,122
     - not recorded
     - Repair after routing
   * - place-r3
     - working tree before 06fecd2, on full-17's floorplan
     - 14
     - fenced placement, clock tree
     - -46.6 (placed), -63.1 (tree)
     - -401.3 (placed)
     - +11.8 (tree)
     - 68,038 at the new adjustments
     - not routed
     - not routed
     - 23,331 (placed)
     - Placement from the data flow
   * - place-r6
     - working tree before e636ade, on full-17's floorplan
     - 14
     - fenced placement
     - -109.0 (placed)
     - -145.5
     - not timed
     - 222,471 at the new adjustments, two extra iterations
     - not routed
     - not routed
     - 23,479 (placed)
     - Placement from the data flow
   * - place-e1
     - working tree before 53f5b45, on full-17's floorplan
     - 14
     - placement, engine fenced west
     - -20.9 (placed)
     - -599.1
     - not timed
     - 106,095 at the new adjustments, two extra iterations
     - not routed
     - not routed
     - 23,648 (placed)
     - Placement from the data flow
   * - place-e6
     - 7659dda's placement, on full-17's floorplan
     - 14
     - free placement, buffers, padding
     - -134.8 (placed)
     - -32,138.0
     - not timed
     - 44,080 at the new adjustments, two extra iterations
     - not routed
     - not routed
     - 23,340 (placed)
     - Placement from the data flow
   * - eco-17d
     - 16d7d0d on full-17's route
     - 14
     - threshold voltage swaps on the routed database
     - -77.2 (routed, extracted)
     - -570.9
     - -9.9
     - unchanged
     - unchanged, no wire moved
     - unchanged
     - 23,562
     - Placement from the data flow
   * - full-18
     - 7659dda, clean clone
     - 14
     - clock tree; global route at the stricter adjustments stopped unfinished
     - -27.7 (tree)
     - -27.7
     - +7.4 (tree)
     - not yet recorded
     - not routed
     - not routed
     - 24,188 (tree)
     - Placement from the data flow
   * - full-19
     - 96821f7, clean clone
     - 14
     - clock tree; global route with setup repair, stopped in hold repair
     - -67.8 (global route, after repair)
     - -10,349.8
     - +9.1 (tree)
     - 148
     - not routed
     - not routed
     - 24,080 (tree)
     - Placement from the data flow, section 6
   * - place-b1
     - 0ed82c5 with ABC's buffers removed at the floorplan
     - 14
     - detailed placement
     - -391.2
     - -665,983.9
     - not timed
     - not routed
     - not routed
     - not routed
     - 24,472 (placed)
     - Placement from the data flow, section 6.3
   * - full-20
     - 0ed82c5, clean clone, global route at 0e5e934
     - 14
     - clock tree; global route with setup repair, stopped in hold repair
     - -36.2 (global route, after repair)
     - -98.5
     - -82.0 (global route, before hold repair)
     - 20
     - not routed
     - not routed
     - 23,786 (tree)
     - Placement from the data flow, sections 6.4 and 7
   * - cts-21, cts-21b
     - full-20's placement, tree stage of the working tree before a59fa1d
     - 14
     - clock tree
     - +0.9, +5.4 (tree)
     - 0.0
     - +11.3 (tree)
     - not routed
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 7.2
   * - eco-17e, eco-17f, eco-17g
     - working tree of db866f3 on drt-17's route, eco-17g with hold repair alone
     - 14
     - repair after routing; router stopped in its first pass
     - -69.3, eco-17g -77.3 (extracted, new nets estimated)
     - -165.6, eco-17g -568.1
     - +5.0
     - drt-17's, congestion after the incremental route
     - 22,082 at 30% of pass 0 (eco-17f), 0 at 10% (eco-17g)
     - not counted
     - not recorded
     - Repair after routing, section 4
   * - full-21
     - db866f3, clean clone, global route at 12657d3
     - 14
     - global route; detailed route stopped at 20% of its first pass
     - -129.3 (global route, after hold repair); -38.9 before it
     - -21,460.8
     - -4.5 (global route)
     - 4
     - 12,511 at 20% of pass 0
     - not counted
     - 64,484 (global route)
     - Placement from the data flow, sections 7.4 and 7.5
   * - grt-22p
     - 12657d3 scripts on full-21's global route, its hold buffers removed
     - 14
     - global route, setup and hold repair on the global route estimate
     - -25.2 (global route)
     - -42.1
     - +9.7 (global route)
     - full-21's
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 8.2
   * - full-22
     - ea20e12, clean clone, timing stage at c51d155 and 0e092a5
     - 14
     - detailed route, lost in its third pass when the machine was replaced
     - +12.0 (global route)
     - 0.0
     - -13.5 (global route, one endpoint)
     - 18 on the timing stage's new route
     - 18,330 after pass 1
     - not counted
     - 64,027 (global route)
     - Placement from the data flow, section 8.4
   * - full-23
     - 046a74a, clean clone, tree and global route at e511bda
     - 14
     - detailed route, 8 passes
     - +1.7 (global route)
     - 0.0
     - +10.0 (global route)
     - 18 on the timing stage's new route
     - 0
     - 0
     - 63,657 (global route)
     - Placement from the data flow, sections 9.4 to 9.7
   * - lead-23a, lead-23, lead-23c
     - scripts of e511bda on full-23's first tree
     - 14
     - clock tree, SRAM clock feeds only
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 9.3
   * - grt-23m
     - 36a1c78's placement repair on full-23's tree
     - 14
     - global route, slew repair on the placement estimate at 25, 40 and 55% margin
     - -181.1, -194.5, -156.2 (global route, before setup repair)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 9.5
   * - full-24
     - 43cfec8, clean clone, timing stage at ed51896
     - 14
     - detailed route, 8 passes; repair after routing, its incremental route running
     - +9.5 (global route), +34.1 (routed, extracted)
     - 0.0
     - +10.0 (global route), -4.7 (routed, extracted)
     - 8 on the timing stage's new route
     - 0
     - 0
     - 63,883 (global route)
     - Placement from the data flow, sections 10.3 to 10.5
   * - grt-24f
     - repair over the route of ed51896 on full-24's tree
     - 14
     - global route, three rounds of slew repair at 20%
     - -175.6 (global route, before setup repair)
     - not recorded
     - -21.3 (global route)
     - not recorded
     - not routed
     - not routed
     - 63,728 (global route)
     - Placement from the data flow, section 10.2
   * - eco-24d
     - 0dcb135's repair after routing on full-24's routed database
     - 14
     - repair after routing up to legalization, cells listed
     - +34.1 (routed, extracted)
     - 0.0
     - -4.7 (routed, extracted)
     - not routed
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 10.6
   * - full-24r
     - full-24's routed database, finish and GDS with the scripts of 0dcb135
     - 14
     - GDS, partial sign-off run
     - +34.1 (finish)
     - 0.0
     - -4.7 (sign-off, func at FF)
     - full-24's
     - 0
     - 0
     - not recorded
     - Placement from the data flow, section 10.7
   * - full-30
     - full-29's placement, clean clone at 27c51c2
     - 14
     - route slew stage; detailed route in pass 8 when recorded, unsaved
     - -63.7 (placed, full-29), +6.8 (tree), -186.4 (global route), -4.4 (timing stage), -14.8 (route slew stage)
     - -1,724.1 (placed, full-29), 0.0 (tree), -5.2 (timing stage), -30.2 (route slew stage)
     - +3.9 (tree), -37.0 (global route), +4.7 (timing stage), -14.8 (route slew stage)
     - 110 on the first global route, 126 on the timing stage's new route
     - 60 after pass 7
     - 57 of 61 after pass 6, on the south-east corner of bank 5
     - not recorded
     - Placement from the data flow, sections 14.5 and 14.6
   * - full-29
     - full-27's global placement, clean clone at 3a19c9a
     - 14
     - global route timing stage
     - -63.7 (placed), -37.3 (tree), -161.3 (global route), -40.1 (timing stage)
     - -1,724.1 (placed), -116.3 (tree), -300.0 (timing stage)
     - +3.9 (tree), -40.9 (global route), +3.4 (timing stage)
     - 92 on the placement (probe grt-place), 81 on the first global route, 149 on the timing stage's new route
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 14.4
   * - full-28
     - full-27's synthesis and floorplan, clean clone at 36bd99e
     - 14
     - placement; tree stage stopped
     - -193.8 (placed)
     - -241,985.6 (placed)
     - not timed
     - 203 on the placement (probe grt-place)
     - not routed
     - not routed
     - not recorded
     - Placement from the data flow, section 14.1
   * - full-27
     - 8961d01, clean clone
     - 14
     - route slew stage; detailed route stopped unsaved in pass 9
     - -122.7 (placed), -35.2 (tree), -170.1 (global route), -45.2 (timing stage)
     - -28,986.8 (placed), -149.2 (tree), -319.3 (timing stage)
     - -29.2 (tree), -56.6 (global route), +9.3 (timing stage)
     - 85 on the first global route, 135 on the timing stage's new route
     - 106 after pass 8
     - 3 of 106 after pass 8
     - 64,539 (global route)
     - Placement from the data flow, section 13
   * - full-26
     - full-25's placement, clean clone at fa6945b, timing stage at 6fca659
     - 14
     - global route timing stage
     - -24.4 (global route)
     - -71.9
     - +6.6 (global route)
     - 17 on the timing stage's new route
     - not yet routed
     - not yet routed
     - not recorded
     - Placement from the data flow, section 12
   * - full-25
     - full-24's tree, clean clone at 9e5fe17, timing stage at 2840998, route slew stage and detailed route at 8d8cb49, repair after routing at 869eab6
     - 14
     - GDS and a whole sign-off run, SIGNOFF FAIL, 17 checks passing
     - +26.2 (global route), -4.2 (routed, extracted), +8.3 (sign-off)
     - 0.0
     - +7.6 (global route), +1.3 (routed, extracted), -28.3 (sign-off, on nets left without wires)
     - 9 on the timing stage's new route
     - 0
     - 0
     - 64,219 (global route)
     - Placement from the data flow, sections 11.1 to 11.6
   * - drt-17
     - 2eba71c on full-17's global route
     - 14
     - detailed route, 9 passes
     - not timed
     - not timed
     - not timed
     - full-17's
     - 0
     - 0
     - full-17's
     - Placement from the data flow, section 6.5
   * - hold-17
     - 0ed82c5 scripts on full-17's global route and extraction
     - 14
     - hold timing at FF, estimate against extraction
     - not timed
     - not timed
     - loss 1.9 (scan inputs), 5.4 (data inputs), mean
     - full-17's
     - full-17's
     - full-17's
     - full-17's
     - Placement from the data flow, section 6.6
