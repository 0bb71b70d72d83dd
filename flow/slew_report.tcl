# ============================================================================
# slew_report.tcl
# Pins over the slew limit from the timing report
# ============================================================================

proc slew_report_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string trim $line] ni {"" "max slew"}
              && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
              && ![regexp {^-+$} $line]} {
      error "slew report line not understood: $line"
    }
  }
  return $pins
}

proc slew_miss_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits -digits 1
  set pins [slew_report_pins [sta::redirect_string_end]]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew report lists [llength $pins] pins, the count is [sta::max_slew_violation_count]"
  }
  return $pins
}
