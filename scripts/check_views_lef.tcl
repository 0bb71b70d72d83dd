# ============================================================================
# check_views_lef.tcl
# Reads the abstract LEF back under an empty top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set views_dir [view_input VIEWS_DIR $build_dir/handoff]
set lef_file  [view_input CHECK_VIEWS_LEF $views_dir/$design_name.lef]
set netlist   $views_dir/$design_name.v
set check_dir [view_input CHECK_BUILD $repository_root/build/checks]
file mkdir $check_dir
puts "CHECK_VIEWS_LEF abstract $lef_file"
puts "CHECK_VIEWS_LEF netlist $netlist"
require_files CHECK_VIEWS_LEF [list $lef_file $netlist]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------
set ports [netlist_port_bits $netlist $design_name]
if {![llength $ports]} {
  puts "CHECK_VIEWS_LEF FAIL no ports of module $design_name in $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Empty top
# ----------------------------------------------------------------------------
# The top holds one instance of the block at the origin, so the kit's track
# grid on a die of the block's size is the block's own.
read_lef $tech_lef
read_lef [lindex [cell_lefs] 0]
read_lef $lef_file
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  puts "CHECK_VIEWS_LEF FAIL $lef_file defines no macro $design_name"
  exit 1
}

set top_netlist $check_dir/views_top.v
set handle [open $top_netlist w]
puts $handle "module views_top ();\n  $design_name u_block ();\nendmodule"
close $handle
read_verilog $top_netlist
link_design views_top

set width  [$master getWidth]
set height [$master getHeight]
set outline [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
initialize_floorplan -die_area $outline -core_area $outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setLocation 0 0
$instance setOrient R0
$instance setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------
set die_width  [ord::microns_to_dbu [expr {$core_width + 2 * $core_margin}]]
set die_height [ord::microns_to_dbu [expr {$core_height + 2 * $core_margin}]]
verdict macro [expr {[$master getType] eq "BLOCK" && $width == $die_width && $height == $die_height}] \
  "class [$master getType], [um $width] x [um $height] um, frozen die [um $die_width] x [um $die_height] um"

# Pin shapes by name, and obstructions by layer
set shapes [dict create]
set directions [dict create]
set supply_types [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set directions $name [$mterm getIoType]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_types $name [$mterm getSigType]
  }
  dict set shapes $name {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Pins against the netlist
# ----------------------------------------------------------------------------
set signal_pins {}
foreach name [dict keys $shapes] {
  if {![dict exists $supply_types $name]} {
    lappend signal_pins $name
  }
}
set pin_faults {}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend pin_faults "port $port has no pin"
  }
}
foreach pin $signal_pins {
  if {$pin ni $ports} {
    lappend pin_faults "pin $pin is no port"
  }
}
verdict pins [expr {![llength $pin_faults] && [llength $signal_pins] == [llength $ports]}] \
  "[llength $signal_pins] signal pins, [llength $ports] netlist ports" $pin_faults

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set centre [expr {$width / 2}]
# Pin patterns in the order of the settings, each with its side
set pattern_sides {}
foreach {side patterns} [list east $pin_patterns_east west $pin_patterns_west \
    south [concat $pin_patterns_ahb $pin_patterns_test] centre $pin_patterns_centre] {
  foreach pattern $patterns {
    lappend pattern_sides $pattern $side
  }
}
set side_layer [dict create \
  east $pin_layer_horizontal west $pin_layer_horizontal south $pin_layer_vertical centre $pin_layer_vertical]
