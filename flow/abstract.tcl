# ============================================================================
# abstract.tcl
# Abstract LEF of the final edec layout
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Pins and size
# ----------------------------------------------------------------------------
# write_abstract_lef gives the size and the pins as placed. Its obstructions
# are the block's shapes bloated, which leaves most of the area open to the
# chip top, so they are replaced below.
set raw_lef $handoff_dir/$design_name.pins.lef
write_abstract_lef $raw_lef
set handle [open $raw_lef]
set raw_text [read $handle]
close $handle
file delete $raw_lef

set obstruction_start [string first "\n  OBS\n" $raw_text]
if {$obstruction_start < 0} {
  error "abstract: no OBS section in the written abstract"
}
set header [string range $raw_text 0 $obstruction_start]

# Pin shapes by layer, in database units
set pin_shapes [dict create]
set pin_name ""
set layer_name ""
foreach line [split $header "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    continue
  }
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
    continue
  }
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [ord::microns_to_dbu $value]
    }
    dict lappend pin_shapes $layer_name $box
  }
}

# ----------------------------------------------------------------------------
# Box subtraction
# ----------------------------------------------------------------------------
# Each box that a cut overlaps is split into the parts left, right, below and
# above the cut.
proc subtract_box {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend result $box
      continue
    }
    if {$cx1 > $x1} {
      lappend result [list $x1 $y1 $cx1 $y2]
    }
    if {$cx2 < $x2} {
      lappend result [list $cx2 $y1 $x2 $y2]
    }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} {
      lappend result [list $mx1 $y1 $mx2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend result [list $mx1 $cy2 $mx2 $y2]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Tracks owned by the chip top
# ----------------------------------------------------------------------------
# Owned tracks are counted as the floorplan counts them, eight in every 24
# from reserved_first, and each owned group must lie inside one of the
# floorplan's reservation blockages.
set reserved [$tech findLayer $reserved_layer]
lassign [[$block findTrackGrid $reserved] getGridPatternX 0] track_origin track_count track_step
set reserved_width [$reserved getWidth]

set reservations {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend reservations [list [$box xMin] [$box xMax]]
  }
}

proc in_reservation {x} {
  global reservations
  foreach span $reservations {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# The cut over an owned group reaches the near edge of the block's wires on
# the tracks either side, which keeps them obstructed and leaves the owned
# tracks their full spacing.
set reserved_cuts {}
set owned_count 0
set misplaced {}
for {set first $reserved_first} {$first < $track_count} {incr first $reserved_period} {
  set last [expr {min($first + $reserved_tracks, $track_count) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$track_origin + $index * $track_step}]
    if {![in_reservation $x]} {
      lappend misplaced $x
    }
    incr owned_count
  }
  set x1 [expr {$track_origin + ($first - 1) * $track_step + $reserved_width / 2}]
  set x2 [expr {$track_origin + ($last + 1) * $track_step - $reserved_width / 2}]
  lappend reserved_cuts [list $x1 [$die yMin] $x2 [$die yMax]]
}
for {set index 0} {$index < $track_count} {incr index} {
  set offset [expr {$index - $reserved_first}]
  if {$offset >= 0 && $offset % $reserved_period < $reserved_tracks} {
    continue
  }
  set x [expr {$track_origin + $index * $track_step}]
  if {[in_reservation $x]} {
    lappend misplaced $x
  }
}
if {[llength $misplaced]} {
  error "abstract: [llength $misplaced] $reserved_layer tracks disagree with the reservation blockages, first at x [ord::dbu_to_microns [lindex $misplaced 0]] um"
}
puts "abstract: $owned_count of $track_count $reserved_layer tracks owned by the chip top, in [llength $reserved_cuts] groups"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every routing layer up to the supply pin layer is obstructed over the whole
# die, except the owned M7 tracks and a clearance of one pitch around each pin
# on its own layer.
set supply_layer [[$tech findLayer M9] getRoutingLevel]
set obstruction_text "  OBS\n"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $supply_layer} {
    continue
  }
  set name [$layer getName]
  set pitch [$layer getPitch]
  set boxes [list $die_box]
  if {[dict exists $pin_shapes $name]} {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape x1 y1 x2 y2
      set boxes [subtract_box $boxes \
        [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]]
    }
  }
  if {$layer eq $reserved} {
    foreach cut $reserved_cuts {
      set boxes [subtract_box $boxes $cut]
    }
  }
  append obstruction_text "    LAYER $name ;\n"
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box x1 y1 x2 y2
    append obstruction_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
  }
  puts "abstract: $name obstructed by [llength $boxes] rectangles"
}
append obstruction_text "  END\nEND $design_name\n\nEND LIBRARY\n"

set lef_file $handoff_dir/$design_name.lef
set handle [open $lef_file w]
puts -nonewline $handle $header
puts -nonewline $handle $obstruction_text
close $handle
puts "abstract: wrote $lef_file"
