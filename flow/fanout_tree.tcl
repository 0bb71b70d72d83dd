# ============================================================================
# fanout_tree.tcl
# Buffer trees in place of synthesis buffer chains
# ============================================================================

# ABC buffers a wide fan-out as a chain of buffers of about ten loads each,
# and the loads at the chain's end wait for every buffer before them. In run
# full-27 the fan-out of the lane's search_range bits passed six or seven
# buffers in series, about 290 ps, before the first gate of the search. Every
# chain four or more buffers deep is taken out, and its loads are driven
# again by a tree of buffers, each placed at the middle of its loads.

set fanout_tree_min_chain  4
set fanout_tree_group      12
set fanout_tree_buffer     BUFx6f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Chain roots
# ----------------------------------------------------------------------------
proc fanout_synthesis_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
                [regexp {^_[0-9]+_$} [$inst getName]]}]
}

# Synthesis buffers in series behind a net, at most
proc fanout_chain_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![fanout_synthesis_buffer $inst]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set depth [expr {max($depth, 1 + [fanout_chain_depth [$output getNet]])}]
  }
  return $depth
}

# The output pins of gates that drive a chain of synthesis buffers at least
# fanout_tree_min_chain deep
proc fanout_chain_roots {} {
  global fanout_tree_min_chain
  set roots {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![fanout_synthesis_buffer $inst]} continue
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [fanout_synthesis_buffer [$driver getInst]]} continue
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[fanout_chain_depth $net] >= $fanout_tree_min_chain} {
      set load_pin [get_pins [$inst getName]/A]
      lappend roots [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"]
    }
  }
  return $roots
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# The synthesis buffers behind a driver and the loads at their ends
proc fanout_buffer_tree {driver} {
  set buffers {}
  set loads {}
  set nets [list [get_nets -of_objects $driver]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[fanout_synthesis_buffer [sta::sta_to_db_inst $cell]]} {
        lappend buffers $cell
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
  }
  return [list $buffers $loads]
}

proc fanout_pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most fanout_tree_group loads by halving along the longer side
proc fanout_split {located} {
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
  return [concat [fanout_split [lrange $sorted 0 [expr {$half - 1}]]] \
                 [fanout_split [lrange $sorted $half end]]]
}

proc fanout_mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

proc fanout_build {loads} {
  global fanout_tree_group fanout_tree_buffer fanout_tree_count
  while {[llength $loads] > $fanout_tree_group} {
    set located [lmap pin $loads { concat [list $pin] [fanout_pin_location $pin] }]
    set next {}
    foreach group [fanout_split $located] {
      set pins [lmap item $group { lindex $item 0 }]
      set x [fanout_mean [lmap item $group { lindex $item 1 }]]
      set y [fanout_mean [lmap item $group { lindex $item 2 }]]
      set name fanout_tree_$fanout_tree_count
      set buffer [insert_buffer -buffer_cell $fanout_tree_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net]
      incr fanout_tree_count
      lappend next [get_pins [get_full_name $buffer]/A]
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
foreach root [fanout_chain_roots] {
  lassign [fanout_buffer_tree $root] buffers loads
  lappend chain_buffers {*}$buffers
  lappend tree_loads $loads
}
puts "fanout tree: [llength $tree_loads] chains, [llength $chain_buffers] synthesis buffers removed"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  foreach loads $tree_loads {
    fanout_build $loads
  }
}
puts "fanout tree: $fanout_tree_count buffers inserted"
