# ============================================================================
# check_views_timing.tcl
# Port timing of the routed block for the model check
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set process [string toupper $::env(CHECK_VIEWS_CORNER)]
if {$process ni {SS FF}} {
  puts "CHECK_VIEWS_TIMING FAIL CHECK_VIEWS_CORNER must be ss or ff, not $::env(CHECK_VIEWS_CORNER)"
  exit 1
}
set database  [view_input CHECK_DATABASE $build_dir/6_final.odb]
set spef      [view_input CHECK_SPEF [file rootname $database].spef]
set check_dir [view_input CHECK_BUILD $repository_root/build/checks]
file mkdir $check_dir
set figures_file $check_dir/views_block_[string tolower $process].txt
file delete $figures_file
puts "CHECK_VIEWS_TIMING database $database"
puts "CHECK_VIEWS_TIMING parasitics $spef"
require_files CHECK_VIEWS_TIMING [list $database $spef]

# ----------------------------------------------------------------------------
# Block at the corner
# ----------------------------------------------------------------------------
read_db $database
foreach liberty [cell_liberties $process] {
  read_liberty $liberty
}
read_liberty $sram_liberty
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timing model is written without port delays, loads, drivers and
# derates, and its checks leave out the clock uncertainty. The block is timed
# here the same way, with the clocks, mode and loads of the functional
# constraints and every compared port at 0 ps from its clock's edge.
read_functional_clocks $repository_root/constraints/${design_name}_func.sdc {create_clock set_case_analysis set_load}
set_propagated_clock [all_clocks]

# Compared ports by edge. AHB-Lite ports are timed on ahb_clk and the others
# on core_clk.
set compared_ports {
  east  {input {cmd0_valid cmd1_data[31] sym1_ready}  output {sym0_valid cmd1_ready}}
  west  {input {td_tvalid sr_rest_data[127]}          output {td_tready sr_save_data[0]}}
  south {input {ahb_hsel ahb_hwdata[31] scan_in[3]}   output {ahb_hreadyout ahb_hrdata[0] scan_out[5]}}
}
set compared {}
dict for {edge groups} $compared_ports {
  dict for {direction ports} $groups {
    foreach port $ports {
      set clock [expr {[string match ahb_* $port] ? "ahb_clk" : "core_clk"}]
      lappend compared $direction $port $edge $clock
      set_${direction}_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Input setup and hold as the model counts them, from the clock pin, and
# clock to output at the constraints' load
set lines {}
set missing {}
foreach {direction port edge clock} $compared {
  set kinds [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}]
  foreach kind $kinds {
    set value [port_figure $port $kind]
    if {$value eq ""} {
      lappend missing "$port $kind"
      continue
    }
    lappend lines [format "%-10s %-20s %-5s %-8s %9.2f" $kind $port $edge $clock $value]
  }
}
if {[llength $missing]} {
  puts "CHECK_VIEWS_TIMING FAIL no path at [join $missing {, }]"
  exit 1
}

# Mean clock arrival at the registers, as the budget helper counts it
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend lines [format "%-10s %-20s %-5s %-8s %9.2f" mean_arrival $name south $name [mean_clock_arrival $name]]
}

set handle [open $figures_file w]
puts $handle [join $lines "\n"]
close $handle
foreach line $lines {
  puts "CHECK_VIEWS_TIMING $line"
}
puts "CHECK_VIEWS_TIMING PASS [llength $lines] figures at $process in $figures_file"
