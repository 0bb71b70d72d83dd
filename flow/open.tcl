# ============================================================================
# open.tcl
# Opens a stage of the edec layout in OpenROAD
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $build_dir

proc open_stage {file {corners SS}} {
  global tech_lef sram_lef sram_liberty design_name platform_dir clock_wire_layer
  global min_routing_layer max_routing_layer cell_padding

  if {[file extension $file] eq ".v"} {
    read_lef $tech_lef
    foreach lef [cell_lefs] {
      read_lef $lef
    }
    read_lef $sram_lef
  } else {
    read_db $file
  }

  # Stages from the clock tree on repair setup at SS and hold at FF. A
  # single corner name (SS, TT or FF) reads that corner alone.
  if {$corners eq "slow fast"} {
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
      foreach liberty [cell_liberties $process] {
        read_liberty -corner $corner $liberty
      }
      read_liberty -corner $corner $sram_liberty
    }
  } else {
    foreach liberty [cell_liberties $corners] {
      read_liberty $liberty
    }
    read_liberty $sram_liberty
  }

  if {[file extension $file] eq ".v"} {
    read_verilog $file
    link_design $design_name
  }

  # A netlist has no tracks yet, and the floorplan routes nothing. Every
  # placement keeps a site free on each side of a cell, for the router's
  # access to M1 pins (runs/routing-closure.rst).
  if {[file extension $file] ne ".v"} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_placement_padding -global -left $cell_padding -right $cell_padding
  }
  source $platform_dir/setRC.tcl
  # Global route estimates read these layer values. They are the extraction
  # rules' resistance and 1.25 times the extracted capacitance, which brought
  # the estimate of run full-17's 200 worst endpoints to the extracted mean
  # (runs/routing-closure.rst). The platform's values left setup 111 ps
  # better than extraction.
  foreach {layer resistance capacitance} {
    M2 2.97125E-02 2.208E-01
    M3 3.12870E-02 2.051E-01
    M4 1.80365E-02 2.488E-01
    M5 1.89934E-02 2.351E-01
    M6 1.18795E-02 2.486E-01
    M7 1.25095E-02 2.460E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  # The platform's clock estimate is 51 ohm/um, while the tree is built on M5.
  set_wire_rc -clock -layer $clock_wire_layer
  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The flow times scan_en as a live input at the core period, where the
# functional constraints hold it at 0, so that its tree is buffered and the
# shift paths get hold repair.
proc read_flow_constraints {} {
  global repository_root
  read_sdc $repository_root/constraints/edec_func.sdc
  unset_case_analysis [get_ports scan_en]
}

# A bit of a bus port is named with plain brackets, a port that synthesis
# split with escaped ones.
proc port_bit {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\\\[$index\\\]"]
  }
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

# SRAM banks in dictionary order of their names, so bank 2 precedes bank 10
proc sram_instances {} {
  global sram_master
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend found [lindex $entry 1]
  }
  return $found
}

set_thread_count $thread_count

# Detailed route within ROUTE_PASSES passes on ROUTE_THREADS threads. The
# router's memory grows with its threads, hence their own count. It counts
# its passes from 0, and -droute_end_iter names the last one.
proc route_in_detail {drc_report} {
  global min_routing_layer max_routing_layer
  set route_passes 30
  if {[info exists ::env(ROUTE_PASSES)]} {
    set route_passes $::env(ROUTE_PASSES)
  }
  if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock  $min_routing_layer-$max_routing_layer
  detailed_route \
    -output_drc            $drc_report \
    -drc_report_iter_step  1 \
    -droute_end_iter       [expr {$route_passes - 1}] \
    -or_seed               1 \
    -verbose               1
}
