# ============================================================================
# useful_skew.tcl
# Later clocks for capture registers of setup misses
# ============================================================================

# In run full-29 the tree clocked lane 0's search_range registers about
# 100 ps later than the search registers they feed, and the worst misses
# left after setup repair were these paths. The capture registers had over
# 100 ps of setup slack on their own outputs and over 190 ps of hold slack
# at D. Each capture register of a miss within reach of the setup margin
# plus an allowance for route detours is moved behind a chain of buffers
# hung on its own leaf net, as far as its output and hold slacks allow.
# Timing repair runs again after this step.

set useful_skew_slack     10.0
set useful_skew_reserve   30.0
set useful_skew_route     30.0
set useful_skew_stage     25.0
set useful_skew_stages    3
set useful_skew_buffer    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
proc useful_skew_output_slack {cell} {
  set paths [find_timing_paths -from $cell -path_delay max]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Endpoints and slacks are read out first, since a later path search frees
# the path ends of an earlier one.
set skew_misses {}
foreach path [find_timing_paths -path_delay max -slack_max $useful_skew_slack \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend skew_misses [list [get_property $path endpoint] [get_property $path slack]]
}

# Clock pins, delay wanted and delay allowed for each leaf net
set skew_pins  [dict create]
set skew_need  [dict create]
set skew_allow [dict create]
foreach miss $skew_misses {
  lassign $miss endpoint slack
  if {[catch {get_property $endpoint lib_pin_name} name] || $name ne "D"} continue
  set cell  [get_cells -of_objects $endpoint]
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock] != 1} continue
  set need  [expr {$useful_skew_slack + $useful_skew_route - $slack}]
  set allow [expr {min([useful_skew_output_slack $cell],
                       [get_property $endpoint slack_min]) - $useful_skew_reserve}]
  if {$allow < $useful_skew_stage} continue
  set leaf [get_full_name [get_nets -of_objects $clock]]
  dict lappend skew_pins $leaf $clock
  if {[dict exists $skew_need $leaf]} {
    set need  [expr {max($need,  [dict get $skew_need  $leaf])}]
    set allow [expr {min($allow, [dict get $skew_allow $leaf])}]
  }
  dict set skew_need  $leaf $need
  dict set skew_allow $leaf $allow
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
proc useful_skew_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$xs] / $count)}]] \
               [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$ys] / $count)}]]]
}

set skew_count 0
dict for {leaf pins} $skew_pins {
  set need  [dict get $skew_need  $leaf]
  set allow [dict get $skew_allow $leaf]
  set stages [expr {min($useful_skew_stages, int(ceil($need / $useful_skew_stage)),
                        int(floor($allow / $useful_skew_stage)))}]
  if {$stages < 1} continue
  set before [get_property [lindex $pins 0] arrival_max_rise]
  set centre [useful_skew_centre $pins]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $useful_skew_buffer -load_pins $pins -location $centre \
      -buffer_name useful_skew_$skew_count -net_name useful_skew_${skew_count}_net
    incr skew_count
  }
  estimate_parasitics -placement
  set after [get_property [lindex $pins 0] arrival_max_rise]
  puts [format "useful skew: %-36s %2d registers %d stages, wanted %5.1f ps, allowed %5.1f ps, moved %5.1f ps" \
          $leaf [llength $pins] $stages $need $allow [expr {$after - $before}]]
}
puts "useful skew: $skew_count buffers on [dict size $skew_pins] leaf nets"
