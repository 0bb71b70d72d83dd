# ============================================================================
# check_views_liberty.tcl
# Times the Liberty model under an empty top
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set corner [string tolower $::env(CHECK_VIEWS_CORNER)]
set views_dir    [view_input VIEWS_DIR $build_dir/handoff]
set model_file   [view_input CHECK_VIEWS_LIB $views_dir/${design_name}_$corner.lib]
set netlist      $views_dir/$design_name.v
set check_dir    [view_input CHECK_BUILD $repository_root/build/checks]
set figures_file [view_input VIEWS_FIGURES $check_dir]/views_block_$corner.txt
file mkdir $check_dir
puts "CHECK_VIEWS_LIBERTY model $model_file"
puts "CHECK_VIEWS_LIBERTY block figures $figures_file"
require_files CHECK_VIEWS_LIBERTY [list $model_file $netlist $figures_file]

# A model figure within 2 ps of the block's agrees. Both come from the same
# parasitics and tables, so a larger gap is an arc that the model lost,
# moved or took from another corner.
set tolerance 2.0

# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------
set block_figures {}
set handle [open $figures_file]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    puts "CHECK_VIEWS_LIBERTY FAIL unread line in $figures_file: $line"
    exit 1
  }
  lappend block_figures $line
}
close $handle

# ----------------------------------------------------------------------------
# Stated clock arrival
# ----------------------------------------------------------------------------
set handle [open $model_file]
set model_text [read $handle]
close $handle
set stated [dict create]
foreach {match pin value} [regexp -all -inline {\n    pin\("(\w+)"\) \{\n      direction : input;\n      mean_clock_arrival : ([-0-9.]+);} $model_text] {
  dict set stated $pin $value
}

# ----------------------------------------------------------------------------
# Empty top
# ----------------------------------------------------------------------------
read_liberty $model_file
set top_netlist $check_dir/views_model_top_$corner.v
set declarations [netlist_ports $netlist $design_name]
set port_names [lmap declaration $declarations {lindex $declaration 3}]
set handle [open $top_netlist w]
puts $handle "module views_top ([join $port_names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $handle "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
}
puts $handle "  $design_name u_block ([join [lmap name $port_names {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_netlist
link_design views_top

read_functional_clocks $repository_root/constraints/${design_name}_func.sdc {create_clock set_load}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model figures
# ----------------------------------------------------------------------------
foreach figure $block_figures {
  lassign $figure kind port edge clock value
  if {$kind in {setup output_max}} {
    set direction [expr {$kind eq "setup" ? "input" : "output"}]
    set_${direction}_delay 0 -clock $clock [get_ports $port]
  }
}

set compared [dict create setup {} hold {} output_max {} insertion {}]
set faults   [dict create setup {} hold {} output_max {} insertion {}]
set notes {}
foreach figure $block_figures {
  lassign $figure kind port edge clock block_value
  if {$kind eq "mean_arrival"} {
    if {![dict exists $stated $port]} {
      dict lappend faults insertion "no mean_clock_arrival on clock pin $port"
      continue
    }
    set model_value [dict get $stated $port]
    set item insertion
  } else {
    set model_value [port_figure $port $kind]
    if {$model_value eq ""} {
      dict lappend faults [expr {$kind eq "output_min" ? "output_max" : $kind}] "$port has no $kind arc"
      continue
    }
    set item $kind
  }
  set difference [expr {$model_value - $block_value}]
  set line [format "%-10s %-20s %-5s %-8s block %9.2f model %9.2f difference %+7.2f" \
    $kind $port $edge $clock $block_value $model_value $difference]
  puts "CHECK_VIEWS_LIBERTY $line"
  # The model has one clock to output table for each edge, the latest, so
  # the earliest arrival is only reported.
  if {$kind eq "output_min"} {
    lappend notes [format "%s %+.1f ps" $port $difference]
    continue
  }
  dict lappend compared $item $port
  if {abs($difference) > $tolerance} {
    dict lappend faults $item [format "%s %s block %.2f ps, model %.2f ps" $port $edge $block_value $model_value]
  }
}

foreach {item text} {
  setup      "input setup checks"
  hold       "input hold checks"
  output_max "clock to output delays"
  insertion  "stated mean clock arrivals"
} {
  set count [llength [dict get $compared $item]]
  set edges {}
  foreach figure $block_figures {
    if {[lindex $figure 0] eq [expr {$item eq "insertion" ? "mean_arrival" : $item}]} {
      lappend edges [lindex $figure 2]
    }
  }
  verdict [expr {$item eq "output_max" ? "output" : $item}] \
    [expr {$count > 0 && ![llength [dict get $faults $item]]}] \
    "$count $text within $tolerance ps of the block at [string toupper $corner], edges [join [lsort -unique $edges] {, }]" \
    [dict get $faults $item]
}
puts "CHECK_VIEWS_LIBERTY note: earliest clock to output, model less block, not judged: [join $notes {, }]"

final_verdict CHECK_VIEWS_LIBERTY
