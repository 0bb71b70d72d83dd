# ============================================================================
# route_slew.tcl
# Repeaters for slew misses left on the global route
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/slew_report.tcl
open_stage $build_dir/5_1_grt.odb "slow fast"
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Repeaters half way
# ----------------------------------------------------------------------------
# repair_design plans a net's repeaters on its Steiner tree at the average
# layer values, while the global route may take a long net down a staircase
# of M2 and M3 through the middle band. Such nets stay over the limit on the
# route estimate after every repair round. On full-25, the 9 pins left were
# the loads of three SRAM read-data nets, about 120 um from the wire
# repeater in the pin channel, at up to 384.5 ps. Each such net gets one
# repeater half way between its driver and its missing loads, which then
# move to the repeater.
set repeater_cell BUFx6f_ASAP7_75t_R
set repeaters     0
# The stage aims 10% under the kit's 320 ps limit. On full-25 two more such
# nets read 298 to 316 ps on the estimate and up to 337.4 ps routed, and 12
# pins lay over 288 ps (probe margin-25).
set slew_limit    320
set slew_aim      [expr {0.9 * $slew_limit}]
set_max_transition $slew_aim [current_design]

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slew_miss_nets {} {
  set nets {}
  foreach name [slew_miss_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend nets $net $pin
  }
  return $nets
}

estimate_parasitics -global_routing
puts "route slew: [sta::max_slew_violation_count] pins over $slew_aim ps on the route estimate"
foreach round {1 2} {
  set nets [slew_miss_nets]
  if {[dict size $nets] == 0} break
  global_route -start_incremental
  # The legalizer must have seen the rows before insert_buffer places a
  # repeater, or it crashes (signal 11 in dpl::Opendp::pointOffMacro).
  detailed_placement
  dict for {net loads} $nets {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "net $net has [llength $driver] drivers"
    }
    lassign [pin_location $driver] x y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [pin_location $load] lx ly
      set load_x [expr {$load_x + $lx}]
      set load_y [expr {$load_y + $ly}]
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {($x + $load_x / $count) / 2}]] \
                       [ord::dbu_to_microns [expr {($y + $load_y / $count) / 2}]]]
    insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $location \
      -buffer_name route_slew_$repeaters -net_name route_slew_net_$repeaters
    puts "route slew: $net, $count loads, repeater at $location"
    incr repeaters
  }
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
  puts "route slew: round $round, $repeaters repeaters, [sta::max_slew_violation_count] pins over $slew_aim ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_placement -verbose
save_stage 5_1_2_grt_slew