set side_faults {}
set side_counts [dict create]
foreach pin $signal_pins {
  set expected ""
  foreach {pattern side} $pattern_sides {
    if {[string match $pattern $pin]} {
      set expected $side
      break
    }
  }
  set pin_shapes [dict get $shapes $pin]
  if {![llength $pin_shapes]} {
    lappend side_faults "$pin has no shape"
    continue
  }
  foreach shape $pin_shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 == 0} {
      set side west
    } elseif {$x2 == $width} {
      set side east
    } elseif {$y1 == 0} {
      set side south
      if {abs(($x1 + $x2) / 2 - $centre) <= [ord::microns_to_dbu 5.0]} {
        set side centre
      }
    } elseif {$y2 == $height} {
      set side north
    } else {
      set side inside
    }
    if {$expected eq "" || $side ne $expected} {
      lappend side_faults "$pin on $side at ([um $x1], [um $y1]), expected [expr {$expected eq {} ? {no pin} : $expected}]"
    } elseif {$layer ne [dict get $side_layer $side]} {
      lappend side_faults "$pin on $layer, expected [dict get $side_layer $side]"
    }
    dict incr side_counts $side
  }
}
set count_text {}
foreach side {east west south centre} {
  lappend count_text "$side [expr {[dict exists $side_counts $side] ? [dict get $side_counts $side] : 0}]"
}
verdict sides [expr {![llength $side_faults]}] \
  "pins by side: [join $count_text {, }] (centre of the south edge)" $side_faults

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_faults {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_types $name] || [dict get $supply_types $name] ne $type} {
    lappend supply_faults "no $type pin $name"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $shapes $name] {lindex $shape 0}]]
  if {$layers ne "M9"} {
    lappend supply_faults "$name on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"
  }
}
set supply_counts {}
foreach name [dict keys $supply_types] {
  lappend supply_counts "$name [llength [dict get $shapes $name]] straps"
}
verdict supply [expr {![llength $supply_faults] && [dict size $supply_types] == 2}] \
  "supply pins [join $supply_counts {, }], expected VDD and VSS on M9" $supply_faults

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
set access_faults {}
dict for {name pin_shapes} $shapes {
  foreach shape $pin_shapes {
    lassign $shape layer x1 y1 x2 y2
    if {![dict exists $obstructions $layer]} continue
    foreach box [dict get $obstructions $layer] {
      lassign $box ox1 oy1 ox2 oy2
      if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
        lappend access_faults "$name covered on $layer at ([um $x1], [um $y1])"
        break
      }
    }
  }
}
verdict access [expr {![llength $access_faults]}] "no obstruction over a pin shape on its own layer" $access_faults

# ----------------------------------------------------------------------------
# Tracks owned by the chip top
# ----------------------------------------------------------------------------
# An owned track must keep its wire width and the layer's spacing clear of
# every obstruction. Every other track must be obstructed over its wire width
# from the bottom edge of the block to the top edge.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set wire_width [$reserved getWidth]
set spacing    [$reserved getSpacing]
lassign [[$block findTrackGrid $reserved] getGridPatternX 0] track_origin track_count track_step
set reserved_boxes [lsort -integer -index 0 \
  [expr {[dict exists $obstructions $reserved_layer] ? [dict get $obstructions $reserved_layer] : {}}]]

set owned_count 0
set open_count 0
set owned_faults {}
set other_faults {}
for {set index 0} {$index < $track_count} {incr index} {
  set x [expr {$track_origin + $index * $track_step}]
  set offset [expr {$index - $reserved_first}]
  set owned [expr {$offset >= 0 && $offset % $reserved_period < $reserved_tracks}]
  if {$owned} {
    incr owned_count
    set clear_x1 [expr {$x - $wire_width / 2 - $spacing}]
    set clear_x2 [expr {$x + $wire_width / 2 + $spacing}]
    set blocked 0
    foreach box $reserved_boxes {
      lassign $box ox1 oy1 ox2 oy2
      if {$ox1 >= $clear_x2} break
      if {$ox2 > $clear_x1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      lappend owned_faults "owned track $index at x [um $x] obstructed from x [um $ox1] to [um $ox2]"
    } else {
      incr open_count
    }
    continue
  }
  set spans {}
  foreach box $reserved_boxes {
    lassign $box ox1 oy1 ox2 oy2
    if {$ox1 > $x - $wire_width / 2} break
    if {$ox2 >= $x + $wire_width / 2} {
      lappend spans [list $oy1 $oy2]
    }
  }
  set covered 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    if {$y1 > $covered} break
    set covered [expr {max($covered, $y2)}]
  }
  if {$covered < $height} {
    lappend other_faults "track $index at x [um $x] open from y [um $covered]"
  }
}
verdict owned [expr {![llength $owned_faults] && $owned_count > 0}] \
  "$open_count of $owned_count owned $reserved_layer tracks open with [um $spacing] um spacing, $reserved_tracks in every $reserved_period from track $reserved_first" \
  $owned_faults
verdict obstructed [expr {![llength $other_faults]}] \
  "[expr {$track_count - $owned_count - [llength $other_faults]}] of [expr {$track_count - $owned_count}] other $reserved_layer tracks obstructed over the block's height" \
  $other_faults

final_verdict CHECK_VIEWS_LEF
