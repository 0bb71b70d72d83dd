# ============================================================================
# views_common.tcl
# Shared procedures of the hand-off view checks
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and verdicts
# ----------------------------------------------------------------------------
# A file or folder named in the environment, else the default
proc view_input {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [file normalize $::env($variable)]
  }
  return $default
}

# Stops the check with a failing verdict when a file cannot be read
proc require_files {check files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "$check FAIL cannot read $file"
      exit 1
    }
  }
}

set failures   0
set item_count 0

# One line for each item, with its first five faults
proc verdict {item passed detail {faults {}}} {
  global failures item_count
  set shown [lrange $faults 0 4]
  if {[llength $faults] > 5} {
    lappend shown "[expr {[llength $faults] - 5}] more"
  }
  set state [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-4s %-12s %s" $state $item [join [concat [list $detail] $shown] "; "]]
  incr item_count
  incr failures [expr {$passed ? 0 : 1}]
}

proc final_verdict {check} {
  global failures item_count
  if {$failures} {
    puts "$check FAIL $failures of $item_count items"
    exit 1
  }
  puts "$check PASS $item_count items"
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
# Each declaration as {direction msb lsb name}, with msb and lsb empty for a
# single-bit port
proc netlist_ports {netlist module} {
  set declarations {}
  set handle [open $netlist]
  set in_module 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set in_module 1
    } elseif {$in_module && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $msb $lsb $name]
    }
  }
  close $handle
  return $declarations
}

# Every bit of every port, as the LEF and Liberty name it
proc netlist_port_bits {netlist module} {
  set bits {}
  foreach declaration [netlist_ports $netlist $module] {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      lappend bits $name
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# The worst path from or to a port as the timing model counts it, in ps:
# setup and hold of an input from the clock pin, with the check's own margin
# and without uncertainty, and the arrival at an output
proc port_figure {port kind} {
  set direction [expr {$kind in {setup hold} ? "-from" : "-to"}]
  set side [expr {$kind in {setup output_max} ? "max" : "min"}]
  set path_ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  set path_end [lindex $path_ends 0]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set clock   [sta::time_sta_ui [$path_end target_clk_delay]]
  set margin  [sta::time_sta_ui [$path_end margin]]
  switch $kind {
    setup   { return [expr {$arrival - $clock + $margin}] }
    hold    { return [expr {$clock - $arrival + $margin}] }
    default { return $arrival }
  }
}

# Clocks, mode and loads of the functional constraints, read line by line
# so that nothing else of the file applies
proc read_functional_clocks {sdc commands} {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+)\s} $line -> command] && $command in $commands} {
      uplevel #0 $line
    }
  }
  close $handle
}
