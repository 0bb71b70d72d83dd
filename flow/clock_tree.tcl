# ============================================================================
# clock_tree.tcl
# Clock trees, SRAM clock lead and timing repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/reports.tcl
open_stage $build_dir/3_place.odb "slow fast"
read_stage_constraints
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the banks a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off and hung on the
# register tree afterwards, ahead of their stations by a set lead.
foreach bank [sram_instances] {
  [$bank findITerm clk] disconnect
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
# Buffers take the first threshold voltage. Wire estimates are on M5. The
# builder's dummy loads are left out, since with two corners it finds no
# layout for them (CTS-0118). Leaf clusters are kept to 20 registers within
# 30 um, because the 256 registers behind one history slot gate spread over
# about 175 by 75 um among those of the other slots. Clusters of 30 within
# 50 um spanned up to 99 um there and reached 90 ps of clock slew at TT
# after routing (run full-17).
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_cluster_size     20
set clock_cluster_diameter 30
clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock pins left open
# ----------------------------------------------------------------------------
# On this design the builder leaves one clock gate of the save/restore
# queue with its clock pin unconnected. Such a gate is joined to the clock
# net of the nearest connected gate, which sits at the same tree level. Any
# other open clock pin stops the flow.
set connected_gates {}
set open_gates      {}
set open_registers  {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[$clock_pin getNet] eq "NULL"} {
      lappend open_gates $inst
    } else {
      lappend connected_gates $inst
    }
  } elseif {[$clock_pin getNet] eq "NULL"} {
    lappend open_registers [$inst getName]
  }
}
if {[llength $open_registers] > 0} {
  error "clock pins left open by the tree builder: [lrange $open_registers 0 9]"
}
foreach gate $open_gates {
  lassign [$gate getLocation] x y
  set nearest ""
  foreach other $connected_gates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best    $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  [$gate findITerm CLK] connect $net
  puts "clock tree: [$gate getName] had an open clock pin, joined to [$net getName]"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
proc rise_arrival {pin_name corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name"
  }
  return $late
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers that drive the bank's inputs through buffers and inverters
proc station_registers {bank} {
  set found {}
  foreach iterm [$bank getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [lsort -unique $found]
}

# Clock nets from a leaf net up to the root
proc clock_branch_of_net {net} {
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 32} {
    lappend nets $net
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next "NULL"
    foreach input {A CLK} {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return $nets
}

proc clock_branch {register} {
  return [clock_branch_of_net [[$register findITerm CLK] getNet]]
}

proc mean_register_arrival {registers corner} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [rise_arrival "[$register getName]/CLK" $corner]}]
  }
  return [expr {$total / [llength $registers]}]
}

# ----------------------------------------------------------------------------
# Gated and free branches
# ----------------------------------------------------------------------------
# The builder gives the clock gates a tree of their own, which reaches the
# gated registers about 200 ps before the free ones. Buffers are added ahead
# of that tree's root until the mean arrivals of the two kinds match within
# half a buffer at the slow corner.
proc gated_register {register} {
  foreach net [clock_branch $register] {
    set driver [driver_iterm $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gated_sample {}
set free_sample  {}
set sample_step  [expr {max(1, [llength [$block getInsts]] / 4000)}]
set index 0
foreach inst [$block getInsts] {
  if {[incr index] % $sample_step != 0} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[odb::dbStringProperty_find $inst scan_clock] eq "NULL"} continue
  if {[[odb::dbStringProperty_find $inst scan_clock] getValue] ne "core_clk"} continue
  if {[gated_register $inst]} {
    lappend gated_sample $inst
  } else {
    lappend free_sample $inst
  }
}

set gate_tree_root  [$block findInst clkbuf_0_core_clk]
if {$gate_tree_root eq "NULL"} {
  error "no root buffer clkbuf_0_core_clk of the clock gate tree"
}
set balance_buffer  BUFx8_ASAP7_75t_L
set balance_count   0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set gated [mean_register_arrival $gated_sample slow]
  set free  [mean_register_arrival $free_sample slow]
  puts [format "clock balance: %d buffers, gated %.1f ps, free %.1f ps over %d and %d registers" \
    $balance_count $gated $free [llength $gated_sample] [llength $free_sample]]
  if {$round == 0} {
    set step 40.0
  } elseif {$balance_count > 0} {
    set step [expr {max(10.0, ($gated - $previous_gated))}]
  }
  if {$free - $gated < $step / 2} break
  set previous_gated $gated
  incr balance_count
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins clkbuf_0_core_clk/A] \
    -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count
}

