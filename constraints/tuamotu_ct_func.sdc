# Tuamotu-CT functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 943 [get_ports clk]
# axi_clk is clk divided by two outside the block, rising on every other clk
# edge, so it is timed with clk and no path between them is an exception.
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]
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
# Scan shift is off in functional mode, so the scan muxes and the clock gates'
# test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Each figure is the outside's share of the cycle, for the interface's inputs
# and outputs alike, counted from the mean clock arrival at the registers.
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

# West: SYN misses and SYN-ACK returns
set_port_budget $core 330 {miss_valid miss_data[*]} {miss_ready}
set_port_budget $core 380 {ret_valid ret_data[*]} {ret_ready}

# North: drain events and session-table inserts
set_port_budget $core 520 {drain_valid drain_backend[*]} {drain_ready}
set_port_budget $core 425 {ins_credit} {ins_valid ins_data[*]}

# East: decisions
set_port_budget $core 470 {dec_ready} {dec_valid dec_data[*]}

# South: AXI4-Lite
set_port_budget $axi 940 {
  axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready
} {
  axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*]
}

# Resets and scan
set_port_budget $core 520 {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $axi 520 {axi_rst_n scan_in[7]} {scan_out[7]}
