# ============================================================================
# check_layout.tcl
# Holds the routed edec to its layout targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set script_dir [file dirname [file normalize [info script]]]

set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database [file normalize $::env(CHECK_DATABASE)]
}
set check_dir $repository_root/build/checks
if {[info exists ::env(CHECK_BUILD)]} {
  set check_dir [file normalize $::env(CHECK_BUILD)]
}
file mkdir $check_dir
puts "CHECK_LAYOUT database $database"
if {![file readable $database]} {
  puts "CHECK_LAYOUT FAIL cannot read $database"
  exit 1
}

set failures 0
set item_count 0

proc verdict {item passed detail {faults {}}} {
  global failures item_count
  if {[llength $faults]} {
    append detail "; [join $faults {; }]"
  }
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  incr item_count
  if {!$passed} {
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A limit from the environment may only be tighter than the specification's.
proc limit {variable specified bound} {
  if {![info exists ::env($variable)]} {
    return $specified
  }
  set value $::env($variable)
  if {![string is double -strict $value] ||
      ($bound eq "max" && $value > $specified) || ($bound eq "min" && $value < $specified)} {
    puts "CHECK_LAYOUT FAIL $variable=$value is not a tighter limit than the specification's $specified"
    exit 1
  }
  puts "CHECK_LAYOUT limit $variable $value, the specification's is $specified"
  return $value
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Merula-EDEC specification, sections 8.3 and 9.4
set slvt_limit_pct        [limit CHECK_SLVT_LIMIT_PCT 25.0 max]
set utilization_pct       48.0
set utilization_tolerance 1.0
set bottom_signal_layer   M2
set top_signal_layer      M7

# ----------------------------------------------------------------------------
# Floorplan check on the same database
# ----------------------------------------------------------------------------
# The floorplan check judges the outline's aspect, the pin sides, the
# supply pin layer and the reservation blockages. It runs beside this
# script in its own session and is read when this one is done.
set openroad openroad
if {[info exists ::env(OPENROAD)]} {
  set openroad $::env(OPENROAD)
}
set floorplan_log $check_dir/check_layout_floorplan.log
set ::env(CHECK_DATABASE) $database
set floorplan_run [open "|[list $openroad -no_splash -exit $script_dir/check_floorplan.tcl 2>@1]" r]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fill and decap cells are spacers in the kit's LEF, and taps are well taps.
set vt_counts   {}
set unknown_vt  {}
set cell_count  0
set used_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type eq "BLOCK" || $type eq "CORE_WELLTAP"} continue
  incr cell_count
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend unknown_vt [$master getName]
  }
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
# Standard-cell signal pins are on M1 in the kit's cell LEF and the router
# starts at M2, so M1 metal of a signal net is accepted only as the via
# enclosure or patch on one of that net's own pins. Tcl cannot read a patch's
# rectangle, so a patch is taken as half a pitch around its anchor point.
set bottom_level   [[$tech findLayer $bottom_signal_layer] getRoutingLevel]
set top_level      [[$tech findLayer $top_signal_layer] getRoutingLevel]
set reserved       [$tech findLayer $reserved_layer]
set reserved_level [$reserved getRoutingLevel]

# Owned tracks, grouped as the floorplan lays their blockages
lassign [[$block findTrackGrid $reserved] getGridPatternX 0] track_origin track_count track_step
set bands       {}
set owned_count 0
for {set first $reserved_first} {$first < $track_count} {incr first $reserved_period} {
  set last [expr {min($first + $reserved_tracks, $track_count) - 1}]
  lappend bands [list \
    [expr {$track_origin + $first * $track_step - $track_step / 2}] \
    [expr {$track_origin + $last * $track_step + $track_step / 2}]]
  incr owned_count [expr {$last - $first + 1}]
}
set band_origin [lindex $bands 0 0]
set band_pitch  [expr {$reserved_period * $track_step}]

proc on_reserved_track {x1 x2} {
  global bands band_origin band_pitch
  set index [expr {($x1 - $band_origin) / $band_pitch}]
  foreach band [lrange $bands [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
    lassign $band band_x1 band_x2
    if {$x1 < $band_x2 && $band_x1 < $x2} {
      return 1
    }
  }
  return 0
}

proc on_own_pin {net x1 y1 x2 y2} {
  global pin_boxes bottom_level
  if {![dict exists $pin_boxes $net]} {
    set boxes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getRoutingLevel] < $bottom_level} {
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    dict set pin_boxes $net $boxes
  }
  foreach box [dict get $pin_boxes $net] {
    lassign $box pin_x1 pin_y1 pin_x2 pin_y2
    if {$x1 < $pin_x2 && $pin_x1 < $x2 && $y1 < $pin_y2 && $pin_y1 < $y2} {
      return 1
    }
  }
  return 0
}

# One shape of a signal net on a metal layer
proc metal {net layer kind x1 y1 x2 y2} {
  global bottom_level top_level reserved_level pin_access below above
  global reserved_shapes on_reserved
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level} {
    if {$kind ne "segment" && [on_own_pin $net $x1 $y1 $x2 $y2]} {
      incr pin_access
    } else {
      lappend below "[$net getName] $kind on [$layer getName] at [format %.3f,%.3f [um $x1] [um $y1]]"
    }
  } elseif {$level > $top_level} {
    lappend above "[$net getName] $kind on [$layer getName] at [format %.3f,%.3f [um $x1] [um $y1]]"
  } elseif {$level == $reserved_level} {
    incr reserved_shapes
    if {[on_reserved_track $x1 $x2]} {
      lappend on_reserved "[$net getName] $kind at x [format %.3f [um $x1]]"
    }
  }
}

