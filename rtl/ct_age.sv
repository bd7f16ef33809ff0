// Age count for the pending-table stamps
module ct_age (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] cfg_age_tick,
  output logic [6:0]  age_count
);
  logic [15:0] tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= '0;
      age_count <= '0;
    end
    else if (tick >= cfg_age_tick) begin
      tick <= '0;
      age_count <= age_count + 7'd1;
    end
    else begin
      tick <= tick + 16'd1;
    end
  end
endmodule
