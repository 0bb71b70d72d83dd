# ============================================================================
# check_clock_tree.tcl
# Holds the edec core clock tree to its targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow open.tcl]

set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database [file normalize $::env(CHECK_DATABASE)]
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef [file normalize $::env(CHECK_SPEF)]
}
puts "CHECK_CLOCK_TREE database $database"
foreach file [concat [list $database] $spef] {
  if {![file readable $file]} {
    puts "CHECK_CLOCK_TREE FAIL cannot read $file"
    exit 1
  }
}

set failures 0
set item_count 0

proc verdict {item passed detail {faults {}}} {
  global failures item_count
  if {[llength $faults]} {
    append detail "; [join $faults {; }]"
  }
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  incr item_count
  if {!$passed} {
    incr failures
  }
}

# A limit from the environment may only be tighter than the specification's.
proc limit {variable specified bound} {
  if {![info exists ::env($variable)]} {
    return $specified
  }
  set value $::env($variable)
  if {![string is double -strict $value] ||
      ($bound eq "max" && $value > $specified) || ($bound eq "min" && $value < $specified)} {
    puts "CHECK_CLOCK_TREE FAIL $variable=$value is not a tighter limit than the specification's $specified"
    exit 1
  }
  puts "CHECK_CLOCK_TREE limit $variable $value, the specification's is $specified"
  return $value
}

