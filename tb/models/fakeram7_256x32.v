// Behavioural model of the 256x32 single-port SRAM macro
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];
  integer    index;

  // An unknown address or write enable corrupts the array, as in the kit's model
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {32{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end
endmodule
