# ============================================================================
# finish.tcl
# Final database, netlist and parasitics of edec
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/stage_constraints.tcl
source $flow_dir/reports.tcl
open_stage $build_dir/5_3_eco.odb "slow fast"
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap and filler cells go in after routing, since their shapes lie on M1
# below the routing layers. Placed before it in run full-16, their 356,838
# instances were 2.5 times the logic's, and the router reached 46 GB.
# The placer fills a gap only with cells of its neighbours' implant, so
# every threshold voltage in use gets its own fill.
set fill_masters {}
foreach tag $vt_tags {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# A Verilog module keeps cells and wires in one name space, and the SRAM
# clock lead buffers share their names with their output nets, so such nets
# take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"
global_connect
save_stage 6_final

# ----------------------------------------------------------------------------
# Netlist, DEF and parasitics
# ----------------------------------------------------------------------------
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The constraints follow the parasitics, as in sign-off, since the port
# budgets count from a register clock pin chosen when they are read.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
report_stage 6_final