set pin_boxes       {}
set pin_access      0
set below           {}
set above           {}
set reserved_shapes 0
set on_reserved     {}
set layer_length    {}
set via_counts      {}
set signal_nets     0
set routed_nets     0

set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_opcodes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_opcodes   [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
set decoder [odb::dbWireDecoder]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        metal $net [$sbox getTechLayer] special [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets

  $decoder begin $wire
  set point   {}
  set virtual 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_opcodes} {
      set layer   [$decoder getLayer]
      set half    [expr {[$layer getWidth] / 2}]
      set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
      set point   {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$opcode in $point_opcodes} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && !$virtual} {
        lassign $point x1 y1
        lassign $next x2 y2
        metal $net $layer segment \
          [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
        dict incr layer_length [$layer getName] [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      set point $next
    } elseif {$opcode in $via_opcodes} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lassign $point x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {[$box_layer getType] eq "CUT"} {
          dict incr via_counts [$box_layer getName]
          continue
        }
        metal $net $box_layer via \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
      set layer [$decoder getLayer]
      set half  [expr {[$layer getWidth] / 2}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      set reach [expr {[$layer getPitch] / 2}]
      metal $net $layer patch [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
    }
  }
}

# ----------------------------------------------------------------------------
# Floorplan check verdicts
# ----------------------------------------------------------------------------
set floorplan_text [read $floorplan_run]
catch {close $floorplan_run}
set stream [open $floorplan_log w]
puts -nonewline $stream $floorplan_text
close $stream
set floorplan {}
foreach line [split $floorplan_text \n] {
  if {[regexp {^(PASS|FAIL) +(\S+) +(.*)$} $line -> status item detail]} {
    dict set floorplan $item [list [expr {$status eq "PASS"}] [string trim $detail]]
  }
}

proc floorplan_item {item} {
  global floorplan floorplan_log
  if {![dict exists $floorplan $item]} {
    return [list 0 "the floorplan check gave no $item verdict, see $floorplan_log"]
  }
  return [dict get $floorplan $item]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Until RTL freeze the settings leave the outline open, and the core must then
# be the one that the floorplan derives from its recorded starting area.
set width  [um [$core dx]]
set height [um [$core dy]]
set start_property [odb::dbDoubleProperty_find $block floorplan_utilization]
set outline_faults {}
if {$core_width ne ""} {
  set expected_width  $core_width
  set expected_height $core_height
  set source "frozen in the settings"
} elseif {$start_property eq "NULL"} {
  set expected_width  0
  set expected_height 0
  set source "not derivable"
  lappend outline_faults "no starting utilization recorded"
} else {
  set start_area      [expr {[$start_property getValue] * $width * $height}]
  set core_area       [expr {$start_area / $core_utilization}]
  set expected_height [expr {ceil(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
  set expected_width  [expr {ceil($core_aspect * $expected_height / $site_width) * $site_width}]
  set source          "derived, not yet frozen"
}
if {abs($width - $expected_width) > $site_width / 2 || abs($height - $expected_height) > $row_height / 2} {
  lappend outline_faults [format "expected %.3f x %.3f um" $expected_width $expected_height]
}
set margins [list [um [$core xMin]] [um [$core yMin]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
foreach margin $margins {
  if {abs($margin - $core_margin) > 0.001} {
    lappend outline_faults "die margins $margins um"
    break
  }
}
lassign [floorplan_item outline] aspect_passed aspect_detail
if {!$aspect_passed} {
  lappend outline_faults "floorplan check: $aspect_detail"
}
verdict outline [expr {![llength $outline_faults]}] \
  [format "core %.3f x %.3f um, %s, die %.3f x %.3f um" $width $height $source [um [$die dx]] [um [$die dy]]] \
  $outline_faults

lassign [floorplan_item pins] pins_passed pins_detail
verdict pins $pins_passed "floorplan check: $pins_detail"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set lengths {}
foreach name [lsort -dictionary [dict keys $layer_length]] {
  lappend lengths [format "%s %.0f" $name [um [dict get $layer_length $name]]]
}
set vias {}
foreach name [lsort -dictionary [dict keys $via_counts]] {
  lappend vias "$name [dict get $via_counts $name]"
}
lassign [floorplan_item layers] floorplan_layers_passed floorplan_layers_detail
set layer_faults {}
if {!$routed_nets} {
  lappend layer_faults "no signal wires, the database is not routed"
}
if {[llength $below]} {
  lappend layer_faults "[llength $below] shapes below $bottom_signal_layer off their pins: [join [lrange $below 0 2] {, }]"
}
if {[llength $above]} {
  lappend layer_faults "[llength $above] shapes above $top_signal_layer: [join [lrange $above 0 2] {, }]"
}
if {!$floorplan_layers_passed} {
  lappend layer_faults "floorplan check: $floorplan_layers_detail"
}
set wire_detail "$routed_nets of $signal_nets signal nets routed"
if {$routed_nets} {
  append wire_detail ", wire um [join $lengths {, }], vias [join $vias {, }], $pin_access pin accesses on M1"
}
verdict layers [expr {![llength $layer_faults]}] $wire_detail $layer_faults

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
lassign [floorplan_item reservation] reservation_passed reservation_detail
set reservation_faults {}
if {!$routed_nets} {
  lappend reservation_faults "no signal wires, the database is not routed"
}
if {[llength $on_reserved]} {
  lappend reservation_faults "[llength $on_reserved] signal shapes on owned tracks: [join [lrange $on_reserved 0 4] {, }]"
}
if {!$reservation_passed} {
  lappend reservation_faults "floorplan check: $reservation_detail"
}
verdict reservation [expr {![llength $reservation_faults]}] \
  "[llength $on_reserved] of $reserved_shapes $reserved_layer signal shapes on the $owned_count owned tracks" \
  $reservation_faults

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
set slvt_count [expr {[dict exists $vt_counts SL] ? [dict get $vt_counts SL] : 0}]
set slvt_pct   [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 100.0}]
set mix {}
foreach {tag name} {L LVT R RVT SL SLVT} {
  lappend mix "[expr {[dict exists $vt_counts $tag] ? [dict get $vt_counts $tag] : 0}] $name"
}
set vt_faults {}
if {!$cell_count} {
  lappend vt_faults "no standard cells"
}
if {[llength $unknown_vt]} {
  lappend vt_faults "[llength $unknown_vt] cells of no known threshold voltage: [lrange [lsort -unique $unknown_vt] 0 4]"
}
verdict slvt [expr {$slvt_pct <= $slvt_limit_pct && ![llength $vt_faults]}] \
  [format "%.1f%% of %d cells against at most %.1f%%, %s" $slvt_pct $cell_count $slvt_limit_pct [join $mix {, }]] \
  $vt_faults

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area_um2 [expr {$width * $height}]
set final_pct     [expr {100.0 * $used_area / $core_area_um2}]
if {$start_property eq "NULL"} {
  verdict utilization 0 [format "no starting utilization recorded, now %.1f%%" $final_pct]
} else {
  set start_pct [expr {100.0 * [$start_property getValue]}]
  verdict utilization [expr {abs($start_pct - $utilization_pct) <= $utilization_tolerance}] \
    [format "starting %.1f%% against %.0f%%, now %.1f%% of cells, taps and SRAMs over the core" \
      $start_pct $utilization_pct $final_pct]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK_LAYOUT FAIL $failures of $item_count items"
  exit 1
}
puts "CHECK_LAYOUT PASS $item_count items"
exit 0
