# ============================================================================
# clock_pins.tcl
# Clock pin slew, branch and port register skew
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Without CLOCK_SPEF the flow's placement estimate is used, which reads the
# slew of long leaf nets about 1.6 times low against the routed extraction.

foreach variable {CLOCK_DB CLOCK_CORNER CLOCK_OUT} {
  if {![info exists ::env($variable)]} {
    error "clock_pins: $variable is not set"
  }
}
set database  $::env(CLOCK_DB)
set corner    $::env(CLOCK_CORNER)
set out_dir   $::env(CLOCK_OUT)
set spef      [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
file mkdir $out_dir

# Sign-off's clock rules for ASAP7, the window being 5% of the core period
set slew_limit_ps  60.0
set skew_window_ps 62.5
set clock_name     core_clk

# ----------------------------------------------------------------------------
# Layout, corner and parasitics
# ----------------------------------------------------------------------------
foreach liberty [cell_liberties $corner] {
  read_liberty $liberty
}
read_liberty $sram_liberty
read_db $database
set block [ord::get_db_block]
if {$spef ne ""} {
  read_spef $spef
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $repository_root/constraints/edec_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Branch queries
# ----------------------------------------------------------------------------
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

# Clock gate above a pin, buffers between them and buffers to the root
proc branch_of {clock_iterm} {
  set net   [$clock_iterm getNet]
  set gate  "-"
  set below 0
  set above 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
      }
      set input [$inst findITerm CLK]
    } else {
      if {$gate eq "-"} {
        incr below
      } else {
        incr above
      }
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $gate $below $above]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrivals  [dict get $latencies $clock_name]
set total 0.0
dict for {pin times} $arrivals {
  set total [expr {$total + [lindex $times 1]}]
}
set mean_ps [expr {1e12 * $total / [dict size $arrivals]}]
set latest  [tcl::mathfunc::max {*}[lmap {pin times} $arrivals {lindex $times 1}]]
set earliest [tcl::mathfunc::min {*}[lmap {pin times} $arrivals {lindex $times 1}]]
puts [format "insertion at %s: %.1f to %.1f ps, mean %.1f ps over %d registers" \
  $corner [expr {1e12 * $earliest}] [expr {1e12 * $latest}] $mean_ps [dict size $arrivals]]

set pin_table [open $out_dir/clock_pins_$corner.tsv w]
puts $pin_table [join {pin slew_ps arrival_ps driver master fanout span_um gate below above x_um y_um} \t]
set rows {}
foreach pin [all_registers -clock_pins] {
  set vertex  [lindex [$pin vertices] 0]
  set slew_ps [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  set name    [get_full_name $pin]
  set iterm   [sta::sta_to_db_pin $pin]
  set net     [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver  [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name "-"
    set master      "port"
  } else {
    set driver_name [[$driver getInst] getName]
    set master      [[[$driver getInst] getMaster] getName]
  }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  lassign [branch_of $iterm] gate below above
  lassign [[$iterm getInst] getLocation] x y
  set arrival_ps [expr {[dict exists $arrivals $pin] ? 1e12 * [lindex [dict get $arrivals $pin] 1] : -1}]
  set row [list $name [format %.1f $slew_ps] [format %.1f $arrival_ps] $driver_name $master $fanout \
    [format %.1f [net_span $net]] $gate $below $above \
    [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]]]
  puts $pin_table [join $row \t]
  lappend rows $row
}
close $pin_table

# ----------------------------------------------------------------------------
# Slow pins by driver and by branch
# ----------------------------------------------------------------------------
proc tally {rows key_of} {
  set counts [dict create]
  foreach row $rows {
    set key [uplevel 1 [list apply [list row $key_of] $row]]
    dict incr counts $key
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

set slow [lmap row $rows { if {[lindex $row 1] <= $slew_limit_ps} continue; set row }]
set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts [format "clock pins: %d, over %.0f ps at %s: %d, worst %.1f ps at %s" \
  [llength $rows] $slew_limit_ps $corner [llength $slow] [lindex $worst 1] [lindex $worst 0]]

set summary [open $out_dir/clock_summary_$corner.txt w]
puts $summary [format "clock pins %d, over %.0f ps %d, worst %.1f ps at %s, mean arrival %.1f ps" \
  [llength $rows] $slew_limit_ps [llength $slow] [lindex $worst 1] [lindex $worst 0] $mean_ps]
puts $summary [format "insertion %.1f to %.1f ps" [expr {1e12 * $earliest}] [expr {1e12 * $latest}]]
puts $summary "\nslow pins by driver cell"
dict for {key count} [tally $slow {lindex $row 4}] {
  puts $summary [format "  %6d %s" $count $key]
}
puts $summary "\nslow pins by clock gate, buffers below it"
dict for {key count} [tally $slow {concat [lindex $row 7] [lindex $row 8]}] {
  puts $summary [format "  %6d %s" $count $key]
}
puts $summary "\nslow drivers: cell, fanout, span, slow pins, worst slew"
set by_driver [dict create]
foreach row $slow {
  lassign $row name slew arrival driver master fanout span
  dict lappend by_driver "$driver $master $fanout $span" $slew
}
foreach {key slews} [lsort -stride 2 -index 0 $by_driver] {
  puts $summary [format "  %-70s %4d %6.1f" $key [llength $slews] [tcl::mathfunc::max {*}$slews]]
}

# Leaf nets beside the slow ones, for comparison
puts $summary "\nall leaf drivers by cell: count, mean fanout, mean span, worst slew"
set leaf [dict create]
foreach row $rows {
  lassign $row name slew arrival driver master fanout span
  if {[dict exists $leaf $driver]} continue
  dict set leaf $driver [list $master $fanout $span]
}
set worst_by_driver [dict create]
foreach row $rows {
  set driver [lindex $row 3]
  set slew   [lindex $row 1]
  if {![dict exists $worst_by_driver $driver] || $slew > [dict get $worst_by_driver $driver]} {
    dict set worst_by_driver $driver $slew
  }
}
set cells [dict create]
dict for {driver facts} $leaf {
  lassign $facts master fanout span
  dict lappend cells $master [list $fanout $span [dict get $worst_by_driver $driver]]
}
dict for {master list} $cells {
  set count [llength $list]
  set fanout [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 0}]] / double($count)}]
  set span   [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 1}]] / double($count)}]
  set worst_slew [tcl::mathfunc::max {*}[lmap item $list {lindex $item 2}]]
  puts $summary [format "  %-28s %5d %6.1f %7.1f %7.1f" $master $count $fanout $span $worst_slew]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in [concat $clock_ports {core_rst_n ahb_rst_n}]} continue
  set port
}]
set port_pins [concat \
  [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers [dict create]
foreach pin $port_pins {
  if {[$pin is_top_level_port]} continue
  set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
  if {[llength $clock_pin] != 1 || ![dict exists $arrivals $clock_pin]} continue
  dict set port_registers [get_full_name $clock_pin] $clock_pin
}
set port_total 0.0
dict for {name pin} $port_registers {
  set port_total [expr {$port_total + [lindex [dict get $arrivals $pin] 1]}]
}
set port_table [open $out_dir/port_registers_$corner.tsv w]
puts $port_table [join {pin arrival_ps offset_ps driver master gate below above x_um y_um} \t]
set outside 0
set worst_offset 0.0
foreach row $rows {
  set name [lindex $row 0]
  if {![dict exists $port_registers $name]} continue
  set offset [expr {[lindex $row 2] - $mean_ps}]
  if {abs($offset) > $skew_window_ps} {
    incr outside
  }
  set worst_offset [expr {max($worst_offset, abs($offset))}]
  puts $port_table [join [list $name [lindex $row 2] [format %.1f $offset] {*}[lrange $row 3 4] {*}[lrange $row 7 11]] \t]
}
close $port_table
puts $summary [format "\nport registers %d, mean arrival of all registers %.1f ps, worst offset %.1f ps, %d outside %.1f ps" \
  [dict size $port_registers] $mean_ps $worst_offset $outside $skew_window_ps]
close $summary
puts [format "port registers: %d, worst offset %.1f ps from the mean %.1f ps, %d outside %.1f ps at %s" \
  [dict size $port_registers] $worst_offset $mean_ps $outside $skew_window_ps $corner]
