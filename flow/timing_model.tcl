# ============================================================================
# timing_model.tcl
# Liberty timing model of edec at one corner
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
# Each corner is written from its own session. With both corners loaded, the
# fast model took the slow corner's clock to output and hid hold misses.
set process [string toupper $::env(TIMING_MODEL_CORNER)]
if {$process ni {SS FF}} {
  error "timing model: TIMING_MODEL_CORNER must be SS or FF, not $process"
}

read_db $build_dir/6_final.odb
foreach liberty [cell_liberties $process] {
  read_liberty $liberty
}
read_liberty $sram_liberty
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# PLACEMENT_PARASITICS=1 allows a database without routing to be modelled
# from placement estimates. Such a model is for trials only.
set spef $build_dir/6_final.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[info exists ::env(PLACEMENT_PARASITICS)] && $::env(PLACEMENT_PARASITICS)} {
  puts "timing model: no $spef, parasitics estimated from placement"
  estimate_parasitics -placement
} else {
  error "timing model: $spef is missing"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model keeps the SDC's port drivers and counts their delay,
# about 25 ps, into every arc, so set_driving_cell is skipped while the SDC is
# read. The output loads are noted for the clock to output tables.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
rename set_load set_load_sdc
set output_loads [dict create]
proc set_load {args} {
  global output_loads
  foreach port [lindex $args end] {
    dict set output_loads [get_full_name $port] [lindex $args end-1]
  }
  set_load_sdc {*}$args
}

set ::clock_tree_built 1
read_sdc $repository_root/constraints/edec_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_sdc $command
}
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the chip
# top must balance. It is taken here without the port's driving cell, from
# the block's clock pin.
set mean_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set mean_arrival $name [format %.1f [mean_clock_arrival $name]]
  puts "timing model: $name mean arrival [dict get $mean_arrival $name] ps at $process"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set handoff_dir $build_dir/handoff
set model_name  ${design_name}_[string tolower $process]
set model_file  $handoff_dir/$model_name.lib
file mkdir $handoff_dir
write_timing_model -library_name $model_name -cell_name $design_name $model_file.raw

# The mean arrival is stated in the library's comment and as an attribute of
# each clock pin.
set handle [open $model_file.raw]
set model [read $handle]
close $handle
file delete $model_file.raw

set arrival_text {}
dict for {name value} $mean_arrival {
  lappend arrival_text "$name $value ps"
}
set comment "$design_name at $process. Port budgets count from the mean clock arrival at the registers, from the clock pin: [join $arrival_text {, }]. The chip top balances these insertion delays."
set statement "\n  comment : \"$comment\";\n  define (mean_clock_arrival, pin, float);\n"
if {![regsub -- {\n  comment\s*:\s*"[^"]*";\n} $model [string map {\\ \\\\ & \\&} $statement] model]} {
  error "timing model: no library comment in the written model"
}
dict for {name value} $mean_arrival {
  set pin_start "\n    pin(\"$name\") \{\n      direction : input;\n"
  set position [string first $pin_start $model]
  if {$position < 0} {
    error "timing model: no clock pin $name in the written model"
  }
  set split [expr {$position + [string length $pin_start]}]
  set model "[string range $model 0 [expr {$split - 1}]]      mean_clock_arrival : $value;\n[string range $model $split end]"
}
# ----------------------------------------------------------------------------
# Clock to output at the constraints' load
# ----------------------------------------------------------------------------
# write_timing_model takes each output's delay with the SDC's load, which the
# reduced parasitics keep, and adds its driver's rise from the pin's own
# capacitance to the chip top's load. The top counts the pin's capacitance
# and its own load, so the SDC's load was counted twice (4 to 74 ps late at
# SS). Without set_load the wire's delay to the load was lost instead (up to
# 26 ps early). Each delay table is lowered by its own rise from the pin's
# capacitance to that capacitance plus the SDC's load, which makes it give
# the block's own delay at that load.
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x1 x2
  lassign [lrange $values $segment [expr {$segment + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

set calibrated    0
set scalar_tables 0
set delay_table   0
set pin           ""
set lines         {}
foreach line [split $model "\n"] {
  if {[regexp {^\s+pin\("([^"]+)"\) \{} $line -> pin]} {
    set pin_capacitance ""
  } elseif {[regexp {^\s+capacitance : ([-0-9.]+);} $line -> pin_capacitance]} {
  } elseif {[regexp {^\s+cell_(rise|fall)\(} $line]} {
    set delay_table 1
    set index {}
  } elseif {[regexp {^\s+index_1\("([^"]*)"\);} $line -> index_text]} {
    set index [split [string map {" " ""} $index_text] ,]
  } elseif {[regexp {^(\s+values\(")([^"]*)("\);)$} $line -> before values_text after]
            && $delay_table && [dict exists $output_loads $pin]} {
    set delay_table 0
    set values [split [string map {" " ""} $values_text] ,]
    if {[llength $index] < 2 || [llength $values] != [llength $index] || $pin_capacitance eq ""} {
      incr scalar_tables
    } else {
      set load [expr {$pin_capacitance + [dict get $output_loads $pin]}]
      set rise [expr {[table_value $index $values $load] - [table_value $index $values $pin_capacitance]}]
      set line "$before[join [lmap value $values {format %.5f [expr {$value - $rise}]}] ,]$after"
      incr calibrated
    }
  } elseif {[regexp {^\s+values\(} $line]} {
    set delay_table 0
  }
  lappend lines $line
}
set model [join $lines "\n"]
puts "timing model: $calibrated clock to output tables set to the block's delay at the constraints' load, $scalar_tables scalar tables left"
if {$scalar_tables || !$calibrated} {
  error "timing model: $scalar_tables clock to output tables without a load axis, $calibrated set"
}

set handle [open $model_file w]
puts -nonewline $handle $model
close $handle
puts "timing model: wrote $model_file"
