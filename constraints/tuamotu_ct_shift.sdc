# Tuamotu-CT scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
# axi_clk runs at the shift rate too, rising with clk, and stays timed with it.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The top may leave up to 20 ps of skew between the clk and axi_clk pins, so
# paths between the two clocks get that much more margin in both directions.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Mode
# Scan shift: every scan flop takes its scan input, and every clock gate is
# held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester's share is 2000 ps on every port, counted from the mean clock
# arrival at the registers.
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc set_port_budget {clock_words budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock_words -max $budget [get_ports $inputs]
    set_input_delay {*}$clock_words -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $budget [get_ports $outputs]
    set_output_delay {*}$clock_words -min 0 [get_ports $outputs]
  }
}

# Scan chains 0 to 6 on clk, chain 7 on axi_clk
set_port_budget $core 2000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $axi 2000 {scan_in[7]} {scan_out[7]}

# Core interfaces and reset
set_port_budget $core 2000 {
  rst_n scan_en miss_valid miss_data[*] ret_valid ret_data[*]
  drain_valid drain_backend[*] ins_credit dec_ready
} {
  miss_ready ret_ready drain_ready ins_valid ins_data[*] dec_valid dec_data[*]
}

# AXI4-Lite and its reset
set_port_budget $axi 2000 {
  axi_rst_n axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready
} {
  axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*]
}
