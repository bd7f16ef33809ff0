// Two-flop reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic reset_n_sampled;

  // Neither flop has an asynchronous reset, so the output asserts and
  // releases only at a clock edge. The raw reset reaches the first flop only.
  always_ff @(posedge clk) begin
    reset_n_sampled <= reset_n_in;
    reset_out <= ~reset_n_sampled;
  end

endmodule
