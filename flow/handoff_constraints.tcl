# ============================================================================
# handoff_constraints.tcl
# Self-contained constraints of one mode at SS and FF
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "hand-off constraints: HANDOFF_MODE must be func or shift, not $mode"
}
set source_sdc $repository_root/constraints/${design_name}_$mode.sdc

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
read_db $build_dir/6_final.odb
define_corners ss ff
foreach corner {ss ff} {
  foreach liberty [cell_liberties [string toupper $corner]] {
    read_liberty -corner $corner $liberty
  }
  read_liberty -corner $corner $sram_liberty
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# The mode's constraints are read as sign-off reads them, driving cells and
# derates included, and the budget helper gives the mean arrival of each
# clock at the registers at each corner.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set mean_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {ss ff} {
    dict set mean_arrival $corner $name [format %.1f [mean_clock_arrival $name $corner]]
    puts "hand-off constraints: $mode $name mean arrival [dict get $mean_arrival $corner $name] ps at $corner"
  }
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Each port delay taken from the mean arrival becomes a delay from the ideal
# clock edge. An input delay is the budget plus the mean arrival and an
# output delay the budget less it, which holds only with propagated clocks.
set handle [open $source_sdc]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set mode_title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]

foreach corner {ss ff} {
  set process [string toupper $corner]
  set file_name ${design_name}_${mode}_$corner.sdc
  set reference_clock [dict create]
  set text {}
  foreach line $lines {
    if {[regexp "^# ${design_name}_$mode.sdc\$" $line]} {
      lappend text "# $file_name"
    } elseif {[regexp {^# .* constraints of } $line] && [llength $text] < 4} {
      lappend text "# $mode_title constraints of $design_name at $process, in ps and fF"
    } elseif {[regexp {^source\s+\S*sdc\.tcl\s*$} $line]} {
      lappend text "# Mean clock arrival at the registers at $process in ps, as measured on the"
      lappend text "# routed block. Input delays add it to the budget and output delays"
      lappend text "# subtract it, so the clocks must be propagated."
      dict for {name value} [dict get $mean_arrival $corner] {
        lappend text [format "set %-24s %s" ${name}_mean_arrival $value]
      }
      lappend text "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      dict set reference_clock $variable $clock
    } elseif {[regexp {^(set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+)(-max|-min)(\s+)(\S+)(.*)$} $line \
                 -> command direction variable space1 bound space2 budget rest]} {
      if {![dict exists $reference_clock $variable]} {
        error "hand-off constraints: \$$variable is not from at_mean_arrival in $source_sdc"
      }
      set clock [dict get $reference_clock $variable]
      set sign [expr {$direction eq "input" ? "+" : "-"}]
      lappend text "${command}-clock $clock $bound \[expr {$budget $sign \$${clock}_mean_arrival}\]$rest"
    } else {
      lappend text $line
    }
  }

  set written [join $text "\n"]
  foreach word {source at_mean_arrival mean_clock_arrival \{*\}} {
    if {[string first $word $written] >= 0} {
      error "hand-off constraints: $word is left in $file_name"
    }
  }
  set handle [open $handoff_dir/$file_name w]
  puts $handle $written
  close $handle
  puts "hand-off constraints: wrote $handoff_dir/$file_name"
}
