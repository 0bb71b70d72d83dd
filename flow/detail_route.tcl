# ============================================================================
# detail_route.tcl
# Detailed routing of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/5_1_2_grt_slew.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router stops after 30 passes. Markers can fall late, as in run drt-17
# (1,082 after four passes, none after nine), so the limit is kept high. A
# design with markers left after 30 passes is saved for repair.
# Each pass writes its own marker report, since a pass takes up to an hour
# here and a stopped run saves no database.
if {![grt::have_routes]} {
  error "5_1_2_grt_slew.odb holds no global route"
}
route_in_detail $build_dir/5_2_route_drc.rpt
save_stage 5_2_route

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and its library has no
# diode cell, so there is nothing to repair. The check is kept as a record.
check_antennas -report_file $build_dir/5_2_route_antenna.rpt
