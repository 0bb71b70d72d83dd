# ============================================================================
# edec_shift.sdc
# Scan shift mode constraints of edec, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz from one tester edge, so they are timed as a
# synchronous pair with no exception between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_clk  -period 10000 [get_ports ahb_clk]

set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ahb_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift bypasses the reset synchronizers, opens every clock gate and selects
# the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Core ports, test ports and the core reset
set core_inputs  [get_ports {cmd0_valid cmd0_data* cmd1_valid cmd1_data* sym0_ready sym1_ready
                             td_tvalid td_tdata* td_tdest* td_tlast
                             sr_save_ready sr_rest_valid sr_rest_data*
                             scan_en scan_mode core_rst_n
                             scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cmd0_ready cmd1_ready sym0_valid sym0_data* sym1_valid sym1_data*
                             td_tready td_space*
                             sr_save_valid sr_save_data* sr_save_thread* sr_rest_request sr_rest_thread* sr_rest_ready
                             scan_out*}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# AHB-Lite ports, the AHB reset and the scan input of chain 0, whose first
# flops are clocked by ahb_clk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n
                            scan_in[0]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$ahb_outside -max 4000 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 4000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The tester holds both resets inactive through shift, so they are constant
# in this mode, as scan_en and scan_mode are. With scan_mode high the
# bypassed core reset reaches the D input of every reset flop, up to about
# 1.8 ns from the port on full-24, so no bound of one core period would
# hold there. Reset release is timed in functional mode.
set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n}]