# Instance names without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Merula-EDEC specification, section 9.4
set insertion_limit_ps [limit CHECK_INSERTION_LIMIT_PS 400.0 max]
set skew_limit_ps      [limit CHECK_SKEW_LIMIT_PS      50.0  max]
set lead_limit_ps      [limit CHECK_SRAM_LEAD_LIMIT_PS 50.0  min]
set clock_name         core_clk

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------
open_stage $database "slow fast"
set ::clock_tree_built 1
read_sdc $repository_root/constraints/edec_func.sdc
set_propagated_clock [all_clocks]
# The targets are delays of the tree itself, and the clock budget holds its
# variation apart, so the derates of the constraints are taken off here.
unset_timing_derate
if {$spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "CHECK_CLOCK_TREE parasitics $parasitics, latencies without derates"
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------
# Walk from the clock port through buffers, inverters and clock gates to
# the clock pins that they reach.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set tree_buffers 0
set tree_gates   0
set sink_levels  {}
set other_loads  {}
set port [$block findBTerm $clock_name]
set frontier {}
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  lappend frontier [list [$port getNet] 0]
}
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net level
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_iterm $inst]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr tree_gates
      lappend frontier [list [$output getNet] [expr {$level + 1}]]
    } elseif {$output ne "" && [llength [input_iterms $inst]] == 1 && [$inst findITerm CLK] eq "NULL"} {
      incr tree_buffers
      if {[$output getNet] ne "NULL"} {
        lappend frontier [list [$output getNet] [expr {$level + 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend sink_levels $level
    } else {
      lappend other_loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
set sink_count [llength $sink_levels]
if {$sink_count} {
  set shallowest [tcl::mathfunc::min {*}$sink_levels]
  set deepest    [tcl::mathfunc::max {*}$sink_levels]
} else {
  set shallowest 0
  set deepest    0
}
set tree_faults {}
if {$port eq "NULL"} {
  lappend tree_faults "no $clock_name port"
}
if {!$tree_buffers} {
  lappend tree_faults "no clock tree, $clock_name drives its sinks directly"
}
if {[llength $other_loads]} {
  lappend tree_faults "[llength $other_loads] loads that are neither tree cells nor clock pins: [lrange $other_loads 0 4]"
}
verdict tree [expr {![llength $tree_faults]}] \
  "$tree_buffers buffers, $tree_gates clock gates, $sink_count clock pins at $shallowest to $deepest levels" \
  $tree_faults

# ----------------------------------------------------------------------------
# Timing paths
# ----------------------------------------------------------------------------
# One setup and one hold path into every endpoint give the skew figure its
# flop pairs. CHECK_SKEW_PATHS asks for more paths of each kind, which adds
# pairs and time. The path search also brings the arrivals up to date, which
# the latency walk below reads.
set endpoint_paths 1
if {[info exists ::env(CHECK_SKEW_PATHS)]} {
  set endpoint_paths $::env(CHECK_SKEW_PATHS)
}
if {![string is integer -strict $endpoint_paths] || $endpoint_paths < 1} {
  puts "CHECK_CLOCK_TREE FAIL CHECK_SKEW_PATHS=$endpoint_paths is not a count of paths"
  exit 1
}
set path_limit [expr {2 * $endpoint_paths * [llength [all_registers -edge_triggered -data_pins]] + 1000}]
set path_ends [find_timing_paths -path_delay min_max -scenes slow -path_group $clock_name \
  -group_path_count $path_limit -endpoint_path_count $endpoint_paths -unique_paths_to_endpoint]

# ----------------------------------------------------------------------------
# Clock latencies
# ----------------------------------------------------------------------------
proc pin_instance {pin} {
  if {$pin in {"" NULL} || [$pin instance] in {"" NULL}} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

# The latency of a clock pin at a corner is the arrival of the edge that
# clocks it, less that edge's time, counted from the clock port with the
# driving cell of the constraints. Early and late arrivals still differ by
# the slews that each carries, and their midpoint is taken.
proc clock_latencies {pins edge} {
  global clock_name
  set mark      [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [[sta::find_clock $clock_name] time $edge]
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock path_mark] &&
              $clock eq $clock_name && $path_mark eq $mark} {
            dict lappend arrivals $scene [$path arrival]
          }
        }
        $paths finish
      }
    }
    set latency {}
    dict for {scene values} $arrivals {
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
      dict set latency $scene [expr {1e12 * ($middle - $edge_time)}]
    }
    dict set found [pin_instance $pin] $latency
  }
  return $found
}

# Flops of the core clock, without clock gates and SRAMs
proc core_flops {edge} {
  global clock_name sram_master
  set pins {}
  foreach pin [all_registers -${edge}_clock $clock_name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] ne $sram_master && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set flop_latency [dict merge \
  [clock_latencies [core_flops rise] rise] \
  [clock_latencies [core_flops fall] fall]]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
set slow_latency {}
set unclocked    {}
dict for {name latency} $flop_latency {
  if {[dict exists $latency slow]} {
    lappend slow_latency [list [dict get $latency slow] $name]
  } else {
    lappend unclocked $name
  }
}
set insertion_faults $tree_faults
if {[llength $unclocked]} {
  lappend insertion_faults "[llength $unclocked] flops without a propagated $clock_name arrival: [plain [lrange $unclocked 0 4]]"
}
if {[llength $slow_latency]} {
  set sorted  [lsort -real -index 0 $slow_latency]
  set minimum [lindex $sorted 0 0]
  set maximum [lindex $sorted end 0]
  set average [mean [lmap entry $sorted {lindex $entry 0}]]
  set latest  [plain [lindex $sorted end 1]]
  verdict insertion [expr {$maximum <= $insertion_limit_ps && ![llength $insertion_faults]}] \
    [format "slow corner, %d flops, min %.1f mean %.1f max %.1f ps against at most %.0f ps, latest %s" \
      [llength $sorted] $minimum $average $maximum $insertion_limit_ps $latest] \
    $insertion_faults
} else {
  verdict insertion 0 "no flop of $clock_name has a propagated arrival" $insertion_faults
}

# ----------------------------------------------------------------------------
# Skew over flop-to-flop paths
# ----------------------------------------------------------------------------
# The pairs are the launch and capture flops of the worst setup path and the
# worst hold path into every endpoint of the core clock at the slow corner,
# as the functional constraints time them. The skew of a pair is the capture
# latency less the launch latency, and the figure is its largest magnitude.
# Paths from or to an SRAM, a port, a latch or a clock gate are left out.
set pairs {}
set worst_skew 0.0
set worst_pair ""
set over_limit 0
foreach path_end $path_ends {
  set launch  [pin_instance [get_property $path_end startpoint]]
  set capture [pin_instance [get_property $path_end endpoint_clock_pin]]
  if {![dict exists $flop_latency $launch slow] || ![dict exists $flop_latency $capture slow]} continue
  if {[dict exists $pairs "$launch $capture"]} continue
  set skew [expr {[dict get $flop_latency $capture slow] - [dict get $flop_latency $launch slow]}]
  dict set pairs "$launch $capture" $skew
  if {abs($skew) > $skew_limit_ps} {
    incr over_limit
  }
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair "[plain $launch] to [plain $capture]"
  }
}
set pair_count [dict size $pairs]
verdict skew [expr {$pair_count && abs($worst_skew) <= $skew_limit_ps && ![llength $tree_faults]}] \
  [format "slow corner, %d flop pairs from %d path ends, largest %.1f ps against at most %.0f ps, %s, %d pairs over" \
    $pair_count [llength $path_ends] $worst_skew $skew_limit_ps $worst_pair $over_limit] \
  $tree_faults

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# The station registers of a bank are the flops that drive its input pins
# through buffers and inverters only. The lead is their mean latency less
# the latency at the bank's clock pin. It is held at the fast corner
# (Merula-EDEC design review, R14) and reported at the slow corner.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc station_registers {bank} {
  global flop_latency
  set registers {}
  set untraced  0
  set inputs    0
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    incr inputs
    set net [$iterm getNet]
    set register ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[dict exists $flop_latency [$inst getName]]} {
        set register [$inst getName]
        break
      }
      set through [input_iterms $inst]
      if {[llength $through] != 1 || [$inst findITerm CLK] ne "NULL"} break
      set net [[lindex $through 0] getNet]
    }
    if {$register eq ""} {
      incr untraced
    } else {
      dict set registers $register 1
    }
  }
  return [list [dict keys $registers] $inputs $untraced]
}

