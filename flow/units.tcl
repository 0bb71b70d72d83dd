# ============================================================================
# units.tcl
# Unit of every edec instance by name and connectivity
# ============================================================================

# Flops keep their RTL hierarchy in their names, while the cells that
# synthesis made from combinational logic are numbered. Such a cell takes
# the unit that most of its neighbours have, over nets of at most
# unit_net_limit pins, in rounds until nothing changes. Wider nets (clocks,
# resets, scan enable, selects) would join every unit to every other.
set unit_net_limit 24
set unit_rounds    12

# A thread's bit FIFO belongs to the lane that serves the thread (lane
# t / 2), since the lane's consumed bit count steers the FIFO's pop and
# refill in the same cycle.
proc unit_by_name {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {
    g_lane?0?*                        lane0
    g_lane?1?*                        lane1
    g_station?0?*                     station0
    g_station?1?*                     station1
    g_station?2?*                     station2
    g_station?3?*                     station3
    g_return?0?*                      return0
    g_return?1?*                      return1
    g_return?2?*                      return2
    u_arbiter*                        arbiter
    u_save_restore*                   save_restore
    u_tile_input.g_thread?0?.u_fifo*  lane0
    u_tile_input.g_thread?1?.u_fifo*  lane0
    u_tile_input.g_thread?2?.u_fifo*  lane1
    u_tile_input.g_thread?3?.u_fifo*  lane1
    u_tile_input*                     tile_input
    u_registers*                      registers
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# Fills the array named by unit_var with the unit of each instance name.
# Banks are "bank", and cells that nothing decides are "other".
proc assign_units {unit_var} {
  global sram_master unit_net_limit unit_rounds
  upvar 1 $unit_var unit
  array unset unit
  set block [ord::get_db_block]

  set open {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $sram_master} {
      set unit($name) bank
      continue
    }
    set unit($name) [unit_by_name $name]
    if {$unit($name) eq ""} {
      lappend open $inst
    }
  }

  # Neighbours over narrow signal nets
  foreach inst $open {
    set name [$inst getName]
    set neighbours($name) {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set terms [$net getITerms]
      if {[llength $terms] > $unit_net_limit} continue
      foreach other $terms {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name} {
          lappend neighbours($name) $other_name
        }
      }
    }
  }

  set open_names [lmap inst $open {$inst getName}]
  for {set round 0} {$round < $unit_rounds} {incr round} {
    set changed 0
    foreach name $open_names {
      array unset votes
      foreach other $neighbours($name) {
        set vote $unit($other)
        if {$vote ne "" && $vote ne "bank" && $vote ne "other"} {
          incr votes($vote)
        }
      }
      # A tie leaves the cell open, so that neither side of a shared
      # path takes it by the order of the names.
      set best ""
      set best_count 0
      foreach {vote count} [array get votes] {
        if {$count > $best_count} {
          set best $vote
          set best_count $count
        } elseif {$count == $best_count} {
          set best ""
        }
      }
      if {$best ne $unit($name)} {
        set unit($name) $best
        incr changed
      }
    }
    if {!$changed} break
  }

  set undecided 0
  foreach name $open_names {
    if {$unit($name) eq ""} {
      set unit($name) other
      incr undecided
    }
  }
  puts "units: [llength $open_names] cells by connectivity in [expr {$round + 1}] rounds, $undecided undecided"
}
