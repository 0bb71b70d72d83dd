# ============================================================================
# detail_place.tcl
# Scan stitching, repair and detailed placement of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
open_stage $build_dir/3_1_global.odb
read_stage_constraints
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl
global_connect
save_stage 3_2_stitched

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer at its pin. Clock ports feed their
# trees' root buffers, and tied outputs never switch.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set port_buffer BUFx4_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A point 1 um inside the core from a pin or an SRAM pin
proc inside_core {x y} {
  global core
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set buffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set location [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  # An output's buffer drives the port alone, since its register may also
  # feed logic elsewhere.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set target [list -load_pins [get_ports [$bterm getName]]]
  } else {
    set target [list -net [get_nets [$net getName]]]
  }
  insert_buffer -buffer_cell $port_buffer {*}$target -location $location \
    -buffer_name port_buffer_$buffered_ports -net_name port_buffer_net_$buffered_ports
  incr buffered_ports
}
puts "place: $buffered_ports ports buffered"

# ----------------------------------------------------------------------------
# SRAM read data buffers
# ----------------------------------------------------------------------------
# An SRAM output drives three read selects of its column station across the
# pin channel and the middle band. In run full-17 these nets broke the slew
# limit (up to 641 ps against 320 ps), so each output now drives one buffer
# in the pin channel beside its pin.
set read_buffer   BUFx4_ASAP7_75t_L
set read_buffers  0
foreach bank [sram_instances] {
  set bank_box [$bank getBBox]
  set bank_centre [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 1.0]
    set x [expr {$x > $bank_centre ? $x + $step : $x - $step}]
    insert_buffer -buffer_cell $read_buffer -net [get_nets [[$iterm getNet] getName]] \
      -location [inside_core $x $y] \
      -buffer_name read_buffer_$read_buffers -net_name read_buffer_net_$read_buffers
    incr read_buffers
  }
}
puts "place: $read_buffers SRAM outputs buffered"

# ----------------------------------------------------------------------------
# Fan-out trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $flow_dir/fanout_tree.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
# Global placement is not timing-driven, so setup is repaired here before
# legalization rather than left to the clock tree stage. The quick placement
# of CI skips it.
if {$place_setup_repair} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_place

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
