# ============================================================================
# congestion.tcl
# Global route estimate of the placed edec at its pin channels
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $build_dir/3_place.odb
read_flow_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The clock and scan enable are single nets of over ten thousand pins until
# their trees are built, so they are left out of the estimate. Two extra
# iterations give the overflow by which runs/routing-closure.rst compares
# placements.
global_route -allow_congestion -verbose -congestion_iterations 2 \
  -skip_large_fanout_nets 1000 \
  -congestion_report_file $build_dir/congestion_markers.rpt

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
# Regions are the pin channels, their mouths on the middle band (10 um deep),
# the middle band and the rest. Each marker of the report counts once, in
# the first region that holds its centre.
set bank_height [[[lindex [sram_instances] 0] getMaster] getHeight]
set core [$block getCoreArea]
set band_low  [expr {[$core yMin] + $bank_height}]
set band_high [expr {[$core yMax] - $bank_height}]
set mouth     [ord::microns_to_dbu 10.0]

set regions {}
foreach bank [sram_instances] {
  set bbox [$bank getBBox]
  if {[$bank getOrient] in {R0 MX}} {
    set x2 [$bbox xMin]
    set x1 [expr {$x2 - [ord::microns_to_dbu $bank_channel]}]
  } else {
    set x1 [$bbox xMax]
    set x2 [expr {$x1 + [ord::microns_to_dbu $bank_channel]}]
  }
  if {[$bbox yMin] == [$core yMin]} {
    lappend regions channel [list $x1 [$bbox yMin] $x2 [$bbox yMax]]
    lappend regions mouth   [list $x1 $band_low $x2 [expr {$band_low + $mouth}]]
  } else {
    lappend regions channel [list $x1 [$bbox yMin] $x2 [$bbox yMax]]
    lappend regions mouth   [list $x1 [expr {$band_high - $mouth}] $x2 $band_high]
  }
}
lappend regions band [list [$core xMin] $band_low [$core xMax] $band_high]

set counts [dict create channel 0 mouth 0 band 0 elsewhere 0]
set stream [open $build_dir/congestion_markers.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
  set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
  set where elsewhere
  foreach {name box} $regions {
    lassign $box bx1 by1 bx2 by2
    if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
      set where $name
      break
    }
  }
  dict incr counts $where
}
close $stream
set report $build_dir/congestion.rpt
set stream [open $report w]
dict for {name count} $counts {
  puts $stream [format "%-10s %6d overflow markers" $name $count]
  puts [format "congestion: %-10s %6d overflow markers" $name $count]
}
close $stream

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
