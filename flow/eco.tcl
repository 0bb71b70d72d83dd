# ============================================================================
# eco.tcl
# Timing and electrical repair of the routed edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/slew_report.tcl
open_stage $build_dir/5_2_route.odb "slow fast"
set block [ord::get_db_block]
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# The parasitics come from a session of their own (eco_extract.tcl), since
# extraction drops the router's patches and this database is saved. The
# placement estimate is made first, so that the repair estimates the nets
# that it builds from their placement, while the extracted parasitics read
# over it stand for every net that the router made.
proc read_routed_parasitics {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
  }
}
read_routed_parasitics

# The port budgets count from a register clock pin chosen near the mean
# arrival when the constraints are read, so they are read after the
# extraction, in sign-off's order.
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# ----------------------------------------------------------------------------
# Cells and nets before repair
# ----------------------------------------------------------------------------
# Every cell that was there before is locked, so that only new and resized
# cells are legalized, and only the nets whose pins changed lose their
# wires. The router keeps every other wire through its first three passes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The kit's threshold voltages share each cell's layout apart from the
# implant, so a swap keeps the footprint.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

array set pins_before {}
foreach net [signal_nets $block] {
  set pins_before([$net getName]) [net_pins $net]
}
array set status_before {}
array set place_before  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status_before($name) [$inst getPlacementStatus]
  set place_before($name)  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$status_before($name) eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ----------------------------------------------------------------------------
# Threshold voltage swaps for slew
# ----------------------------------------------------------------------------
# The driver of each slew miss first takes the next faster threshold voltage
# of its cell, which keeps its place and its wires, so that buffers and new
# nets are left to the misses that a swap cannot remove. Clock nets are
# left to the tree.
proc faster_vt {master} {
  foreach {slower faster} {R L L SL} {
    if {[regsub "_ASAP7_75t_${slower}\$" $master "_ASAP7_75t_$faster" swapped]} {
      return $swapped
    }
  }
  return ""
}

proc swap_slew_drivers {} {
  set swapped {}
  foreach name [slew_miss_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set clock 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $load is_clock]} {
        set clock 1
      }
    }
    if {$clock} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {$inst_name in $swapped} continue
      set faster [faster_vt [get_property $inst ref_name]]
      if {$faster ne "" && [get_lib_cells -quiet */$faster] ne ""} {
        replace_cell $inst_name $faster
        lappend swapped $inst_name
      }
    }
  }
  return [llength $swapped]
}

# ----------------------------------------------------------------------------
# Threshold voltage swaps for timing
# ----------------------------------------------------------------------------
# Each cell on the data path of a hold miss, launching flop first, tries the
# next slower threshold voltage. A swap stays only if the endpoint gains
# hold and the worst setup slack stays above its margin, or above its value
# before the swaps where that is lower, so that a hold miss costs no new
# cell and no new wire.
proc slower_vt {master} {
  foreach {faster slower} {SL L L R} {
    if {[regsub "_ASAP7_75t_${faster}\$" $master "_ASAP7_75t_$slower" swapped]} {
      return $swapped
    }
  }
  return ""
}

proc data_path_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  set start [lsearch -exact $pins [get_full_name [get_property $path_end startpoint]]]
  foreach point [lrange $points [expr {max($start, 0)}] end] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  # The capturing flop keeps its cell, since its own check moves with it.
  return [lrange $cells 0 end-1]
}

