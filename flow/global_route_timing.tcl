# ============================================================================
# global_route_timing.tcl
# Setup and hold repair on the global route estimate
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_repair.tcl
open_stage $build_dir/5_1_1_grt_design.odb "slow fast"
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The database keeps no routes for the estimate, so the slew-repaired
# placement is routed again with the same adjustments.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# The port budgets count from a register clock pin that the budget helper
# picks near the mean arrival when the constraints are read. Read at the
# open of this stage, with no parasitics, they picked a pin that arrived at
# 619.8 ps at SS on full-26's route estimate, 123.3 ps after the register
# that captured sr_save_ready, and the stage ended at -24.4 ps on those
# port paths. They are therefore read again over the route estimate.
read_stage_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Slew repair on the new route
# ----------------------------------------------------------------------------
# The slew repair of the stage before was complete on its own route, yet
# this stage's new route showed 702 slew misses at SS on full-22's first
# run (639 on full-21), up to 497.9 ps against 320 ps. They are repaired
# first, so that the hold pass comes last. Repaired after hold on full-22's
# second run, the slew buffers made one hold path 13.5 ps short. Full-23's
# repair here left 55 pins over the limit on the estimate, and 604 on its
# routed extraction, so this repair aims 20% under the limit.
set route_slew_margin 20
repair_slew_over_route $route_slew_margin

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The calibrated layer values leave a spread of about 30 ps of setup around
# the extracted slack (runs/routing-closure.rst, section 2.5).
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin
# A second pass starts again from the endpoints left. On full-21's database
# it took setup from -47.6 ps at 647 endpoints to -24.0 ps at 3 (run
# grt-22p).
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold is repaired on the global route estimate, since the placement
# estimate's faster long nets put hold buffers on the early reset's trunk
# and took setup from -38.9 to -129.3 ps (run full-21). A margin of 10 ps
# left 35 of full-17's endpoints under 0 ps after extraction, against 4 at
# 35 ps, and takes far fewer buffers (runs/routing-closure.rst, section 6.6).
# The rest is for the repair after routing. On full-21's database this
# repair found 431 endpoints and inserted 151 buffers in 8 minutes (run
# grt-22p).
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legalization and routes of the new nets
# ----------------------------------------------------------------------------
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build_dir/5_1_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Last slew repair
# ----------------------------------------------------------------------------
# Setup and hold repair use up the slew margin. Full-24 ended this stage
# with 332 pins over 256 ps on the estimate, 9 of them over the limit, and
# its routed extraction had 111 pins over. The hold that these repeaters
# cost is left to the threshold voltage swaps after routing.
repair_slew_over_route $route_slew_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose
save_stage 5_1_grt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt
