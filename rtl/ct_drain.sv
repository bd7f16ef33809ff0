// Drain event port and the drain bit of every backend
module ct_drain (
  input  logic          clk,
  input  logic          rst,
  input  logic          clearing,
  input  logic          drain_valid,
  output logic          drain_ready,
  input  logic [9:0]    drain_backend,
  input  logic          sweep_end,
  output logic [1023:0] drain_bits,
  output logic          event_pending,
  output logic [9:0]    event_backend,
  output logic          restart
);
  always_ff @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      event_backend <= drain_backend;
    end
  end

  // The sweep restarts one cycle after the bit is set, so that every lookup that can cancel a
  // counted walker visit already sees the bit
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ready <= 1'b0;
      event_pending <= 1'b0;
      restart <= 1'b0;
    end
    else begin
      drain_ready <= !clearing;
      event_pending <= drain_valid && drain_ready;
      restart <= event_pending;
    end
  end

  for (genvar i = 0; i < 1024; i++) begin : g_bit
    always_ff @(posedge clk) begin
      if (rst) begin
        drain_bits[i] <= 1'b0;
      end
      else if (event_pending && event_backend == 10'(i)) begin
        drain_bits[i] <= 1'b1;
      end
      else if (sweep_end) begin
        drain_bits[i] <= 1'b0;
      end
    end
  end
endmodule
