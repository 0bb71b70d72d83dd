# ============================================================================
# regions.tcl
# Placement fences of the edec units from the bank rows
# ============================================================================

source $flow_dir/units.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set banks [sram_instances]

# ----------------------------------------------------------------------------
# Middle band and columns
# ----------------------------------------------------------------------------
# The band lies between the bank rows. Column c spans the banks of column
# station c, found by the bank index in their names.
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

set per_station [expr {([llength $banks] + 3) / 4}]
foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> index
  set station [expr {$index / $per_station}]
  set box [$bank getBBox]
  if {![info exists column_left($station)]} {
    set column_left($station)  [$box xMin]
    set column_right($station) [$box xMax]
  }
  set column_left($station)  [expr {min($column_left($station), [$box xMin])}]
  set column_right($station) [expr {max($column_right($station), [$box xMax])}]
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
set strip        [ord::microns_to_dbu $station_strip]
set inner_bottom [expr {$band_bottom + $strip}]
set inner_top    [expr {$band_top - $strip}]
set west_edge    [$core xMin]
set east_edge    [$core xMax]
set west_right   $column_right(0)
set lane_split   [expr {($west_right + $east_edge) / 2}]

set region_boxes(west)  [list $west_edge $inner_bottom $west_right $inner_top]
set region_boxes(lane1) [list $west_right $inner_bottom $lane_split $inner_top]
set region_boxes(lane0) [list $lane_split $inner_bottom $east_edge $inner_top]

# ----------------------------------------------------------------------------
# Fences for global placement
# ----------------------------------------------------------------------------
# The lanes with their threads' bit FIFOs are fenced side by side east of
# column 0, and the tile-data input stage and the save/restore engine with
# its return station west of it, beside their ports. Everything else is
# left to its connections: the
# column stations follow their banks into the channels and the strips along
# the bank rows, and the lanes' return stations follow their lanes. The
# placer counts every placement blockage of the core against each fence
# (GPL-0301 with the channels' partial blockages), so those blockages are
# lifted while the fences stand and restored with them removed.
assign_units unit_of
foreach name [lsort [array names unit_of]] {
  set unit $unit_of($name)
  if {$unit in {tile_input save_restore return2}} {
    set unit west
  }
  lappend members($unit) $name
}

set lifted_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}

set fences {}
foreach unit [lsort [array names region_boxes]] {
  set region [odb::dbRegion_create $block region_$unit]
  odb::dbBox_create $region {*}$region_boxes($unit)
  set group [odb::dbGroup_create $region group_$unit]
  set area 0.0
  foreach name $members($unit) {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  lassign $region_boxes($unit) x1 y1 x2 y2
  set room [expr {($x2 - $x1) * double($y2 - $y1)}]
  puts [format "fence %-13s %6d cells %8.1f um2 in %8.1f um2, %4.1f%%" $unit \
    [llength [$group getInsts]] [expr {$area / 1e6}] [expr {$room / 1e6}] [expr {100.0 * $area / $room}]]
  lappend fences $group $region
}

proc remove_fences {} {
  global block fences lifted_blockages
  foreach {group region} $fences {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach entry $lifted_blockages {
    lassign $entry x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity $density
  }
}
