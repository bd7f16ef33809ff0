// Three of five logic cells are SLVT; the macro and the filler are not counted.
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_lvt (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
  FILLER_ASAP7_75t_L u_fill ();
  fakeram7_256x32 u_ram (.clk(clk));
endmodule
