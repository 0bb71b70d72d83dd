# ============================================================================
# scan_reorder.tcl
# Restitches the scan chains by clock tree leaf
# ============================================================================

# Once the tree exists, the flops of a chain that share a leaf net are put
# next to each other, so that most shift paths see no skew and only the few
# steps between leaves need hold buffers. The chains keep their members and
# the AHB group of chain 0 stays ahead of its lockup latch.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain members by leaf net
# ----------------------------------------------------------------------------
set members [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_chain]
  if {$property eq "NULL"} continue
  dict lappend members [$property getValue] $inst
}

proc leaf_order {insts} {
  set band_height [ord::microns_to_dbu 10.0]
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net group} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set band [expr {($sum_y / [llength $group]) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $group]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inner {}
    foreach inst [lindex $entry 2] {
      lassign [$inst getLocation] x y
      lappend inner [list $y $x $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc reorder_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------
set released {}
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
  set ordered [concat [leaf_order $ahb] [leaf_order $core]]
  if {[string match *sync_stage1* [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  # The chain keeps the head net of its old first flop and the buffers of
  # its ports.
  set previous ""
  foreach inst $ordered {
    if {[[odb::dbIntProperty_find $inst scan_position] getValue] == 0} {
      set previous [[$inst findITerm SI] getNet]
    }
  }
  set position 0
  foreach inst $ordered {
    if {$position == [llength $ahb] && $position > 0 && [llength $core] > 0} {
      set latch [$block findInst scan_lockup_$chain]
      set input [$latch findITerm D]
      lappend released [$input getNet]
      $input disconnect
      $input connect $previous
      set previous [[$latch findITerm Q] getNet]
    }
    set input [$inst findITerm SI]
    lappend released [$input getNet]
    $input disconnect
    $input connect $previous
    [odb::dbIntProperty_find $inst scan_position] setValue $position
    set previous [reorder_output_net $inst]
    incr position
  }

  set scan_out [port_bit scan_out $chain]
  set port_driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver ne ""} {
    set input [$port_driver findITerm A]
    lappend released [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    lappend released [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  puts "scan: chain $chain restitched by clock leaf with $position flops"
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
# Repair before the tree may have buffered old shift nets. Buffers that no
# longer drive anything are removed, and their input nets checked in turn.
set removed 0
while {[llength $released] > 0} {
  set next {}
  foreach net [lsort -unique $released] {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set released $next
}
puts "scan: $removed buffers removed from old shift nets"
