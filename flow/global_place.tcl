# ============================================================================
# global_place.tcl
# Global placement of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/2_floorplan.odb
read_flow_constraints
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Core reset driver
# ----------------------------------------------------------------------------
# The synchronised core reset reaches every core flop and clock gate in one
# cycle. Left to the placer, its synchroniser, scan bypass and first buffer
# follow the reset pin to the south edge, and the reset then crosses the
# whole core through a chain of buffers. They are held at the core centre
# through global placement, so that the reset tree grows from the middle,
# and released to the legaliser afterwards.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set centre_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y    [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] &&
      $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
    error "core centre lies under [$macro getName]"
  }
}

set reset_cells {}
foreach stage {1 2} {
  set found [lmap inst [$block getInsts] {
    if {![string match "u_core_reset_sync.reset_stage${stage}_reg*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "expected one core reset synchroniser flop of stage $stage, found [llength $found]"
  }
  lappend reset_cells [lindex $found 0]
}

# The bypass mux and the buffers behind it are found by connectivity,
# following single loads from the second stage.
set reset_driver [lindex $reset_cells end]
for {set level 0} {$level < 2} {incr level} {
  set loads {}
  foreach term [$reset_driver getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load getInst] ni $reset_cells && [$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  if {[llength $loads] != 1} break
  set reset_driver [lindex $loads 0]
  lappend reset_cells $reset_driver
}

set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set offset      0
foreach inst $reset_cells {
  set x [expr {($centre_x + $offset) / $site_width * $site_width}]
  set y [expr {$centre_y / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "reset driver [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr offset [expr {[[$inst getMaster] getWidth] + $site_width}]
}

# A first pass without the pins lets the pins be placed again by the logic
# they serve, inside their constrained edges.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

set place_options [list -density $place_density]
if {$place_routability} {
  lappend place_options -routability_driven
}
if {$place_timing_driven} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options
foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}
save_stage 3_1_global
