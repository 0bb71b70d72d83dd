# ============================================================================
# detail_place.tcl
# Scan stitching, repair and detailed placement of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
open_stage $build_dir/3_1_global.odb
read_stage_constraints
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl
global_connect
save_stage 3_2_stitched

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
# Global placement is not timing-driven, so setup is repaired here before
# legalization rather than left to the clock tree stage. The quick placement
# of CI skips it.
if {$place_setup_repair} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_place

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
