# ============================================================================
# check_views_sdc.tcl
# Holds the hand-off constraints self-contained and clean
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] views_common.tcl]

set views_dir [view_input VIEWS_DIR $build_dir/handoff]
set sdc_files {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    lappend sdc_files $views_dir/${design_name}_${mode}_$corner.sdc
  }
}
if {[info exists ::env(CHECK_VIEWS_SDC)]} {
  set sdc_files [lmap file $::env(CHECK_VIEWS_SDC) {file normalize $file}]
}
set netlist   $views_dir/$design_name.v
set check_dir [view_input CHECK_BUILD $repository_root/build/checks]
file mkdir $check_dir
set sta sta
if {[info exists ::env(STA)]} {
  set sta $::env(STA)
}
require_files CHECK_VIEWS_SDC [concat $sdc_files [list $netlist]]

foreach sdc $sdc_files {
  set name [file tail $sdc]
  if {![regexp {_(ss|ff)\.sdc$} $name -> corner]} {
    verdict corner 0 "$name names no corner, ss or ff"
    continue
  }
  puts "CHECK_VIEWS_SDC constraints $sdc"
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle

  # --------------------------------------------------------------------------
  # Text
  # --------------------------------------------------------------------------
  # Commands are looked for outside comments. Paths are looked for in every
  # line, since a comment naming a file points the reader outside the file.
  set command_faults {}
  set path_faults {}
  set number 0
  foreach line $lines {
    incr number
    set code [expr {[regexp {^\s*#} $line] ? "" : $line}]
    if {[regexp {(?:^|[;\[\{]\s*)(source|exec|open|load|package|cd)\s} $code -> command]} {
      lappend command_faults "line $number: $command"
    }
    if {[regexp {(?:^|[\s"'\{\[(=,])(~?/[A-Za-z0-9_.$/-]+)} $line -> path]} {
      lappend path_faults "line $number: $path"
    }
    if {[regexp {\$(::)?env\(|\[file\s} $code]} {
      lappend path_faults "line $number: environment or file lookup"
    }
    if {[regexp {\m[\w/.-]+\.(tcl|sdc|lib|lef|v|spef|odb)\M} $code -> extension]} {
      lappend path_faults "line $number: names a .$extension file"
    }
  }
  verdict sources [expr {![llength $command_faults]}] "$name sources, opens and runs nothing" $command_faults
  verdict paths   [expr {![llength $path_faults]}]    "$name names no path or file" $path_faults

  # --------------------------------------------------------------------------
  # Read on the final netlist
  # --------------------------------------------------------------------------
  # A separate OpenSTA session reads the file, and every warning or error
  # that the read gives fails the item.
  set process [string toupper $corner]
  set script $check_dir/views_sdc_read_[file rootname $name].tcl
  set handle [open $script w]
  foreach liberty [concat [cell_liberties $process] [list $sram_liberty]] {
    puts $handle "read_liberty $liberty"
  }
  puts $handle "read_verilog $netlist"
  puts $handle "link_design $design_name"
  puts $handle "puts VIEWS_SDC_READ_START"
  puts $handle "read_sdc $sdc"
  puts $handle "puts \"VIEWS_SDC_READ_DONE \[llength \[all_clocks\]\] clocks\""
  close $handle
  set status [catch {exec $sta -no_splash -exit $script 2>@1} output]
  set handle [open $check_dir/views_sdc_read_[file rootname $name].log w]
  puts $handle $output
  close $handle

  set started 0
  set read_faults {}
  set clocks ""
  foreach line [split $output "\n"] {
    if {$line eq "VIEWS_SDC_READ_START"} {
      set started 1
    } elseif {[regexp {^VIEWS_SDC_READ_DONE (\d+) clocks} $line -> clocks]} {
      break
    } elseif {$started && [regexp -nocase {warning|error} $line]} {
      lappend read_faults [string trim $line]
    }
  }
  if {!$started} {
    lappend read_faults "the session ended before the read, see $check_dir/views_sdc_read_[file rootname $name].log"
  } elseif {$clocks eq ""} {
    lappend read_faults "the read did not finish, see $check_dir/views_sdc_read_[file rootname $name].log"
  }
  verdict read [expr {![llength $read_faults]}] \
    "$name read by OpenSTA on [file tail $netlist] at $process with no warning, [expr {$clocks eq {} ? 0 : $clocks}] clocks" \
    $read_faults
}

final_verdict CHECK_VIEWS_SDC
