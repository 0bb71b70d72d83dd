# ============================================================================
# fanout_tree.tcl
# Buffer trees in place of synthesis buffer chains
# ============================================================================

# ABC buffers a wide fan-out as a chain of buffers of about ten loads each,
# and the loads at the chain's end wait for every buffer before them. In run
# full-27 the fan-out of the lane's search_range bits passed six or seven
# buffers in series, about 290 ps, before the first gate of the search. The
# chains on failing paths are taken out, and their loads are driven again by
# a tree of buffers, each placed at the middle of the loads it drives.

set fanout_tree_min_chain  3
set fanout_tree_group      12
set fanout_tree_buffer     BUFx6f_ASAP7_75t_L
set fanout_tree_paths      5000

# ----------------------------------------------------------------------------
# Chain roots
# ----------------------------------------------------------------------------
proc synthesis_buffer {cell} {
  return [expr {[string match BUF* [get_property $cell ref_name]] &&
                [regexp {^_[0-9]+_$} [get_full_name $cell]]}]
}

# Output pins of the gates that start a run of synthesis buffers on a
# failing path
proc chain_roots {} {
  global fanout_tree_min_chain fanout_tree_paths
  set roots [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $fanout_tree_paths \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set run 0
    set previous ""
    set root ""
    set last_driver ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {[synthesis_buffer $cell]} {
        if {$run == 0} { set root $last_driver }
        incr run
        if {$run >= $fanout_tree_min_chain && $root ne ""} {
          dict set roots [get_full_name $root] $root
        }
      } else {
        set run 0
        set last_driver $pin
      }
    }
  }
  return [dict values $roots]
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# The synthesis buffers behind a driver and the loads at their ends
proc buffer_tree {driver} {
  set buffers {}
  set loads {}
  set nets [list [get_nets -of_objects $driver]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[synthesis_buffer $cell]} {
        lappend buffers $cell
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
  }
  return [list $buffers $loads]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most fanout_tree_group loads by halving along the longer side
proc split_loads {located} {
  global fanout_tree_group
  if {[llength $located] <= $fanout_tree_group} {
    return [list $located]
  }
  set xs [lmap item $located { lindex $item 1 }]
  set ys [lmap item $located { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $located]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

proc build_tree {loads} {
  global fanout_tree_group fanout_tree_buffer fanout_tree_count
  while {[llength $loads] > $fanout_tree_group} {
    set located [lmap pin $loads { concat [list $pin] [pin_location $pin] }]
    set next {}
    foreach group [split_loads $located] {
      set pins [lmap item $group { lindex $item 0 }]
      set x [mean [lmap item $group { lindex $item 1 }]]
      set y [mean [lmap item $group { lindex $item 2 }]]
      set name fanout_tree_$fanout_tree_count
      insert_buffer -buffer_cell $fanout_tree_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr fanout_tree_count
      lappend next [get_pins $name/A]
    }
    set loads $next
  }
}

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------
set fanout_tree_count 0
set chain_buffers {}
set tree_loads {}
foreach root [chain_roots] {
  lassign [buffer_tree $root] buffers loads
  lappend chain_buffers {*}$buffers
  lappend tree_loads $loads
}
puts "fanout tree: [llength $tree_loads] chains, [llength $chain_buffers] synthesis buffers removed"
if {[llength $chain_buffers] > 0} {
  remove_buffers $chain_buffers
  estimate_parasitics -placement
  foreach loads $tree_loads {
    build_tree $loads
  }
}
puts "fanout tree: $fanout_tree_count buffers inserted"
