# Clocks alone, so that every port path is unconstrained
create_clock -name clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]
set_case_analysis 0 [get_ports scan_en]
