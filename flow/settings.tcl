# ============================================================================
# settings.tcl
# Flow settings of the edec block by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design_name      edec
set repository_root  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set build_dir        $repository_root/build/flow/edec
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir      [file normalize $::env(FLOW_BUILD)]
}
set num_banks        14
if {[info exists ::env(NUM_BANKS)]} {
  set num_banks      $::env(NUM_BANKS)
}
set thread_count     8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count   $::env(FLOW_THREADS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first threshold voltage gives the flops, clock buffers, taps and ties.
set vt_tags          {L R SL}
set sram_master      fakeram7_256x256
set sram_lef         $platform_dir/lef/$sram_master.lef
set sram_liberty     $platform_dir/lib/NLDM/$sram_master.lib
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef

proc cell_lefs {} {
  global platform_dir vt_tags
  set files {}
  foreach tag $vt_tags {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# Liberty files of one corner (SS, TT or FF) for every threshold voltage
proc cell_liberties {corner} {
  global platform_dir vt_tags
  set folder $platform_dir/lib/NLDM
  set files {}
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO OA SIMPLE} {
      lappend files $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_corner     SS
set synth_period_ps  1250
# DFFHQx4 and DFFLQx4 drive Q and have no scan twin, so every flop must map
# to DFFHQN and be swapped to SDFH later. Clock gates and scan flops come
# only from the RTL and the scan step.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  SDF*
  ICG*
}
set tie_high_cell    {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell     {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization 0.48
set core_aspect      1.2
set core_margin      2.16
set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set bank_channel     16.0
set narrow_gap       14.0
set macro_halo       1.0
set channel_density  0.40
set tap_distance     25

# Outline frozen at RTL freeze, from 57,744 um2 of cells and SRAMs at 48%
set core_width       380.106
set core_height      316.710

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_patterns_east    {cmd* sym*}
set pin_patterns_west    {td_* sr_*}
set pin_patterns_ahb     {ahb_h*}
set pin_patterns_test    {scan_*}
set pin_patterns_centre  {core_clk core_rst_n ahb_clk ahb_rst_n}

# ----------------------------------------------------------------------------
# Routing and the M7 reservation
# ----------------------------------------------------------------------------
set min_routing_layer    M2
set max_routing_layer    M7
set reserved_layer       M7
set reserved_period      24
set reserved_tracks      8
set reserved_first       0

# The global router offers each layer what run full-17's detailed router
# was given. Full-17's router was held to four passes and its markers were
# still falling (17,166 to 1,082 in the last), so it did not show these
# values too loose. A stricter set (50% of M2 to 75% of M7) left 44,080
# gcell edges of overflow on every placement tried and was withdrawn
# (runs/routing-closure.rst, section 6).
set route_adjustments {
  M2 0.25
  M3 0.25
  M4 0.15
  M5 0.10
  M6 0.10
  M7 0.10
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.018
set rail_pitch           0.540
set m5_width             0.120
set m5_spacing           0.072
set m5_pitch             5.400
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.400
set m7_width             0.544
set m7_period_count      8
set m8_width             1.600
set m8_pitch             21.600
set m9_width             1.600
set m9_pitch             24.576
set m7_cut_pitch         0.078
set m9_cut_pitch         0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count     8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.40
set cell_padding         1
# Timing-driven global placement pulled the column stations' read-data
# select together and tripled the global route overflow (runs/passes.rst),
# so placement is routability-driven only and setup is repaired after it.
# CI skips that repair with PLACE_SETUP_REPAIR=0.
set place_timing_driven  0
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
  set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
set place_setup_repair   1
if {[info exists ::env(PLACE_SETUP_REPAIR)]} {
  set place_setup_repair $::env(PLACE_SETUP_REPAIR)
}
# CI places without the routability pass's inflation with
# PLACE_ROUTABILITY=0, since its placement only feeds the early checks.
set place_routability    1
if {[info exists ::env(PLACE_ROUTABILITY)]} {
  set place_routability  $::env(PLACE_ROUTABILITY)
}
set clock_wire_layer     M5