set banks [sram_instances]
if {[llength $banks] != $num_banks} {
  verdict sram_lead 0 "[llength $banks] instances of $sram_master in the database, $num_banks banks planned"
}
foreach bank $banks {
  set name [$bank getName]
  lassign [station_registers $bank] registers inputs untraced
  set sram_latency {}
  set sram_pin [get_pins -quiet $name/clk]
  if {[llength $sram_pin]} {
    set sram_latency [dict get [clock_latencies $sram_pin rise] $name]
  }
  set leads {}
  set lead_faults {}
  foreach corner {fast slow} {
    set values {}
    foreach register $registers {
      if {[dict exists $flop_latency $register $corner]} {
        lappend values [dict get $flop_latency $register $corner]
      }
    }
    if {![llength $values] || ![dict exists $sram_latency $corner]} {
      lappend lead_faults "no $corner latency for the bank or its registers"
      dict set leads $corner 0.0
      continue
    }
    dict set leads $corner [expr {[mean $values] - [dict get $sram_latency $corner]}]
  }
  if {$untraced} {
    lappend lead_faults "$untraced inputs not driven by a core flop through buffers"
  }
  set lead_faults [concat $lead_faults $tree_faults]
  set fast_lead [dict get $leads fast]
  verdict sram_lead [expr {$fast_lead >= $lead_limit_ps && [llength $registers] && ![llength $lead_faults]}] \
    [format "%s fast %.1f ps against at least %.0f ps, slow %.1f ps, %d inputs from %d registers" \
      [plain $name] $fast_lead $lead_limit_ps [dict get $leads slow] $inputs [llength $registers]] \
    $lead_faults
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK_CLOCK_TREE FAIL $failures of $item_count items"
  exit 1
}
puts "CHECK_CLOCK_TREE PASS $item_count items"
exit 0
