source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates by corner
# The slow corner carries the 5% end-of-life slowdown on top of 5% OCV. The fast and typical corners carry OCV alone.
# The fakeram macros have a typical view only, so they get 10% more in both directions.
set cell_late 1.05
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) eq "slow"} {
  set cell_late [expr {1.05 * 1.05}]
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -late -cell_delay [expr {$cell_late * 1.10}] $macros
set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] $macros

# design rules
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {
  sample0_valid sample0_page[*] sample0_write sample1_valid sample1_page[*] sample1_write
  cold_ready core_rst_n scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_outputs [get_ports {
  sample0_ready sample1_ready
  cold_valid cold_page[*] cold_region[*] cold_cause cold_write cold_epoch[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fab_clk ports
set fab_outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {
  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hresetn
  scan_in[15]
}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[15]}]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs
set_input_delay {*}$fab_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# fabric to core crossings
# The two shift clocks come from separate tester channels, so the crossings keep their functional bounds.
# cfg_req and fab_reset enter the core through two-flop synchronizers.
set_max_delay 869 -ignore_clock_latency -from [get_cells {u_ahb_slave.request_q* u_ahb_slave.reset_q*}] -to [get_cells {u_csr_core.u_request_sync.stage1* u_csr_core.u_fab_reset_sync.stage1*}]
# synchronizer inputs have no hold requirement
set_false_path -hold -from [get_cells {u_ahb_slave.request_q* u_ahb_slave.reset_q*}] -to [get_cells {u_csr_core.u_request_sync.stage1* u_csr_core.u_fab_reset_sync.stage1*}]
# cfg_addr, cfg_write and cfg_wdata are held while cfg_req is high and are read only after the synchronized request.
set_max_delay 869 -ignore_clock_latency -from [get_cells {u_ahb_slave.address_q* u_ahb_slave.write_q* u_ahb_slave.wdata_q*}] -to [get_clocks core_clk]
# held fields are stable when sampled, so hold cannot be violated
set_false_path -hold -from [get_cells {u_ahb_slave.address_q* u_ahb_slave.write_q* u_ahb_slave.wdata_q*}] -to [get_clocks core_clk]

# core to fabric crossings
# cfg_ack and the core reset level enter the fabric domain through two-flop synchronizers.
set_max_delay 869 -ignore_clock_latency -from [get_cells {u_csr_core.ack_q* u_clock_control.rst_core_q*}] -to [get_cells {u_ahb_slave.u_ack_sync.stage1* u_ahb_slave.u_core_reset_sync.stage1*}]
# synchronizer inputs have no hold requirement
set_false_path -hold -from [get_cells {u_csr_core.ack_q* u_clock_control.rst_core_q*}] -to [get_cells {u_ahb_slave.u_ack_sync.stage1* u_ahb_slave.u_core_reset_sync.stage1*}]
# cfg_rdata and cfg_error are held while cfg_ack is high and are read only after the synchronized acknowledge.
set_max_delay 869 -ignore_clock_latency -from [get_cells {u_csr_core.rdata_q* u_csr_core.error_q*}] -to [get_clocks fab_clk]
# held fields are stable when sampled, so hold cannot be violated
set_false_path -hold -from [get_cells {u_csr_core.rdata_q* u_csr_core.error_q*}] -to [get_clocks fab_clk]