# ----------------------------------------------------------------------------
# Registers on branch nets
# ----------------------------------------------------------------------------
# The builder hangs a few registers straight on a branch buffer, whose net
# then runs over 100 um to them (129.7 ps of slew at TT in run full-17).
# Each is moved to the nearest leaf buffer under the same clock gate.
proc first_gate {net} {
  set branch [clock_branch_of_net $net]
  set root   [[lindex $branch end] getName]
  foreach upper $branch {
    set driver [driver_iterm $upper]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return "[[$driver getInst] getName] $root"
    }
  }
  return "- $root"
}

set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  dict lappend leaf_buffers [first_gate $output] $inst
}
set stray_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq "" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set has_buffer 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
        && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } else {
      set has_buffer 1
    }
  }
  if {!$has_buffer || [llength $registers] == 0} continue
  set gate [first_gate $net]
  if {![dict exists $leaf_buffers $gate]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf [dict get $leaf_buffers $gate] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best    $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr stray_count
  }
}
puts "clock tree: $stray_count registers moved from branch nets to leaf buffers"

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# Each bank's clock pin is driven by its own buffer beside the pin, fed from
# a free net of the register tree early enough to leave a lead of
# sram_clock_lead at the fast corner over the bank's station registers. The
# lead gives the SRAM inputs their 50 ps hold without delay cells (design
# review finding R14).
#
# The feed is the nearest net that is early enough, from any branch. Climbing
# the station's own branch took bank 12's feed to a driver 161 um away,
# whose wire reached 389.1 ps of slew at SS on the global route estimate of
# run full-22, against 320 ps, and the slew repair leaves clock nets alone.
# A relay beside that driver did not help, since on these wires its delay
# ate the lead at every level and bank 12 climbed to the clock port (run
# full-23, first tree). Near the banks only late nets run, so even the
# nearest early feed is up to 178 um away (probe lead-23). A feed further
# than sram_relay_distance therefore drives a relay half way to the bank,
# which halves each wire, and the relay's delay is met by an earlier feed.
set sram_clock_buffer   BUFx4_ASAP7_75t_L
set sram_relay_buffer   BUFx12_ASAP7_75t_L
set sram_clock_lead     55.0
set sram_path_guess     25.0
set sram_relay_distance 60.0
set lead_buffer_master  [[ord::get_db] findMaster $sram_clock_buffer]
set relay_buffer_master [[ord::get_db] findMaster $sram_relay_buffer]

estimate_parasitics -placement
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *core_clk_regs [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] x y
  set arrival [rise_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]" fast]
  lappend feeds [list $net $x $y $arrival]
}
puts "clock lead: [llength $feeds] free register tree nets as feeds"

# Nearest feed that arrives by the target, or else the earliest. A feed
# earlier than needed counts 1 um for each picosecond, so that the lead
# does not grow far past its aim at the cost of the SRAM input setup.
proc pick_feed {feeds x y target} {
  set best     ""
  set earliest ""
  foreach feed $feeds {
    lassign $feed net feed_x feed_y arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 3]} {
      set earliest $feed
    }
    if {$arrival > $target} continue
    set cost [expr {[ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]] + $target - $arrival}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $feed
      set best_cost $cost
    }
  }
  return [expr {$best eq "" ? $earliest : $best}]
}

