# ============================================================================
# detail_route.tcl
# Detailed routing of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router stops after 30 passes. On a design that still has markers then
# the later passes seldom converge, and the database is saved for repair.
# Each pass writes its own marker report, since a pass takes up to an hour
# here and a stopped run saves no database. ROUTE_PASSES stops it earlier,
# and ROUTE_THREADS sets its own thread count, since its memory grows with
# the threads. The router counts its passes from 0 and -droute_end_iter
# names the last one.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
set route_passes 30
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes $::env(ROUTE_PASSES)
}
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc            $build_dir/5_2_route_drc.rpt \
  -drc_report_iter_step  1 \
  -droute_end_iter       [expr {$route_passes - 1}] \
  -or_seed               1 \
  -verbose               1
save_stage 5_2_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and its library has no
# diode cell, so there is nothing to repair. The check is kept as a record.
check_antennas -report_file $build_dir/5_2_route_antenna.rpt
