# ============================================================================
# routed_image.tcl
# Routed edec cells by unit and wires for its picture
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set database $::env(ROUTED_IMAGE_DB)
set output   $::env(ROUTED_IMAGE_OUT)
if {![file exists $database]} {
  error "routed_image: no database $database"
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# Stations and return stations are drawn in one colour each, as in the
# placed picture.
source [file join [file dirname [file normalize [info script]]] units.tcl]
assign_units unit_of

set stream [open $output/routed_boxes.txt w]
foreach inst [$block getInsts] {
  set unit $unit_of([$inst getName])
  regsub {^(station|return)[0-9]$} $unit {\1} unit
  set bbox [$inst getBBox]
  puts $stream "$unit [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
}
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $stream

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
odb::dbWirePathItr paths
odb::dbWirePath path
odb::dbWirePathShape path_shape
set stream [open $output/routed_wires.txt w]
set segments 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  paths begin $wire
  while {[paths getNextPath path]} {
    while {[paths getNextShape path_shape]} {
      set shape [path_shape cget -shape]
      if {[$shape isVia]} continue
      incr segments
      puts $stream "[[path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $stream
puts "routed_image: [array size unit_of] cells, $segments wire segments in $output"
