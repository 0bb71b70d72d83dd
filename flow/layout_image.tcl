# ============================================================================
# layout_image.tcl
# Placed edec boxes by unit for its picture
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Units by name and connectivity, with the stations and return
# stations drawn in one colour each
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/units.tcl
assign_units unit_of

proc unit {inst} {
  global unit_of
  set unit $unit_of([$inst getName])
  regsub {^(station|return)[0-9]$} $unit {\1} unit
  return $unit
}

set stream [open $build_dir/3_place_boxes.txt w]
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  puts $stream "[unit $inst] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
}
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  puts $stream "blockage [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set bbox [$bpin getBBox]
    puts $stream "pin [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
  }
}
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $stream