# Feed a bank's lead buffer straight or through a relay half way
proc feed_bank {name bank net feed_x feed_y} {
  global block relay_buffer_master sram_relay_distance
  set lead_input [[dict get $bank buffer] findITerm A]
  set relay      [dict get $bank relay]
  if {[$lead_input getNet] ne "NULL"} {
    $lead_input disconnect
  }
  if {$relay ne "" && [[$relay findITerm A] getNet] ne "NULL"} {
    [$relay findITerm A] disconnect
  }
  lassign [[dict get $bank buffer] getLocation] x y
  set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
  if {$distance <= $sram_relay_distance} {
    if {$relay ne ""} {
      set relay_net [[$relay findITerm Y] getNet]
      odb::dbInst_destroy $relay
      odb::dbNet_destroy $relay_net
      set relay ""
    }
    $lead_input connect $net
    return [list $relay $distance]
  }
  if {$relay eq ""} {
    set relay     [odb::dbInst_create $block $relay_buffer_master ${name}_clock_relay]
    $relay setPlacementStatus PLACED
    set relay_net [odb::dbNet_create $block ${name}_clock_relay_net]
    $relay_net setSigType CLOCK
    [$relay findITerm Y] connect $relay_net
  }
  $relay setLocation [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]
  $lead_input connect [[$relay findITerm Y] getNet]
  [$relay findITerm A] connect $net
  return [list $relay $distance]
}

set banks [dict create]
foreach bank [sram_instances] {
  set registers [station_registers $bank]
  if {[llength $registers] == 0} {
    error "no station registers found for [$bank getName]"
  }
  set name [$bank getName]
  set pin_box [[$bank findITerm clk] getBBox]
  set buffer [odb::dbInst_create $block $lead_buffer_master ${name}_clock_lead]
  $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block ${name}_clock_lead_net]
  $lead_net setSigType CLOCK
  [$buffer findITerm Y] connect $lead_net
  [$bank findITerm clk] connect $lead_net
  dict set banks $name [dict create registers $registers buffer $buffer \
    station [mean_register_arrival $registers fast] margin $sram_path_guess \
    feed "" relay "" distance 0.0 lead 0.0 done 0]
}

# All banks choose together, one parasitic estimate a round. A bank short
# of its lead asks for an earlier feed by the amount it missed.
for {set round 0} {$round < 12} {incr round} {
  set pending 0
  dict for {name bank} $banks {
    if {[dict get $bank done]} continue
    lassign [[dict get $bank buffer] getLocation] x y
    set target [expr {[dict get $bank station] - $sram_clock_lead - [dict get $bank margin]}]
    lassign [pick_feed $feeds $x $y $target] net feed_x feed_y
    lassign [feed_bank $name $bank $net $feed_x $feed_y] relay distance
    dict set banks $name feed     $net
    dict set banks $name relay    $relay
    dict set banks $name distance $distance
    incr pending
  }
  if {$pending == 0} break
  estimate_parasitics -placement
  dict for {name bank} $banks {
    if {[dict get $bank done]} continue
    set station [mean_register_arrival [dict get $bank registers] fast]
    set lead    [expr {$station - [rise_arrival "$name/clk" fast]}]
    dict set banks $name station $station
    dict set banks $name lead    $lead
    puts [format "clock lead: round %d %s from %s lead %.1f ps fast" \
      $round $name [[dict get $bank feed] getName] $lead]
    if {$lead >= $sram_clock_lead} {
      dict set banks $name done 1
    } else {
      dict set banks $name margin [expr {[dict get $bank margin] + $sram_clock_lead - $lead + 2.0}]
    }
  }
}

set lead_report [open $build_dir/4_sram_clock_lead.rpt w]
puts $lead_report [format "%-40s %-36s %8s %6s %9s %9s" bank feed distance relay lead_fast lead_slow]
dict for {name bank} $banks {
  set registers [dict get $bank registers]
  set feed      [[dict get $bank feed] getName]
  set relay     [expr {[dict get $bank relay] eq "" ? "no" : "yes"}]
  set lead_slow [expr {[mean_register_arrival $registers slow] - [rise_arrival "$name/clk" slow]}]
  puts $lead_report [format "%-40s %-36s %8.1f %6s %9.1f %9.1f" $name $feed [dict get $bank distance] $relay [dict get $bank lead] $lead_slow]
  puts [format "clock lead: %s from %s at %.1f um, relay %s, lead %.1f ps fast, %.1f ps slow" \
    $name $feed [dict get $bank distance] $relay [dict get $bank lead] $lead_slow]
}
close $lead_report

