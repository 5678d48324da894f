source /opt/signoff/sdc.tcl

# CLOCKS
if { $sdc_mode eq "shift" } {
  set clk_period 10000
  set axi_period 10000
} else {
  set clk_period 941
  set axi_period 1882
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The flow leaves scan enable and test mode free, so that repair buffers
# their nets, which reach every scan flop, and times the shift paths too.
if { $sdc_mode ne "flow" } {
  # Scan enable and test mode are static in each mode: low for functional
  # timing, high for scan shift.
  set_case_analysis [expr { $sdc_mode eq "shift" }] [get_ports {scan_en test_mode}]
} else {
  # They change only around scan shift, whose clock is 10 ns, so in the flow
  # their paths get ten clock cycles for setup, with hold kept at the launch
  # edge. At one cycle the clock gates' SE pins, which are clocked early in
  # the tree, fail setup by 280 ps and draw repair for nothing. Both counts
  # are in cycles of the capturing clock, which may be axi_clk.
  set_multicycle_path -setup -end 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. In shift mode
# every port gets 40% of its clock, in functional mode the interface budgets
# or 50% of the clock.
proc port_budget { clock_period functional } {
  upvar sdc_mode sdc_mode
  if { $sdc_mode eq "shift" } {
    return [expr { 0.4 * $clock_period }]
  }
  return $functional
}
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# HEADER INGRESS (clk)
set hdr_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*] hdr_last}]
set_input_delay {*}$core_clock -max [port_budget $clk_period 425] $hdr_inputs
set_input_delay {*}$core_clock -min 0 $hdr_inputs
set_output_delay {*}$core_clock -max [port_budget $clk_period 425] [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# RESULTS (clk)
set res_outputs [get_ports res_*]
set_output_delay {*}$core_clock -max [port_budget $clk_period 375] $res_outputs
set_output_delay {*}$core_clock -min 0 $res_outputs

# AXI4-LITE (axi_clk)
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_clock -max [port_budget $axi_period 940] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [port_budget $axi_period 940] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# RESETS
set_input_delay {*}$core_clock -max [port_budget $clk_period [expr { 0.5 * $clk_period }]] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max [port_budget $axi_period [expr { 0.5 * $axi_period }]] [get_ports axi_aresetn]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_aresetn]

# TEST PORTS
# Chain 15 holds the axi_clk flops, chains 0 to 14 the clk flops.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [port_budget $clk_period [expr { 0.5 * $clk_period }]] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [port_budget $clk_period [expr { 0.5 * $clk_period }]] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max [port_budget $axi_period [expr { 0.5 * $axi_period }]] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max [port_budget $axi_period [expr { 0.5 * $axi_period }]] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
