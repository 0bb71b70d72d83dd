# ============================================================================
# stage_constraints.tcl
# Constraints of the flow from detailed placement on
# ============================================================================

# scan_en changes only in shift, where sign-off times it at the 10 ns shift
# period. Its setup at the core period is left out of repair, which would
# otherwise chase every scan flop behind the long enable net, while hold
# on the shift paths is still repaired.
proc read_stage_constraints {} {
  read_flow_constraints
  set_false_path -setup -from [get_ports scan_en]
}