# One walk serves both checks. For hold the cells take a slower threshold
# voltage and setup is guarded, for setup a faster one and hold is guarded.
# The setup walk stands in for repair_timing's own swaps, which crash in the
# global router's callback (signal 11 in grt::GlobalRouter::addDirtyNet)
# unless its incremental mode is open.
proc swap_paths {check margin guard_margin} {
  if {$check eq "hold"} {
    lassign {min slack_min slower_vt max} path_delay slack swap guard
  } else {
    lassign {max slack_max faster_vt min} path_delay slack swap guard
  }
  set swapped 0
  set guard_floor [expr {min($guard_margin, [worst_slack -$guard])}]
  # The paths are read before the first swap, since a netlist change
  # invalidates the path objects.
  set paths {}
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} continue
    lappend paths [list [get_full_name $endpoint] [data_path_cells $path_end]]
  }
  foreach path $paths {
    lassign $path endpoint_name cells
    set endpoint [get_pins $endpoint_name]
    foreach cell $cells {
      if {[get_property $endpoint $slack] >= $margin} break
      set before [get_property [get_cells $cell] ref_name]
      set other [$swap $before]
      if {$other eq "" || [get_lib_cells -quiet */$other] eq ""} continue
      set slack_before [get_property $endpoint $slack]
      replace_cell $cell $other
      if {[get_property $endpoint $slack] > $slack_before
          && [worst_slack -$guard] >= $guard_floor} {
        incr swapped
      } else {
        replace_cell $cell $before
      }
    }
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The repair crashes (signal 11) on a routed database unless the global
# router's incremental mode is open. Slew comes first, because after a
# timing repair repair_design estimates every net from the global route,
# which the detailed router has left behind (RSZ-0074). Threshold voltage
# swaps come before sizing and buffers, since they move no wire.
# The swaps keep a margin, since they cost no cell and no wire. Sizing and
# buffers would repair only what sign-off fails, because this stage reads
# the extraction that sign-off makes (-4.68 ps of hold at FF in both on
# full-24).
set swap_margin 5
# A new or resized cell needs a detailed route over the kept wires, which on
# full-24 went from 1,236 to 749 violations in two passes of about 28
# minutes and then stopped with DRT-1231 (runs/routing-closure.rst, section
# 10.6). The repair therefore swaps threshold voltages alone, and a miss
# that needs a new cell is listed in the log and left to the global route
# stages. Setting eco_new_cells to 1 adds sizing, buffers and that route.
set eco_new_cells 0
# The swaps leave the estimator's state inconsistent for repair_design
# (EST-0104 in full-24), so the routed parasitics are read again after them.
foreach round {1 2} {
  puts "eco: slew swap round $round, [swap_slew_drivers] drivers to a faster threshold voltage, slew [sta::max_slew_violation_count]"
}
read_routed_parasitics
foreach round {1 2} {
  puts "eco: setup swap round $round, [swap_paths setup $swap_margin $swap_margin] cells to a faster threshold voltage"
}
report_worst_slack -max -digits 1
report_tns -digits 1
foreach round {1 2} {
  puts "eco: hold swap round $round, [swap_paths hold $swap_margin $swap_margin] cells to a slower threshold voltage"
}
report_worst_slack -min -digits 1

# Every swap comes before the global router's incremental mode opens. A cell
# swapped while it was open lost its nets' wires when it closed, which left
# 15 nets open in full-25's first sign-off run.
if {$eco_new_cells} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
  repair_design -slew_margin 0 -cap_margin 0
  puts "eco: after slew repair, slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer" -skip_gate_cloning
  repair_timing -hold -hold_margin 0 -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}

# A resized cell may grow into its neighbour's padding, so it is unlocked
# and legalized with the new ones.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)] && $status_before($name) eq "PLACED"
      && [footprint [lindex $place_before($name) 0]] ne [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status_before($name)]} {
    $inst setPlacementStatus $status_before($name)
  }
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
set touched {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[footprint [lindex $place_before($name) 0]] ne [footprint [lindex $now 0]]
      || [lrange $place_before($name) 1 end] ne [lrange $now 1 end]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
set touched [lsort -unique $touched]
set added [expr {[llength [$block getInsts]] - [array size place_before]}]
puts "eco: $added cells added, $resized resized, [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$eco_new_cells} {
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
}
if {[llength $touched]} {
  route_in_detail $build_dir/5_3_eco_drc.rpt
}
puts "eco: after repair, new nets estimated"
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_3_eco
