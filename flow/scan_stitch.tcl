# ============================================================================
# scan_stitch.tcl
# Orders and stitches the planned scan chains by placement
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain members
# ----------------------------------------------------------------------------
set members [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_chain]
  if {$property eq "NULL"} continue
  dict lappend members [$property getValue] $inst
}

# Serpentine through bands of 10 um, west to east in even bands and east to
# west in odd ones
proc serpentine {insts} {
  set band_height [ord::microns_to_dbu 10.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A latch open while ahb_clk is low holds the last AHB flop's bit through the
# high phase, so the first core flop cannot catch the next bit when the core
# tree is later than the AHB tree in shift.
set lockup_master DLLx1_ASAP7_75t_L

proc lockup_latch {input_net neighbour chain} {
  global lockup_master
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
  lassign [$neighbour getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $input_net
  [$latch findITerm CLK] connect [port_net ahb_clk]
  set output_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $output_net
  puts "scan: lockup latch [$latch getName] after [$neighbour getName]"
  return $output_net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so every chain inverts at each flop. A chain never ends
# on a synchronizer's first stage.
foreach chain [lsort -integer [dict keys $members]] {
  set ahb  {}
  set core {}
  foreach inst [dict get $members $chain] {
    if {[[odb::dbStringProperty_find $inst scan_clock] getValue] eq "ahb_clk"} {
      lappend ahb $inst
    } else {
      lappend core $inst
    }
  }
  set ordered [concat [serpentine $ahb] [serpentine $core]]
  if {[string match *sync_stage1* [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous [port_net [[port_bit scan_in $chain] getName]]
  set position 0
  foreach inst $ordered {
    if {$position == [llength $ahb] && $position > 0 && [llength $core] > 0} {
      set previous [lockup_latch $previous [lindex $ahb end] $chain]
    }
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    odb::dbIntProperty_create $inst scan_position $position
    set previous [output_net $inst]
    incr position
  }

  set scan_out [port_bit scan_out $chain]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out getName]} {
    # A tie net shared with other outputs keeps the port's name, which the
    # written netlist would then drive twice.
    $tie_net rename scan_out_${chain}_tie
  }
  puts "scan: chain $chain stitched with $position flops"
}
