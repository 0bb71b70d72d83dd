# ============================================================================
# eco.tcl
# Threshold voltage repair of the routed edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
open_stage $build_dir/5_2_route.odb "slow fast"
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# The parasitics come from a session of their own (eco_extract.tcl), since
# extraction drops the router's patches and this database is saved.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Threshold voltage swaps
# ----------------------------------------------------------------------------
# The kit's three threshold voltages share every cell's layout apart from
# the implant, so a swap keeps the cell's place, pins and wires, and the
# routed database needs no new route. Sizing and buffers would move pins
# and need the detailed router over the whole block (runs/routing-closure.rst),
# so they are left to the stages before routing.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return [list $name {*}[$inst getLocation] [$inst getOrient]]
}

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [footprint $inst]
}

# The repair crashes (signal 11) on a routed database unless the global
# router's incremental mode is open, which this stage otherwise leaves
# unused.
set setup_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -max_iterations 2000
global_route -end_incremental

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [footprint $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] || [array size before] != [llength [$block getInsts]]} {
  error "eco: [llength $changed] cells changed footprint or place, among them [lrange $changed 0 4]"
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_3_eco
