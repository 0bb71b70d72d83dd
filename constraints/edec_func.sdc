# ============================================================================
# edec_func.sdc
# Functional mode constraints of edec, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ahb_clk  -period 2000 [get_ports ahb_clk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the reset synchronizers in circuit and the scan
# multiplexers on their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival ahb_clk]

# Parser, east
set parser_inputs  [get_ports {cmd0_valid cmd0_data* cmd1_valid cmd1_data* sym0_ready sym1_ready}]
set parser_outputs [get_ports {cmd0_ready cmd1_ready sym0_valid sym0_data* sym1_valid sym1_data*}]
set_input_delay  {*}$core_outside -max 500 $parser_inputs
set_input_delay  {*}$core_outside -min 0   $parser_inputs
set_output_delay {*}$core_outside -max 500 $parser_outputs
set_output_delay {*}$core_outside -min 0   $parser_outputs

# Tile data, west
set tile_inputs    [get_ports {td_tvalid td_tdata* td_tdest* td_tlast}]
set tile_outputs   [get_ports {td_tready td_space*}]
set_input_delay  {*}$core_outside -max 625 $tile_inputs
set_input_delay  {*}$core_outside -min 0   $tile_inputs
set_output_delay {*}$core_outside -max 625 $tile_outputs
set_output_delay {*}$core_outside -min 0   $tile_outputs

# Save and restore, west
set context_inputs  [get_ports {sr_save_ready sr_rest_valid sr_rest_data*}]
set context_outputs [get_ports {sr_save_valid sr_save_data* sr_save_thread* sr_rest_request sr_rest_thread* sr_rest_ready}]
set_input_delay  {*}$core_outside -max 680 $context_inputs
set_input_delay  {*}$core_outside -min 0   $context_inputs
set_output_delay {*}$core_outside -max 680 $context_outputs
set_output_delay {*}$core_outside -min 0   $context_outputs

# Test, south
# Chain 0 starts with the ahb_clk flops, so its scan input takes the AHB
# clock's reference and the other seven chains the core clock's.
set test_inputs      [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_ahb_inputs  [get_ports {scan_in[0]}]
set test_outputs     [get_ports {scan_out*}]
set_input_delay  {*}$core_outside -max 500 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_input_delay  {*}$ahb_outside  -max 500 $test_ahb_inputs
set_input_delay  {*}$ahb_outside  -min 0   $test_ahb_inputs
set_output_delay {*}$core_outside -max 500 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# AHB-Lite, south
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# Resets, south
set_input_delay  {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports core_rst_n]
set_input_delay  {*}$ahb_outside  -max 500 [get_ports ahb_rst_n]
set_input_delay  {*}$ahb_outside  -min 0   [get_ports ahb_rst_n]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The resets assert asynchronously and reach only the reset synchronizers in
# this mode, so their release is bounded by one core period and has no hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n}]
# Release of an asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ahb_clk
# ----------------------------------------------------------------------------
# Every AHB to core path is a request into a two-flop synchronizer or data
# held stable during its handshake, so it is bounded by one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# The asynchronous clocks have no hold relation across the AHB to core handshake.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Every core to AHB path is an acknowledge, the core-in-reset flag or read
# data held stable during its handshake, so it is bounded by one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The asynchronous clocks have no hold relation across the core to AHB handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
