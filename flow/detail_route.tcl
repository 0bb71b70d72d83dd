# ============================================================================
# detail_route.tcl
# Detailed routing of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
detailed_route \
  -output_drc            $build_dir/5_2_route_drc.rpt \
  -bottom_routing_layer  $min_routing_layer \
  -top_routing_layer     $max_routing_layer \
  -droute_end_iter       64 \
  -or_seed               1 \
  -verbose               1
save_stage 5_2_route
