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
# read.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $repository_root/constraints/edec_func.sdc
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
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
set handle [open $model_file w]
puts -nonewline $handle $model
close $handle
puts "timing model: wrote $model_file"
