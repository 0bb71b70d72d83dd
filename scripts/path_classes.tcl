# ============================================================================
# path_classes.tcl
# Failing edec timing endpoints sorted by path class
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]

proc give_up {message} {
  puts "PATH_CLASSES FAIL $message"
  exit 1
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set database    [file normalize [setting CHECK_DATABASE $build_dir/6_final.odb]]
set spef        [setting CHECK_SPEF ""]
set report_dir  [file normalize [setting CHECK_BUILD $build_dir/../checks]]
set corner      [setting PATHS_CORNER SS]
set parasitics  [setting PATHS_PARASITICS spef]
set strict      [setting PATHS_STRICT 0]
set worst_count [setting PATHS_WORST 0]
set endpoints   [setting PATHS_ENDPOINTS ""]
set rules_file  [setting PATHS_RULES ""]

if {$corner ni {SS TT FF}} {
  give_up "PATHS_CORNER=$corner is none of SS, TT and FF"
}
set check [setting PATHS_CHECK [expr {$corner eq "FF" ? "hold" : "setup"}]]
if {$check ni {setup hold}} {
  give_up "PATHS_CHECK=$check is neither setup nor hold"
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
if {$parasitics ni {spef global_route}} {
  give_up "PATHS_PARASITICS=$parasitics is neither spef nor global_route"
}
if {![string is integer -strict $worst_count] || $worst_count < 0} {
  give_up "PATHS_WORST=$worst_count is not a count"
}
set inputs [list $database]
if {$parasitics eq "spef"} {
  if {$spef eq ""} {
    give_up "no SPEF given in CHECK_SPEF, and PATHS_PARASITICS is spef"
  }
  lappend inputs [file normalize $spef]
}
foreach file [concat $endpoints $rules_file] {
  lappend inputs [file normalize $file]
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
puts "PATH_CLASSES database $database"
puts "PATH_CLASSES $check at $corner with [expr {$parasitics eq "spef" ? "SPEF $spef" : "global route estimate"}]"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first rule whose pattern matches the startpoint or endpoint names the
# class, so the reset, port and scan rules come before the unit rules. The
# SDFH hold check on SI has no SE condition, so functional mode times the
# scan links for hold.
set class_rules {
  reset    start {u_core_reset_sync.* u_ahb_reset_sync.* *.u_core_reset_sync.* *.u_ahb_reset_sync.* core_rst_n ahb_rst_n}
  ports    port  {}
  scan     end   {*/SI}
  write    end   {g_station*.u_station.bank_write_* g_station*.u_station.bank_address* g_lane*.history.write_* g_lane*.history.queue_*}
  forward  end   {g_lane*.history.*}
  forward  start {g_lane*.history.entry_*}
  extract  end   {g_lane*.u_lane.extract.*}
  symbol   end   {g_lane*.u_lane.search.* g_lane*.u_lane.renormalize.* g_lane*.u_lane.adapt.*}
  read     end   {g_station*.u_station.* g_return*.u_return.* g_lane*.u_lane.stage_read*}
  read     start {g_bank*.u_bank.*}
  other    end   {g_lane*.u_lane.* u_save_restore.* u_tile_input.* u_registers.* u_arbiter.*}
}
if {$rules_file ne ""} {
  set rules_channel [open $rules_file r]
  set class_rules {}
  foreach line [split [read $rules_channel] \n] {
    if {![string match #* [string trim $line]]} {
      append class_rules $line \n
    }
  }
  close $rules_channel
  if {[catch {llength $class_rules} length] || $length % 3} {
    give_up "$rules_file does not hold rules of class, side and patterns"
  }
}

set class_names {
  symbol   "symbol loop"
  forward  "forwarding compare"
  extract  "row extract select"
  write    "write data to stations"
  read     "read-data select"
  reset    "reset distribution"
  ports    "ports"
  scan     "scan links"
  other    "other"
}

# Names without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {pin} {
  return [plain [get_full_name $pin]]
}

proc is_port {pin} {
  return [expr {[get_property $pin is_port]}]
}

proc classify {start end start_pin end_pin} {
  global class_rules
  foreach {class side patterns} $class_rules {
    if {$side eq "port"} {
      if {[is_port $start_pin] || [is_port $end_pin]} {
        return $class
      }
      continue
    }
    set name [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return unclassified
}

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------
open_stage $database $corner
if {$parasitics eq "spef"} {
  read_spef [file normalize $spef]
} else {
  estimate_parasitics -global_routing
}
# The port budgets ask for the mean clock arrival, so the parasitics are in
# place before the constraints are read.
set ::clock_tree_built 1
read_sdc $repository_root/constraints/edec_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Path anatomy
# ----------------------------------------------------------------------------
proc fanout {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc clock_pin {pin} {
  if {$pin eq "" || [is_port $pin]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Launch is the late clock and capture the early one for setup, the other
# way round for hold.
proc clock_arrival {pin role} {
  if {$pin eq ""} {
    return ""
  }
  set side(launch)  [expr {$::check eq "setup" ? "max" : "min"}]
  set side(capture) [expr {$::check eq "setup" ? "min" : "max"}]
  return [get_property $pin arrival_$side($role)_rise]
}

# Stages, clock arrivals and the shares of cells, buffers and wires in the
# data path of one path end. Times are in the libraries' unit, ps for ASAP7.
proc anatomy {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set end_clock ""
  if {![is_port $end_pin]} {
    set end_clock [get_property $path_end endpoint_clock_pin]
  }
  set points    {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  # A pin query may search again, which frees the path end, so it is not
  # read past this point.
  set launch    [clock_arrival [clock_pin $start_pin] launch]
  set capture   [clock_arrival $end_clock capture]
  set stages        {}
  set cell_ps       0.0
  set buffer_ps     0.0
  set wire_ps       0.0
  set buffers       0
  set small_buffers 0
  set levels        0
  set worst_slew_ps 0.0
  set worst_slew_at ""
  set worst_wire_ps 0.0
  set worst_wire_at ""
  set previous_time $launch
  foreach point $points {
    lassign $point pin time
    set name [pin_name $pin]
    set slew [get_property $pin slew_$::path_delay]
    if {$slew > $worst_slew_ps} {
      set worst_slew_ps $slew
      set worst_slew_at $name
    }
    if {$previous_time eq ""} {
      set previous_time $time
      continue
    }
    set delay [expr {$time - $previous_time}]
    set previous_time $time
    if {[is_port $pin] || [get_property $pin direction] ne "output"} {
      set wire_ps [expr {$wire_ps + $delay}]
      if {$delay > $worst_wire_ps} {
        set worst_wire_ps $delay
        set worst_wire_at $name
      }
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set cell_ps [expr {$cell_ps + $delay}]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set buffer_ps [expr {$buffer_ps + $delay}]
      incr buffers
    } elseif {$pin ne $start_pin} {
      incr levels
    }
    if {[string match BUFx2_* $master]} {
      incr small_buffers
    }
    lappend stages [list $name $master [fanout $pin] $slew $delay]
  }
  return [dict create start_pin $start_pin end_pin $end_pin \
    stages $stages launch_ps $launch capture_ps $capture \
    cell_ps $cell_ps buffer_ps $buffer_ps wire_ps $wire_ps \
    buffers $buffers small_buffers $small_buffers levels $levels \
    worst_slew_ps $worst_slew_ps worst_slew_at $worst_slew_at \
    worst_wire_ps $worst_wire_ps worst_wire_at $worst_wire_at]
}

# The clock share is the skew's cost to the check, so it counts only where
# the capture clock is early for setup or late for hold.
proc dominant {anatomy} {
  set logic_ps [expr {[dict get $anatomy cell_ps] - [dict get $anatomy buffer_ps]}]
  set clock_ps 0.0
  set launch  [dict get $anatomy launch_ps]
  set capture [dict get $anatomy capture_ps]
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$capture - $launch}]
    set clock_ps [expr {$::check eq "setup" ? -$skew : $skew}]
  }
  set shares [list \
    buffers [dict get $anatomy buffer_ps] \
    wires   [dict get $anatomy wire_ps] \
    logic   $logic_ps \
    clock   $clock_ps]
  set largest buffers
  foreach {part value} $shares {
    if {$value > [dict get $shares $largest]} {
      set largest $part
    }
  }
  switch $largest {
    buffers {
      return [format "%d buffer stages, %d of them BUFx2" \
        [dict get $anatomy buffers] [dict get $anatomy small_buffers]]
    }
    wires {
      return [format "wires, longest %.1f ps at %s" [dict get $anatomy worst_wire_ps] [dict get $anatomy worst_wire_at]]
    }
    logic {
      return [format "logic cone of %d levels" [dict get $anatomy levels]]
    }
    clock {
      return [format "clock skew, %.1f ps against the check" $clock_ps]
    }
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# A path end lives only until the next path search, so each one is read
# into a row at once: start pin, end pin and slack.
proc path_rows {path_ends} {
  set rows {}
  foreach path_end $path_ends {
    lappend rows [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
      [get_property $path_end slack]]
  }
  return $rows
}

# Plain names as the table writes them, escaped names as the database has them
proc find_endpoint {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach candidate [list $name $escaped] {
    foreach kind {get_pins get_ports} {
      set found [$kind -quiet $candidate]
      if {[llength $found] == 1} {
        return $found
      }
    }
  }
  return ""
}

set rows {}
if {$endpoints ne ""} {
  set channel [open $endpoints r]
  foreach line [split [read $channel] \n] {
    set name [lindex [split $line \t] 0]
    if {$name eq "" || [string match #* $name]} {
      continue
    }
    set pin [find_endpoint $name]
    if {$pin eq ""} {
      give_up "no pin or port $name of $endpoints in the design"
    }
    set found [path_rows [find_timing_paths -path_delay $path_delay -to $pin -group_path_count 1]]
    if {![llength $found]} {
      give_up "no $check path ends at $name"
    }
    lappend rows [lindex $found 0]
  }
  close $channel
} elseif {$worst_count > 0} {
  set rows [path_rows [find_timing_paths -path_delay $path_delay -sort_by_slack \
    -group_path_count $worst_count -endpoint_path_count 1]]
  set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$worst_count - 1}]]
} else {
  set rows [path_rows [find_timing_paths -path_delay $path_delay -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

set name ${check}_${corner}_$parasitics
file mkdir $report_dir
set table_file  $report_dir/path_classes_$name.tsv
set paths_file  $report_dir/path_classes_$name.rpt
set table [open $table_file w]
puts $table "# endpoint\tstartpoint\tslack_ps\tclass"

set count       [dict create]
set total       [dict create]
set worst       [dict create]
set worst_end   [dict create]
set unknown     {}
foreach row $rows {
  lassign $row start_pin end_pin slack
  set start [pin_name $start_pin]
  set end   [pin_name $end_pin]
  set class [classify $start $end $start_pin $end_pin]
  puts $table [format "%s\t%s\t%.1f\t%s" $end $start $slack $class]
  if {$class eq "unclassified"} {
    lappend unknown $end
  }
  dict incr count $class
  if {![dict exists $total $class]} {
    dict set total $class 0.0
  }
  if {$slack < 0} {
    dict set total $class [expr {[dict get $total $class] + $slack}]
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst     $class $slack
    dict set worst_end $class $end_pin
  }
}
close $table

# ----------------------------------------------------------------------------
# Class table
# ----------------------------------------------------------------------------
proc table_line {args} {
  puts [format "PATH_CLASSES %-24s %9s %10s %12s" {*}$args]
}

table_line class endpoints "worst ps" "negative ps"
set all_count 0
set all_total 0.0
set all_worst ""
foreach class [concat [dict keys $class_names] unclassified] {
  if {![dict exists $count $class]} {
    if {[dict exists $class_names $class]} {
      table_line [dict get $class_names $class] 0 - 0.0
    }
    continue
  }
  set label [expr {[dict exists $class_names $class] ? [dict get $class_names $class] : $class}]
  table_line $label [dict get $count $class] \
    [format %.1f [dict get $worst $class]] [format %.1f [dict get $total $class]]
  incr all_count [dict get $count $class]
  set all_total [expr {$all_total + [dict get $total $class]}]
  if {$all_worst eq "" || [dict get $worst $class] < $all_worst} {
    set all_worst [dict get $worst $class]
  }
}
if {$all_count} {
  table_line all $all_count [format %.1f $all_worst] [format %.1f $all_total]
}

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------
set paths_channel [open $paths_file w]
close $paths_channel
foreach class [dict keys $worst_end] {
  set end_pin   [dict get $worst_end $class]
  set path_end  [lindex [find_timing_paths -path_delay $path_delay -to $end_pin -group_path_count 1] 0]
  set anatomy   [anatomy $path_end]
  set launch    [dict get $anatomy launch_ps]
  set capture   [dict get $anatomy capture_ps]
  set start_pin [dict get $anatomy start_pin]
  set start     [pin_name $start_pin]
  set end       [pin_name $end_pin]
  set label     [expr {[dict exists $class_names $class] ? [dict get $class_names $class] : $class}]
  puts "PATH_CLASSES worst $label [format %.1f [dict get $worst $class]] ps from $start to $end"
  if {$launch ne "" && $capture ne ""} {
    puts [format "PATH_CLASSES   clock launch %.1f ps, capture %.1f ps, skew %.1f ps" \
      $launch $capture [expr {$capture - $launch}]]
  } else {
    set launch  [expr {$launch  eq "" ? "at a port" : [format "%.1f ps" $launch]}]
    set capture [expr {$capture eq "" ? "at a port" : [format "%.1f ps" $capture]}]
    puts "PATH_CLASSES   clock launch $launch, capture $capture"
  }
  puts [format "PATH_CLASSES   cells %.1f ps (buffers %.1f), wires %.1f ps, %d logic levels, worst pin slew %.1f ps at %s" \
    [dict get $anatomy cell_ps] [dict get $anatomy buffer_ps] [dict get $anatomy wire_ps] \
    [dict get $anatomy levels] [dict get $anatomy worst_slew_ps] [dict get $anatomy worst_slew_at]]
  puts "PATH_CLASSES   dominated by [dominant $anatomy]"
  foreach stage [dict get $anatomy stages] {
    lassign $stage pin master load_count slew delay
    if {$load_count > 1 || [string match BUFx2_* $master]} {
      puts [format "PATH_CLASSES   %-28s fanout %3d slew %6.1f delay %6.1f  %s" $master $load_count $slew $delay $pin]
    }
  }
  set from [expr {[is_port $start_pin] ? "-from" : "-through"}]
  report_checks -path_delay $path_delay $from $start_pin -to $end_pin \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $paths_file
}
puts "PATH_CLASSES table $table_file"
puts "PATH_CLASSES paths $paths_file"

if {$strict && [llength $unknown]} {
  puts "PATH_CLASSES FAIL [llength $unknown] endpoints fit no class, first [lindex $unknown 0]"
  exit 1
}
puts "PATH_CLASSES PASS $all_count endpoints in [dict size $count] classes"
exit 0
