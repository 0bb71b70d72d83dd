# ============================================================================
# global_place.tcl
# Global placement of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/2_floorplan.odb
read_flow_constraints
set_dont_use [get_lib_cells $dont_use_cells]

# A first pass without the pins lets the pins be placed again by the logic
# they serve, inside their constrained edges.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

set place_options [list -routability_driven -density $place_density]
if {$place_timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options
save_stage 3_1_global
