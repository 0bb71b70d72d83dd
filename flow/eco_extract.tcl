# ============================================================================
# eco_extract.tcl
# Parasitics of the routed edec for its repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/5_2_route.odb

# Extraction drops the router's patches from the database, so this session
# writes only the parasitics and never saves the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
