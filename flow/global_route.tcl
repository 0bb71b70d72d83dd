# ============================================================================
# global_route.tcl
# Global routing and slew repair with routed parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/route_repair.tcl
open_stage $build_dir/4_cts.odb "slow fast"
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Slew repair with margin on the placement estimate
# ----------------------------------------------------------------------------
# A repair on the placement estimate with a margin of 25% takes about a
# minute, and the global route after it left 1,012 pins over the slew limit
# against 6,492 without it (probe grt-23m).
set placement_slew_margin 25
estimate_parasitics -placement
# The global route estimate misses the slew of the scan enable nets, whose
# dense SE pins the router joins by long chains of M2 and M3. On full-24,
# enable nets of 80 to 87 loads read at most 150 ps on the estimate and up to
# 405.1 ps routed, while those of 24 to 31 loads stayed under 160 ps routed
# (probe se-24). A fanout of 32 splits only the enable nets, since no other
# net there has more than 31 loads.
set max_fanout 32
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $placement_slew_margin -cap_margin $placement_slew_margin
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow left after five extra iterations is reported and left to the
# detailed router rather than stopping the flow. Run full-18 spent two hours
# on nineteen more at a stricter set of adjustments without removing it.
global_route -verbose -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Slew and capacitance repair
# ----------------------------------------------------------------------------
# Two rounds 20% under the limit took probe grt-24f from 1,001 pins over the
# limit on full-24's route to 28 and then to 11, in about three minutes a
# round. Full-24's own repair of 557 misses on the global route estimate
# took about 28 minutes.
set route_slew_margin 20
repair_slew_over_route $route_slew_margin
repair_slew_over_route $route_slew_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose
save_stage 5_1_1_grt_design
