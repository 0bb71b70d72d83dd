# ============================================================================
# global_route.tcl
# Global routing and repair with routed parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/reports.tcl
open_stage $build_dir/4_cts.odb "slow fast"
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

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
# Repair with routed parasitics
# ----------------------------------------------------------------------------
# The calibrated layer values leave a spread of about 30 ps of setup around
# the extracted slack (runs/routing-closure.rst, section 2.5).
set setup_margin      30
set hold_margin       35
set scan_hold_margin  15
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Extraction of full-17 took 1.9 ps of hold from scan inputs on average
# (99th percentile 14.7 ps) and 5.4 ps from other data pins (99th percentile
# 72.8 ps), as measured in runs/routing-closure.rst, section 6.6. The scan
# inputs are set aside for the 35 ps pass and then repaired at 15 ps with
# every other endpoint. The exception lives in this session only.
set scan_inputs [get_pins -quiet */SI]
if {![llength $scan_inputs]} {
  error "no scan input found for the hold repair"
}
#
# Hold is repaired on the placement estimate inside one incremental window
# of the global router. On the global route estimate each hold buffer
# started a reroute that scans the whole grid, and full-20's first pass of
# 3,134 endpoints ran for more than 90 minutes. The same repair on the
# placement estimate took 8 minutes (run hold-20p). Its lighter wires hide
# setup loss. In run full-21 the buffers it put on the early
# reset synchroniser's fan-out took setup on the global route estimate from
# -38.9 to -129.3 ps (runs/routing-closure.rst, section 7.5). That fan-out
# is still to be set aside here.
set_false_path -hold -to $scan_inputs
estimate_parasitics -placement
global_route -start_incremental -congestion_iterations 5 -allow_congestion
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $scan_hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $build_dir/5_1_congestion_timing.rpt
check_placement -verbose
save_stage 5_1_grt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt
