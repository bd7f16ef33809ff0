// Bad case of scripts/gate_checks.py: a netlist whose one clock gate has no
// enable row in signoff's timing output, so the table cannot be given and
// the script must fail.
module gate_checks_bad (input clk, input en, output gclk);
  ICGx3_ASAP7_75t_L \core.no_such_gate.icg  (.ENA(en), .SE(1'b0), .CLK(clk), .GCLK(gclk));
endmodule
