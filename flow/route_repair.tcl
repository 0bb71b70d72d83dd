# ============================================================================
# route_repair.tcl
# Slew repair over the global route estimate
# ============================================================================

# The route's parasitics are written out and read back over the placement
# estimate, so that the repair estimates the nets that it builds from their
# placement. A repair on the global route estimate itself updates the route
# over the whole grid at every repeater, which took 2 hours 46 minutes in
# run full-23. The router's incremental mode must be open before the
# repair, or legalization crashes on the new nets (probe grt-24f).
proc repair_slew_over_route {margin} {
  global build_dir
  estimate_parasitics -global_routing -spef_file $build_dir/route_estimate.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_estimate_$corner.spef
  }
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
  puts "slew repair over the route: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  foreach corner {slow fast} {
    file delete $build_dir/route_estimate_$corner.spef
  }
}