# ----------------------------------------------------------------------------
# Core reset synchroniser clock
# ----------------------------------------------------------------------------
# The synchronised core reset crosses the whole core in one cycle and then
# enters logic cones of up to ten levels, about 1.3 ns in all. Its two
# synchroniser flops are clocked from higher up the register tree than a
# leaf, through their own buffer, so that the reset leaves earlier by
# reset_clock_lead at the slow corner. Hold repair covers the short reset
# paths that the early launch creates.
set reset_clock_buffer BUFx4_ASAP7_75t_L
set reset_clock_lead   300.0

set reset_flops [lmap stage {1 2} {
  set found [lmap inst [$block getInsts] {
    if {![string match "u_core_reset_sync.reset_stage${stage}_reg*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "expected one core reset synchroniser flop of stage $stage, found [llength $found]"
  }
  lindex $found 0
}]
set reset_driver  [lindex $reset_flops end]
set reset_branch  [clock_branch $reset_driver]
set register_mean [mean_register_arrival [concat $gated_sample $free_sample] slow]

set reset_master  [[ord::get_db] findMaster $reset_clock_buffer]
set reset_buffer  [odb::dbInst_create $block $reset_master core_reset_clock_lead]
$reset_buffer setLocation {*}[$reset_driver getLocation]
$reset_buffer setPlacementStatus PLACED
set reset_clock_net [odb::dbNet_create $block core_reset_clock_lead_net]
$reset_clock_net setSigType CLOCK
[$reset_buffer findITerm Y] connect $reset_clock_net
foreach flop $reset_flops {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $reset_clock_net
}

# The buffer climbs the branch one level a round until the lead is met.
for {set level 0} {$level < [llength $reset_branch]} {incr level} {
  set input [$reset_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $reset_branch $level]
  estimate_parasitics -placement
  set reset_arrival [rise_arrival "[$reset_driver getName]/CLK" slow]
  if {$register_mean - $reset_arrival >= $reset_clock_lead} break
}
puts [format "reset clock: level %d, synchroniser %.1f ps, register mean %.1f ps at the slow corner" \
  $level $reset_arrival $register_mean]

# The chains are restitched before the taps, since the last register of a
# chain drives its scan_out port and is a port register too.
source $flow_dir/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Port register taps
# ----------------------------------------------------------------------------
# The taps come after the SRAM clock lead and the reset clock, whose buffers
# load the branches above the west leaves. Placed before them in run
# full-18, the taps left 112 port registers 63 to 82 ps late at SS.
# The port registers sit beside their pins, and those at the west edge end
# late on the tree, up to 80 ps after the register mean at SS in run
# full-17, where sign-off allows 62.5 ps. Leaves that clock port registers
# more than port_late after the mean, behind a buffer or a clock gate, are
# grouped by the branch net two levels up, and each group is fed by a
# BUFx16f tap from that net.
#
# A tap beside its branch buffer left the west leaves 96 ps late in run
# full-20, since its own net then ran over 100 um to them. Each tap is
# therefore placed most of the way from its feed towards its leaves, and a
# group still late is fed from one level higher, up to three times.
set port_late        30.0
set port_tap_level   2
set port_tap_climbs  3
set port_tap_reach   0.7
set port_tap_buffer  BUFx16f_ASAP7_75t_L
set data_ports [lmap port [all_inputs] {
  if {[get_full_name $port] in {core_clk ahb_clk core_rst_n ahb_rst_n scan_en scan_mode}} continue
  set port
}]
set port_leaves [dict create]
foreach pin [concat [get_fanout -from $data_ports -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [$inst isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf_net [$clock_pin getNet]
  if {[[lindex [clock_branch_of_net $leaf_net] end] getName] ne "core_clk"} continue
  set driver [driver_iterm $leaf_net]
  if {$driver eq ""} continue
  dict set port_leaves [$leaf_net getName] registers [$inst getName] $inst
  dict set port_leaves [$leaf_net getName] buffer [$driver getInst]
}

# A leaf is driven by a buffer or by a clock gate, whose clock comes in on CLK
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# The branch of a gated leaf ends at its clock gate's output. A tap fed from
# above the gate clocked entry 2 of the save/restore buffer ungated in run
# full-25 (128 registers in sign-off's equivalence check), since the climb
# had moved the tap's feed onto the gate's own clock input.
proc gated_branch {branch} {
  set nets {}
  foreach net $branch {
    lappend nets $net
    set driver [driver_iterm $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} break
  }
  return $nets
}

proc leaf_offset {leaf register_mean} {
  return [expr {[mean_register_arrival [dict values [dict get $leaf registers]] slow] - $register_mean}]
}

# Tap at port_tap_reach of the way from its feed's driver to its leaves
proc place_tap {tap feed leaves reach} {
  lassign [[[driver_iterm $feed] getInst] getLocation] feed_x feed_y
  set sum_x 0
  set sum_y 0
  foreach buffer $leaves {
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $leaves]
  $tap setLocation [expr {int($feed_x + $reach * ($sum_x / $count - $feed_x))}] \
                   [expr {int($feed_y + $reach * ($sum_y / $count - $feed_y))}]
}

estimate_parasitics -placement
set register_mean [mean_register_arrival [concat $gated_sample $free_sample] slow]
set tap_master    [[ord::get_db] findMaster $port_tap_buffer]
set taps          [dict create]
dict for {name leaf} $port_leaves {
  set offset [leaf_offset $leaf $register_mean]
  if {$offset <= $port_late} continue
  set buffer [dict get $leaf buffer]
  set branch [gated_branch [clock_branch_of_net [[clock_input $buffer] getNet]]]
  if {[llength $branch] < $port_tap_level + 2} continue
  set key [[lindex $branch $port_tap_level] getName]
  if {![dict exists $taps $key]} {
    dict set taps $key [dict create branch $branch level $port_tap_level leaves {} buffers {}]
  }
  dict with taps $key {
    lappend leaves  $name
    lappend buffers $buffer
  }
  puts [format "port tap: %s %+.1f ps behind the mean" $name $offset]
}

set index 0
dict for {key group} $taps {
  incr index
  set tap     [odb::dbInst_create $block $tap_master port_clock_tap_$index]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block port_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach buffer [dict get $group buffers] {
    set input [clock_input $buffer]
    $input disconnect
    $input connect $tap_net
  }
  set feed [lindex [dict get $group branch] [dict get $group level]]
  [$tap findITerm A] connect $feed
  place_tap $tap $feed [dict get $group buffers] $port_tap_reach
  dict set taps $key tap $tap
}

for {set climb 0} {$climb <= $port_tap_climbs} {incr climb} {
  estimate_parasitics -placement
  set climbing 0
  dict for {key group} $taps {
    set worst -1e9
    foreach name [dict get $group leaves] {
      set worst [expr {max($worst, [leaf_offset [dict get $port_leaves $name] $register_mean])}]
    }
    set tap   [dict get $group tap]
    set level [dict get $group level]
    puts [format "port tap: %s level %d, %d leaves, latest %+.1f ps behind the mean" \
      [$tap getName] $level [llength [dict get $group leaves]] $worst]
    if {$worst <= $port_late || $climb == $port_tap_climbs
        || $level + 2 >= [llength [dict get $group branch]]} continue
    incr level
    set feed  [lindex [dict get $group branch] $level]
    set input [$tap findITerm A]
    $input disconnect
    $input connect $feed
    place_tap $tap $feed [dict get $group buffers] $port_tap_reach
    dict set taps $key level $level
    incr climbing
  }
  if {$climbing == 0} break
}
puts "port tap: [dict size $taps] taps for [dict size $port_leaves] port register leaves"

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again.
set setup_margin 10
set hold_margin  15
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
source $flow_dir/useful_skew.tcl
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_cts
